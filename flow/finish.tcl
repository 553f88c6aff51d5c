source flow/setup.tcl
source flow/route_config.tcl
open_timed_stage $finish_from $modes 1
set final $build_dir/final
set reports $final/reports
file mkdir $reports

# FILL
# Every gap in the rows gets a filler; the taps stay where they are.
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# CHECKS
drt::check_drc -output_file $reports/drc.rpt
set drc_count [drc_markers $reports/drc.rpt]
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set wiring_faults "not checked"
if {[info exists ::env(FLOW_FINISH_HOOK)]} {
  source $::env(FLOW_FINISH_HOOK)
}
puts "final checks: $drc_count design rule markers, $antenna_count antenna faults, wiring faults $wiring_faults"

# DATABASE, DEF AND NETLIST
# The DEF is written ahead of extraction, which drops the router's patches.
save_stage final
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[physical_cell [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters [stage_path final v]

# PARASITICS
# The kit has one set of extraction rules, so the corners' files are alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach {corner tag} [concat $timing_corners typical $typical_corner] {
  write_spef $final/${design}_$corner.spef
}
read_spef $final/${design}_slow.spef

# CONSTRAINTS
# The writer names the slow corner's library in every set_driving_cell, which a session
# of another corner cannot find, so the library is taken out again.
foreach mode $modes {
  set sdc_file $final/${design}_$mode.sdc
  write_sdc -mode $mode $sdc_file
  set handle [open $sdc_file]
  set written [read $handle]
  close $handle
  set handle [open $sdc_file w]
  puts -nonewline $handle [regsub -all -line {(set_driving_cell) -library \S+} $written {\1}]
  close $handle
}

report_stage final

# Every view is written first, so that a failed check can be read on them.
if {$drc_count > 0 || $antenna_count > 0 || $wiring_faults ne "0"} {
  error "the final layout fails its checks, see $reports"
}
