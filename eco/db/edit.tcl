source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl

source $::env(ECO_EDITS)
source $::env(ECO_SCRIPTS)/scan.tcl
global_connect

utl::info FLW 978 "[llength [eco_marked_nets]] nets changed by the edits and the scan stitch"
write_db $::env(RESULTS_DIR)/eco_1_edit.odb
