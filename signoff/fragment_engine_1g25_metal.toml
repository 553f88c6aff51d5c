# Revision 1.4 (release 1.4): the BIST result in STATUS, made in metal alone on release
# 1.3's final layout by make metal-gds. The sources carry revision 1.1's and revision 1.4's
# patches; synthesis keeps the grade's script and constraints, and sign-off reads revision
# 1.4's constraints, which add its two crossings to the grade's.
include = "signoff/fragment_engine_1g25.limits.toml"
design = "build/fragment_engine_1g25_metal/src/design.json"

[files]
synth = "build/fragment_engine_1g25_metal/synth/fragment_engine.v"
def = "build/fragment_engine_1g25_metal/final/fragment_engine.def"
gds = "build/fragment_engine_1g25_metal/final/fragment_engine.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/fragment_engine_1g25_metal/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_1g25_metal/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/fragment_engine_1g25_metal/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_1g25_metal/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/fragment_engine_1g25_metal/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_1g25_metal/src/tb/models/fakeregfile_128x64.sv"]

[timing]
max_delay_ns = 0.800
max_fanout = 32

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
sdc = ["constraints/grade_1g25_metal/fragment_engine_1g25_metal.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g25_metal/fragment_engine_1g25_metal.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_1g25_metal/fragment_engine_1g25_metal.sdc"]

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
scheme = "synchroniser"
from = ["u_mbist_controller.done", "spare_c26_sdfhx1_0"]
modes = ["func", "bist"]
reason = "BIST done and the fail OR register into the fabric for STATUS. Each passes a two-stage synchronizer on spare flops (spare_c01_sdfhx1_1 then spare_c01_sdfhx1_0, spare_c00_sdfhx1_0 then spare_c00_sdfhx1_1). The registers have no reset; both source registers are cleared by the core reset, under which BIST mode changes, and hold their value while the BIST is not running."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_rst_n", "u_config_bridge.fabric_request", "u_config_bridge.core_acknowledge", "u_core_reset_sync.second_stage", "u_config_bridge.held_*", "u_config_bridge.read_return", "u_mbist_controller.done", "spare_c26_sdfhx1_0"]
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

# THE SLOT OF RELEASE 1.0

[frozen]
start = "build/fragment_engine_1g25_spares/final/fragment_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "Revision 1.4 is a metal-only fix on release 1.3: every cell keeps its name, master and place, fill and fillers included, the clock tree and the slot stay, and V5 to M9 keep every wire, via and fill shape, so that only the masks from V1 to M5 are made again."

# METAL ONLY
# No cell is added, removed, moved or resized. The nets that may be routed again are the
# mapped fix's own: those whose pins change, as scripts/metal_map.py lists them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 132

# GENERATED TABLES OF THE INTEGRATION NOTES
# The east pin order is release 1.0's. The clock arrival, the scan chains and the spare
# cells with the used ones marked are this layout's own; the arrival is held to release
# 1.3's table within 0.5 ps by an own check (make metal-arrival-as-1-3), because the fix's
# wires couple onto clock wires and move some figures by 0.1 ps.
[[rebuilt]]
committed = "doc/east_pin_order.rst"
built = "build/fragment_engine_1g25_metal/handoff/east_pin_order.rst"

[[rebuilt]]
committed = "doc/clock_arrival_1g25_metal.rst"
built = "build/fragment_engine_1g25_metal/handoff/clock_arrival.rst"

[[rebuilt]]
committed = "doc/scan_chains_1g25_metal.rst"
built = "build/fragment_engine_1g25_metal/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/spare_cells_1g25_metal.rst"
built = "build/fragment_engine_1g25_metal/handoff/spare_cells.rst"

# FAULTS OF RELEASE 1.4
# Each breaks what a test or check of this revision must catch, in a copy of the project
# and its build.
[[fault]]
name = "metal_fail_or_misses_a_macro"
build = "make metal-src && patch -s -p1 -d build/fragment_engine_1g25_metal/src < tests/cases/metal/f_or_missing_macro.patch"
fails = "bench:run/test=stuck,ahb_phase_ns=0.611"
release = true

[[fault]]
name = "metal_tap_above_m5"
build = "python3 tests/cases/metal/tap_above_m5.py --def build/fragment_engine_1g25_spares/final/fragment_engine.def --out build/metal_fault.def && cp build/metal_fault.def build/fragment_engine_1g25_spares/final/fragment_engine.def"
command = "make metal-map"
says = "reach V5 or above; nothing written"
needs = ["build/fragment_engine_1g25_spares/final/fragment_engine.def"]
release = true

[[fault]]
name = "metal_gds_with_a_moved_cell"
build = "make metal-fault-moved-cell"
command = "make metal-masks"
says = "1 placed cells differ"
needs = ["build/fragment_engine_1g25_spares/final/fragment_engine.gds", "build/fragment_engine_1g25_metal/final/fragment_engine.gds"]
release = true
