# FLOORPLAN TRIAL
# The placed database, timed at the slow corner with placement parasitics and routed
# globally as the routing stage will route it. Nothing is saved back: the trial writes
# its figures, the crowded places and the guides into trial/.
source flow/setup.tcl
source flow/grade_1g25/route_config.tcl
open_timed_stage place $modes 0
set block [ord::get_db_block]
set trial $build_dir/trial
file mkdir $trial
set figures [open $trial/figures.txt w]
estimate_parasitics -placement

# FENCE FILL
# Cell area of each fence's group over the area of the rows inside its box
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box [lindex [$region getBoundaries] 0]
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set x0 [expr {max([$r xMin], [$box xMin])}]
    set x1 [expr {min([$r xMax], [$box xMax])}]
    if {[$r yMin] >= [$box yMin] && [$r yMax] <= [$box yMax] && $x1 > $x0} {
      set rows [expr {$rows + [um [expr {$x1 - $x0}]] * [um [$r dy]]}]
    }
  }
  set fill [expr {$rows > 0 ? $area / $rows : 0}]
  puts $figures [format "fence %s cells %d area %.1f rows %.1f fill %.3f" [$region getName] \
    [llength [$group getInsts]] $area $rows $fill]
}

# HALF-CYCLE REQUEST PATHS
# From the rising-edge registers of each mouth region to the falling-edge input registers
# of its collars, bank 1's farthest away
proc fence_registers {name pattern} {
  set found {}
  set region [[ord::get_db_block] findRegion $name]
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [get_cells [$inst getName]]
    }
  }
  return $found
}

foreach {channel mouth} {template_channel_0_bank1 template_mouth_0 template_channel_1_bank1 template_mouth_1
    template_channel_2_bank1 template_mouth_2 template_channel_3_bank1 template_mouth_3
    header_channel_0 header_mouth_0 header_channel_1 header_mouth_1} {
  set from [fence_registers $mouth SDFH*]
  set to [fence_registers $channel SDFL*]
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -scene func_slow]
  if {[llength $paths] == 0} {
    error "trial: no path from $mouth to the falling-edge registers of $channel"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
  set end_inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
  lassign [$start_inst getLocation] sx sy
  lassign [$end_inst getLocation] ex ey
  puts $figures [format "half_cycle %s slack %.1f ps from %s to %s distance %.1f um" $mouth \
    [get_property $path slack] $start $end [um [expr {abs($sx - $ex) + abs($sy - $ey)}]]]
}

# SLACK AT PLACEMENT
foreach mode $modes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scene ${mode}_slow]
  puts $figures [format "setup %s %.1f ps" $mode [get_property [lindex $paths 0] slack]]
}

# GLOBAL ROUTE
# As the routing stage routes, but an overflow is reported rather than fatal
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -allow_congestion -congestion_report_file $trial/congestion.rpt -guide_file $trial/guides.txt -verbose
close $figures
puts "trial: figures in $trial/figures.txt"
