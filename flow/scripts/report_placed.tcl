set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
  set file $reports/3_place_timing_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  set figures [open $file a]
  foreach side {max min} {
    set wns [expr {min(0.0, [sta::worst_slack -corner $corner -$side])}]
    set tns [sta::total_negative_slack -corner $corner -$side]
    puts $figures "$corner $side wns [format %.1f $wns] tns [format %.1f $tns]"
    utl::info FLW 930 "placed $corner $side wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"
  }
  close $figures
}
report_wns > $reports/3_place_wns.rpt
report_tns > $reports/3_place_tns.rpt
report_design_area > $reports/3_place_area.rpt
