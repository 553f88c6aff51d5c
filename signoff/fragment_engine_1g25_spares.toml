include = "signoff/fragment_engine_1g25.limits.toml"
# Release 1.3: the 1.25 GHz grade laid out again with spare cells for metal-only fixes, by
# make spares-gds. Sources, synthesis and constraints are the grade's.
design = "build/fragment_engine_1g25/src/design.json"

[files]
synth = "build/fragment_engine_1g25/synth/fragment_engine.v"
def = "build/fragment_engine_1g25_spares/final/fragment_engine.def"
gds = "build/fragment_engine_1g25_spares/final/fragment_engine.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/fragment_engine_1g25/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_1g25/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/fragment_engine_1g25/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_1g25/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/fragment_engine_1g25/src/tb/models/sram_fault_pkg.sv", "build/fragment_engine_1g25/src/tb/models/fakeregfile_128x64.sv"]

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
sdc = ["constraints/grade_1g25/fragment_engine_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g25/fragment_engine_1g25.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_1g25/fragment_engine_1g25.sdc"]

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

# THE SLOT OF RELEASE 1.0
[frozen]
start = "build/fragment_engine/final/fragment_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 drops into release 1.0's slot of the chip floorplan: the same outline, every pin and its M9 supply straps in the same place, and the east pins in the same order. Cells, wires and the clock tree are built afresh."

# GENERATED TABLES OF THE INTEGRATION NOTES
# The east pin order is release 1.0's; the clock arrival, the scan chains and the spare
# cells are this layout's own.
[[rebuilt]]
committed = "doc/east_pin_order.rst"
built = "build/fragment_engine_1g25_spares/handoff/east_pin_order.rst"

[[rebuilt]]
committed = "doc/clock_arrival_1g25_spares.rst"
built = "build/fragment_engine_1g25_spares/handoff/clock_arrival.rst"

[[rebuilt]]
committed = "doc/scan_chains_1g25_spares.rst"
built = "build/fragment_engine_1g25_spares/handoff/scan_chains.rst"

[[rebuilt]]
committed = "doc/spare_cells_1g25_spares.rst"
built = "build/fragment_engine_1g25_spares/handoff/spare_cells.rst"

# OWN CHECKS OF RELEASE 1.3
# Each breaks what an own check of this layout must catch, in a copy of the project and
# its build.

[[fault]]
name = "spares_east_arrival_6ps_late"
build = "python3 tests/cases/grade/east_table_shift.py doc/clock_arrival.rst 6 build/fragment_engine_1g25_spares/handoff/clock_arrival.rst"
command = "make spares-check-east-arrival"
says = "FAIL  east arrival"
needs = ["build/fragment_engine_1g25_spares/handoff/clock_arrival.rst"]
release = true

[[fault]]
name = "spares_held_wires_on_output"
build = "mkdir -p build/spare_fault && python3 tests/cases/spares/held_wires_on_output.py --def build/fragment_engine_1g25_spares/final/fragment_engine.def --chains build/fragment_engine_1g25_spares/scan/chains.txt --netlist build/fragment_engine_1g25_spares/final/fragment_engine.v --table doc/spare_cells_1g25_spares.rst build/spare_fault && cp build/spare_fault/fragment_engine.def build/fragment_engine_1g25_spares/final/fragment_engine.def"
command = "make spares-check"
says = "FAIL  pin access"
needs = ["build/fragment_engine_1g25_spares/final/fragment_engine.def", "build/fragment_engine_1g25_spares/final/fragment_engine.v", "build/fragment_engine_1g25_spares/scan/chains.txt"]
release = true
