set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, because the first library sets the units (ps, fF).
read_liberty $::env(SYNTH_LIBERTY)
read_liberty $::env(SYNTH_MACRO_LIBERTY)

# BARRED CELLS
# Scan insertion swaps DFFHQN and DFFLQN for SDFH and SDFL after the
# floorplan. DFFHQx4 and DFFLQx4 have no scan twin, the asynchronous
# set/reset flop has none either, and latches come only from scan insertion.
# The smallest xp and x1p cells are barred as in the layout's repair, to ease
# congestion.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# DESIGN
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top fragment_engine {*}$rtl_options $::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# the netlist pairs register by register with the RTL at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# NETLIST
write_netlist $out_dir/fragment_engine.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_check_types > $out_dir/design_rules.txt

# CELL COUNTS
set counts [dict create total 0 logic 0 registers 0 buffers 0 ties 0 macros 0 slvt 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      dict incr counts registers
    }
  }
}
set report [open $out_dir/cell_counts.txt w]
foreach key {total logic registers buffers ties macros slvt} {
  puts $report [format "%-10s %d" $key [dict get $counts $key]]
}
puts $report [format "%-10s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total] - [dict get $counts macros])}]]
puts $report [format "%-10s %.4f" wns_ps [worst_slack -max]]
puts $report [format "%-10s %.4f" tns_ps [total_negative_slack -max]]
close $report
