# setup at SS and hold at FF from extracted parasitics, overall and on the paths through the nets
# that the ECO changed, on the 1.0 database and on the ECO's
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_TIMING_STAGE)
if {$stage eq "base"} {
  load_design eco_0_base.odb eco_0_base.sdc
  set spef $::env(RESULTS_DIR)/eco_0_base.spef
} else {
  load_design 6_final.odb 6_final.sdc
  set spef $::env(RESULTS_DIR)/6_final.spef
}
source $::env(DEM_FLOW)/layer_rc.tcl
source $::env(ECO_SCRIPTS)/edits.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

eco_macro_clock_uncertainty

# drivers of the changed nets that this database has
set pins {}
set stream [open $::env(RESULTS_DIR)/eco_touched_nets.txt]
while {[gets $stream name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
close $stream

set file $::env(REPORTS_DIR)/eco_timing_$stage.txt
set figures [open $file w]
foreach {corner side label} {slow max setup fast min hold} {
  set overall [sta::worst_slack -corner $corner -$side]
  set paths [find_timing_paths -through $pins -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set touched [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $figures [format "%s %s_wns_overall %.1f" $stage $label $overall]
  puts $figures "$stage ${label}_wns_touched [expr {$touched eq "none" ? $touched : [format %.1f $touched]}]"
  set violations [find_timing_paths -through $pins -corner $corner -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  puts $figures "$stage ${label}_violations_touched [llength $violations]"
}
close $figures
set paths_file $::env(REPORTS_DIR)/eco_timing_paths_$stage.rpt
report_checks -through $pins -corner slow -path_delay max -group_path_count 5 -digits 1 > $paths_file
report_checks -through $pins -corner fast -path_delay min -group_path_count 5 -digits 1 >> $paths_file
utl::info FLW 998 "timing of $stage written to $file"
