include = "signoff/fragment_engine.limits.toml"
# Revision 1.1: the patched sources and the ECO's layout, built by make eco
design = "build/fragment_engine_eco/src/design.json"

[files]
synth = "build/fragment_engine_eco/synth/fragment_engine.v"
def = "build/fragment_engine_eco/final/fragment_engine.def"
gds = "build/fragment_engine_eco/final/fragment_engine.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/fragment_engine_eco/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/fragment_engine_eco/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/fragment_engine_eco/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_eco/src/tb/models/fakeregfile_128x64.sv"]

[timing]
max_delay_ns = 0.888

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "pacer_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ahb_h*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/fragment_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fragment_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fragment_engine.sdc"]

[[inserted]]
hold = { test_scan_en = 0, "SDFL*/SE" = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "Scan flops, lockup latches and chains are put in after the first global placement. The falling-edge scan flops take their enable from a rising-edge flop that samples test_scan_en."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches that scan insertion puts between chain segments of unlike clock edges or clocks."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func", "bist"]
reason = "Raw reset pins. Each reaches only its own domain's two-stage reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.fabric_request", "u_config_bridge.core_acknowledge", "u_core_reset_sync.second_stage", "test_mbist_start"]
modes = ["func", "bist"]
gated_by = ["u_core_reset_sync.second_stage", "u_ahb_reset_sync.second_stage"]
reason = "Bridge request into the core, bridge acknowledge and core reset status into the fabric, and the BIST start pin. Each passes a two-stage synchronizer that its domain's synchronous reset clears."

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.held_*", "u_config_bridge.read_return"]
modes = ["func", "bist"]
reason = "Bridge address, data, direction and size are held while the request is up and taken only after the synchronized request. The read return is held while the acknowledge is up and taken only after the synchronized acknowledge."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_rst_n", "u_config_bridge.fabric_request", "u_config_bridge.core_acknowledge", "u_core_reset_sync.second_stage", "u_config_bridge.held_*", "u_config_bridge.read_return"]
modes = ["shift"]
reason = "In shift both clocks come from the tester's one clock with the same edges, and every path between them is timed for setup and hold."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["test_scan_out"]
modes = ["shift"]
reason = "A chain can end on an ahb_clk flop, while the scan-out budget is timed against core_clk. In shift both clocks have the same edges."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite distinguishes NONSEQ from SEQ only by this bit; the slave takes every burst beat as a single transfer, so it reads only bit 1."

# THE ECO AGAINST RELEASE 1.0
[frozen]
start = "build/fragment_engine/final/fragment_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Gates of the release's cones of frame_count, low_full and the AHB read data bit 0 that fed nothing else drive nothing once the copied cones take over those registers' inputs, so the ECO removes them. No other start cell moves or goes."
# BEGIN REMOVED CELLS (make eco-frozen-except writes this list from the patch stage's cells_removed.txt)
except = [
  "_059930_", "_059942_", "_059943_", "_059944_", "_059945_", "_059946_", "_061586_", "_061587_",
  "_061588_", "_061589_", "_061590_", "_061591_", "_061592_", "_061593_", "_061594_", "_061595_",
  "_061596_", "_061597_", "_061598_", "_061599_", "_061600_", "_061601_", "_061602_", "_061603_",
  "_061604_", "_061605_", "_061606_", "_061611_", "_061612_", "_061613_", "_061614_", "_061615_",
  "_061616_", "_061617_", "_061618_", "_061619_", "_061620_", "_061621_", "_061622_", "_061623_",
  "_061624_", "_061625_", "_061626_", "_061627_", "_061628_", "_061629_", "_061630_", "_061631_",
  "_061632_", "_061633_", "_061634_", "_061635_", "_061636_", "_061637_", "_061638_", "_061639_",
  "_061640_", "_061641_", "_061642_", "_061643_", "_061644_", "_061645_", "_061646_", "_061647_",
  "_061648_", "_061649_", "_061650_", "_061651_", "_061652_", "_061653_", "_061654_", "_061655_",
  "_061656_", "_061657_", "_061658_", "_061659_", "_061660_", "_061661_", "_061662_", "_061663_",
  "_061664_", "_061665_", "_061666_", "_061667_", "_061668_", "_061669_", "_061670_", "_061671_",
  "_061672_", "_061673_", "_061674_", "_061675_", "_061676_", "_061677_", "_061678_", "_061679_",
  "_061680_", "_061681_", "_061682_", "_061683_", "_061684_", "_061685_", "_061686_", "_061687_",
  "_061688_", "_061689_", "_061690_", "_061691_", "_061692_", "_061693_", "_061694_", "_061695_",
  "_061696_", "_061697_", "_061698_", "_061699_", "_061700_", "_061701_", "_061702_", "_061703_",
  "_061704_", "_061705_", "_061706_", "_061707_", "_061708_", "_061709_", "_061710_", "_061711_",
  "_061712_", "_061713_", "_061714_", "_061715_", "_061716_", "_061717_", "_061718_", "_061719_",
  "_085212_", "_085213_", "_085214_", "rebuffer6458", "rebuffer6465", "rebuffer7009",
]
# END REMOVED CELLS

# The copied cones of the 34 changed registers hold 170 cells and 170 nets and read 72
# sources; the release's cones of the same registers hold 215 cells and 215 nets and read
# 66 sources. The ECO may add the copy, remove the old cones and route the nets of both
# with their sources, and nothing else. The derivation is in the run record of revision 1.1.
[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "cells_removed"
max = 215

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 523

# GENERATED TABLES OF THE INTEGRATION NOTES
# The ECO leaves the east edge, the clock tree and the chains as they were, so its tables
# equal release 1.0's.
[[rebuilt]]
committed = "doc/east_pin_order.rst"
built = "build/fragment_engine_eco/handoff/east_pin_order.rst"

[[rebuilt]]
committed = "doc/clock_arrival.rst"
built = "build/fragment_engine_eco/handoff/clock_arrival.rst"

[[rebuilt]]
committed = "doc/scan_chains.rst"
built = "build/fragment_engine_eco/handoff/scan_chains.rst"

# BROKEN COPIES OF REVISION 1.1
# Each breaks one behaviour of the revision in its patched sources, which a check added
# for it must catch. The bridge test is the project's own; the top bench is sign-off's.

[[fault]]
name = "eco_carry_flag_kept"
build = "make eco-src && patch -s -p1 -d build/fragment_engine_eco/src < tests/cases/eco/c_low_full.patch"
command = "make eco-bridge-test"
says = "after a clear at 0x0000_FFFF and one frame end"
release = true

[[fault]]
name = "eco_frame_end_beats_clear"
build = "make eco-src && patch -s -p1 -d build/fragment_engine_eco/src < tests/cases/eco/c_count_meets_clear.patch"
command = "make eco-bridge-test"
says = "after a clear and one frame end"
release = true

[[fault]]
name = "eco_clear_and_count"
build = "make eco-src && patch -s -p1 -d build/fragment_engine_eco/src < tests/cases/eco/c_clear_and_count.patch"
command = "make eco-bridge-test"
says = "after a frame end in the clear cycle"
release = true

[[fault]]
name = "eco_old_id"
build = "make eco-src && patch -s -p1 -d build/fragment_engine_eco/src < tests/cases/eco/c_old_id.patch"
fails = "bench:run/test=frame_count,ahb_phase_ns=1.409,seed=4"
release = true
