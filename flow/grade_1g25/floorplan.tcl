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
# Release 1.0's die and core, which the chip's slot and the block's pins follow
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

# CHANNEL MOUTHS
# A soft blockage keeps other logic out of the mouth under each template channel, through
# which the read data leave for the rotator, so that their routes can fan out.
foreach {west east} [lrange $template 0 7] {
  set x0 [um [[$west getBBox] xMax]]
  set x1 [um [[$east getBBox] xMin]]
  set y1 [um $bank0_y]
  create_blockage -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 $y1] -soft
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

# Constraints are read once the flops are swapped, which would drop exceptions on them
read_constraints $modes
save_stage floorplan
