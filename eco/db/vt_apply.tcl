# the chosen threshold swaps on the routed database; nothing here extracts parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_route.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_VT_SWAPS)
# a swap to the same footprint marks no net; any mark would leave a net without its new wires
set marked [eco_marked_nets]
if {[llength $marked]} {
  utl::error FLW 954 "[llength $marked] nets marked by the threshold swaps, first [lindex $marked 0]"
}
write_db $::env(RESULTS_DIR)/eco_4_vt.odb
