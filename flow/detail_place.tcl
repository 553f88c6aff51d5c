source flow/setup.tcl
open_stage global $modes
set_dont_use $place_dont_use

# REPAIR
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
save_stage place
write_verilog [stage_path place v]
