source [file dirname [info script]]/own_common.tcl
report_open utilization

# cells, taps and macros over the core, in percent; fill and decap cells do not count
proc core_utilization {database} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  odb::dbDatabase_destroy $db
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] \
    [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $macros $core_area]]
}

# the 53% holds for the placed design, from which the outline was sized; the final figure is
# reported beside it
foreach database [list $::env(OWN_PLACED_ODB) $::env(OWN_ODB)] {
  if {![file exists $database]} {
    report_line 0 "no database $database"
    report_close
    exit 0
  }
}
lassign [core_utilization $::env(OWN_PLACED_ODB)] start start_areas
lassign [core_utilization $::env(OWN_ODB)] final final_areas
report_line [expr {abs($start - 53.0) <= 2.0}] \
  [format "%.1f%% at placement (%s: %s), 53%% +-2 wanted; %.1f%% in %s (%s)" $start \
    [file tail $::env(OWN_PLACED_ODB)] $start_areas $final [file tail $::env(OWN_ODB)] $final_areas]
report_close
