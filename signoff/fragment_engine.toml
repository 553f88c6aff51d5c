include = "signoff/fragment_engine.limits.toml"
design = "design.json"

[files]
synth = "build/fragment_engine/synth/fragment_engine.v"
def = "build/fragment_engine/final/fragment_engine.def"
gds = "build/fragment_engine/final/fragment_engine.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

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

# GENERATED TABLES OF THE INTEGRATION NOTES
[[rebuilt]]
committed = "doc/east_pin_order.rst"
built = "build/fragment_engine/handoff/east_pin_order.rst"

[[rebuilt]]
committed = "doc/clock_arrival.rst"
built = "build/fragment_engine/handoff/clock_arrival.rst"

[[rebuilt]]
committed = "doc/scan_chains.rst"
built = "build/fragment_engine/handoff/scan_chains.rst"

# OWN CHECKS
# Each check of make signoff-own must fail on a copy that holds its kept bad input.
# make -o takes the netlists and layouts as built, because every checked-out file of a
# copy may be newer than the build, and the flow would otherwise run again there.

[[fault]]
name = "reset_credit_count_unreset"
build = "patch -s -p1 -i tests/cases/checks/reset_credit_count_unreset.patch"
command = "make -o build/fragment_engine/synth/fragment_engine.v check-reset"
says = "FAIL  reset (rtl): RESET FAIL"
needs = ["build/fragment_engine/final/fragment_engine.v"]
release = true

[[fault]]
name = "clock_tree_state_macro_wire"
build = """make -o build/fragment_engine/final/fragment_engine.def \
  build/fragment_engine/checks/parasitics/fragment_engine.spef \
  && python3 tests/cases/checks/spef_scale_net.py 'g_state[1].u_collar.u_macro/rclk' 2000 \
  build/fragment_engine/checks/parasitics/fragment_engine.spef build/fragment_engine/checks/parasitics/scaled.spef \
  && mv build/fragment_engine/checks/parasitics/scaled.spef build/fragment_engine/checks/parasitics/fragment_engine.spef"""
command = "make -o build/fragment_engine/final/fragment_engine.def check-clock-tree"
says = "FAIL  clock tree (typical): insertion"
needs = ["build/fragment_engine/checks/parasitics/fragment_engine.spef"]
release = true

[[fault]]
name = "clock_slew_tight_limit"
build = "cat tests/cases/checks/clock_slew_tight.sdc >> constraints/fragment_engine.sdc"
command = "make -o build/fragment_engine/final/fragment_engine.def check-clock-slew"
says = "FAIL  clock slew (typical): worst"
needs = ["build/fragment_engine/checks/parasitics/fragment_engine_vias.spef"]
release = true

[[fault]]
name = "utilization_slvt_share"
build = """python3 tests/cases/checks/def_swap_vt.py 0.3 build/fragment_engine/place/fragment_engine.def \
  build/fragment_engine/place/swapped.def \
  && mv build/fragment_engine/place/swapped.def build/fragment_engine/place/fragment_engine.def"""
command = "make -o build/fragment_engine/place/fragment_engine.def check-utilization"
says = "placed: FAIL  utilization: SLVT"
needs = ["build/fragment_engine/place/fragment_engine.def"]
release = true

[[fault]]
name = "bist_template_collar_unflagged"
patch = "tests/cases/faults/bist_template_collar_unflagged.patch"
command = "make check-bist"
says = "a stuck bit flagged alone on 21 of 22 macros"
release = true

[[fault]]
name = "scan_chain_output_broken"
build = "tests/cases/faults/scan_case.sh output_inverted"
command = "make -o build/fragment_engine/scan/fragment_engine.v -o build/fragment_engine/scan/chains.txt scan-check"
says = "FAIL: chain 0: the trace reaches"
needs = ["build/fragment_engine/scan/fragment_engine.v", "build/fragment_engine/scan/chains.txt"]
release = true

[[fault]]
name = "scan_lockup_latches_removed"
build = "tests/cases/faults/scan_case.sh no_lockup"
command = "make -o build/fragment_engine/scan/fragment_engine.v -o build/fragment_engine/scan/chains.txt scan-sim"
says = "mismatches"
needs = ["build/fragment_engine/scan/fragment_engine.v", "build/fragment_engine/scan/chains.txt"]
release = true

[[fault]]
name = "floorplan_state_macro_off_core"
build = "python3 tests/cases/faults/def_move_macro.py 'g_state[0].u_collar.u_macro' -12 0 build/fragment_engine/place/fragment_engine.def"
command = "make -o build/fragment_engine/synth/fragment_engine.v -o build/fragment_engine/place/fragment_engine.def floorplan-check"
says = "FAIL  macros/g_state\\[0\\].u_collar.u_macro/inside"
needs = ["build/fragment_engine/place/fragment_engine.def"]
release = true

# BENCH
# Each breaks one behaviour that a bench check added for it must catch.

[[fault]]
name = "bench_no_distance_one"
patch = "tests/cases/faults/bench_no_distance_one.patch"
fails = "bench:run/test=same_stream,ahb_phase_ns=0.717,seed=2"
release = true

[[fault]]
name = "forward_after_access"
patch = "tests/cases/faults/forward_after_access.patch"
fails = "bench"
release = true

[[fault]]
name = "config_window_short"
patch = "tests/cases/faults/config_window_short.patch"
fails = "bench"
release = true

[[fault]]
name = "state_held_read"
patch = "tests/cases/faults/state_held_read.patch"
fails = "bench:run/test=ahb,ahb_phase_ns=1.591"
release = true
