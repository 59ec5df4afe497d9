source [file dirname [info script]]/own_common.tcl
source [file dirname [info script]]/slvt_origin.tcl
report_open slvt_share
read_database $::env(OWN_ODB)

# logic cells by threshold, from the master's suffix; fill, decap and tap cells are left out
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  set area [expr {$area + [um2 $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + [um2 $master]}]
  }
}

if {$cells == 0} {
  report_line 0 "no logic cells in [file tail $::env(OWN_ODB)]"
  report_close
}
set share [expr {100.0 * $slvt / $cells}]
report_line [expr {$share <= 25.0}] [format "%.1f%% of cells (%d of %d, %.1f%% of their area) in %s, 25%% at most" \
  $share $slvt $cells [expr {100.0 * $slvt_area / $area}] [file tail $::env(OWN_ODB)]]

# the stage databases lie beside the checked one, or in OWN_STAGES (an ECO database's stages are
# those of the database it edits; its own new cells then count with the final stage)
set stages_dir [file dirname $::env(OWN_ODB)]
if {[info exists ::env(OWN_STAGES)] && $::env(OWN_STAGES) ne ""} {
  set stages_dir $::env(OWN_STAGES)
}
origin_table [ord::get_db_block] $stages_dir $::env(OWN_DIR)/slvt_origin.txt
report_close
