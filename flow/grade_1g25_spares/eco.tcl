# REPAIR AFTER ROUTING, WITH THIS LAYOUT'S OWN CORE-CLOCK ROOT
# The grade's stage runs as it is, but the root size that brings the east-edge arrival to
# release 1.0's table is this layout's own, chosen on this layout's routed database. The
# grade's settings, which its stage script sources, set their own size; a write trace
# puts this layout's back each time. Empty keeps the tree builder's root.
set spares_clock_root_trim {}
trace add variable ::clock_root_trim write {apply {{args} {
  set ::clock_root_trim $::spares_clock_root_trim
}}}

# ROUTING MARKERS
# Nets that the routing stage left with a marker lose their wires along with the nets
# that the repair touched, so that the incremental route takes them up again.
rename global_route spares_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    set report $::build_dir/route/reports/route_drc.rpt
    if {[catch {open $report} handle]} {
      error "spares: cannot read $report"
    }
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
    close $handle
    set block [ord::get_db_block]
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "spares: [$net getName], at a marker of the routing stage, is routed again"
      }
    }
  }
  spares_global_route {*}$args
}
source flow/grade_1g25/eco.tcl
