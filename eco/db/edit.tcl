source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl

source $::env(ECO_EDITS)
utl::info FLW 978 "[eco_fill_spans $::eco_removed_spans {}] fill cells where [llength $::eco_removed_spans] cells were removed"
global_connect

utl::info FLW 968 "[llength [eco_changed_nets]] nets changed by the edits"
write_db $::env(RESULTS_DIR)/eco_1_edit.odb
