source flow/setup.tcl
open_stage power $modes
set block [ord::get_db_block]

# Ports by name pattern, buses in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend matched [list $bit $name]
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Bounds of the macros of one master
proc macro_span {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] \
    [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}

# Tracks of a layer between two coordinates that no supply strap of that layer covers
proc free_tracks {layer low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [ord::microns_to_dbu $::pin_strap_clearance]
  set covered {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        if {$horizontal} {
          lappend covered [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend covered [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set open 1
    foreach span $covered {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

# Spread ports evenly over a span of one edge, in the order given, turning through the
# layers. Each pin takes the free track nearest its share of the span that still lies
# beyond the pin before it, so the order along the edge is the order of the list.
proc place_edge_pins {names edge low high layers} {
  set die [[ord::get_db_block] getDieArea]
  foreach layer $layers {
    set free($layer) [free_tracks $layer $low $high]
  }
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set last $low
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$low + ($index + 0.5) * $step}]
    set track -1
    foreach candidate $free($layer) {
      if {$candidate <= $last} {
        continue
      }
      if {$track < 0 || abs($candidate - $target) < abs($track - $target)} {
        set track $candidate
      }
    }
    if {$track < 0} {
      error "no free $layer track left for $name on the $edge edge"
    }
    set last $track
    switch $edge {
      east  { set location [list [um [$die xMax]] [um $track]] }
      west  { set location [list [um [$die xMin]] [um $track]] }
      north { set location [list [um $track] [um [$die yMax]]] }
      south { set location [list [um $track] [um [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

set template_span [macro_span fakeram_256x64]
set header_span [macro_span fakeram7_64x256]
set core [$block getCoreArea]

# EAST: MAC
# The data bits rise from south to north, with the frame fields and the core clock and
# reset between the two halves, so that the clock enters at mid-edge.
set data [ports mac_data]
set east [concat [lrange $data 0 255] [ports mac_valid mac_start mac_end core_rst_n core_clk mac_end_byte] \
  [lrange $data 256 511]]
place_edge_pins $east east [lindex $header_span 3] [lindex $template_span 1] $pin_layers_east_west

# WEST: PACER
# Between the two state macros, beside the request register
set state_insts [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  list $inst [[$inst getBBox] yMin]
}]]
set west [ports pacer_valid pacer_stream pacer_ready]
set gap_low [[[lindex $state_insts 0 0] getBBox] yMax]
set gap_high [[[lindex $state_insts 1 0] getBBox] yMin]
place_edge_pins $west west $gap_low $gap_high $pin_layers_east_west

# NORTH: AHB
# Over the west half of the template band, above the AHB slave in the north-west corner
set north [ports ahb_clk ahb_rst_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata \
  ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata]
set north_high [expr {([$core xMin] + [$core xMax]) / 2}]
place_edge_pins $north north [$core xMin] $north_high $pin_layers_north_south

# SOUTH: TEST
# Over the middle of the header band, near the BIST controller
set south [ports test_mode test_scan_en test_scan_in test_scan_out test_mbist_mode test_mbist_start \
  test_mbist_done test_mbist_fail]
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
place_edge_pins $south south [expr {[$core xMin] + $quarter}] [expr {[$core xMax] - $quarter}] \
  $pin_layers_north_south

# EVERY PORT ON ITS EDGE
set assigned [concat $east $west $north $south]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $assigned $name] < 0} {
    error "port $name has no edge"
  }
}
if {[llength $assigned] != [llength [lsort -unique $assigned]]} {
  error "a port is placed twice"
}

# EAST EDGE PIN ORDER
file mkdir $build_dir/pins
set table [open $build_dir/pins/east_edge_pins.csv w]
puts $table "position,port,layer,y_um"
set position 0
foreach name $east {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  puts $table [format "%d,%s,%s,%.3f" $position $name [[$box getTechLayer] getName] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr position
}
close $table

save_stage pins
