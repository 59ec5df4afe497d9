read_db $::env(RESULTS_DIR)/$::env(UNIT_STAGE).odb
set counts [dict create]
set areas [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  # units are the top's instances and those inside u_core, with generate indices folded so
  # that the eight traceback engines count as one
  set path [split [$inst getName] /]
  if {[llength $path] == 1} {
    set unit dem
  } elseif {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
    set unit u_core/[lindex $path 1]
  } else {
    set unit [lindex $path 0]
  }
  regsub -all {\\?\[\d+\\?\]} $unit {} unit
  dict incr counts $unit
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[dict exists $areas $unit]} {
    set area [expr {$area + [dict get $areas $unit]}]
  }
  dict set areas $unit $area
}
set report [open $::env(REPORTS_DIR)/cells_by_unit_$::env(UNIT_STAGE).txt w]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-32s %7d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-32s %7d %10.1f" total $total $total_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/cells_by_unit_$::env(UNIT_STAGE).txt]
