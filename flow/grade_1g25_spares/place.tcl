source flow/setup.tcl
source flow/grade_1g25_spares/spares.tcl
open_stage global $modes
set_dont_use $place_dont_use
set block [ord::get_db_block]

# SPARE CLUSTERS
# Placed after global placement, so that the chains, stitched there, leave the spare
# flops out, and fixed ahead of the first legalization.
set site [[lindex [$block getRows] 0] getSite]
set spare_site_width [$site getWidth]
set spare_row_height [$site getHeight]
set spare_core_rows [spare_rows_of $block]
set island_widths [lmap names $spare_rows {spare_row_width $names $spare_site_width}]
set spare_island_width [tcl::mathfunc::max {*}$island_widths]
set spare_island_height [expr {[llength $spare_rows] * $spare_row_height}]
set spare_blocked [spare_obstacles $block $spare_row_height]
set spare_ties_by_master {}
foreach {level master} $spare_ties {
  dict set spare_ties_by_master $master $level
}
# The template and header bands, from their macros' extent
set spare_macro_bands {}
foreach pattern {g_template* g_header*} {
  set low 1e12
  set high -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  lappend spare_macro_bands [list [expr {int($low)}] [expr {int($high)}]]
}

set places [spare_places $block]
file mkdir $build_dir/place
set report [open $build_dir/place/spares.txt w]
puts $report "# cluster cells channel source clock unit x y (um, the island's lower left)"
set index 0
set total 0
foreach place $places {
  set cluster [spare_cluster $block $index $place]
  puts $report $cluster
  incr total [lindex $cluster 1]
  incr index
}
close $report
puts "spares: $index clusters, $total cells"
global_connect

# REPAIR
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
save_stage place
write_verilog [stage_path place v]
