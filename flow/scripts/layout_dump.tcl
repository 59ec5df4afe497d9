read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/$::env(IMAGE_STAGE)_layout.tsv w]

proc box_line {out kind box {grow 0}} {
  puts $out [join [list $kind [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]] \t]
}

# die, core, macros, cells by unit and signal pins, in database units
box_line $out die [$block getDieArea]
box_line $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox]
    continue
  }
  set path [split [$inst getName] /]
  set unit [lindex $path 0]
  if {$unit eq "u_core" && [llength $path] > 2} {
    set unit [lindex $path 1]
  } elseif {[llength $path] == 1} {
    set unit top
  }
  regsub -all {\\?\[\d+\\?\]} $unit {} unit
  box_line $out cell:$unit [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $out pin $box 400
    }
  }
}
close $out
