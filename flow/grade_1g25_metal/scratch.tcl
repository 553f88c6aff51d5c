source flow/setup.tcl
source flow/route_config.tcl
set reports $build_dir/scratch/reports
file mkdir $reports

# SCRATCH SESSION
# Every net but the fix's is special wiring, which the router only steers around, and the
# fix's nets are routed on the layers that the settings give.
read_def [stage_path rewire def]
set block [ord::get_db_block]
set fix_nets {}
set handle [open $build_dir/rewire/nets.txt]
while {[gets $handle name] >= 0} {
  dict set fix_nets $name 1
}
close $handle

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $fix_nets [$net getName]]} {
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
puts "scratch: $held nets held as special wiring with $shapes shapes, [dict size $fix_nets] nets to route"

# FENCES OVER THE SPARES LEFT FREE
# The spares that the fix does not use must keep the pin access that release 1.3 gave
# them: no site under two or more M2 wires of other nets (the spare check). For this
# session alone, release 1.3's M2 fences go over the islands, and those over a used spare,
# or over a free site beside one, are taken away again, so that the fix reaches the pins
# it joins. The splice takes the fix's wiring alone, so no fence reaches the layout.
source flow/grade_1g25_spares/spares.tcl
set used_file $build_dir/map/spares_used.txt
if {[catch {open $used_file} handle]} {
  error "scratch: cannot read $used_file"
}
set used {}
while {[gets $handle line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scratch: used spare $name of $used_file is not in the layout"
  }
  lappend used [$inst getBBox]
}
close $handle
spare_place_fences
set freed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} {
    continue
  }
  foreach spare $used {
    # Inside the used spare, or in a free site that touches it
    if {[$box xMax] >= [$spare xMin] - [$box getDX] && [$box xMin] <= [$spare xMax] + [$box getDX]
        && [$box yMin] >= [$spare yMin] && [$box yMax] <= [$spare yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr freed
      break
    }
  }
}
puts "scratch: [llength $used] used spares, $freed of their M2 fences taken away"

# ROUTE
set_routing_layers -signal [join $metal_layers -] -clock [join $metal_layers -]
set_global_routing_layer_adjustment [join $metal_layers -] $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
set route_call 0
while {1} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -bottom_routing_layer [lindex $metal_layers 0] \
    -top_routing_layer [lindex $metal_layers 1] -verbose 1
  incr route_call
  set markers [drc_markers $reports/route_drc.rpt]
  puts "scratch: detailed route call $route_call, $markers markers"
  if {$markers == 0 || $route_call == $route_calls} {
    break
  }
}
set unrouted {}
set high {}
foreach name [dict keys $fix_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2 M3 M4 M5}} {
      lappend high $name
      break
    }
  }
}
puts "scratch: $markers markers, [llength $unrouted] nets unrouted, [llength $high] nets above M5"
if {$markers > 0 || [llength $unrouted] > 0 || [llength $high] > 0} {
  error "the fix's nets do not route clean: $markers markers, unrouted [lrange $unrouted 0 9], above M5 [lrange $high 0 9]"
}
write_def [stage_path scratch def]
