# hold slack at the fast corner as the flow's last hold repair saw it: the tree's database, the
# flow SDC and placement parasitics with clock wires on M5, written one endpoint a line
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ::clock_tree_built 1
source $::env(DEM_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set file $::env(REPORTS_DIR)/4_hold_endpoints_fast.rpt
report_checks -scenes fast -path_delay min -format end -endpoint_path_count 1 \
  -group_path_count 1000000 -slack_max 80 > $file
utl::info FLW 960 "fast-corner hold endpoints under 80 ps written to $file"
