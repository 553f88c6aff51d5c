# REVISION 1.1 ECO
# The start is the release's final database, before its extraction, with the parasitics
# that the release extracted from it.
set eco_start_build build/fragment_engine
set eco_start_db $eco_start_build/final/fragment_engine.odb
set eco_start_def $eco_start_build/final/fragment_engine.def
set eco_start_spef $eco_start_build/final/fragment_engine_slow.spef
set eco_cones_file $build_dir/cones/cones.tcl
set eco_place_passes 20
set eco_padding 1                           ;# sites kept free beside each new cell
set eco_busy_wires 2                        ;# held M2 wires over a site that keep new cells off it
set eco_busy_margin 20                      ;# um around the copied cones' first places
