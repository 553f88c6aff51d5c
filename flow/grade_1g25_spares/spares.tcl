# SPARE CLUSTERS
# Sourced by the placement stage of release 1.3, after global placement. Each cluster is
# an island of a few rows placed and fixed here at legal sites, with a filler on each side
# of every cell, so that no later legalization puts a logic cell against a spare and the
# spares keep room for pin access. The gates and tie cells are kept from every repair; the
# flops stay free, since the tree builder takes them as sinks of their clock.

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master $name$::spare_flavour"
  }
  return $master
}

# Row segments of the core as {y x0 x1 orient}, in dbu, in order of y
proc spare_rows_of {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set ::spare_rows_by_y {}
  foreach row $rows {
    dict lappend ::spare_rows_by_y [lindex $row 0] $row
  }
  return $rows
}

# Width of one island row in dbu: its cells and a free site beside each and at each end
proc spare_row_width {names site} {
  set width $site
  foreach name $names {
    incr width [expr {[[spare_master $name] getWidth] + $site}]
  }
  return $width
}

# Obstacles by row: x intervals of fixed cells and of hard placement blockages. The soft
# blockages of the narrow edge strips take clusters, since their sites need a cluster in
# reach as much as any other.
proc spare_obstacles {block row_height} {
  set obstacles {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]
        || [[$inst getMaster] getName] eq $::tap_cell} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
  }
  return $obstacles
}

proc spare_free {obstacles y x0 x1} {
  if {![dict exists $obstacles $y]} {
    return 1
  }
  foreach span [dict get $obstacles $y] {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

# The row segment at y that holds x0 to x1, or an empty list
proc spare_row_at {y x0 x1} {
  if {![dict exists $::spare_rows_by_y $y]} {
    return {}
  }
  foreach row [dict get $::spare_rows_by_y $y] {
    lassign $row ry rx0 rx1 orient
    if {$ry == $y && $rx0 <= $x0 && $x1 <= $rx1} {
      return $row
    }
  }
  return {}
}

# The island origin nearest to a target point, within a reach, or an empty list. The
# island's rows and its width must lie on row segments and off every obstacle.
proc spare_fit {target reach} {
  lassign $target tx ty
  set site $::spare_site_width
  set height $::spare_row_height
  set width $::spare_island_width
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach row $::spare_core_rows {
    set y [lindex $row 0]
    set dy [expr {abs($y + $::spare_island_height / 2 - $ty)}]
    if {$dy > $reach} {
      continue
    }
    lassign $row ry rx0 rx1
    # Site-aligned x positions that put the island's centre nearest the target first
    set centre [expr {$tx - $width / 2}]
    set first [expr {$rx0 + max(0, ($centre - $rx0) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach - $dy} {incr step} {
      foreach x [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
        set distance [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {$distance >= $best_distance} {
          continue
        }
        set x1 [expr {$x + $width}]
        set fits 1
        foreach row_y [spare_island_rows $y] {
          if {[llength [spare_row_at $row_y $x $x1]] == 0 || ![spare_free $::spare_blocked $row_y $x $x1]} {
            set fits 0
            break
          }
        }
        if {!$fits} {
          continue
        }
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The rows of an island whose lowest row is at y
proc spare_island_rows {y} {
  set rows {}
  foreach names $::spare_rows {
    lappend rows $y
    incr y $::spare_row_height
  }
  return $rows
}

proc spare_take {origin} {
  lassign $origin x y
  set x1 [expr {$x + $::spare_island_width}]
  foreach row_y [spare_island_rows $y] {
    dict lappend ::spare_blocked $row_y [list [expr {$x - $::spare_site_width}] [expr {$x1 + $::spare_site_width}]]
  }
}

# Sample points of the standard-cell rows, on every row segment of every sampled row level
proc spare_samples {} {
  set samples {}
  set step [dbu $::spare_grid_step]
  set first [lindex $::spare_core_rows 0 0]
  foreach row $::spare_core_rows {
    lassign $row y x0 x1
    if {(($y - $first) / $::spare_row_height) % $::spare_grid_rows == 0} {
      for {set x $x0} {$x < $x1} {incr x $step} {
        lappend samples [list $x $y]
      }
      lappend samples [list $x1 $y]
    }
  }
  return $samples
}

# The sample points that an island at an origin does not reach, by Manhattan distance to
# its outline
proc spare_uncovered {samples origin reach} {
  lassign $origin x0 y0
  set x1 [expr {$x0 + $::spare_island_width}]
  set y1 [expr {$y0 + $::spare_island_height}]
  set left {}
  foreach point $samples {
    lassign $point px py
    set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
    set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
    if {$dx + $dy > $reach} {
      lappend left $point
    }
  }
  return $left
}

# Centre of an island at an origin
proc spare_centre {origin} {
  lassign $origin x y
  return [list [expr {$x + $::spare_island_width / 2}] [expr {$y + $::spare_island_height / 2}]]
}

# CLUSTER PLACES
# Extra clusters beside the named units first, then a staggered grid whose diamonds of
# the aimed reach cover the core, then, one at a time, a cluster for the first sample
# point still out of reach, at the place among its unreached neighbours that reaches
# most of them.
proc spare_places {block} {
  set aim [dbu $::spare_reach_aim]
  set places {}
  foreach {prefix clock} $::spare_units {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      error "spares: no cell of unit $prefix"
    }
    set origin [spare_fit [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [dbu 15.0]]
    if {$origin eq {}} {
      error "spares: no room beside unit $prefix"
    }
    spare_take $origin
    lappend places [list $origin unit $clock $prefix]
  }
  set die [$block getDieArea]
  set pitch [dbu $::spare_grid_pitch]
  set parity 0
  for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $pitch} {
    set offset [expr {$parity ? $pitch : 0}]
    for {set x [expr {[$die xMin] + $offset}]} {$x <= [$die xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
      set origin [spare_fit [list $x $y] [dbu $::spare_snap]]
      if {$origin ne {}} {
        spare_take $origin
        lappend places [list $origin grid $::spare_default_clock {}]
      }
    }
    set parity [expr {!$parity}]
  }
  set left [spare_samples]
  foreach place $places {
    set left [spare_uncovered $left [lindex $place 0] $aim]
  }
  while {1} {
    if {[llength $left] == 0} {
      break
    }
    set seed [lindex $left 0]
    lassign $seed sx sy
    set near {}
    foreach point $left {
      lassign $point px py
      if {abs($px - $sx) + abs($py - $sy) <= $aim} {
        lappend near $point
      }
    }
    set best {}
    set best_count 0
    set stride [expr {max(1, [llength $near] / 40)}]
    for {set i 0} {$i < [llength $near]} {incr i $stride} {
      set origin [spare_fit [lindex $near $i] [dbu 4.0]]
      if {$origin eq {}} {
        continue
      }
      set count [expr {[llength $near] - [llength [spare_uncovered $near $origin $aim]]}]
      if {$count > $best_count} {
        set best $origin
        set best_count $count
      }
    }
    if {$best eq {}} {
      set best [spare_fit $seed $aim]
      if {$best eq {}} {
        error "spares: no room for a cluster within reach of [um $sx] [um $sy]"
      }
    }
    spare_take $best
    lappend places [list $best fill $::spare_default_clock {}]
    set left [spare_uncovered $left $best $aim]
  }
  return $places
}

# A master with M2 in its pins or obstructions
proc spare_has_m2 {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

# CLUSTER CELLS
proc spare_cluster {block index place} {
  lassign $place origin source clock unit
  lassign $origin x0 y0
  set prefix [format spare_c%02d $index]
  # A cluster between the macros of the template or header band is a collar-channel one.
  set channel 0
  foreach band $::spare_macro_bands {
    lassign $band low high
    if {$y0 >= $low && $y0 < $high} {
      set channel 1
    }
  }
  set ties {}
  foreach {level master} $::spare_ties {
    set net [odb::dbNet_create $block ${prefix}_$level]
    dict set ties $level $net
  }
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock"
  }
  set gap [spare_master [string map [list $::spare_flavour {}] $::spare_gap_cell]]
  set cells 0
  set gaps 0
  set kinds {}
  foreach names $::spare_rows row_y [spare_island_rows $y0] {
    set row [spare_row_at $row_y $x0 [expr {$x0 + $::spare_island_width}]]
    set orient [lindex $row 3]
    if {$channel} {
      set last [lindex [lsearch -exact -all $names [lindex $::spare_channel_swap 0]] end]
      if {$last ne {}} {
        lset names $last [lindex $::spare_channel_swap 1]
      }
    }
    set x $x0
    foreach name [concat $names {{}}] {
      set filler [odb::dbInst_create $block $gap ${prefix}_gap_$gaps]
      $filler setOrient $orient
      $filler setLocation $x $row_y
      $filler setPlacementStatus FIRM
      incr gaps
      incr x $::spare_site_width
      if {$name eq {}} {
        break
      }
      set master [spare_master $name]
      set kind [string tolower $name]
      set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict set kinds $kind [expr {$count + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$count]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr cells
      set flop [expr {[$master isSequential]}]
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        set direction [$mterm getIoType]
        if {$direction eq "OUTPUT"} {
          if {[dict exists $::spare_ties_by_master $name]} {
            $iterm connect [dict get $ties [dict get $::spare_ties_by_master $name]]
          }
          continue
        }
        if {$flop && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$name in $::spare_tie_high} {
          $iterm connect [dict get $ties high]
        } else {
          $iterm connect [dict get $ties low]
        }
      }
      if {!$flop} {
        $inst setDoNotTouch 1
      }
    }
  }
  # The tie nets are kept from repair, as their cells are.
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  return [list $prefix $cells $channel $source $clock $unit [um $x0] [um $y0]]
}


# ROUTING FENCES
# M2 obstructions over the islands while the nets are routed, so that other nets keep off
# the spares' M2: one in each free site, and over a cell with no M2 of its own the four
# outer tracks, so that other nets can cross it only on the two middle tracks, where every
# input pin of the mix has its access. Over a gate with M2 pins (XOR2x1) they hold the
# two outermost tracks, clear of its pins. Over a scan flop, whose own M2 leaves few
# tracks, they hold the track that it leaves free over its whole width and every track
# east of its input pins. A flipped row takes the bands mirrored.
proc spare_place_fences {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M2]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[string match *_gap_* [$inst getName]]} {
      set inset [expr {($site_width - $::spare_fence_width) / 2}]
      set bands [list [list $inset $::spare_fence_margin [expr {$inset + $::spare_fence_width}] \
        [expr {$row_height - $::spare_fence_margin}]]]
    } elseif {![spare_has_m2 $master]} {
      set bands [lmap band $::spare_fence_bands {list 0 [lindex $band 0] $width [lindex $band 1]}]
    } elseif {[$master isSequential]} {
      set bands [lmap band $::spare_flop_fence_bands {lmap value $band {expr {$value eq "W" ? $width : $value}}}]
    } else {
      set bands [lmap band $::spare_m2_cell_fence_bands {list 0 [lindex $band 0] $width [lindex $band 1]}]
    }
    lassign [$inst getLocation] x y
    foreach band $bands {
      lassign $band west low east high
      if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {$row_height - $high}] [expr {$row_height - $low}]] low high
      }
      odb::dbObstruction_create $block $layer [expr {$x + $west}] [expr {$y + $low}] [expr {$x + $east}] [expr {$y + $high}]
      incr count
    }
  }
  puts "spares: $count M2 fences placed for routing"
}

# The fences, found by layer and place, so that no other obstruction is taken away
proc spare_remove_fences {} {
  set block [ord::get_db_block]
  set islands {}
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      lappend islands [$inst getBBox]
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} {
      continue
    }
    set inside 0
    foreach island $islands {
      if {[$box xMin] >= [$island xMin] && [$box xMax] <= [$island xMax]
          && [$box yMin] >= [$island yMin] && [$box yMax] <= [$island yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "spares: $removed M2 fences removed"
}
