source flow/setup.tcl
source flow/grade_1g25/route_config.tcl
open_timed_stage route $modes 1
set block [ord::get_db_block]
set reports $build_dir/eco/reports
file mkdir $reports

# EXTRACTED TIMING OF THE ROUTED DATABASE
# The routing stage's own extraction, since a new one here would drop the router's patches
read_spef $build_dir/route/reports/route.spef

# Cells and their nets before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [cell_state $inst] [signal_nets $inst]]
}

# EAST-EDGE ARRIVAL
# A smaller root buffer delays every core-clock sink alike, which brings the mean arrival
# at the east-edge registers to release 1.0's table. The tree below the root stays as
# built, so no port register gets skew of its own. The root's nets are routed again.
if {$clock_root_trim ne ""} {
  set root [$block findInst [get_full_name [get_cells core_clk_root*]]]
  $root setDoNotTouch 0
  $root swapMaster [[ord::get_db] findMaster $clock_root_trim]
  $root setDoNotTouch 1
  puts "grade: clock root [$root getName] resized to $clock_root_trim"
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $slew_margin -feeder_margin $feeder_margin -cap_margin $cap_margin
repair_setup_slvt 0
repair_timing -hold -hold_margin $routed_hold_margin

# STATIC TEST INPUTS
# Case analysis holds test_mode and test_mbist_mode in every mode, and the timer then
# gives their nets no slew, so no repair touches them; sign-off reads their slew all the
# same (0.46 ns against 0.32 ns on the BIST mode net). Their case analysis is lifted for
# a last design-rule repair. They start no timed path, so setup and hold stay as repaired.
unset_case_analysis [get_ports {test_mode test_mbist_mode}]
repair_design -slew_margin $slew_margin -feeder_margin $feeder_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# Nets on new, resized, moved or removed cells lose their wires and are routed afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [cell_state $inst]} {
    foreach net [signal_nets $inst] {
      dict set touched $net 1
    }
  }
  dict unset before $name
}
dict for {name state} $before {
  foreach net [lindex $state 1] {
    dict set touched $net 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# INCREMENTAL ROUTE
set route_call 0
while {$rerouted > 0 && $route_call < $route_calls} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
  incr route_call
  set markers [drc_markers $reports/route_drc.rpt]
  puts "detailed route call $route_call: $markers markers"
  if {$markers == 0} {
    break
  }
}
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules after the incremental route"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
check_supplies
save_stage eco

# EXTRACTED TIMING AFTER THE REPAIR
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/eco.spef
read_spef $reports/eco.spef
east_arrival_offsets eco
report_stage eco
