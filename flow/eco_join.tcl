source flow/setup.tcl
source flow/route_config.tcl

# PATCHED DATABASE WITH THE ECO'S WIRING
# A DEF carries no global connections, so the supply rules of the grid are set again for
# the fillers of the final stage.
read_def $build_dir/splice/$design.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
save_stage eco
