# WIRING
# laypnr's own check for opens, dead ends, rings and joints made by metal alone, which the
# final stage sources through FLOW_FINISH_HOOK
set wiring_faults [check_wiring]
