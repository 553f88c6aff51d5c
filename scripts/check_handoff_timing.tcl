# The settings of the layout being checked: the release's unless FLOW_CONFIG names a grade's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}
source flow/route_config.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc cannot_run {reason} {
  puts "FAIL  port timing: cannot run, $reason"
  exit 2
}

proc need_file {path} {
  if {![file isfile $path]} {
    cannot_run "'$path' is missing"
  }
  return $path
}

# INPUTS
# The flat side times the final netlist with its parasitics, the view side the block's
# timing view in a top of its own. Both write the same figures under the same port
# conditions, so that the two files compare line by line.
set side [setting HANDOFF_SIDE]
set view_corner [setting HANDOFF_CORNER]
set netlist [need_file [setting HANDOFF_NETLIST]]
set constraints [need_file [setting HANDOFF_SDC]]
set figures [setting HANDOFF_FIGURES]
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 1}]
array set corner_tag {slow SS typical TT fast FF}
if {![info exists corner_tag($view_corner)] || $side ni {flat view}} {
  cannot_run "the side '$side' or the corner '$view_corner' is unknown"
}
set kit_liberty [corner_library_files $corner_tag($view_corner)]

# PORTS
# Taken from the netlist's port declarations, so that the view's top has the same ports
set ports {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
    lappend ports [list $direction $msb $lsb $name]
  } elseif {[llength $ports] > 0 && [regexp {^\s*(wire|endmodule)\y} $line]} {
    break
  }
}
close $handle
if {[llength $ports] == 0} {
  cannot_run "$netlist declares no ports"
}

# LIBRARIES AND DESIGN
read_lef $tech_lef
if {$side eq "flat"} {
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach file $kit_liberty {
    read_liberty $file
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_verilog $netlist
  link_design $design
  read_spef [need_file [setting HANDOFF_SPEF]]
} else {
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef [need_file [setting HANDOFF_LEF]]
  foreach file $kit_liberty {
    if {[string match *INVBUF_LVT* [file tail $file]]} {
      read_liberty $file
    }
  }
  set view [need_file [setting HANDOFF_LIBERTY]]
  if {[catch {read_liberty $view} message]} {
    cannot_run "the timing view $view does not load: $message"
  }
  set wrapper [file rootname $figures].v
  set handle [open $wrapper w]
  puts $handle "module handoff_top ([join [lmap port $ports {lindex $port 3}] {, }]);"
  foreach port $ports {
    lassign $port direction msb lsb name
    puts $handle "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
  }
  puts $handle "  $design u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 3] [lindex $port 3]}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design handoff_top
}

# Bits of every port, as the timer names them
set inputs {}
set outputs {}
set clock_ports {}
foreach port $ports {
  lassign $port direction msb lsb name
  set bits [list $name]
  if {$msb ne ""} {
    set bits {}
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend bits "$name\[$index\]"
    }
  }
  if {$direction eq "input"} {
    lappend inputs {*}$bits
  } else {
    lappend outputs {*}$bits
  }
}
if {$side eq "view"} {
  set absent {}
  foreach bit [concat $inputs $outputs] {
    if {[llength [get_pins -quiet "u_block/$bit"]] == 0} {
      lappend absent $bit
    }
  }
  if {[llength $absent] > 0} {
    cannot_run "the view lacks [llength $absent] ports of the netlist, such as [lrange $absent 0 2]"
  }
}

# PARASITICS
# Every net that carries a signal must be annotated, or the flat side would time an
# estimate. Drivers without a load have no wire to annotate.
if {$side eq "flat"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
      }
    }
  }
  if {[llength $unannotated] > 0} {
    cannot_run "the parasitics leave [llength $unannotated] loaded nets unannotated, such as [lrange $unannotated 0 2]"
  }
}

# CONSTRAINTS
# The flat side reads the mode's constraints as the final stage wrote them, all but the
# port delays, drivers and loads, which the port conditions below replace. The written
# drivers also name the slow corner's library, which no other corner's session holds. The
# view side takes from them only the clocks and the case analysis of ports, which are all
# that a top knows of the block.
set commands {}
set handle [open $constraints]
set command ""
while {[gets $handle line] >= 0} {
  append command $line "\n"
  if {[string index [string trimright $line] end] ne "\\"} {
    lappend commands $command
    set command ""
  }
}
close $handle
set kept [open [file rootname $figures].sdc w]
foreach command $commands {
  set name [lindex [split [string trim $command]] 0]
  if {$side eq "flat" && $name ni {set_input_delay set_output_delay set_driving_cell set_load}} {
    puts -nonewline $kept $command
  } elseif {$side eq "view" && ($name eq "create_clock" || ($name eq "set_case_analysis" && [string match {*get_ports*} $command]))} {
    puts -nonewline $kept $command
  }
}
close $kept
read_sdc [file rootname $figures].sdc
if {[llength [all_clocks]] == 0} {
  cannot_run "$constraints creates no clock"
}

# PORT CONDITIONS
# The same in both sides: each input driven by the port buffer cell, each output loaded
# with the 3 fF of the port budgets, the sign-off's 5% derates, no uncertainty, and port
# delays of zero against each clock in turn. The view holds the derates in its setup and
# hold values, and the top applies them to the view's delays, so the derates must be set
# here for the two sides to agree.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell $port_buffer -pin Y [get_ports $inputs]
set_load 3.0 [get_ports $outputs]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach bit $inputs {
  if {$bit ni $clock_ports} {
    lappend data_inputs $bit
  }
}

# FIGURES
# Worst slack of each port, edge and delay against each clock. The capture clock of an
# input and the launch clock of an output must be that clock. A figure whose path starts
# or ends at a macro rests on the macros' typical view and is marked so.
proc macro_path {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property [get_lib_cells -of_objects $cell] name] in $::macro_masters} {
      return 1
    }
  }
  return 0
}

proc figure {handle kind port clock edge delay paths} {
  if {[llength $paths] == 0} {
    puts $handle "$kind $port [get_name $clock] $edge $delay none"
    return
  }
  set path [lindex $paths 0]
  puts $handle [format "%s %s %s %s %s %.2f%s" $kind $port [get_name $clock] $edge $delay \
    [get_property $path slack] [expr {[macro_path $path] ? " macro" : ""}]]
}

# The figures take their name only when all are written, so that a session that stops
# leaves none behind.
set handle [open $figures.part w]
puts $handle "# $side $view_corner"
foreach clock [all_clocks] {
  foreach other [all_clocks] {
    catch {remove_input_delay -clock $other [get_ports $data_inputs]}
    catch {remove_output_delay -clock $other [get_ports $outputs]}
  }
  set_input_delay 0 -clock $clock [get_ports $data_inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        figure $handle input $port $clock $edge $delay \
          [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay $delay]
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        figure $handle output $port $clock $edge $delay \
          [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $delay]
      }
    }
  }
}
close $handle
file rename -force $figures.part $figures
puts "port timing ($side, $view_corner): [llength $data_inputs] inputs and [llength $outputs] outputs against\
 [llength [all_clocks]] clocks written to $figures"
