source flow/setup.tcl
source flow/grade_1g25/route_config.tcl
open_timed_stage place $modes 0
set block [ord::get_db_block]

# PORT BUFFERS
# Every port but the clocks meets one buffer of its own, placed at its pin. Those that
# placement left bare get one here, by hand, since the resizer's call buffers every
# output again and refuses a driver under dont_touch. The buffers are kept from later
# repairs, which removed three of them on the AHB inputs.
set port_master [[ord::get_db] findMaster $port_buffer]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set outside [$bterm getNet]
  if {$outside eq "NULL" || [$outside getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  # A lone buffer serves only where it stands at its pin. Placement's repair left four AHB
  # address inputs on buffers 100 um inside, and the long port wires left the hold arcs of
  # the timing view 7 ps optimistic.
  set iterms [$outside getITerms]
  set pin [$bterm getBBox]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $port_master} {
    set location [[lindex $iterms 0] getInst]
    set location [$location getLocation]
    set distance [expr {abs([lindex $location 0] - [$pin xMin]) + abs([lindex $location 1] - [$pin yMin])}]
    if {$distance <= [dbu $port_buffer_reach]} {
      continue
    }
  }
  # The port keeps its net, and the cells on it move to a new one behind the buffer. A
  # cell under dont_touch keeps the flag, which only this move sets aside.
  set inside [odb::dbNet_create $block port_net_$port_buffers]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inside
    $inst setDoNotTouch $dont_touch
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
  }
  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
global_connect
detailed_placement
puts "port buffers added: $port_buffers"

# The nets between the ports and their buffers are kept from the repairs too.
set port_nets 0
foreach bterm [$block getBTerms] {
  set outside [$bterm getNet]
  if {$outside eq "NULL" || [$outside getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  $outside setDoNotTouch 1
  incr port_nets
}
puts "port nets kept from repair: $port_nets"

# ROOT AT THE DIE CENTRE
# The core clock enters at the middle of the east edge. One large buffer at the centre
# of the die starts the tree, so that the north and south macro bands are equally far.
set die [$block getDieArea]
set centre [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] \
  [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]]
set root [insert_buffer -buffer_cell $clock_root_cell -net core_clk -location $centre \
  -buffer_name core_clk_root -net_name core_clk_tree]
set_dont_touch $root

# CLOCK TREE
# The constraints' clock-path transition limit is the tree's aim at the slow corner.
if {![info exists clock_path_transition]} {
  error "the constraints set no clock_path_transition"
}

# Macro clock pins stay connected. The builder hangs them on leaf buffers of the register
# tree and balances them with the registers: 25 ps of skew, against 58 ps with the pins
# detached first and joined to the nearest register leaf after the tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_cell \
  -max_slew $clock_path_transition -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $build_dir/cts/clock_tree.rpt

# Trunk nets, from the port to the last buffer ahead of the sinks, get wide wires at
# double spacing on the upper layers. Leaf nets keep the default rule to reach the pins.
create_ndr -name clock_trunk -width $clock_ndr_width -spacing $clock_ndr_spacing
set tree_cells [lsort -unique [concat $clock_buffers $clock_root_cell]]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $tree_cells} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunk nets with the wide rule: $trunks"

# PORT BUDGETS FOLLOW THE TREE
read_timed_constraints $modes 1

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -feeder_margin $feeder_margin -cap_margin $cap_margin
repair_setup_slvt $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# EAST-EDGE ARRIVAL
east_arrival_offsets cts

global_connect
check_supplies
report_stage cts
save_stage cts
