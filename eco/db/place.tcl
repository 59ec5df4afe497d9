source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_edit.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl

set movers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    lappend movers $inst
  }
}
eco_legalize $movers
foreach inst $movers {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      eco_mark [$iterm getNet]
    }
  }
}
global_connect
write_db $::env(RESULTS_DIR)/eco_2_place.odb
