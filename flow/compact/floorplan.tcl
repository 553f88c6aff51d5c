source flow/setup.tcl

read_verilog $netlist
link_design $design
set block [ord::get_db_block]

proc snap_down {value grid} {
  return [expr {$grid * int(floor(double($value) / $grid))}]
}

# Macros of one master, in the order of the index in their names (g_template[k] and so on)
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "macro [$inst getName] has no index in its name"
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE OUTLINE
# The die and core that the settings derive from the die goal
foreach library [[ord::get_db] getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [um [$site_object getWidth]]
lassign $core_area core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_script
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACRO GRID
# Macro pins lie on M4 tracks when the macro origin is a multiple of the M4 pitch,
# and x follows the placement sites.
set x_grid [dbu $site_width]
set y_grid [[[ord::get_db_tech] findLayer M4] getPitch]
set template [macros_of fakeram_256x64]
set header [macros_of fakeram7_64x256]
set state [macros_of fakeregfile_128x64]
if {[llength $template] != 16 || [llength $header] != 4 || [llength $state] != 2} {
  error "expected 16 template, 4 header and 2 state macros"
}

# Place a row of facing pairs from x: the even macro mirrored so that its pins face east,
# the odd one unmirrored with its pins facing west, the channel between them. Pairs abut
# back to back, so only the start of the row is snapped to the sites.
proc place_facing_pairs {insts x y channel} {
  set x [snap_down $x $::x_grid]
  set channel [expr {$::x_grid * round(double($channel) / $::x_grid)}]
  foreach {west east} $insts {
    set width [[$west getMaster] getWidth]
    $west setOrient MY
    $west setLocation $x $y
    set x [expr {$x + $width + $channel}]
    $east setOrient R0
    $east setLocation $x $y
    set x [expr {$x + $width}]
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
  }
}

proc band_width {insts channel} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  return [expr {$width + [llength $insts] / 2 * $channel}]
}

# NORTH BAND: TEMPLATE STORE
# Bank 1 (odd lines) is the top row and bank 0 the row under it. The rows stand
# apart by a few M4 pitches, since abutting macros put their edge pins and
# supply straps within the spacing rule of each other.
set template_height [[[lindex $template 0] getMaster] getHeight]
set template_width [band_width [lrange $template 0 7] [dbu $template_channel]]
if {$template_width > [dbu $core_width]} {
  error "the template band is [um $template_width] um wide, the core only $core_width um"
}
set band_x [expr {[dbu $core_llx] + ([dbu $core_width] - $template_width) / 2}]
set bank1_y [snap_down [expr {[dbu $core_ury] - $template_height}] $y_grid]
set bank0_y [expr {$bank1_y - $template_height - [dbu $template_row_gap]}]
place_facing_pairs [lrange $template 8 15] $band_x $bank1_y [dbu $template_channel]
place_facing_pairs [lrange $template 0 7] $band_x $bank0_y [dbu $template_channel]

# SOUTH BAND: HEADER STORE
set header_width [band_width $header [dbu $header_channel]]
if {$header_width > [dbu $core_width]} {
  error "the header band is [um $header_width] um wide, the core only $core_width um"
}
set band_x [expr {[dbu $core_llx] + ([dbu $core_width] - $header_width) / 2}]
set header_y [expr {[snap_down [expr {[dbu $core_lly] + $y_grid - 1}] $y_grid]}]
place_facing_pairs $header $band_x $header_y [dbu $header_channel]
set header_top [expr {$header_y + [[[lindex $header 0] getMaster] getHeight]}]

# WEST EDGE: STREAM STATE
# Pins face east, the pacer pins enter between the two macros.
set state_height [[[lindex $state 0] getMaster] getHeight]
set middle [expr {($header_top + $bank0_y) / 2}]
set state_y0 [snap_down [expr {$middle - [dbu $state_gap] / 2 - $state_height}] $y_grid]
set state_y1 [expr {$state_y0 + $state_height + [dbu $state_gap]}]
set state_y1 [expr {[snap_down [expr {$state_y1 + $y_grid - 1}] $y_grid]}]
foreach inst $state y [list $state_y0 $state_y1] {
  $inst setOrient MY
  $inst setLocation [dbu $core_llx] $y
  $inst setPlacementStatus FIRM
}

# MACRO LEGALITY
set core [$block getCoreArea]
set macros [concat $template $header $state]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box yMin] % $y_grid != 0} {
    error "macro [$inst getName] pins are off the M4 tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# EDGE STRIPS
# Strips between a macro band and the core edge too narrow for useful rows are kept
# free of logic by soft blockages, which leave the end caps in place.
proc strip_blockages {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set west [[lindex $insts 0] getBBox]
  set east [[lindex $insts end] getBBox]
  set y0 [$west yMin]
  set y1 [$west yMax]
  foreach {x0 x1} [list [$core xMin] [$west xMin] [$east xMax] [$core xMax]] {
    if {$x1 > $x0 && $x1 - $x0 < [dbu $::edge_strip_min]} {
      create_blockage -region [list [um $x0] [um $y0] [um $x1] [um $y1]] -soft
    }
  }
}
strip_blockages [lrange $template 8 15]
strip_blockages [lrange $template 0 7]
strip_blockages $header

# SCAN FLOPS
if {$scan_swap_script ne ""} {
  source $scan_swap_script
}

# COLLAR FENCES
# Each template channel holds the channel side of its facing pair in a fence beside that
# pair, one for each bank, so that a collar's gated read-data clock stays short; each
# header channel holds that of its pair. The region at the mouth of a template channel
# column holds the request side of both banks' pairs, that of a header channel its pair's. A channel's least width and a region's depth follow from the
# cells' area at the settings' densities, measured after the scan swap.
set row [dbu $row_height]
set halo [dbu $macro_halo]
file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/regions.txt w]
puts $report "# fence cells area_um2 x0 y0 x1 y1 (um) held_width_um least_width_um fill"

proc collar_prefix {macro} {
  set name [region_plain [$macro getName]]
  if {![regsub {u_macro$} $name {} prefix]} {
    error "macro $name is not a collar's u_macro"
  }
  return $prefix
}

proc snap_up {value grid} {
  return [expr {$grid * int(ceil(double($value) / $grid))}]
}

# Arguments: fence name, macros whose collars it holds, the channel's box in dbu.
proc channel_fence {name macros x0 y0 x1 y1} {
  set members {}
  set mouths {}
  foreach macro $macros {
    set parts [region_collar $::block [collar_prefix $macro]]
    set members [concat $members [dict get $parts channel]]
    set mouths [concat $mouths [dict get $parts mouth]]
  }
  set area [region_area $members]
  set height [um [expr {$y1 - $y0}]]
  set least [expr {$area / ($::channel_density * $height) + 2 * $::macro_halo}]
  set width [um [expr {$x1 - $x0}]]
  set fill [expr {$area / (($width - 2 * $::macro_halo) * $height)}]
  puts $::report [format "%s %d %.1f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" $name [llength $members] $area \
    [um $x0] [um $y0] [um $x1] [um $y1] $width $least $fill]
  puts [format "floorplan: %s holds %d cells, %.1f um2: %.3f um wide, at least %.3f um, fill %.1f%%" \
    $name [llength $members] $area $width $least [expr {100 * $fill}]]
  if {$width + 1e-6 < $least} {
    error "$name is [format %.3f $width] um wide, narrower than its derived [format %.3f $least] um"
  }
  region_fence $::block $name [list $x0 $y0 $x1 $y1] $members
  return $mouths
}

# Arguments: fence name, cells, x span and the edge it stands on (dbu), south or north of it.
proc mouth_fence {name members x0 x1 edge side} {
  set area [region_area $members]
  set width [um [expr {$x1 - $x0}]]
  set depth [expr {max($::region_depth_min, $area / ($::region_density * $width))}]
  set depth [snap_up [dbu $depth] $::row]
  set core_y [[$::block getCoreArea] yMin]
  if {$side eq "south"} {
    set y1 [expr {$core_y + [snap_down [expr {$edge - $::halo - $core_y}] $::row]}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {$core_y + [snap_up [expr {$edge + $::halo - $core_y}] $::row]}]
    set y1 [expr {$y0 + $depth}]
  }
  set fill [expr {$area / ($width * [um $depth])}]
  puts $::report [format "%s %d %.1f %.3f %.3f %.3f %.3f %.3f - %.3f" $name [llength $members] $area \
    [um $x0] [um $y0] [um $x1] [um $y1] [um $depth] $fill]
  puts [format "floorplan: %s holds %d cells, %.1f um2: %.3f x %.3f um, fill %.1f%%" \
    $name [llength $members] $area $width [um $depth] [expr {100 * $fill}]]
  region_fence $::block $name [list $x0 $y0 $x1 $y1] $members
}

for {set c 0} {$c < 4} {incr c} {
  set pair0 [lrange $template [expr {2 * $c}] [expr {2 * $c + 1}]]
  set pair1 [lrange $template [expr {8 + 2 * $c}] [expr {8 + 2 * $c + 1}]]
  set west [[lindex $pair0 0] getBBox]
  set east [[lindex $pair0 1] getBBox]
  set top [[lindex $pair1 0] getBBox]
  set mouths [channel_fence template_channel_${c}_bank0 $pair0 [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  lappend mouths {*}[channel_fence template_channel_${c}_bank1 $pair1 [$west xMax] [$top yMin] [$east xMin] [$top yMax]]
  mouth_fence template_mouth_$c $mouths [$west xMin] [$east xMax] [$west yMin] south
}
for {set c 0} {$c < 2} {incr c} {
  set pair [lrange $header [expr {2 * $c}] [expr {2 * $c + 1}]]
  set west [[lindex $pair 0] getBBox]
  set east [[lindex $pair 1] getBBox]
  set mouths [channel_fence header_channel_$c $pair [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  mouth_fence header_mouth_$c $mouths [$west xMin] [$east xMax] [$west yMax] north
}
close $report

# ROUTING ROOM BESIDE THE MOUTHS
# The read data and the collars' request buses cross the middle band's edge of the mouth
# regions on their way to and from the rotator, the template reader and the header
# builder. A soft blockage across the core beside the regions keeps logic out of that
# band, so that the crossing wires keep their tracks.
proc mouth_room {names depth side} {
  if {$depth <= 0} {
    return
  }
  set core [$::block getCoreArea]
  set edge [expr {$side eq "south" ? [$core yMax] : [$core yMin]}]
  foreach name $names {
    set box [lindex [[$::block findRegion $name] getBoundaries] 0]
    set edge [expr {$side eq "south" ? min($edge, [$box yMin]) : max($edge, [$box yMax])}]
  }
  set other [expr {$side eq "south" ? $edge - [dbu $depth] : $edge + [dbu $depth]}]
  create_blockage -region [list [um [$core xMin]] [um [expr {min($edge, $other)}]] [um [$core xMax]] \
    [um [expr {max($edge, $other)}]]] -soft
}
mouth_room {template_mouth_0 template_mouth_1 template_mouth_2 template_mouth_3} $template_room_depth south
mouth_room {header_mouth_0 header_mouth_1} $header_room_depth north

# Constraints are read once the flops are swapped, which would drop exceptions on them
read_constraints $modes
save_stage floorplan
