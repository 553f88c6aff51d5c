source flow/setup.tcl
source flow/grade_1g25/route_config.tcl
open_timed_stage cts $modes 1
set reports $build_dir/route/reports
file mkdir $reports

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage here, ahead of detailed routing.
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -feeder_margin $feeder_margin -cap_margin $cap_margin
repair_setup_slvt $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ANTENNAS
# The kit has no diode cell, so faults are mended with jumpers to upper layers.
if {[check_antennas -report_file $reports/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
# A call that ends with markers left is followed by more, each going on from the wires
# of the last, since the trunks' wide rule can leave a knot for the last iterations.
set route_call 0
while {1} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
  incr route_call
  set markers [drc_markers $reports/route_drc.rpt]
  puts "detailed route call $route_call: $markers markers"
  if {$markers == 0 || $route_call == $route_calls} {
    break
  }
}
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules after detailed routing"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
check_supplies
save_stage route

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/route.spef
read_spef $reports/route.spef
east_arrival_offsets route
report_stage route
