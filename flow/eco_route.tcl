source flow/setup.tcl
source flow/route_config.tcl
source flow/eco_config.tcl
set reports $build_dir/scratch/reports
file mkdir $reports

# SCRATCH SESSION
# The router moves neighbouring wires and the clock trunks on an incremental route,
# whatever their wire type. Here every net but the ECO's own is special wiring, which it
# only steers around, and only the ECO's nets are routed and taken back.
read_def [stage_path patch def]
set block [ord::get_db_block]
set eco_nets {}
set handle [open $build_dir/patch/nets.txt]
while {[gets $handle name] >= 0} {
  dict set eco_nets $name 1
}
close $handle

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring with $shapes shapes, [dict size $eco_nets] nets to route"

# ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
# A call that ends with markers left is followed by more, each going on from the wires of
# the last, as in the release's routing.
set route_call 0
while {1} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
  incr route_call
  set markers [drc_markers $reports/route_drc.rpt]
  puts "eco route: detailed route call $route_call, $markers markers"
  if {$markers == 0 || $route_call == $route_calls} {
    break
  }
}
set unrouted {}
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts "eco route: $markers markers, [llength $unrouted] nets unrouted"
if {$markers > 0 || [llength $unrouted] > 0} {
  error "the ECO's nets do not route clean: $markers markers, unrouted [lrange $unrouted 0 9]"
}
file mkdir $build_dir/scratch
write_def [stage_path scratch def]
