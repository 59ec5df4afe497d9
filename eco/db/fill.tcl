source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_vt.odb eco_0_base.sdc

# the fill was mended where each cell was placed; filler_placement is not run, since it places
# fill over the fill that is there
check_placement -verbose
global_connect

# The new registers take the names of their registers in the changed RTL, which the equivalence
# checks pair with them; the stages before knew them by the prefix. A name changes no shape.
set block [ord::get_db_block]
set stream [open $::env(ECO_REGISTER_NAMES)]
set renamed 0
while {[gets $stream line] >= 0} {
  if {$line eq ""} {
    continue
  }
  # split, not read as a list, since the names hold brackets
  lassign [split $line "\t"] from to
  set inst [$block findInst $from]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "no new register $from to name $to"
  }
  if {[$block findInst $to] ne "NULL"} {
    utl::error FLW 941 "$to, the name for $from, is taken"
  }
  $inst rename $to
  incr renamed
}
close $stream
utl::info FLW 942 "$renamed new registers named as in the changed RTL"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
