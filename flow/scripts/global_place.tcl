source flow/scripts/load.tcl
load_stage 2_3_pdn

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven

save_stage 3_1_global
