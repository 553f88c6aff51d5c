include = "signoff/fragment_engine_compact.limits.toml"
# Release 1.5: the compact derivative, revision 1.5's function laid out afresh at 0.888 ns
# in a 3:2 outline of at most 43,000 um2 with spare cells, by make compact-gds. Synthesis,
# every layout stage and sign-off read the derivative's constraints.
design = "build/fragment_engine_compact/src/design.json"

[files]
synth = "build/fragment_engine_compact/synth/fragment_engine.v"
def = "build/fragment_engine_compact/final/fragment_engine.def"
gds = "build/fragment_engine_compact/final/fragment_engine.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/fragment_engine_compact/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_compact/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/fragment_engine_compact/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_compact/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/fragment_engine_compact/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_compact/src/tb/models/fakeregfile_128x64.sv"]

[timing]
max_delay_ns = 0.888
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
sdc = ["constraints/compact/fragment_engine_compact.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact/fragment_engine_compact.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/compact/fragment_engine_compact.sdc"]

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
from = ["u_mbist_controller.done", "bist_pass"]
modes = ["func", "bist"]
reason = "BIST done and the core register bist_pass (no collar has failed) into the fabric for STATUS. Each passes a two-stage synchronizer in the AHB slave (u_ahb_slave.done_first_n then done_second, u_ahb_slave.pass_first_n then pass_second). The synchronizers have no reset; both source registers are cleared by the core reset, under which BIST mode changes, and hold their value while the BIST is not running."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_rst_n", "u_config_bridge.fabric_request", "u_config_bridge.core_acknowledge", "u_core_reset_sync.second_stage", "u_config_bridge.held_*", "u_config_bridge.read_return", "u_mbist_controller.done", "bist_pass"]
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

# GENERATED TABLES OF THE INTEGRATION NOTES
# The east pin order, the clock arrival, the scan chains and the spare cells of this
# layout. The east order equals release 1.0's, which an own check compares.
[[rebuilt]]
committed = "doc/east_pin_order_compact.rst"
built = "build/fragment_engine_compact/handoff/east_pin_order.rst"

[[rebuilt]]
committed = "doc/clock_arrival_compact.rst"
built = "build/fragment_engine_compact/handoff/clock_arrival.rst"

[[rebuilt]]
committed = "doc/scan_chains_compact.rst"
built = "build/fragment_engine_compact/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/spare_cells_compact.rst"
built = "build/fragment_engine_compact/handoff/spare_cells.rst"

# OWN CHECKS OF RELEASE 1.5
# Each breaks what an own check of this layout must catch, in a copy of the project and
# its build.

[[fault]]
name = "compact_outline_off_3_to_2"
build = "python3 tests/cases/compact/outline_stretched.py build/fragment_engine_compact/final/fragment_engine.def build/compact_fault.def && mv build/compact_fault.def build/fragment_engine_compact/final/fragment_engine.def"
command = "make compact-floorplan-final"
says = "FAIL  outline/aspect"
needs = ["build/fragment_engine_compact/final/fragment_engine.def", "build/fragment_engine_compact/floorplan/fragment_engine.def", "build/fragment_engine_compact/synth/fragment_engine.v"]
release = true

[[fault]]
name = "compact_template_channel_narrowed"
build = "python3 tests/cases/compact/channel_narrowed.py build/fragment_engine_compact/final/fragment_engine.def build/compact_fault.def && mv build/compact_fault.def build/fragment_engine_compact/final/fragment_engine.def"
command = "make compact-floorplan-final"
says = "FAIL  channel/template_channel_0_bank0"
needs = ["build/fragment_engine_compact/final/fragment_engine.def", "build/fragment_engine_compact/floorplan/fragment_engine.def", "build/fragment_engine_compact/synth/fragment_engine.v"]
release = true

[[fault]]
name = "compact_east_pins_swapped"
build = "python3 tests/cases/compact/east_pins_swapped.py build/fragment_engine_compact/final/fragment_engine.def build/compact_fault.def && mv build/compact_fault.def build/fragment_engine_compact/final/fragment_engine.def"
command = "make compact-check-east-order"
says = "FAIL  east order: position"
needs = ["build/fragment_engine_compact/final/fragment_engine.def"]
release = true

[[fault]]
name = "compact_acknowledge_at_read"
build = "python3 tests/cases/compact/acknowledge_at_read.py build/fragment_engine_compact/src/rtl/config_bridge.sv"
command = "make compact-write-race"
says = "FAIL  race skew_ps=600,traffic=1"
needs = ["build/fragment_engine_compact/src/rtl/config_bridge.sv"]
release = true
