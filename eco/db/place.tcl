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

# the new registers take a clock leaf and a chain place next to a 1.0 register
source $::env(ECO_SCRIPTS)/scan.tcl
utl::info FLW 968 "[llength [eco_changed_nets]] nets changed by the edits, the placement and the scan stitch"
global_connect
write_db $::env(RESULTS_DIR)/eco_2_place.odb
