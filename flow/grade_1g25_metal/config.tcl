# RELEASE 1.3'S SETTINGS
# Revision 1.4 starts from release 1.3's final layout, and every setting of it stands.
source flow/grade_1g25_spares/config.tcl

# METAL-ONLY FIX
# The fix's nets are routed on M2 to M5 alone, so that M1 and V5 to M9 stay as release
# 1.3's masks.
set metal_start_def build/fragment_engine_1g25_spares/final/fragment_engine.def
set metal_layers {M2 M5}

# CONSTRAINTS
# Revision 1.4's own, which add its crossings to the grade's
set sdc_files {constraints/grade_1g25_metal/fragment_engine_1g25_metal.sdc}
