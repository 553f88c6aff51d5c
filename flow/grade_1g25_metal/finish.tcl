# FINAL STAGE
# Release 1.3's final stage, on the spliced layout. Every row is full already, so the
# filler step finds no gap, which is checked.
rename filler_placement metal_filler_placement
proc filler_placement {args} {
  set before [llength [[ord::get_db_block] getInsts]]
  metal_filler_placement {*}$args
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  if {$added != 0} {
    error "metal: the filler step added $added cells"
  }
  puts "metal: the filler step added no cell"
}
source flow/grade_1g25_spares/finish.tcl
