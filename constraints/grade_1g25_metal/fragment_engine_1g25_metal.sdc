# The grade's constraints, with the crossings that revision 1.4 adds on spare flops.
source constraints/grade_1g25/fragment_engine_1g25.sdc

# BIST RESULT FOR STATUS
# The controller's done register and the fail OR register reach the fabric through
# two-stage synchronizers on spare flops: done into spare_c01_sdfhx1_1, then
# spare_c01_sdfhx1_0, and the fail OR register spare_c26_sdfhx1_0 into
# spare_c00_sdfhx1_0, then spare_c00_sdfhx1_1. One core cycle bounds each wire into a
# first stage, as for the bridge, and hold has no meaning between the two clocks. In
# shift both clocks have the same edges and the paths are timed as they are.
if {$timing_mode ne "shift"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_mbist_controller.done$_SDFF_PP0_}] \
    -to [get_pins spare_c01_sdfhx1_1/D]
  set_false_path -hold -from [get_cells {u_mbist_controller.done$_SDFF_PP0_}] -to [get_pins spare_c01_sdfhx1_1/D]
  set_max_delay $core_period -ignore_clock_latency -from [get_cells spare_c26_sdfhx1_0] \
    -to [get_pins spare_c00_sdfhx1_0/D]
  set_false_path -hold -from [get_cells spare_c26_sdfhx1_0] -to [get_pins spare_c00_sdfhx1_0/D]
}
