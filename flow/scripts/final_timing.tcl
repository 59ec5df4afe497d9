# the stock report reads the parasitics once; each corner gets them here, as in sign-off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(DEM_FLOW)/clock_report.tcl
dem_clock_report $::env(REPORTS_DIR)/6_clock_tree.rpt

set file $::env(REPORTS_DIR)/6_timing_by_corner.rpt
set figures [open $file w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set wns [expr {min(0.0, [sta::worst_slack -corner $corner -$side])}]
    set tns [sta::total_negative_slack -corner $corner -$side]
    puts $figures "$corner $side wns [format %.1f $wns] tns [format %.1f $tns]"
    utl::info FLW 950 "final $corner $side wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"
  }
}
close $figures
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
}

# hold buffers by cause
set counts [dict create]
set areas [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold_([a-z]+)_\d+$} [$inst getName] -> cause]} {
    set master [$inst getMaster]
    dict incr counts $cause
    dict set areas $cause [expr {([dict exists $areas $cause] ? [dict get $areas $cause] : 0.0) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
dict for {cause count} $counts {
  utl::info FLW 951 "hold buffers for $cause: $count, [format %.1f [dict get $areas $cause]] um2"
}
