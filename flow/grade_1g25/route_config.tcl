# RELEASE SETTINGS
source flow/route_config.tcl

# PORTS
set port_buffer_reach 10.0                  ;# um, farthest a lone buffer may stand from its pin

# SLVT
# Setup repair alone may take SLVT logic cells, so that SLVT lands only on setup-critical
# paths. Flops, latches, clock gates and ties stay LVT, the clock tree is built from
# LVT buffers, and design-rule and hold repairs keep to LVT, because the hold margin rests
# on short paths whose delay SLVT would cut.
set slvt_cells *_ASAP7_75t_SL
set slvt_barred {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  TIE*_ASAP7_75t_SL}

proc repair_setup_slvt {margin} {
  unset_dont_use $::slvt_cells
  set_dont_use $::slvt_barred
  repair_timing -setup -setup_margin $margin
  set_dont_use $::slvt_cells
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [physical_cell $master]} {
      continue
    }
    incr cells
    if {[string match $::slvt_cells $master]} {
      incr slvt
    }
  }
  puts [format "grade: %d of %d cells SLVT (%.1f%%) after setup repair" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  if {$slvt > $::slvt_share_limit * $cells} {
    error "SLVT share over [expr {100 * $::slvt_share_limit}]% after setup repair"
  }
}

# EAST-EDGE CLOCK ARRIVAL
# Mean core-clock arrival at the east-edge output registers in release 1.0's layout at the
# same stage, with the flow's own parasitic estimate: the grade's tree aims at these.
set release_east_arrival {cts {slow 275.0 fast 169.6} route {slow 277.9 fast 162.0} eco {slow 277.9 fast 162.0}}
set east_arrival_tolerance 5.0
# The routed layout's mean east-edge arrival, measured as the own clock tree check does,
# was 8.5, 5.9 and 4.8 ps early at the slow, typical and fast corners with the BUFx24 root.
# A BUFx8 root delays it by 10.3, 5.1 and 2.2 ps, with 46 ps of slew at the slow corner.
set clock_root_trim BUFx8_ASAP7_75t_L

# Mean arrival at the east-edge registers against release 1.0's at one stage, per corner
proc east_arrival_offsets {stage} {
  set east [port_registers mac_*]
  set offsets {}
  foreach {corner tag} $::timing_corners {
    set arrivals {}
    foreach sink [clock_sink_arrivals core_clk func_$corner] {
      lassign $sink pin early late
      if {[get_full_name [get_cells -of_objects $pin]] in $east} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    set release [dict get $::release_east_arrival $stage $corner]
    set offset [expr {[mean $arrivals] - $release}]
    puts [format "grade: east-edge registers %d at %s, mean arrival %.1f ps, release 1.0 %.1f ps, offset %+.1f ps" \
      [llength $arrivals] $corner [mean $arrivals] $release $offset]
    dict set offsets $corner $offset
  }
  return $offsets
}
