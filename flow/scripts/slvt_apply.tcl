source $::env(DEM_FLOW)/layer_rc.tcl

# SLVT cells go back to LVT as slvt_recovery.tcl chose them, on the routed database as loaded, so
# that every wire and patch is written with them
set swap_file $::env(RESULTS_DIR)/6_slvt_swaps.txt
if {![file exists $swap_file]} {
  utl::error FLW 968 "no $swap_file: run flow/scripts/slvt_recovery.tcl on 6_1_fill.odb first"
}
set block [ord::get_db_block]
set swaps 0
set stream [open $swap_file]
while {[gets $stream line] >= 0} {
  # names keep their backslashes, so the line is split, not read as a list
  lassign [split $line] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 969 "swap list names $name $master_name, which the database does not have"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream
utl::info FLW 970 "$swaps SLVT cells swapped to LVT from [file tail $swap_file]"
