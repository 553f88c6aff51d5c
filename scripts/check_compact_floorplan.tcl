proc cannot_run {reason} {
  puts "FAIL  floorplan: cannot run, $reason"
  puts "FAIL floorplan check: cannot run on [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : {no layout}}]"
  exit 2
}

# SETTINGS
# The derivative's own, which derive the outline from its die goal
if {![info exists ::env(FLOW_CONFIG)]} {
  cannot_run "FLOW_CONFIG does not name the derivative's settings"
}
if {[catch {source $::env(FLOW_CONFIG)} message]} {
  cannot_run "the settings $::env(FLOW_CONFIG) did not load: $message"
}
foreach name {die_goal die_aspect channel_density macro_halo template_row_gap} {
  if {![info exists $name]} {
    cannot_run "the settings $::env(FLOW_CONFIG) do not set $name, so they are not the derivative's"
  }
}

# TARGETS
set aspect_tolerance 0.005                  ;# relative, on the die's height over width
set fill_limit 0.85                         ;# cell area over the rows of a fence
set clock_pin_distance 5.0                  ;# um, from the middle of the east pins' span
set supply_layers {M8 M9}

# LAYOUT
if {![info exists ::env(CHECK_DEF)] || ![file isfile $::env(CHECK_DEF)]} {
  cannot_run "the layout file '[expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : {}}]' is missing"
}
set def_file $::env(CHECK_DEF)
if {[catch {
  read_lef $tech_lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $def_file
} message]} {
  cannot_run "$def_file did not read: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc check {name passed detail} {
  if {$passed} {
    puts "ok    $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Any error from here on means that the layout could not be judged
if {[catch {

# OUTLINE
# The derivative's rule: a 3:2 die, height over width, so that the long edges face east
# and west, with a die of at most the goal. The goal is sign-off's, so the area is only
# printed here.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
puts [format "rule: the derivative's die is %g:2 with the long edges east and west, at most %.0f um2" \
  [expr {2 * $die_aspect}] $die_goal]
check "outline/aspect" [expr {abs($aspect - $die_aspect) <= $aspect_tolerance * $die_aspect && $die_height > $die_width}] \
  [format "die %.3f x %.3f um, height over width %.4f (%.1f within %.1f%%)" $die_width $die_height $aspect \
  $die_aspect [expr {100 * $aspect_tolerance}]]
puts [format "note  outline/die_area: %.1f um2, not judged here: sign-off holds the die to its goal of %.0f um2" \
  [expr {$die_width * $die_height}] $die_goal]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "note  outline/core: %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]

set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_of [list $inst]]}]
  }
}
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  if {[catch {open $::env(CHECK_NETLIST)} netlist]} {
    cannot_run "the synthesized netlist '$::env(CHECK_NETLIST)' can't be read"
  }
  set cell_area 0.0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL" && ![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $netlist
  if {$cell_area == 0.0} {
    cannot_run "no cell of the kit found in $::env(CHECK_NETLIST)"
  }
  set start_words ""
  if {[info exists start_utilization]} {
    set start_words [format ", the settings' start %.0f%%" [expr {100 * $start_utilization}]]
  }
  puts [format "note  outline/start: %.2f%% (synthesized cells %.0f um2 and macros %.0f um2 over the core%s)" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area $start_words]
}

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The side on which a macro's signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    } else {
      return other
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  }
  if {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

set template [macros_of fakeram_256x64]
set header [macros_of fakeram7_64x256]
set state [macros_of fakeregfile_128x64]
set macros [concat $template $header $state]
check "macros/count" [expr {[llength $template] == 16 && [llength $header] == 4 && [llength $state] == 2}] \
  "[llength $template] template, [llength $header] header, [llength $state] state"
if {[llength $template] != 16 || [llength $header] != 4 || [llength $state] != 2} {
  cannot_run "the bands need 16 template, 4 header and 2 state macros"
}

foreach inst $macros {
  set box [$inst getBBox]
  check "macros/[$inst getName]/inside" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]]) [$inst getOrient]"
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
check "macros/overlaps" [expr {[llength $overlaps] == 0}] [string trim "[llength $overlaps] [lrange $overlaps 0 1]"]

# BANDS
# A row of facing pairs: one y, the even macro's pins east and the odd one's west, with
# the channel between them
proc facing_row {insts} {
  set faults {}
  set rows [lsort -unique [lmap inst $insts {[$inst getBBox] yMin}]]
  if {[llength $rows] != 1} {
    lappend faults "[llength $rows] rows"
  }
  foreach {west east} $insts {
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west" ||
        [[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
      lappend faults "[$west getName] pins [pin_side $west], [$east getName] pins [pin_side $east]"
    }
  }
  return [expr {[llength $faults] ? " ([join $faults {, }])" : ""}]
}

set bank0 [lrange $template 0 7]
set bank1 [lrange $template 8 15]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bank1_top [[[lindex $bank1 0] getBBox] yMax]
set bank0_top [[[lindex $bank0 0] getBBox] yMax]
set bank1_bottom [[[lindex $bank1 0] getBBox] yMin]
set bank0_bottom [[[lindex $bank0 0] getBBox] yMin]
set faults [facing_row $bank1]
check "bands/template_bank1" [expr {$faults eq "" && [$core yMax] - $bank1_top < $row_height}] \
  [format "4 facing pairs, top %.3f um under the core's north edge%s" [um [expr {[$core yMax] - $bank1_top}]] $faults]
set gap [expr {$bank1_bottom - $bank0_top}]
set faults [facing_row $bank0]
check "bands/template_bank0" [expr {$faults eq "" && $gap >= 0 && [um $gap] <= $template_row_gap + 1e-6}] \
  [format "4 facing pairs, %.3f um under bank 1%s" [um $gap] $faults]
set header_bottom [[[lindex $header 0] getBBox] yMin]
set header_top [[[lindex $header 0] getBBox] yMax]
set faults [facing_row $header]
check "bands/header" [expr {$faults eq "" && $header_bottom - [$core yMin] < $row_height}] \
  [format "2 facing pairs, %.3f um over the core's south edge%s" [um [expr {$header_bottom - [$core yMin]}]] $faults]
foreach inst $state {
  set box [$inst getBBox]
  check "bands/[$inst getName]" [expr {[$box xMin] == [$core xMin] && [pin_side $inst] eq "east" &&
    [$box yMin] >= $header_top && [$box yMax] <= $bank0_bottom}] \
    [format "%s at x %.3f um, y %.3f to %.3f um, pins %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
    [um [$box yMax]] [pin_side $inst]]
}

# CHANNELS AND REGIONS
# The fences guide placement and are taken away ahead of the clock tree, so their boxes and
# groups are read from the floorplan stage's layout. Each channel's least width is derived
# again from the collar cells that the floorplan put into its fence, and compared with the
# width between the facing macros' edges. Each fence's fill is the area of the logic cells
# that stand in its box over its rows.
proc fence {name} {
  if {![info exists ::floorplan_areas]} {
    set ::floorplan_areas [floorplan_fence_areas]
  }
  if {![dict exists $::floorplan_boxes $name]} {
    return {}
  }
  lassign [dict get $::floorplan_boxes $name] x0 y0 x1 y1
  set members {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      lappend members $inst
    }
  }
  return [list box [list $x0 $y0 $x1 $y1] members $members]
}

proc row_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [$::block getRows] {
    set r [$row getBBox]
    set dx [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
    set dy [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [um $dx] * [um $dy]}]
    }
  }
  return $area
}

proc check_fill {name fence} {
  set area [area_of [dict get $fence members]]
  set rows [row_area [dict get $fence box]]
  set fill [expr {$rows > 0 ? $area / $rows : 1e9}]
  check "fill/$name" [expr {$fill <= $::fill_limit}] [format "%.1f%% (%d cells, %.1f um2 over %.1f um2 of rows), at most %.0f%%" \
    [expr {100 * $fill}] [llength [dict get $fence members]] $area $rows [expr {100 * $::fill_limit}]]
}

# Cell area of each fence's group in the floorplan stage's layout, read from its DEF text
proc floorplan_fence_areas {} {
  if {![info exists ::env(CHECK_FLOORPLAN_DEF)] || ![file isfile $::env(CHECK_FLOORPLAN_DEF)]} {
    cannot_run "CHECK_FLOORPLAN_DEF does not name the floorplan stage's layout"
  }
  set ::floorplan_boxes {}
  set handle [open $::env(CHECK_FLOORPLAN_DEF)]
  set section ""
  set masters {}
  set groups {}
  set group ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^(COMPONENTS|GROUPS) } $line -> section]} {
      continue
    }
    if {[regexp {^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE FENCE} $line -> region x0 y0 x1 y1]} {
      dict set ::floorplan_boxes $region [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^END (COMPONENTS|GROUPS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      dict set masters $name $master
    } elseif {$section eq "GROUPS"} {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "-"} {
        set group [lindex $words 1]
        set words [lrange $words 2 end]
      }
      foreach word $words {
        if {$word in {+ ;} || [string match REGION* $word]} {
          break
        }
        dict lappend groups $group $word
      }
    }
  }
  close $handle
  if {[dict size $::floorplan_boxes] != [dict size $groups]} {
    cannot_run "the floorplan layout has [dict size $::floorplan_boxes] fence boxes and [dict size $groups] groups"
  }
  set areas {}
  dict for {group members} $groups {
    set area 0.0
    foreach name $members {
      if {![dict exists $masters $name]} {
        cannot_run "group $group names $name, which the floorplan layout does not hold"
      }
      set master [[ord::get_db] findMaster [dict get $masters $name]]
      if {$master eq "NULL"} {
        cannot_run "no master [dict get $masters $name] for $name"
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    dict set areas $group $area
  }
  if {[dict size $areas] == 0} {
    cannot_run "the floorplan layout $::env(CHECK_FLOORPLAN_DEF) has no fence groups"
  }
  return $areas
}

proc floorplan_fence_area {name} {
  if {![info exists ::floorplan_areas]} {
    set ::floorplan_areas [floorplan_fence_areas]
  }
  if {![dict exists $::floorplan_areas $name]} {
    cannot_run "the floorplan layout has no group $name"
  }
  return [dict get $::floorplan_areas $name]
}

# Arguments: channel name, its facing pairs as {west east ...}.
proc check_channel {name pairs} {
  set fence [fence $name]
  if {$fence eq ""} {
    check "channel/$name" 0 "no fence of one box in the layout"
    return
  }
  lassign [dict get $fence box] x0 y0 x1 y1
  set height [um [expr {$y1 - $y0}]]
  # The width is derived from the collar cells that the floorplan put into the fence, at
  # their floorplan sizes, read from the floorplan stage's layout. Buffers and resized gates
  # that the repairs and the tree add later count against the fill below.
  set area [floorplan_fence_area $name]
  set least [expr {$area / ($::channel_density * $height) + 2 * $::macro_halo}]
  set widths {}
  foreach {west east} $pairs {
    lappend widths [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  set width [tcl::mathfunc::min {*}$widths]
  check "channel/$name" [expr {$width + 1e-6 >= $least}] [format "%.3f um between the macros, at least %.3f um\
(%.1f um2 at %.0f%% over %.3f um, halos %.1f um)" $width $least $area [expr {100 * $::channel_density}] $height $::macro_halo]
  check_fill $name $fence
}

# Arguments: region name, the pair's west and east macros, the band edge, south or north of it.
proc check_mouth {name west east edge side} {
  set fence [fence $name]
  if {$fence eq ""} {
    check "mouth/$name" 0 "no fence of one box in the layout"
    return
  }
  lassign [dict get $fence box] x0 y0 x1 y1
  set span_x0 [[$west getBBox] xMin]
  set span_x1 [[$east getBBox] xMax]
  set placed [expr {$side eq "south" ? $y1 <= $edge : $y0 >= $edge}]
  check "mouth/$name" [expr {$placed && $x0 >= $span_x0 && $x1 <= $span_x1}] \
    [format "x %.3f to %.3f um, y %.3f to %.3f um, %s of the band at %.3f um, pair from %.3f to %.3f um" \
    [um $x0] [um $x1] [um $y0] [um $y1] $side [um $edge] [um $span_x0] [um $span_x1]]
  check_fill $name $fence
}

for {set c 0} {$c < 4} {incr c} {
  set pair0 [lrange $template [expr {2 * $c}] [expr {2 * $c + 1}]]
  set pair1 [lrange $template [expr {8 + 2 * $c}] [expr {9 + 2 * $c}]]
  check_channel template_channel_${c}_bank0 $pair0
  check_channel template_channel_${c}_bank1 $pair1
  check_mouth template_mouth_$c {*}$pair0 $bank0_bottom south
}
for {set c 0} {$c < 2} {incr c} {
  set pair [lrange $header [expr {2 * $c}] [expr {2 * $c + 1}]]
  check_channel header_channel_$c $pair
  check_mouth header_mouth_$c {*}$pair $header_top north
}

# EAST PINS
# The clock and reset enter at the middle of the MAC pins' edge
set east_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] == [$die xMax]} {
    dict set east_y [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[dict size $east_y] == 0} {
  check "pins/east_clock" 0 "no pin on the east edge"
} else {
  set ys [dict values $east_y]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set middle [expr {($low + $high) / 2}]
  set placed 1
  set detail {}
  foreach name {core_clk core_rst_n} {
    if {![dict exists $east_y $name]} {
      set placed 0
      lappend detail "$name off the east edge"
      continue
    }
    set offset [expr {double([dict get $east_y $name] - $middle) / [$block getDbUnitsPerMicron]}]
    if {abs($offset) > $clock_pin_distance} {
      set placed 0
    }
    lappend detail [format "%s %+.3f um" $name $offset]
  }
  check "pins/east_clock" $placed [format "%s from the middle %.3f um of the span %.3f to %.3f um (%d pins), within %.1f um" \
    [join $detail ", "] [um $middle] [um $low] [um $high] [dict size $east_y] $clock_pin_distance]
}

# SUPPLY STRAPS
foreach net {VDD VSS} {
  set shapes {}
  foreach layer $supply_layers {
    dict set shapes $layer 0
  }
  set net_object [$block findNet $net]
  if {$net_object ne "NULL"} {
    foreach swire [$net_object getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [dict exists $shapes [[$box getTechLayer] getName]]} {
          dict incr shapes [[$box getTechLayer] getName]
        }
      }
    }
  }
  check "layers/$net" [expr {[llength [lsearch -all -exact [dict values $shapes] 0]] == 0}] \
    [join [lmap {layer count} $shapes {format "%s %d shapes" $layer $count}] ", "]
}

} message]} {
  cannot_run "the check stopped: $message"
}

if {$failures > 0} {
  puts "FAIL floorplan check: $failures failed on $def_file"
  exit 1
}
puts "PASS floorplan check: 3:2 outline, 22 macros in their bands, channels at their derived widths, fences at most\
[format %.0f%% [expr {100 * $fill_limit}]] full, core clock mid-east, straps on [join $supply_layers { and }] on $def_file"
