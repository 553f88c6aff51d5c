# The settings of the layout being checked: the release's unless FLOW_CONFIG names a grade's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}

set check_name "lef"
set failures 0

proc cannot_run {reason} {
  puts "FAIL  $::check_name: cannot run, $reason"
  exit 2
}

proc check {name passed detail} {
  if {$passed} {
    puts "ok    $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# A count and the first few of a list, for a message
proc some {names} {
  if {[llength $names] == 0} {
    return 0
  }
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "..."
  }
  return "[llength $names] ([join $shown {, }])"
}

# INPUTS
foreach name {HANDOFF_LEF HANDOFF_DEF HANDOFF_PIN_ORDER} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    cannot_run "$name does not name a file"
  }
}
set lef_file $::env(HANDOFF_LEF)
set def_file $::env(HANDOFF_DEF)
set table_file $::env(HANDOFF_PIN_ORDER)

# ABSTRACT
# The abstract is read with the kit's technology LEF alone, as the chip reads it, before
# anything of the layout is loaded.
read_lef $tech_lef
if {[catch {read_lef $lef_file} message]} {
  cannot_run "$lef_file does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  cannot_run "$lef_file has no macro $design"
}

# FINAL LAYOUT
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {[catch {read_def $def_file} message]} {
  cannot_run "$def_file does not read: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu_per_micron [$block getDefUnits]
if {[[ord::get_db_tech] getDbUnitsPerMicron] != $dbu_per_micron} {
  cannot_run "the layout's units differ from the technology's"
}
puts "abstract $lef_file, layout $def_file, pin order $table_file"

# OUTLINE
# The abstract's origin is its lower left corner, so the die must start at zero too.
lassign [$master getOrigin] origin_x origin_y
check "outline/class" [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"
check "outline/size" [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "abstract [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
check "outline/origin" [expr {$origin_x == 0 && $origin_y == 0 && [$die xMin] == 0 && [$die yMin] == 0}] \
  "abstract origin ([um $origin_x] [um $origin_y]), die from ([um [$die xMin]] [um [$die yMin]])"

# The integration notes place copies as drawn or mirrored about the horizontal axis.
check "outline/symmetry" [$master getSymmetryX] \
  "mirroring about the horizontal axis (MX) [expr {[$master getSymmetryX] ? {is} : {is not}}] allowed"

# PINS
# Shapes are compared exactly, in database units. A pin's side is the edge of its own
# outline that its shapes touch.
proc side_of {boxes outline} {
  lassign $outline left bottom right top
  set sides {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$x0 == $left} { lappend sides west }
    if {$x1 == $right} { lappend sides east }
    if {$y0 == $bottom} { lappend sides south }
    if {$y1 == $top} { lappend sides north }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 0} {
    return inside
  }
  return [join $sides +]
}

proc abstract_shapes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

proc layout_shapes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

set abstract_outline [list 0 0 [$master getWidth] [$master getHeight]]
set layout_outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set abstract_pins {}
foreach mterm [$master getMTerms] {
  dict set abstract_pins [$mterm getName] $mterm
}
set layout_pins {}
foreach bterm [$block getBTerms] {
  dict set layout_pins [$bterm getName] $bterm
}

set missing {}
set extra {}
set wrong_direction {}
set wrong_shape {}
set wrong_side {}
set signal_count 0
foreach name [lsort [dict keys $layout_pins]] {
  set bterm [dict get $layout_pins $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  if {![dict exists $abstract_pins $name]} {
    lappend missing $name
    continue
  }
  set mterm [dict get $abstract_pins $name]
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend wrong_direction "$name ([$mterm getIoType] [$mterm getSigType], layout [$bterm getIoType] [$bterm getSigType])"
  }
  set expected [layout_shapes $bterm]
  set found [abstract_shapes $mterm]
  if {$found ne $expected} {
    lappend wrong_shape "$name ([lindex $found 0] against [lindex $expected 0])"
  }
  set side [side_of $found $abstract_outline]
  if {$side ne [side_of $expected $layout_outline] || $side ni {west east south north}} {
    lappend wrong_side "$name ($side, layout [side_of $expected $layout_outline])"
  }
}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $layout_pins $name]} {
    lappend extra $name
  }
}
check "pins/set" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "$signal_count signal pins in the layout, missing from the abstract [some $missing], in the abstract only [some $extra]"
check "pins/direction" [expr {[llength $wrong_direction] == 0}] \
  "pins of another direction or use [some $wrong_direction]"
check "pins/shapes" [expr {[llength $wrong_shape] == 0}] \
  "pins on another layer or position [some $wrong_shape]"
check "pins/sides" [expr {[llength $wrong_side] == 0}] \
  "pins on another side or on none [some $wrong_side]"

# Pins by side and layer, as the chip sees them
set by_side {}
foreach name [dict keys $abstract_pins] {
  set mterm [dict get $abstract_pins $name]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [abstract_shapes $mterm]
  set key "[side_of $shapes $abstract_outline] [lsort -unique [lmap box $shapes {lindex $box 0}]]"
  dict incr by_side $key
}
puts "pins by side and layer: [join [lmap {key count} $by_side {format "%s %d" $key $count}] {, }]"

# EAST EDGE
# The pin order table lists the east pins from the south-east corner, each by name,
# direction, layer and the y of its centre.
set table {}
set handle [open $table_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(input|output|inout)\s+(\S+)\s+(-?[\d.]+)$} $line -> position name direction layer y]} {
    lappend table [list $position $name $direction $layer $y]
  }
}
close $handle
if {[llength $table] == 0} {
  cannot_run "$table_file holds no pin order table"
}

set east {}
foreach name [dict keys $abstract_pins] {
  set mterm [dict get $abstract_pins $name]
  set shapes [abstract_shapes $mterm]
  if {[$mterm getSigType] in {POWER GROUND} || [side_of $shapes $abstract_outline] ne "east"} {
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set centre [expr {($y0 + $y1) / 2.0 / $dbu_per_micron}]
  lappend east [list $centre $name [string tolower [$mterm getIoType]] $layer]
}
set east [lsort -real -index 0 [lsort -index 1 $east]]
set differences {}
set position 0
foreach pin $east row $table {
  incr position
  if {$pin eq "" || $row eq ""} {
    continue
  }
  lassign $pin centre name direction layer
  set expected [lrange $row 1 end]
  set found [list $name $direction $layer [format %.3f $centre]]
  if {$found ne $expected || [lindex $row 0] != $position} {
    lappend differences "position $position [join $found] against [join $row]"
  }
}
check "east/order" [expr {[llength $east] == [llength $table] && [llength $differences] == 0}] \
  "[llength $east] east pins in the abstract, [llength $table] in the table, rows that differ [some $differences]"

# SUPPLY PINS
# The block is fed at its M9 straps, which the abstract must give as its supply pins.
set supply_layer M9
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $abstract_pins $net] || ![dict exists $layout_pins $net]} {
    check "supply/$net" 0 "missing from the [expr {[dict exists $layout_pins $net] ? {abstract} : {layout}}]"
    continue
  }
  set mterm [dict get $abstract_pins $net]
  set found [abstract_shapes $mterm]
  set expected [layout_shapes [dict get $layout_pins $net]]
  set layers [lsort -unique [lmap box $found {lindex $box 0}]]
  check "supply/$net" [expr {[$mterm getSigType] eq $use && $layers eq $supply_layer && [llength $found] > 0 && $found eq $expected}] \
    "[$mterm getSigType], [llength $found] shapes on $layers, [llength $expected] straps in the layout,\
 [expr {$found eq $expected ? {equal} : {not equal}}]"
}

# OBSTRUCTIONS
# Each macro is covered on the layers that it blocks itself, and the core on every routing
# layer below the supply pins, since cells, signal wires and the grid use them all.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Parts of a rectangle that a list of rectangles leaves uncovered
proc uncovered {target covers} {
  set left [list $target]
  foreach cover $covers {
    lassign $cover cx0 cy0 cx1 cy1
    set next {}
    foreach piece $left {
      lassign $piece x0 y0 x1 y1
      if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        lappend next $piece
        continue
      }
      if {$y0 < $cy0} { lappend next [list $x0 $y0 $x1 $cy0] }
      if {$cy1 < $y1} { lappend next [list $x0 $cy1 $x1 $y1] }
      set middle0 [expr {max($y0, $cy0)}]
      set middle1 [expr {min($y1, $cy1)}]
      if {$x0 < $cx0} { lappend next [list $x0 $middle0 $cx0 $middle1] }
      if {$cx1 < $x1} { lappend next [list $cx1 $middle0 $x1 $middle1] }
    }
    set left $next
  }
  return $left
}

proc area_um2 {pieces} {
  set area 0.0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $::dbu_per_micron / $::dbu_per_micron}]
  }
  return $area
}

set bare {}
set macro_count 0
foreach inst [$block getInsts] {
  set macro [$inst getMaster]
  if {![$macro isBlock]} {
    continue
  }
  incr macro_count
  set layers {}
  foreach box [$macro getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  set box [$inst getBBox]
  foreach layer [lsort -unique $layers] {
    set open [uncovered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]]
    if {[llength $open] > 0} {
      lappend bare [format "%s on %s (%.2f um2)" [$inst getName] $layer [area_um2 $open]]
    }
  }
}
check "obstructions/macros" [expr {$macro_count > 0 && [llength $bare] == 0}] \
  "$macro_count macros, open on a layer that they block [some $bare]"

set core [$block getCoreArea]
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set core_layers {}
set bare {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} {
    continue
  }
  lappend core_layers [$layer getName]
  set open [uncovered [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    [expr {[dict exists $obstructions [$layer getName]] ? [dict get $obstructions [$layer getName]] : {}}]]
  if {[llength $open] > 0} {
    lappend bare [format "%s (%.2f um2 open)" [$layer getName] [area_um2 $open]]
  }
}
check "obstructions/core" [expr {[llength $bare] == 0}] \
  "core [um [$core dx]] x [um [$core dy]] um on [join $core_layers {, }], layers left open [some $bare]"

# VERDICT
if {$failures > 0} {
  puts "FAIL  $check_name: $failures of the abstract's checks failed against $def_file"
  exit 1
}
puts "PASS  $check_name: outline, $signal_count signal pins, [llength $east] east pins in table order, supply pins\
 on $supply_layer, obstructions over $macro_count macros and the core"
