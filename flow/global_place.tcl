source flow/setup.tcl
open_stage pins $modes
set_dont_use $place_dont_use

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
# Chains are stitched by location, so the first placement decides their order.
if {$scan_stitch_script ne ""} {
  source $scan_stitch_script
}
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density

check_supplies
save_stage global
write_verilog [stage_path global v]
