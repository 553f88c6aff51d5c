source flow/setup.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
open_stage $stage $mode
estimate_parasitics -placement
set reports $build_dir/$stage/reports
file mkdir $reports

# CONSTRAINTS
# Every register is clocked and every endpoint has a required time, in every mode. The
# timer also lists endpoints that only a set_max_delay bounds (asynchronous inputs), so
# an endpoint counts as open only where it has no slack at all.
check_setup -verbose -no_clock > $reports/unclocked_$mode.rpt
if {[file size $reports/unclocked_$mode.rpt] > 0} {
  error "$mode: unclocked registers, see $reports/unclocked_$mode.rpt"
}
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained_$mode.rpt
set listed [open $reports/unconstrained_$mode.rpt]
set open_ends {}
while {[gets $listed line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [get_property $pin slack_max] eq "INF"} {
      lappend open_ends $name
    }
  }
}
close $listed
if {[llength $open_ends] > 0} {
  error "$mode: [llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

# TIMING
set summary [open $reports/timing_$mode.txt w]
puts $summary [format "stage %s mode %s wns_ps %.1f tns_ps %.1f" $stage $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths_$mode.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -sort_by_slack \
  -digits 1 > $reports/setup_ends_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/limits_$mode.rpt
report_wns -digits 1
report_tns -digits 1
if {$mode ne "func"} {
  exit
}

# AREA AND CELLS
report_design_area
report_cell_usage -file $reports/cell_usage.rpt

# ROUTING ESTIMATE
# A congestion estimate on the routing grid; the routes are not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# The rails reach only cells that are legally placed
if {$stage ne "place"} {
  exit
}

# STATIC IR DROP
# M8 and M9 have no resistance in the technology file, so they take the extraction
# rules' values. Every macro draws its full-rate power. Cells take one toggle rate on
# every net, since rates propagated through the CRC's XOR trees grow without bound.
# Before the clock tree each clock net is charged to its one driver, which makes
# hot spots at the clock gates that the tree spreads out later.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
set_power_activity -global -activity $ir_activity -duty 0.5
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
report_power
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
}
