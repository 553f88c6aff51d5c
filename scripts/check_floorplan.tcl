# The settings of the layout being checked: the release's unless FLOW_CONFIG names a grade's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)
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

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# TARGETS
# From the specification's floorplan: utilization, outline, channels and layers
set target_utilization 0.53
set target_aspect 1.5
set template_channel_range {8.0 10.0}
set header_channel_range {16.0 20.0}
set top_signal_layer M7
set supply_layers {M9}

# FLOW SETTINGS
check "settings/utilization" [near $utilization $target_utilization 1e-6] "$utilization"
check "settings/aspect" [near $aspect_ratio $target_aspect 1e-6] "$aspect_ratio"
check "settings/template_channel" [expr {$template_channel >= [lindex $template_channel_range 0] &&
  $template_channel <= [lindex $template_channel_range 1]}] "$template_channel um"
check "settings/header_channel" [expr {$header_channel >= [lindex $header_channel_range 0] &&
  $header_channel <= [lindex $header_channel_range 1]}] "$header_channel um"
check "settings/signal_layers" [expr {[lindex $signal_layers end] eq $top_signal_layer &&
  [lindex $clock_layers end] eq $top_signal_layer}] "signals [join $signal_layers -], clocks [join $clock_layers -]"
check "settings/macro_halo" [expr {$macro_halo > 0}] "$macro_halo um"

# START UTILIZATION
# Cells of the synthesized netlist and the macros over the core
set cell_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && ![$master isBlock]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check "outline/utilization" [near $start $target_utilization 0.005] \
  [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" [expr {100 * $start}] \
  $cell_area $macro_area $core_width $core_height]
check "outline/aspect" [near [expr {$core_height / $core_width}] $target_aspect 0.01] \
  [format "height over width %.3f" [expr {$core_height / $core_width}]]

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set template [macros_of fakeram_256x64]
set header [macros_of fakeram7_64x256]
set state [macros_of fakeregfile_128x64]
check "macros/count" [expr {[llength $template] == 16 && [llength $header] == 4 && [llength $state] == 2}] \
  "[llength $template] template, [llength $header] header, [llength $state] state"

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

set macros [concat $template $header $state]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check "macros/$name/placement" [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}] \
    [$inst getPlacementStatus]
  check "macros/$name/inside" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  check "macros/$name/tracks" [expr {[$box yMin] % $pitch == 0}] "pins on the M4 tracks"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check "macros/overlaps" [expr {$overlaps == 0}] "$overlaps"

# Facing pairs: even macro pins east, odd macro pins west, the channel between them
proc check_pairs {insts range label} {
  foreach {west east} $insts {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check "$label/[$west getName]" [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west" &&
      [[$west getBBox] yMin] == [[$east getBBox] yMin] &&
      $channel >= [lindex $range 0] && $channel <= [lindex $range 1]}] \
      "[$west getOrient] [pin_side $west], [$east getOrient] [pin_side $east], channel $channel um"
  }
}
check_pairs [lrange $template 0 7] $template_channel_range "template_bank0"
check_pairs [lrange $template 8 15] $template_channel_range "template_bank1"
check_pairs $header $header_channel_range "header"

# Bands: bank 1 on top at the north edge, bank 0 under it, headers at the south edge
set bank1_y [lsort -unique [lmap inst [lrange $template 8 15] {[$inst getBBox] yMin}]]
set bank0_y [lsort -unique [lmap inst [lrange $template 0 7] {[$inst getBBox] yMax}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
check "bands/template" [expr {[llength $bank1_y] == 1 && [llength $bank0_y] == 1 && $bank0_y <= $bank1_y &&
  [$core yMax] - ([lindex $bank1_y 0] + [[[lindex $template 8] getMaster] getHeight]) < $row_height}] \
  "bank 1 top row at the north edge, bank 0 under it"
set header_y [lsort -unique [lmap inst $header {[$inst getBBox] yMin}]]
check "bands/header" [expr {[llength $header_y] == 1 && $header_y - [$core yMin] < $row_height}] \
  "one row at the south edge"
foreach inst $state {
  check "bands/[$inst getName]" [expr {[[$inst getBBox] xMin] == [$core xMin] && [pin_side $inst] eq "east" &&
    [[$inst getBBox] yMin] > [lindex $header_y 0] && [[$inst getBBox] yMax] < [lindex $bank0_y 0]}] \
    "[$inst getOrient] at the west edge, pins [pin_side $inst]"
}

# KEEP-OUTS
# No row comes nearer a macro than the halo, and the mouth under each template channel
# has its soft blockage.
set halo [ord::microns_to_dbu $macro_halo]
set near_rows 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$r xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$r xMax] &&
        [$r yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$r yMax]} {
      incr near_rows
    }
  }
}
check "keepouts/rows" [expr {$near_rows == 0}] "$near_rows rows within $macro_halo um of a macro"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set open_mouths 0
foreach {west east} [lrange $template 0 7] {
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y1 [[$west getBBox] yMin]
  set covered 0
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $bx1 >= $x1 && $by1 >= $y1 && $y1 - $by0 >= [ord::microns_to_dbu $mouth_depth]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_mouths
  }
}
check "keepouts/mouths" [expr {$open_mouths == 0}] "$open_mouths template channel mouths without a soft blockage"

# PINS
# Edge by port name, layers by edge, and the MAC data in bit order along the east edge
set edge_layers(east) $pin_layers_east_west
set edge_layers(west) $pin_layers_east_west
set edge_layers(north) $pin_layers_north_south
set edge_layers(south) $pin_layers_north_south
set misplaced {}
set data_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ni $supply_layers} {
      lappend misplaced "$name on $layer"
    }
    continue
  }
  switch -glob $name {
    pacer_* { set edge west }
    mac_* - core_clk - core_rst_n { set edge east }
    ahb_* { set edge north }
    test_* { set edge south }
    default { set edge none }
  }
  switch $edge {
    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    default { set on_edge 0 }
  }
  if {!$on_edge || [lsearch -exact $edge_layers($edge) $layer] < 0} {
    lappend misplaced "$name on $layer"
  }
  if {[regexp {^mac_data\[([0-9]+)\]$} $name -> bit]} {
    lappend data_y [list $bit [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
check "pins/sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
set data_y [lsort -integer -index 0 $data_y]
set ordered [expr {[llength $data_y] == 512}]
for {set bit 1} {$bit < [llength $data_y]} {incr bit} {
  if {[lindex $data_y $bit 1] <= [lindex $data_y [expr {$bit - 1}] 1]} {
    set ordered 0
  }
}
check "pins/mac_data_order" $ordered "mac_data rises from south to north"

# SUPPLY LAYERS
# M8 and M9 carry the supply straps, whose M9 part is the block's supply pins
set supply_shapes(M8) 0
set supply_shapes(M9) 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[info exists supply_shapes($layer)]} {
        incr supply_shapes($layer)
      }
    }
  }
}
check "layers/supply_straps" [expr {$supply_shapes(M8) > 0 && $supply_shapes(M9) > 0}] \
  "M8 $supply_shapes(M8), M9 $supply_shapes(M9) supply shapes"

if {$failures > 0} {
  puts "FAIL floorplan check: $failures failed on $::env(CHECK_DEF)"
  exit 1
}
puts "PASS floorplan check on $::env(CHECK_DEF)"
