# ROUTING, WITH FENCES OVER THE SPARE CLUSTERS
# The grade's stage runs as it is, with the islands' M2 fences placed ahead of global
# routing. They stay in the database through the repair after routing and are taken away
# by the final stage.
source flow/grade_1g25_spares/spares.tcl
rename global_route spares_global_route
proc global_route {args} {
  if {![info exists ::spares_fenced]} {
    spare_place_fences
    set ::spares_fenced 1
  }
  spares_global_route {*}$args
}
source flow/grade_1g25/route.tcl
