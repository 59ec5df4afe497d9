source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl

source $::env(ECO_EDITS)
source $::env(ECO_SCRIPTS)/scan.tcl
utl::info FLW 978 "[eco_fill_spans $::eco_removed_spans {}] fill cells where [llength $::eco_removed_spans] cells were removed"
global_connect

utl::info FLW 968 "[llength [eco_marked_nets]] nets changed by the edits and the scan stitch"
write_db $::env(RESULTS_DIR)/eco_1_edit.odb
