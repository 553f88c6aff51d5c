source flow/setup.tcl
source flow/route_config.tcl
set trial_dir $build_dir/trials/route
set reports $trial_dir/reports
file mkdir $reports

# SCRATCH SESSION
# The final layout is read from its DEF, since its database crashed the ECO's session.
set start_def [stage_path final def]
if {![file exists $start_def]} {
  error "trial route: no final DEF at $start_def"
}
read_def $start_def
set block [ord::get_db_block]

# REWIRING
# In every cluster the NAND2's A input leaves the tie-high net and is driven by the
# first INVx1, as a fix that uses two gates of one cluster would be wired.
proc spare_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "trial route: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "trial route: $inst_name has no pin $pin"
  }
  return $iterm
}

set clusters {}
foreach net [$block getNets] {
  if {[regexp {^(spare_c\d+)_high$} [$net getName] -> cluster]} {
    lappend clusters $cluster
  }
}
set clusters [lsort $clusters]
if {[llength $clusters] == 0} {
  error "trial route: no spare cluster in $start_def"
}

set route_nets {}
set new_nets {}
set tie_nets {}
set tie_length_before 0
foreach cluster $clusters {
  set tie [$block findNet ${cluster}_high]
  set input [spare_iterm ${cluster}_nand2x1_0 A]
  set output [spare_iterm ${cluster}_invx1_0 Y]
  if {[$input getNet] ne $tie} {
    error "trial route: ${cluster}_nand2x1_0/A is not on [$tie getName]"
  }
  if {[$output getNet] ne "NULL"} {
    error "trial route: ${cluster}_invx1_0/Y is already on [[$output getNet] getName]"
  }
  # A DEF carries no dont_touch flag, but a database would, so it is cleared where the
  # fix cuts.
  $tie setDoNotTouch 0
  [$input getInst] setDoNotTouch 0
  [$output getInst] setDoNotTouch 0
  $input disconnect
  set net [odb::dbNet_create $block [string map {spare_ trial_} $cluster]]
  $net setSigType SIGNAL
  $output connect $net
  $input connect $net
  set wire [$tie getWire]
  if {$wire ne "NULL"} {
    set tie_length_before [expr {$tie_length_before + [um [$wire getLength]]}]
    odb::dbWire_destroy $wire
  }
  dict set route_nets [$tie getName] 1
  lappend tie_nets [$tie getName]
  dict set route_nets [$net getName] 1
  lappend new_nets [$net getName]
}
puts "trial route: [llength $clusters] clusters rewired, [dict size $route_nets] nets to route"

# HELD NETS
# Every other net becomes special wiring with its shapes, as in revision 1.1's scratch
# session, so that the router steers around it and never moves it.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "trial route: $held nets held as special wiring with $shapes shapes"

# Count and coordinate sum of every special shape, the supplies' included
proc special_shapes {block} {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
  }
  return [list $count $sum]
}
set held_before [special_shapes $block]

# ROUTE
set start [clock seconds]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
set route_call 0
while {1} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
  incr route_call
  set markers [drc_markers $reports/route_drc.rpt]
  puts "trial route: detailed route call $route_call, $markers markers"
  if {$markers == 0 || $route_call == $route_calls} {
    break
  }
}
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
set route_seconds [expr {[clock seconds] - $start}]

# RESULTS
set routed 0
set unrouted {}
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  } else {
    incr routed
  }
}
set lengths [open $reports/wire_length.txt w]
foreach group {new tie} {
  set length($group) 0
  foreach name [set ${group}_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      set net_length [um [$wire getLength]]
      set length($group) [expr {$length($group) + $net_length}]
      puts $lengths [format "%s %.3f" $name $net_length]
    }
  }
}
close $lengths

# Only the routed nets may hold regular wiring, and the held shapes must be as they were.
set stray {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![dict exists $route_nets [$net getName]]} {
    lappend stray [$net getName]
  }
}
set held_after [special_shapes $block]
set held_changed [expr {$held_after ne $held_before}]

puts "trial route: $routed of [dict size $route_nets] nets routed, [llength $unrouted] unrouted"
puts [format "trial route: new nets %d, wire length %.1f um, %.2f um each on average" [llength $new_nets] $length(new) \
  [expr {$length(new) / [llength $new_nets]}]]
puts [format "trial route: tie nets %d, wire length %.1f um, %.1f um before" [llength $tie_nets] $length(tie) \
  $tie_length_before]
puts "trial route: $markers markers after detailed route call $route_call, $antenna_faults antenna faults"
puts "trial route: held shapes [lindex $held_before 0] before, [lindex $held_after 0] after,\
  [expr {$held_changed ? "changed" : "unchanged"}], [llength $stray] other nets with regular wiring"
puts "trial route: global and detailed routing took $route_seconds s"
if {$markers > 0 || [llength $unrouted] > 0 || $antenna_faults > 0 || $held_changed || [llength $stray] > 0} {
  error "trial route: the spare rewiring does not route clean: $markers markers, $antenna_faults antenna faults,\
    unrouted [lrange $unrouted 0 9], held shapes changed $held_changed, other wired nets [lrange $stray 0 9]"
}
write_def $trial_dir/$design.def
puts "trial route: PASS"
