# CORNERS
# Every stage from the clock tree on times each mode at the slow and the fast corner
# together, with the macros' one view in both.
set timing_corners {slow SS fast FF}
set typical_corner TT
set extraction_rules $platform_dir/rcx_patterns.rules

# PORTS
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30                       ;# ps, the tree's own share of the 80 ps limit
set clock_insertion_limit 350
set clock_skew_limit 80
set clock_slew_limit 60                     ;# ps at the typical corner
set clock_trunk_layers {M5 M7}
# The kit's width tables allow no double width: the next legal width above the
# default is five times it, which the trunks take on M5 to M7. Their spacing is at least
# twice the default and never under what the spacing tables ask of a wide wire.
set clock_ndr_width {M2:M4 *1 M5 0.12 M6 0.16 M7 0.16}
set clock_ndr_spacing {M2:M4 *2 M5 0.072 M6 0.096 M7 0.096}

# REPAIR
set setup_margin 10
set hold_margin 10
set routed_hold_margin 5
# Sign-off extracts the routed wires afresh, so the repairs keep some of each limit in
# hand.
set slew_margin 15
set feeder_margin 10
set cap_margin 10
set slvt_share_limit 0.28
# The clock is met in LVT after the tree, so repairs take no SLVT cells either; left to
# them, the repair swaps thousands of cells on paths that already meet.
set repair_dont_use [concat $dont_use *_ASAP7_75t_SL]

# ROUTING
set layer_adjustment 0.2
set route_end_iteration 64
set route_calls 3
set route_time_limit 3600

# FILL
# Fillers of each threshold flavour in use, so that every implant can be met
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set physical_cells {TAPCELL_* FILLER* DECAP*}
set finish_from eco

# SESSION
# Liberty of one corner, in the order that setup.tcl reads the slow one. Where the kit
# ships two releases of a file, the older one matches the other groups.
proc corner_library_files {tag} {
  set files {}
  foreach flavour $::vt_flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}

# Reads the constraints of every mode with the tree built or not, and gives each mode a
# scene at each corner: func_slow, func_fast and so on.
proc read_timed_constraints {modes tree_built} {
  set ::clock_tree_built $tree_built
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    foreach file $::sdc_files {
      read_sdc -mode $mode $file
    }
  }
  if {[info exists ::scenes_defined]} {
    return
  }
  set ::scenes_defined 1
  set macros [lmap master $::macro_masters {file join $::platform_dir lib NLDM $master.lib}]
  foreach {corner tag} $::timing_corners {
    set files($corner) [corner_library_files $tag]
    if {$tag ne $::corner} {
      foreach file $files($corner) {
        read_liberty $file
      }
    }
  }
  foreach {corner tag} $::timing_corners {
    foreach mode $modes {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $files($corner) $macros]
    }
  }
}

proc open_timed_stage {stage modes tree_built} {
  read_db [stage_path $stage odb]
  read_timed_constraints $modes $tree_built
  source $::rc_script
  set_dont_use $::repair_dont_use
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_trunk_layers -]
}

proc physical_cell {master} {
  foreach pattern $::physical_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Markers in a report of the router's rule check
proc drc_markers {report} {
  set count 0
  set text [open $report]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
  }
  close $text
  return $count
}

proc timing_scenes {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# REPORTS
# Clock arrival at the sinks of one clock in one scene: {pin early late}, the rising
# edge of the clock as it reaches each register or macro clock pin. Clock gates are no
# sinks.
proc clock_sink_arrivals {clock scene} {
  set found {}
  set head "($clock ^) r "
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![string match ICG* $master] && $master ni $::macro_masters} {
      lappend pins $pin
    }
  }
  foreach master $::macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_name $pin] in {clk rclk wclk}} {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [list $pin $early $late]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that launch to or capture from ports of a pattern
proc port_registers {pattern} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set cells {}
  if {[llength $outputs] > 0} {
    set cells [get_fanin -to $outputs -startpoints_only -only_cells]
  }
  if {[llength $inputs] > 0} {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells]]
  }
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Slack, clock tree and cell figures of a stage, into reports/summary.txt and the log
proc report_stage {stage} {
  set folder $::build_dir/$stage/reports
  file mkdir $folder
  set summary [open $folder/summary.txt w]
  set block [ord::get_db_block]

  # SLACK BY SCENE
  foreach scene [timing_scenes] {
    puts $summary [format "%-12s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }

  # WORST ENDS BY PATH GROUP
  foreach scene {func_slow func_fast} {
    foreach delay {max min} {
      with_output_to_variable ends {report_checks -path_delay $delay -scene $scene -group_path_count 3 -format end -digits 1}
      puts $summary "$scene $delay worst ends by group"
      foreach line [split $ends "\n"] {
        if {[regexp {^\S+.*\((VIOLATED|MET)\)$} $line] || [regexp {group} $line]} {
          puts $summary "  $line"
        }
      }
    }
  }

  # CLOCK TREE BY CORNER
  set port_sides [list east [port_registers mac_*] west [port_registers pacer_*] north [port_registers ahb_h*]]
  foreach {corner tag} $::timing_corners {
    set scene func_$corner
    foreach clock {core_clk ahb_clk} {
      set sinks [clock_sink_arrivals $clock $scene]
      set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
      set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
      set middle {}
      set register_middle {}
      set macro_middle {}
      foreach sink $sinks {
        lassign $sink pin early late
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set arrival($name) [expr {($early + $late) / 2}]
        lappend middle $arrival($name)
        if {[get_property $cell ref_name] in $::macro_masters} {
          lappend macro_middle $arrival($name)
        } else {
          lappend register_middle $arrival($name)
        }
      }
      set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
      set register_mean [mean $register_middle]
      puts $summary [format "%-12s %-8s sinks %5d insertion %6.1f to %6.1f (limit %d) skew %5.1f (limit %d) mean %6.1f" \
        $corner $clock [llength $sinks] $earliest $latest $::clock_insertion_limit $skew $::clock_skew_limit $register_mean]
      if {[llength $macro_middle] > 0} {
        puts $summary [format "%-12s %-8s macro pins %d at %6.1f to %6.1f, registers %d at %6.1f to %6.1f" $corner $clock \
          [llength $macro_middle] [tcl::mathfunc::min {*}$macro_middle] [tcl::mathfunc::max {*}$macro_middle] \
          [llength $register_middle] [tcl::mathfunc::min {*}$register_middle] [tcl::mathfunc::max {*}$register_middle]]
      }
      foreach {side names} $port_sides {
        set offsets {}
        set arrivals {}
        foreach name $names {
          if {[info exists arrival($name)]} {
            lappend offsets [expr {abs($arrival($name) - $register_mean)}]
            lappend arrivals $arrival($name)
          }
        }
        if {[llength $offsets] > 0} {
          puts $summary [format "%-12s %-8s %-5s port registers %4d mean %6.1f farthest from the clock mean %5.1f" \
            $corner $clock $side [llength $offsets] [mean $arrivals] [tcl::mathfunc::max {*}$offsets]]
        }
      }
      array unset arrival
    }
  }

  # CELLS
  set cells 0
  set area 0.0
  set slvt 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [physical_cell $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_buffers
    }
  }
  puts $summary [format "cells %d area %.1f um2 slvt %d (%.1f%%, limit %.0f%%) clock buffers %d" $cells $area $slvt \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * $::slvt_share_limit}] $clock_buffers]
  close $summary

  set text [open $folder/summary.txt]
  puts [read $text]
  close $text
  report_checks -path_delay max -scene func_slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $folder/setup_paths.rpt
  report_checks -path_delay min -scene func_fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $folder/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $folder/limits.rpt
}
