set check_name "clock slew"

# CLOCK-PATH LIMITS AS THE CONSTRAINTS SET THEM
# Every set_max_transition is passed on unchanged. Those with -clock_path are
# noted with the mode being read, since the constraints may set them in some
# modes only.
set clock_path_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [list $::SIGNOFF_MODE $args]
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}

source scripts/check_clock_session.tcl

# Mode, limit, edges and clock names of each noted limit
set limits {}
foreach entry $clock_path_limits {
  lassign $entry mode arguments
  set value ""
  set edges {rise fall}
  set objects {}
  foreach argument $arguments {
    switch -- $argument {
      -clock_path - -data_path {}
      -rise { set edges {rise} }
      -fall { set edges {fall} }
      default {
        if {$value eq "" && [string is double -strict $argument]} {
          set value $argument
        } else {
          set objects $argument
        }
      }
    }
  }
  set limit_clocks {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    set found [get_clocks -quiet $name]
    if {[llength $found] == 0} {
      cannot_run $check_name "set_max_transition $arguments names something other than a clock"
    }
    foreach clock $found {
      lappend limit_clocks [get_full_name $clock]
    }
  }
  if {$value eq "" || [llength $limit_clocks] == 0} {
    cannot_run $check_name "set_max_transition $arguments could not be read"
  }
  lappend limits [list $mode $value $edges $limit_clocks]
}

# SLEW AT EVERY TREE PIN
# Late slew of each pin of the clock network at each scene, in ps
set lines [list "layout $def_file" "parasitics $spef_file" "scenes $scenes"]
foreach clock_name $clock_names {
  lassign [clock_network [get_clocks $clock_name]] tree sinks nets
  set missing [unannotated_clock_drivers $tree]
  if {[llength $missing] > 0} {
    cannot_run $check_name "[llength $missing] clock drivers have no parasitics, such as [lrange $missing 0 2]"
  }
  set pins($clock_name) $tree
  foreach scene $scenes {
    set scene_object [sta::find_scene $scene]
    set worst {0.0 ""}
    foreach pin $tree {
      set vertex [lindex [$pin vertices] end]
      foreach edge {rise fall} {
        set text [string trim [$vertex slew_scenes_string $edge [list $scene_object] max 0 3]]
        if {![string is double -strict $text]} {
          cannot_run $check_name "the slew '$text' at [get_full_name $pin] in $scene is no number"
        }
        set slew($clock_name,$scene,[get_full_name $pin],$edge) $text
        if {$text > [lindex $worst 0]} {
          set worst [list $text [get_full_name $pin]]
        }
      }
    }
    lappend lines [format "%-14s %-8s tree pins %5d worst slew %5.1f ps (%s)" $scene $clock_name \
      [llength $tree] {*}$worst]
  }
}

# VERDICT
set failures {}
set worst_margin ""
foreach limit $limits {
  lassign $limit mode value edges limit_clocks
  set scene ${mode}_$corner
  if {$scene ni $scenes} {
    continue
  }
  foreach clock_name $limit_clocks {
    set over 0
    set worst {0.0 ""}
    foreach pin $pins($clock_name) {
      set name [get_full_name $pin]
      foreach edge $edges {
        set value_here $slew($clock_name,$scene,$name,$edge)
        if {$value_here > [lindex $worst 0]} {
          set worst [list $value_here $name]
        }
        if {$value_here > $value} {
          incr over
        }
      }
    }
    set margin [expr {$value - [lindex $worst 0]}]
    if {$worst_margin eq "" || $margin < [lindex $worst_margin 0]} {
      set worst_margin [list $margin $value [lindex $worst 0] [lindex $worst 1] $clock_name $scene]
    }
    lappend lines [format "%-14s %-8s limit %5.1f ps worst %5.1f ps, %d pin edges over" $scene $clock_name \
      $value [lindex $worst 0] $over]
    if {$over > 0} {
      lappend failures [format "%s in %s: %d pin edges over %.1f ps, worst %.1f ps at %s" $clock_name $scene \
        $over $value {*}$worst]
    }
  }
}
write_report $lines
puts [join $lines "\n"]
foreach failure $failures {
  puts "over: $failure"
}
if {[llength $limits] == 0} {
  puts "PASS  $check_name: the constraints set no clock-path transition limit (set_max_transition -clock_path)\
in modes $check_modes, so no slew is judged"
  exit 0
}
if {$worst_margin eq ""} {
  cannot_run $check_name "no limit applies to the modes $check_modes"
}
lassign $worst_margin margin value worst pin clock_name scene
set figures [format "worst %.1f ps at %s (%s, %s) against %.1f ps (settings read: %d)" $worst $pin $clock_name \
  $scene $value [llength $limits]]
if {[llength $failures] > 0} {
  puts "FAIL  $check_name: $figures"
  exit 1
}
puts "PASS  $check_name: $figures"
