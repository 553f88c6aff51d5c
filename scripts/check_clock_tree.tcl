set check_name "clock tree"
source scripts/check_clock_session.tcl

# TARGETS
set insertion_limit 350.0                   ;# ps, to every flop and macro clock pin
set skew_limit 80.0                         ;# ps, among the sinks of one clock

# SINKS AND ARRIVALS
# Insertion is the late arrival. Skew is the spread of the sinks' arrivals
# midway between early and late, so that the derates cancel.
set lines [list "layout $def_file" "parasitics $spef_file" "scenes $scenes"]
set failures {}
set worst_insertion {0.0 "" ""}
set worst_skew {0.0 "" ""}
set east_registers {}
foreach cell [get_fanin -to [get_ports mac_*] -startpoints_only -only_cells] {
  dict set east_registers [get_full_name $cell] 1
}
if {[dict size $east_registers] == 0} {
  cannot_run $check_name "no register drives the mac_ outputs"
}

foreach clock_name $clock_names {
  lassign [clock_network [get_clocks $clock_name]] tree sinks nets
  if {[llength $sinks] == 0} {
    cannot_run $check_name "$clock_name reaches no register"
  }
  set missing [unannotated_clock_drivers $tree]
  if {[llength $missing] > 0} {
    cannot_run $check_name "[llength $missing] clock drivers have no parasitics, such as [lrange $missing 0 2]"
  }
  lappend lines "$clock_name: [llength $sinks] sinks, [llength $tree] tree pins, [llength $nets] nets"

  foreach scene $scenes {
    set middle($scene) {}
    set east($scene) {}
    set late($scene) {}
    set unreached($scene) 0
  }
  set nowhere {}
  foreach sink $sinks {
    lassign $sink pin edges
    if {[catch {sink_latency $pin $edges $clock_name} latency]} {
      cannot_run $check_name $latency
    }
    if {[dict size $latency] == 0} {
      lappend nowhere [get_full_name $pin]
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach scene $scenes {
      if {![dict exists $latency $scene]} {
        incr unreached($scene)
        continue
      }
      lassign [dict get $latency $scene] early late_arrival
      set mid [expr {($early + $late_arrival) / 2.0}]
      lappend middle($scene) $mid
      lappend late($scene) [list $late_arrival [get_full_name $pin]]
      if {[dict exists $east_registers $cell]} {
        lappend east($scene) $mid
      }
    }
  }

  if {[llength $nowhere] > 0} {
    cannot_run $check_name "$clock_name reaches [llength $nowhere] sinks in no scene, such as [lrange $nowhere 0 2]"
  }

  foreach scene $scenes {
    if {[llength $middle($scene)] == 0} {
      cannot_run $check_name "$clock_name reaches no sink in $scene"
    }
    set latest [lindex [lsort -real -decreasing -index 0 $late($scene)] 0]
    set earliest_middle [tcl::mathfunc::min {*}$middle($scene)]
    set latest_middle [tcl::mathfunc::max {*}$middle($scene)]
    set skew [expr {$latest_middle - $earliest_middle}]
    set mean [expr {[tcl::mathop::+ {*}$middle($scene)] / [llength $middle($scene)]}]
    lappend lines [format "%-14s %-8s sinks %5d insertion %6.1f ps (%s) skew %5.1f ps mean %6.1f ps" \
      $scene $clock_name [llength $middle($scene)] [lindex $latest 0] [lindex $latest 1] $skew $mean]
    if {$unreached($scene) > 0} {
      lappend lines [format "%-14s %-8s note: %d sinks get no propagated clock in this mode and are judged in the others" \
        $scene $clock_name $unreached($scene)]
    }
    if {[llength $east($scene)] > 0} {
      lappend lines [format "%-14s %-8s east registers %d mean %6.1f ps" $scene $clock_name \
        [llength $east($scene)] [expr {[tcl::mathop::+ {*}$east($scene)] / [llength $east($scene)]}]]
    }
    if {[lindex $latest 0] > [lindex $worst_insertion 0]} {
      set worst_insertion [list [lindex $latest 0] [lindex $latest 1] $scene]
    }
    if {$skew > [lindex $worst_skew 0]} {
      set worst_skew [list $skew $clock_name $scene]
    }
    if {[lindex $latest 0] > $insertion_limit} {
      set over 0
      foreach entry $late($scene) {
        if {[lindex $entry 0] > $insertion_limit} {
          incr over
        }
      }
      lappend failures [format "insertion %.1f ps at %s in %s, %d sinks over %.0f ps" [lindex $latest 0] \
        [lindex $latest 1] $scene $over $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "skew %.1f ps of %s in %s, over %.0f ps" $skew $clock_name $scene $skew_limit]
    }
  }
}

# VERDICT
write_report $lines
puts [join $lines "\n"]
foreach failure $failures {
  puts "over: $failure"
}
set figures [format "insertion at most %.1f ps (%s, %s), skew at most %.1f ps (%s, %s), limits %.0f and %.0f ps" \
  {*}$worst_insertion {*}$worst_skew $insertion_limit $skew_limit]
if {[llength $failures] > 0} {
  puts "FAIL  $check_name: $figures"
  exit 1
}
puts "PASS  $check_name: $figures"
