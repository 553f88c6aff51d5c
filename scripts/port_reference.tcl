set check_name "port reference"
source scripts/check_clock_session.tcl

# REFERENCE REGISTER
# The port budgets count from the register that the constraints' helper names as nearest the
# mean arrival over the block's registers. Arrivals are midway between early and late, as the
# helper and the clock arrival table take them.
set scene [lindex $scenes 0]
if {[llength $scenes] != 1 || $scene ne "func_$corner"} {
  cannot_run $check_name "the session must hold the functional mode alone, not '$scenes'"
}

lassign [::clock_arrival::measure core_clk] clock_name pins means
if {![dict exists $means $scene]} {
  cannot_run $check_name "the helper finds no propagated core_clk arrival in $scene"
}
set mean [expr {[dict get $means $scene] * 1e12}]
set words [at_mean_arrival core_clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  cannot_run $check_name "the helper names no reference register ($words)"
}
set reference [lindex $words [expr {$at + 1}]]
set rising [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
if {![dict exists $rising core_clk $scene]} {
  cannot_run $check_name "the reference [get_full_name $reference] has no rising arrival in $scene"
}
set reference_arrival [expr {[dict get $rising core_clk $scene] * 1e12}]
set vertex [lindex [$reference vertices] 0]
foreach side {min max} {
  set found [::clock_arrival::edges $vertex rise $side]
  if {![dict exists $found [list core_clk $scene rise]]} {
    cannot_run $check_name "the reference has no $side arrival in $scene"
  }
  set reference_$side [expr {[dict get $found [list core_clk $scene rise]] * 1e12}]
}

# EAST REGISTERS
# Those that drive the mac_ outputs, as the clock tree check names them
set east_cells {}
foreach cell [get_fanin -to [get_ports mac_*] -startpoints_only -only_cells] {
  dict set east_cells [get_full_name $cell] 1
}
set east {}
dict for {pin corners} $pins {
  if {[dict exists $east_cells [get_full_name [$pin instance]]] && [dict exists $corners $scene]} {
    lappend east [expr {[dict get $corners $scene] * 1e12}]
  }
}
if {[llength $east] == 0} {
  cannot_run $check_name "no register that drives a mac_ output has a core_clk arrival"
}
set east_mean [expr {[tcl::mathop::+ {*}$east] / [llength $east]}]

set line [format "%-8s registers %5d mean %6.1f ps reference %s %6.1f ps (early %6.1f late %6.1f) east registers %d mean %6.1f ps reference - east %+5.1f ps" \
  $corner [dict size $pins] $mean [get_full_name $reference] $reference_arrival $reference_min $reference_max \
  [llength $east] $east_mean [expr {$reference_arrival - $east_mean}]]
puts $line
if {$report_file ne ""} {
  set handle [open $report_file w]
  puts $handle $line
  close $handle
}

# PORT PATH
# mac_valid with its budget counted from that reference, to show on the required side which
# of the reference's arrivals the timer takes
set_output_delay {*}$words -max 355 [get_ports mac_valid]
set_output_delay {*}$words -min 0 [get_ports mac_valid]
report_checks -to [get_ports mac_valid] -path_delay max -format full_clock_expanded -digits 1
report_checks -to [get_ports mac_valid] -path_delay min -format full_clock_expanded -digits 1
