set scan_start [clock milliseconds]
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan: port $port has no net"
  }
  return $net
}

proc scan_find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "scan: cell $name is not in the loaded LEF"
  }
  return $master
}

# The scan flop keeps the name and the D, CLK and QN nets, so the functional polarity is
# unchanged. SI stays open until the chains are stitched.
proc scan_swap_flop {block inst master scan_enable_net} {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [expr {[$inst getPlacementStatus] ne "NONE"}]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]

  # A dont_touch cell can't be destroyed, so the flag is carried over
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  $scan_inst setDoNotTouch $dont_touch
  return $scan_inst
}

set scan_enable_net [scan_port_net $scan_block test_scan_en]
set core_clock_net [scan_port_net $scan_block core_clk]

# CLASSIFY SEQUENTIAL CELLS
set rising_flops {}
set falling_flops {}
set clock_gates {}
set refused {}
set already_scan 0
set vt_count {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {$edge eq "H"} {
      lappend rising_flops [list $inst SDFHx${drive}_$suffix]
    } else {
      lappend falling_flops [list $inst SDFLx${drive}_$suffix]
    }
    dict incr vt_count $suffix
  } elseif {[regexp {^SDF[HL]x} $master_name]} {
    incr already_scan
  } elseif {[regexp {^ICGx} $master_name]} {
    lappend clock_gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}

# Flops with Q (DFFHQx4, DFFLQx4) or with asynchronous set and reset have no scan twin.
# They must be kept out of synthesis, so any that appear stop the flow here.
if {[llength $refused] > 0} {
  error "scan: [llength $refused] sequential cells have no scan equivalent, such as [lrange $refused 0 4]"
}
if {$already_scan > 0 && [llength $rising_flops] + [llength $falling_flops] > 0} {
  error "scan: the design mixes $already_scan scan flops with plain flops"
}

# CLOCK GATE TEST ENABLES
set unconnected_gates {}
foreach gate $clock_gates {
  if {[[$gate findITerm SE] getNet] ne $scan_enable_net} {
    lappend unconnected_gates [$gate getName]
  }
}
if {[llength $unconnected_gates] > 0} {
  error "scan: clock gates without test_scan_en on SE: [lrange $unconnected_gates 0 9]"
}

# SCAN ENABLE OF THE FALLING-EDGE FLOPS
# A falling-edge flop would capture test_scan_en at the moment it arrives (5.0 ns into the
# shift cycle), so its SE comes from a rising-edge flop that samples test_scan_en. The flop
# output is gated by test_mode, so that these SE pins are constant in functional use even
# though the flop has no reset.
if {[llength $falling_flops] > 0} {
  set suffix [lindex [lsort -stride 2 -index 1 -integer -decreasing $vt_count] 0]
  set test_mode_net [scan_port_net $scan_block test_mode]
  set enable_net_n [odb::dbNet_create $scan_block scan_enable_falling_n]
  set enable_net_q [odb::dbNet_create $scan_block scan_enable_falling_q]
  set falling_enable_net [odb::dbNet_create $scan_block scan_enable_falling]
  set inverter [odb::dbInst_create $scan_block [scan_find_master $scan_db INVx1_$suffix] scan_enable_falling_inv]
  [$inverter findITerm A] connect $scan_enable_net
  [$inverter findITerm Y] connect $enable_net_n
  set enable_reg [odb::dbInst_create $scan_block [scan_find_master $scan_db DFFHQNx1_$suffix] scan_enable_falling_reg]
  [$enable_reg findITerm D] connect $enable_net_n
  [$enable_reg findITerm CLK] connect $core_clock_net
  [$enable_reg findITerm QN] connect $enable_net_q
  set enable_gate [odb::dbInst_create $scan_block [scan_find_master $scan_db AND2x2_$suffix] scan_enable_falling_gate]
  [$enable_gate findITerm A] connect $enable_net_q
  [$enable_gate findITerm B] connect $test_mode_net
  [$enable_gate findITerm Y] connect $falling_enable_net
  foreach inst [list $inverter $enable_reg $enable_gate] {
    $inst setDoNotTouch 1
  }
}

# SWAP
set scan_cells {}
foreach pair $rising_flops {
  lassign $pair inst master_name
  dict incr scan_cells $master_name
  scan_swap_flop $scan_block $inst [scan_find_master $scan_db $master_name] $scan_enable_net
}
foreach pair $falling_flops {
  lassign $pair inst master_name
  dict incr scan_cells $master_name
  scan_swap_flop $scan_block $inst [scan_find_master $scan_db $master_name] $falling_enable_net
}

puts [format "scan swap: %d rising and %d falling flops replaced, %d clock gates on test_scan_en, %.1f s" \
  [llength $rising_flops] [llength $falling_flops] [llength $clock_gates] [expr {([clock milliseconds] - $scan_start) / 1000.0}]]
foreach master_name [lsort [dict keys $scan_cells]] {
  puts [format "scan swap: %7d %s" [dict get $scan_cells $master_name] $master_name]
}
