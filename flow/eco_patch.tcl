source flow/setup.tcl
source flow/route_config.tcl
source flow/eco_config.tcl
set reports $build_dir/patch/reports
file mkdir $reports

# START DATABASE
read_db $eco_start_db
read_timed_constraints $modes 1
source $rc_script
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
source $eco_cones_file

proc sequential_master {name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)} $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# FILL
# The fillers give their sites back; the final stage fills the rows again, and a filler
# that keeps its gap keeps its name there.
set fillers 0
foreach inst [$block getInsts] {
  if {[physical_cell [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers taken out"

# SOURCES OF THE CONES
# A cone reads registers and ports by name. A port is read behind the buffer, or the pair
# of inverters that repair made of it, that its pin drives alone, so that no new cell
# loads a pin.
proc behind_port {net} {
  set inverted 0
  while {1} {
    set loads {}
    foreach iterm [signal_iterms $net] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      break
    }
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    if {!$inverted} {
      return $net
    }
  }
  return NULL
}

set eco_nets {}
foreach source $eco_sources {
  lassign $source key kind name pin
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name of a cone is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: port $name of a cone is not in the layout"
    }
    set net [behind_port [$bterm getNet]]
    if {$net eq "NULL"} {
      error "eco: port $name drives no buffer of its own that a cone can read"
    }
  }
  if {$net eq "NULL"} {
    error "eco: source $name/$pin has no net"
  }
  set source_net($key) $net
  dict set eco_nets [$net getName] 1
}

# COPY OF THE CONES
set new_cells {}
set new_net_names {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  lappend new_cells $inst
  foreach connection $connections {
    lassign $connection pin kind net_name
    if {$kind eq "net"} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set eco_nets $net_name 1
        lappend new_net_names $net_name
      }
    } else {
      set net $source_net($net_name)
    }
    [$inst findITerm $pin] connect $net
  }
}
global_connect

# REGISTER INPUTS
set old_nets {}
foreach root $eco_roots {
  lassign $root register pin kind net_name
  set iterm [[$block findInst $register] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  if {$kind eq "net"} {
    $iterm connect [$block findNet $net_name]
  } else {
    $iterm connect $source_net($net_name)
  }
}

# DEAD LOGIC
# Gates of the old cones that now drive nothing go, back to the registers and ports. A
# net that keeps other loads is routed again, since its wires led to the pins that went.
set removed {}
set trimmed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [signal_iterms $net] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set combinational [expr {$driver eq "NULL" || ![sequential_master [[$driver getMaster] getName]]}]
  if {$driver ne "NULL" && $combinational} {
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        lappend pending [$input_net getName]
        dict set trimmed [$input_net getName] 1
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
  }
  if {$combinational} {
    dict unset eco_nets $net_name
    odb::dbNet_destroy $net
  }
}
foreach net_name [dict keys $trimmed] {
  if {[$block findNet $net_name] ne "NULL"} {
    dict set eco_nets $net_name 1
  }
}
puts "eco: [llength $new_cells] cells copied, [llength $removed] cells removed"

# PLACEMENT
# Each copied cell starts at the mean of the pins it connects to, found by a few passes
# over the copy, and is then legalized with every start cell locked.
foreach inst $new_cells {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [signal_iterms $net] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $start_cells [$other_inst getName]]} {
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  set anchor($inst) [list $sum_x $sum_y $count]
}
foreach inst $new_cells {
  lassign $anchor($inst) sum_x sum_y count
  if {$count == 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach other $new_cells {
      lassign $anchor($other) x y n
      if {$n > 0} {
        set sum_x [expr {$sum_x + $x / $n}]
        set sum_y [expr {$sum_y + $y / $n}]
        incr count
      }
    }
  }
  set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $new_cells {
    lassign $anchor($inst) sum_x sum_y count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [signal_iterms $net] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [info exists position($other_inst)]} {
          lassign $position($other_inst) x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign $position($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc lock_start_cells {block start_cells} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc release_start_cells {block statuses} {
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# BUSY SITES
# The scratch route reaches the new cells' pins on M2 between wires that it must leave
# alone. Where several such M2 wires cross a site, a cell placed there can be left with no
# legal access, so those sites are blocked while the new cells are legalized.
set lower_x 1e12
set lower_y 1e12
set upper_x -1e12
set upper_y -1e12
foreach inst $new_cells {
  lassign $position($inst) x y
  set lower_x [expr {min($lower_x, $x)}]
  set lower_y [expr {min($lower_y, $y)}]
  set upper_x [expr {max($upper_x, $x)}]
  set upper_y [expr {max($upper_y, $y)}]
}
set margin [dbu $eco_busy_margin]
set lower_x [expr {$lower_x - $margin}]
set lower_y [expr {$lower_y - $margin}]
set upper_x [expr {$upper_x + $margin}]
set upper_y [expr {$upper_y + $margin}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [[lindex [$block getRows] 0] getOrigin] row_x row_y
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_x [expr {min($row_x, $x)}]
  set row_y [expr {min($row_y, $y)}]
}
set m2 [[$db getTech] findLayer M2]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
array set crossings {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m2} {
      continue
    }
    if {[$shape xMax] < $lower_x || [$shape xMin] > $upper_x || [$shape yMax] < $lower_y || [$shape yMin] > $upper_y} {
      continue
    }
    set row [expr {([$shape yMin] - $row_y) / $row_height}]
    set first [expr {([$shape xMin] - $row_x) / $site_width}]
    set last [expr {([$shape xMax] - $row_x) / $site_width}]
    for {set site $first} {$site <= $last} {incr site} {
      incr crossings($row,$site)
    }
  }
}
set busy_blockages {}
set busy_sites 0
foreach key [array names crossings] {
  if {$crossings($key) >= $eco_busy_wires} {
    lassign [split $key ,] row site
    set x [expr {$row_x + $site * $site_width}]
    set y [expr {$row_y + $row * $row_height}]
    lappend busy_blockages [odb::dbBlockage_create $block $x $y [expr {$x + $site_width}] [expr {$y + $row_height}]]
    incr busy_sites
  }
}
puts "eco: $busy_sites busy sites blocked for the new cells"

# A free site on each side of a new cell leaves its pins room for access between the held
# wires of the scratch route.
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left $eco_padding -right $eco_padding
set statuses [lock_start_cells $block $start_cells]
detailed_placement
release_start_cells $block $statuses
foreach blockage $busy_blockages {
  odb::dbBlockage_destroy $blockage
}

# REPAIR ON THE NEW CELLS
# The start cells and their nets are held, so only the copy and its own nets are sized or
# buffered. The
# start nets keep the parasitics of the release; the new ones are estimated from the
# placement.
estimate_parasitics -placement
read_spef $eco_start_spef
set new_names [lmap inst $new_cells {$inst getName}]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets $new_net_names]
report_checks -path_delay max -scene func_slow -through [get_pins -of_objects [get_cells $new_names]] \
  -format end -group_path_count 5 > $reports/setup_before.rpt
repair_design -slew_margin $slew_margin -feeder_margin $feeder_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst getName] ni $new_names} {
    lappend repair_cells [$inst getName]
  }
}
if {[llength $repair_cells] > 0} {
  set_placement_padding -instances [get_cells $repair_cells] -left $eco_padding -right $eco_padding
}
set statuses [lock_start_cells $block $start_cells]
detailed_placement
release_start_cells $block $statuses
check_placement -verbose

# NETS TO ROUTE
# Every net on a cell that is new or was resized, and the nets of the copy. Their wires go,
# and the scratch session routes them again.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    lappend added [list $name $master]
  } elseif {[dict get $start_cells $name] ne $master && ![physical_cell $master]} {
    lappend resized [list $name [dict get $start_cells $name] $master]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset eco_nets $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# RECORD
proc write_list {path items} {
  set handle [open $path w]
  foreach item $items {
    puts $handle $item
  }
  close $handle
}
write_list $reports/cells_added.txt $added
write_list $reports/cells_removed.txt $removed
write_list $reports/cells_resized.txt $resized
write_list $build_dir/patch/nets.txt [lsort [dict keys $eco_nets]]
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [dict size $eco_nets] nets to route"

report_checks -path_delay max -scene func_slow -through [get_pins -of_objects [get_cells [lmap item $added {lindex $item 0}]]] \
  -format end -group_path_count 5 > $reports/setup_after.rpt
report_checks -path_delay min -scene func_fast -through [get_pins -of_objects [get_cells [lmap item $added {lindex $item 0}]]] \
  -format end -group_path_count 5 > $reports/hold_after.rpt

global_connect
check_supplies
save_stage patch
