include = "signoff/fragment_engine_1g25.limits.toml"
# The 1.25 GHz grade: revision 1.1's sources at a 0.800 ns core clock, laid out again in
# release 1.0's slot by make grade-gds
design = "build/fragment_engine_1g25/src/design.json"

[files]
synth = "build/fragment_engine_1g25/synth/fragment_engine.v"
def = "build/fragment_engine_1g25/final/fragment_engine.def"
gds = "build/fragment_engine_1g25/final/fragment_engine.gds"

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
reason = "The grade drops into release 1.0's slot of the chip floorplan: the same outline, every pin and its M9 supply straps in the same place, and the east pins in the same order. Cells, wires and the clock tree are built afresh."

# GENERATED TABLES OF THE INTEGRATION NOTES
# The east pin order is release 1.0's; the clock arrival and the scan chains are the grade's own.
[[rebuilt]]
committed = "doc/east_pin_order.rst"
built = "build/fragment_engine_1g25/handoff/east_pin_order.rst"

[[rebuilt]]
committed = "doc/clock_arrival_1g25.rst"
built = "build/fragment_engine_1g25/handoff/clock_arrival.rst"

[[rebuilt]]
committed = "doc/scan_chains_1g25.rst"
built = "build/fragment_engine_1g25/handoff/scan_chains.rst"

# OWN CHECKS OF THE GRADE
# Each breaks what a check added for the grade must catch, in a copy of the project and its
# build. make -o is not used: the grade's targets run a recursive make, which decides afresh.

[[fault]]
name = "grade_synthesis_at_888"
build = "sh tests/cases/grade/period_888.sh constraints/grade_1g25/fragment_engine_1g25.sdc period_888.sdc && mv period_888.sdc constraints/grade_1g25/fragment_engine_1g25.sdc"
command = "make grade-synth"
says = "not the grade's 800 ps"
release = true

[[fault]]
name = "grade_layout_period_unchecked"
patch = "tests/cases/grade/period_check_removed.patch"
command = "make grade-cases-placed"
says = "stage did not stop on the bad period"
needs = ["build/fragment_engine_1g25/synth/fragment_engine.v"]
release = true

[[fault]]
name = "grade_east_arrival_6ps_late"
build = "python3 tests/cases/grade/east_table_shift.py doc/clock_arrival.rst 6 build/fragment_engine_1g25/handoff/clock_arrival.rst"
command = "make grade-check-east-arrival"
says = "FAIL  east arrival"
needs = ["build/fragment_engine_1g25/handoff/clock_arrival.rst"]
release = true
