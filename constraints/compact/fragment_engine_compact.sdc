# The compact derivative (release 1.5): release 1.0's constraints, as released, with the
# fanout limit of the 1.25 GHz grade and the two crossings that revision 1.4 adds.
source constraints/fragment_engine.sdc

# FANOUT
# A data net drives at most 32 pins. The tree builder fills its sink clusters up to the
# same limit, and the spare flops' leaf buffers join only nets below it.
set_max_fanout 32 [current_design]

# BIST RESULT FOR STATUS
# The BIST controller's done register and the core register bist_pass (no collar has
# failed) reach the fabric through two-stage synchronizers in the AHB slave, whose first
# stages hold the complement. One core cycle bounds each wire into a first stage, ignoring
# clock latency, as for the configuration bridge, and hold has no meaning between the two
# unrelated clocks. In shift both clocks come from the tester's one clock with the same
# edges, and these paths are timed for setup and hold as they are.
if {$timing_mode ne "shift"} {
  set_max_delay 888 -ignore_clock_latency -from [get_cells {u_mbist_controller.done$_SDFF_PP0_}] \
    -to [get_pins {u_ahb_slave.done_first_n$_DFF_P_/D}]
  set_false_path -hold -from [get_cells {u_mbist_controller.done$_SDFF_PP0_}] \
    -to [get_pins {u_ahb_slave.done_first_n$_DFF_P_/D}]
  set_max_delay 888 -ignore_clock_latency -from [get_cells {bist_pass$_DFF_P_}] \
    -to [get_pins {u_ahb_slave.pass_first_n$_DFF_P_/D}]
  set_false_path -hold -from [get_cells {bist_pass$_DFF_P_}] -to [get_pins {u_ahb_slave.pass_first_n$_DFF_P_/D}]
}
