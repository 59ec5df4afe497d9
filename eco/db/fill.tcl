source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_vt.odb eco_0_base.sdc

# the fill was mended where each cell was placed; filler_placement is not run, since it places
# fill over the fill that is there
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
