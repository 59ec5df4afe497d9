# the chosen repairs on the placed database; nothing here estimates or extracts parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_place.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl

source $::env(ECO_REPAIRS)
eco_fill_spans $::eco_removed_spans {}
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_3_repair.odb
