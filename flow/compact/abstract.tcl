source flow/compact/config.tcl
source flow/grade_1g25/route_config.tcl
set_thread_count $thread_count

# One corner a session, because with several loaded every view would take the slow
# corner's clock-to-output times.
set view_corner $::env(FLOW_CORNER)
set tag [dict get [concat $timing_corners typical $typical_corner] $view_corner]
set views $build_dir/views
file mkdir $views

# LIBRARIES OF THE CORNER
# The cells' Liberty is read first, since the first file read sets the units (ps, fF).
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach file [corner_library_files $tag] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# FINAL LAYOUT
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/${design}_$view_corner.spef

# CONSTRAINTS
# The views are written from the functional constraints without the ports' driving
# cell, whose delay would otherwise count in every arc of the model.
# The derivative's file sources the released one, which holds the driving cell, so the
# sourced file is copied in its place.
set constraints $views/${design}_func_views.sdc
proc copy_constraints {file copy} {
  set source_text [open $file]
  while {[gets $source_text line] >= 0} {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      copy_constraints $inner $copy
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $copy $line
    }
  }
  close $source_text
}
set copy [open $constraints w]
copy_constraints [lindex $sdc_files 0] $copy
close $copy
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $constraints
source $rc_script

# TIMING VIEW
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib

# CLOCK TREE AT THIS CORNER
# Latency of the rising edge at the sinks, and slew at every pin from the port to the sinks
set summary [open $views/clock_$view_corner.txt w]
set scene [lindex [timing_scenes] 0]
set east [port_registers mac_*]
foreach clock {core_clk ahb_clk} {
  set middle {}
  set east_middle {}
  foreach sink [clock_sink_arrivals $clock $scene] {
    lassign $sink pin early late
    lappend middle [expr {($early + $late) / 2}]
    lappend earliest $early
    lappend latest $late
    if {[get_full_name [get_cells -of_objects $pin]] in $east} {
      lappend east_middle [expr {($early + $late) / 2}]
    }
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_fanout -from [get_ports $clock]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $summary [format "%-8s %-8s sinks %5d insertion %6.1f to %6.1f (limit %d) skew %5.1f (limit %d) mean %6.1f" \
    $view_corner $clock [llength $middle] [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] \
    $clock_insertion_limit [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}] \
    $clock_skew_limit [mean $middle]]
  puts $summary [format "%-8s %-8s clock network slew at most %5.1f ps (limit %d at the typical corner) at %s" \
    $view_corner $clock $worst_slew $clock_slew_limit $worst_pin]
  if {[llength $east_middle] > 0} {
    puts $summary [format "%-8s %-8s east-edge output registers %d mean arrival %6.1f" $view_corner $clock \
      [llength $east_middle] [mean $east_middle]]
  }
  unset earliest latest
}
close $summary
set text [open $views/clock_$view_corner.txt]
puts [read $text]
close $text

# ABSTRACT
# The writer leaves out SYMMETRY, which a LEF reader then takes as R0 alone. SYMMETRY X is
# added because the integration notes let the chip mirror copies about the horizontal axis.
if {$view_corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set handle [open $views/$design.lef]
  set abstract [read $handle]
  close $handle
  set handle [open $views/$design.lef w]
  puts -nonewline $handle [regsub -line {^(\s*)CLASS BLOCK ;$} $abstract "&\n\\1SYMMETRY X ;"]
  close $handle
}
