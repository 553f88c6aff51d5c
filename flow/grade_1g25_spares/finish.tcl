# FINAL STAGE
# The release's stage runs as it is, once the M2 fences of the spare clusters are taken
# away ahead of fill, so that the final layout leaves the M2 over the spares free for a
# fix and the design rule check sees no obstruction.
source flow/grade_1g25_spares/spares.tcl
rename filler_placement spares_filler_placement
proc filler_placement {args} {
  spare_remove_fences
  spares_filler_placement {*}$args
}
source flow/finish.tcl
