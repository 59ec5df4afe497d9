source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_route.odb eco_0_base.sdc

# gaps left by any cell that routing added take fill too
filler_placement -prefix $::env(ECO_PREFIX)fill_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
