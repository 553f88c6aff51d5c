# The settings of the layout being checked: the release's unless FLOW_CONFIG names a grade's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}

proc cannot_run {check reason} {
  puts "FAIL  $check: cannot run, $reason"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# One corner a session. With several corners in one session, the arrivals at every
# corner but the first one read moved by 2 to 5 ps against a session of that corner alone.
set corner [setting CHECK_CORNER ""]
append check_name " ($corner)"
set def_file [setting CHECK_DEF ""]
set spef_file [setting CHECK_SPEF ""]
set check_modes [setting CHECK_MODES $modes]
set extra_sdc [setting CHECK_EXTRA_SDC ""]
set report_file [setting CHECK_REPORT ""]
if {$def_file eq "" || ![file isfile $def_file]} {
  cannot_run $check_name "the layout file '$def_file' is missing"
}
set spef_file [setting CHECK_SPEF_[string toupper $corner] $spef_file]
if {![file isfile $spef_file]} {
  cannot_run $check_name "the parasitics file '$spef_file' of the $corner corner is missing"
}
set_thread_count [setting CHECK_THREADS 4]

# LIBRARIES
# Every Vt flavour is read, so that any netlist links. The macros
# have one typical view, which serves every corner. The kit holds two releases
# of some files, so each group is named by the release that the platform reads.
array set corner_tag {slow SS typical TT fast FF}
array set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
if {![info exists corner_tag($corner)]} {
  cannot_run $check_name "the corner '$corner' is none of [array names corner_tag]"
}
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
set liberty {}
foreach flavour $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/[join [list asap7sc7p5t $group ${flavour}VT \
      $corner_tag($corner) nldm $release($group).lib*] _]]
    if {[llength $found] != 1} {
      cannot_run $check_name "no single $corner_tag($corner) Liberty of $group $flavour"
    }
    lappend liberty {*}$found
  }
}
lappend liberty {*}[lmap master $macro_masters {file join $platform_dir lib NLDM $master.lib}]
foreach file $liberty {
  read_liberty $file
}

# DESIGN AND CONSTRAINTS
# The tree is built, so the constraints propagate the clocks and take the port
# budgets from the mean arrival.
read_def $def_file
set ::clock_tree_built 1
foreach mode $check_modes {
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  foreach file $sdc_files {
    read_sdc -mode $mode $file
  }
  if {$extra_sdc ne ""} {
    read_sdc -mode $mode $extra_sdc
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

# SCENES
# One scene for each mode, named func_slow and so on
read_spef -name parasitics $spef_file
set scenes {}
foreach mode $check_modes {
  define_scene ${mode}_$corner -mode $mode -liberty $liberty -spef parasitics
  lappend scenes ${mode}_$corner
}
with_output_to_variable timing_summary {report_wns -digits 1}

# Edge times of every clock in each scene, in seconds, since the modes give the
# clocks different periods
set edge_times {}
foreach scene $scenes {
  sta::set_cmd_scene [sta::find_scene $scene]
  foreach clock [all_clocks] {
    set found [sta::find_clock [get_full_name $clock]]
    foreach edge {rise fall} {
      dict set edge_times $scene [get_full_name $clock] $edge [$found time $edge]
    }
  }
}
set clock_names [lsort -unique [concat {*}[lmap scene $scenes {dict keys [dict get $edge_times $scene]}]]]

# CLOCK NETWORK
# From each clock port through every cell that passes the clock on. A pin that
# takes the clock and passes nothing on is a sink when it starts a register's
# launch or check, and any other pin is a tree pin.
proc active_edges {pin} {
  set edges {}
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      foreach arc [$edge timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  $iterator finish
  return [lsort -unique $edges]
}

proc clock_network {clock} {
  set tree {}
  set sinks {}
  set nets {}
  set queue {}
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set port [[ord::get_db_block] findBTerm $name]
    lappend tree $source
    if {$port ne "NULL"} {
      lappend queue [get_nets -quiet [[$port getNet] getName]]
    } else {
      lappend queue [get_nets -quiet -of_objects $source]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
      continue
    }
    dict set nets [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set onward {}
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend onward $output
        }
      }
      if {[llength $onward] == 0} {
        set edges [active_edges $pin]
        if {[llength $edges] > 0} {
          lappend sinks [list $pin $edges]
        }
        continue
      }
      foreach output $onward {
        lappend tree $output
        lappend queue [get_nets -quiet -of_objects $output]
      }
    }
  }
  return [list $tree $sinks [dict keys $nets]]
}

# Early and late latency of a sink at every scene, in ps: {scene {early late}}
proc sink_latency {pin edges clock_name} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge $edges {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene name mark kind]} {
          continue
        }
        if {$name ne $clock_name} {
          continue
        }
        if {$kind ne "prop"} {
          error "the clock $name reaches [get_full_name $pin] as an ideal clock"
        }
        set edge_time [dict get $::edge_times $scene $name [expr {$mark eq "^" ? "rise" : "fall"}]]
        set latency [expr {([$path arrival] - $edge_time) * 1e12}]
        set index [expr {$side eq "min" ? 0 : 1}]
        if {![dict exists $found $scene]} {
          dict set found $scene [list $latency $latency]
        } else {
          set pair [dict get $found $scene]
          set old [lindex $pair $index]
          set pair [lreplace $pair $index $index \
            [expr {$side eq "min" ? min($old, $latency) : max($old, $latency)}]]
          dict set found $scene $pair
        }
      }
      $paths finish
    }
  }
  return $found
}

# Unannotated drivers on the clock network mean the parasitics do not belong
# to this layout.
proc unannotated_clock_drivers {tree} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set missing $name 1
    }
  }
  set found {}
  foreach pin $tree {
    if {[dict exists $missing [get_full_name $pin]]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

proc write_report {lines} {
  if {$::report_file eq ""} {
    return
  }
  file mkdir [file dirname $::report_file]
  set handle [open $::report_file w]
  puts $handle [join $lines "\n"]
  close $handle
}
