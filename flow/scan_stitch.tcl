set scan_start [clock milliseconds]
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_chain_count 16
set scan_clocks {core_clk ahb_clk}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: port $port missing or unconnected"
  }
  return [$bterm getNet]
}

proc scan_find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "scan: cell $name is not in the loaded LEF"
  }
  return $master
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Follows a clock net back through buffers, inverters and clock gates to its port, and
# returns the port and whether the clock arrives inverted.
proc scan_clock_root {net} {
  set start [$net getName]
  if {[info exists ::scan_clock_cache($start)]} {
    return $::scan_clock_cache($start)
  }
  set inverted 0
  while {1} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      break
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICGx} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "scan: clock net $start passes through [$inst getName] ($master_name)"
    }
  }
  set ::scan_clock_cache($start) [list $port $inverted]
  return $::scan_clock_cache($start)
}

# A flop whose D comes straight from a port or from a flop of another clock is taken as a
# synchronizer's first stage, and so is every flop with "sync" in its name. Such a flop
# never starts or ends a chain.
proc scan_is_synchronizer {inst root} {
  if {[string match -nocase *sync* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[scan_input_port $net] ne ""} {
      return 1
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
      set source_root [lindex [scan_clock_root [[$source findITerm CLK] getNet]] 0]
      return [expr {$source_root ne $root}]
    } else {
      return 0
    }
  }
  return 0
}

# Cuts a list of {x y name} into equal parts along the longer side, recursively.
proc scan_split {points parts} {
  if {$parts == 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set first_parts [expr {$parts / 2}]
  set count [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
  return [concat [scan_split [lrange $sorted 0 [expr {$count - 1}]] $first_parts] \
            [scan_split [lrange $sorted $count end] [expr {$parts - $first_parts}]]]
}

# Orders {x y name} points in a serpentine of horizontal strips, starting at the corner
# nearest to the point "from".
proc scan_serpentine {points from} {
  if {[llength $points] < 2} {
    return $points
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set strips [expr {max(1, round(sqrt([llength $points] * double($height) / (3.0 * $width))))}]
  set strip_height [expr {double($height) / $strips + 1}]
  set y0 [lindex $ys 0]
  set rows {}
  foreach point [lsort -integer -index 0 $points] {
    dict lappend rows [expr {int(([lindex $point 1] - $y0) / $strip_height)}] $point
  }
  set best ""
  foreach upward {1 0} {
    foreach rightward {1 0} {
      set order {}
      set direction $rightward
      foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set row_points [dict get $rows $row]
        lappend order {*}[expr {$direction ? $row_points : [lreverse $row_points]}]
        set direction [expr {!$direction}]
      }
      set first [lindex $order 0]
      set distance [expr {abs([lindex $first 0] - [lindex $from 0]) + abs([lindex $first 1] - [lindex $from 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_order $order
      }
    }
  }
  return $best_order
}

proc scan_nearest {points from} {
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  return $nearest
}

# Frees a tied-off output port: its driver goes, and so do the buffers and tie cells
# behind it once nothing else uses them.
proc scan_release_port_net {net} {
  set driver [scan_net_driver $net]
  if {$driver eq ""} {
    return
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
    error "scan: [$net getName] is shared with other loads"
  }
  while {$driver ne ""} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set upstream ""
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      set upstream [[$inst findITerm A] getNet]
    } elseif {![regexp {^TIE} $master_name]} {
      error "scan: [$net getName] is driven by [$inst getName] ($master_name), not a tie-off"
    }
    odb::dbInst_destroy $inst
    set driver ""
    if {$upstream ne "" && $upstream ne "NULL" && [llength [$upstream getBTerms]] == 0} {
      if {[llength [$upstream getITerms]] == 0} {
        odb::dbNet_destroy $upstream
      } elseif {[llength [$upstream getITerms]] == 1} {
        set driver [scan_net_driver $upstream]
        set net $upstream
      }
    }
  }
}

# SCAN ELEMENTS
if {[$scan_block findInst scan_out_gate_0] ne "NULL"} {
  error "scan: the chains are already stitched"
}
set scan_points {}
set scan_flop_count 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "scan: [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [scan_clock_root $clock_net] root inverted
  if {$root ni $scan_clocks} {
    error "scan: [$inst getName] is clocked from $root"
  }
  set name [$inst getName]
  set rising [expr {($edge eq "H") != $inverted}]
  dict set scan_elements $name [dict create inst $inst root $root rising $rising \
    synchronizer [scan_is_synchronizer $inst $root] clock_net $clock_net cell $master_name]
  lassign [$inst getLocation] x y
  lappend scan_points [list $x $y $name]
  incr scan_flop_count
}
if {$scan_flop_count < 2 * $scan_chain_count} {
  error "scan: only $scan_flop_count scan flops"
}

# CHAINS BY LOCATION
# Parts are matched to the scan ports from west to east, by port position once the pins are
# placed, else by index.
set scan_parts {}
foreach part [scan_split $scan_points $scan_chain_count] {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $part {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  lappend scan_parts [list [expr {$x_sum / [llength $part]}] [expr {$y_sum / [llength $part]}] $part]
}
set scan_parts [lsort -real -index 0 $scan_parts]
set scan_port_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [[$scan_block findBTerm "test_scan_in\[$chain\]"] getFirstPinLocation] placed pin_x pin_y
  lappend scan_port_order [list [expr {$placed ? $pin_x : $chain}] $chain [expr {$placed ? [list $pin_x $pin_y] : ""}]]
}
set scan_port_order [lsort -integer -index 0 $scan_port_order]

set scan_test_mode_net [scan_port_net $scan_block test_mode]
set scan_latch_count 0
set scan_wire_total 0
set scan_lengths {}
foreach part $scan_parts port $scan_port_order {
  lassign $part centroid_x centroid_y points
  lassign $port - chain scan_in_location
  if {$scan_in_location eq ""} {
    set scan_in_location [list [expr {round($centroid_x)}] [expr {round($centroid_y)}]]
  }

  # SEGMENTS
  set core_rising {}
  set core_falling {}
  set ahb_rising {}
  foreach point $points {
    set element [dict get $scan_elements [lindex $point 2]]
    set key [dict get $element root]/[dict get $element rising]
    switch $key {
      core_clk/1 {lappend core_rising $point}
      core_clk/0 {lappend core_falling $point}
      ahb_clk/1 {lappend ahb_rising $point}
      default {error "scan: [lindex $point 2] is a falling-edge flop of ahb_clk"}
    }
  }
  if {[llength $core_rising] < 2 && [llength $core_falling] > 0} {
    error "scan: chain $chain has [llength $core_falling] falling-edge flops and too few rising ones"
  }

  # ORDER
  # A chain starts on a rising-edge flop of core_clk near its scan input, so the falling-edge
  # flops follow it as one segment ahead of the other rising-edge flops, and ends on
  # rising-edge flops of ahb_clk where the part holds any.
  set lead_segment [expr {[llength $core_rising] > 0 ? "core_rising" : "ahb_rising"}]
  set candidates {}
  foreach point [set $lead_segment] {
    if {![dict get $scan_elements [lindex $point 2] synchronizer]} {
      lappend candidates $point
    }
  }
  if {[llength $candidates] == 0} {
    error "scan: chain $chain has no rising-edge flop to start on"
  }
  set first [scan_nearest $candidates $scan_in_location]
  set $lead_segment [lsearch -all -inline -not -exact [set $lead_segment] $first]
  set order [list $first]
  foreach segment [list $core_falling $core_rising $ahb_rising] {
    set order [concat $order [scan_serpentine $segment [lrange [lindex $order end] 0 1]]]
  }
  set names [lmap point $order {lindex $point 2}]

  # The last flop drives the port, so it must not be a synchronizer stage either
  set last_index [expr {[llength $names] - 1}]
  set last [dict get $scan_elements [lindex $names end]]
  for {set index $last_index} {$index > 0} {incr index -1} {
    set candidate [dict get $scan_elements [lindex $names $index]]
    if {[dict get $candidate root] ne [dict get $last root] || ![dict get $candidate rising]} {
      break
    }
    if {![dict get $candidate synchronizer]} {
      set moved [lindex $names $index]
      set names [concat [lreplace $names $index $index] [list $moved]]
      break
    }
  }
  set last [dict get $scan_elements [lindex $names end]]
  if {[dict get $last synchronizer] || ![dict get $last rising]} {
    error "scan: chain $chain can only end on [lindex $names end]"
  }

  # STITCH
  set previous_net [scan_port_net $scan_block "test_scan_in\[$chain\]"]
  set previous ""
  set latches 0
  set wire 0
  set lines {}
  foreach name $names {
    set element [dict get $scan_elements $name]
    set inst [dict get $element inst]
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set need_latch [expr {[dict get $previous root] ne [dict get $element root] ||
                            ([dict get $previous rising] && ![dict get $element rising])}]
      if {$need_latch && ![dict get $previous rising]} {
        error "scan: chain $chain leaves a falling-edge flop for $name"
      }
      # A latch open while the launching clock is low goes between a rising-edge flop and a
      # falling-edge one, without which both would hold the same bit, and between clocks.
      if {$need_latch} {
        set latch_name scan_lockup_${chain}_$latches
        set suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [dict get $previous cell]] 0]
        set latch [odb::dbInst_create $scan_block [scan_find_master $scan_db DLLx1$suffix] $latch_name]
        set latch_net [odb::dbNet_create $scan_block ${latch_name}_q]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [dict get $previous clock_net]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[[dict get $previous inst] getLocation]
        $latch setPlacementStatus PLACED
        $latch setDoNotTouch 1
        set previous_net $latch_net
        lappend lines [format "latch %s low %s %s" [dict get $previous root] [[$latch getMaster] getName] $latch_name]
        incr latches
      }
      lassign [[dict get $previous inst] getLocation] previous_x previous_y
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $scan_block scan_${name}_qn]
      [$inst findITerm QN] connect $previous_net
    }
    lappend lines [format "flop %s %s %s %s %s" [dict get $element root] \
      [expr {[dict get $element rising] ? "rise" : "fall"}] [dict get $element cell] [string map {\\ ""} $name] \
      [expr {[dict get $element synchronizer] ? "synchronizer" : "-"}]]
    set previous $element
  }

  # SCAN OUTPUT
  # The port is gated by test_mode, so test_scan_out stays low in functional use.
  set out_net [scan_port_net $scan_block "test_scan_out\[$chain\]"]
  scan_release_port_net $out_net
  set suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [dict get $previous cell]] 0]
  set gate [odb::dbInst_create $scan_block [scan_find_master $scan_db AND2x2$suffix] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_test_mode_net
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[[dict get $previous inst] getLocation]
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1

  lappend scan_lengths [llength $names]
  incr scan_latch_count $latches
  set scan_wire_total [expr {$scan_wire_total + $wire}]
  set scan_chain_text($chain) [list [format "chain %d test_scan_in\[%d\] test_scan_out\[%d\] flops %d latches %d" \
    $chain $chain $chain [llength $names] $latches] {*}$lines]
  puts [format "scan stitch: chain %2d  %5d flops  %d latches  %7.1f um" $chain [llength $names] $latches \
    [expr {$wire / double([$scan_block getDefUnits])}]]
}

# CHAIN DESCRIPTION
set scan_dir [file join $build_dir scan]
file mkdir $scan_dir
set description [open [file join $scan_dir chains.txt] w]
puts $description "# written by flow/scan_stitch.tcl"
puts $description "# chain INDEX SCAN_IN SCAN_OUT flops N latches M, then from scan-in to scan-out:"
puts $description "# flop CLOCK rise|fall CELL INSTANCE synchronizer|-   (QN output, inverting)"
puts $description "# latch CLOCK low CELL INSTANCE                        (transparent while CLOCK is low)"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $description [join $scan_chain_text($chain) "\n"]
}
close $description

# STITCHED NETLIST
write_verilog [file join $scan_dir fragment_engine.v]

set scan_shortest [tcl::mathfunc::min {*}$scan_lengths]
set scan_longest [tcl::mathfunc::max {*}$scan_lengths]
puts [format "scan stitch: %d flops in %d chains of %d to %d, %d lockup latches, %.0f um of chain wire, %.1f s" \
  $scan_flop_count $scan_chain_count $scan_shortest $scan_longest $scan_latch_count \
  [expr {$scan_wire_total / double([$scan_block getDefUnits])}] [expr {([clock milliseconds] - $scan_start) / 1000.0}]]
