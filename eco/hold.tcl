source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# scan inputs are timed as in sign-off's shift mode, against clk_cfg at the registers
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}
report_checks -from [get_ports scan_in*] -path_delay min -scenes fast -group_path_count 8 -format end

# unchanged cells stay where they are
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# one RVT BUFx2 (about 11 ps at FF) before the flop at a time, until the path has 5 ps and at
# most three; the router can move the new nets' delay by a picosecond or so
set margin 5.0
set buffers {}
set index 0
set ends [lmap path [find_timing_paths -from [get_ports scan_in*] -path_delay min -scenes fast \
    -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {get_property $path endpoint}]
foreach pin $ends {
  set flop [sta::sta_to_db_inst [$pin instance]]
  set input [$flop findITerm [get_property $pin lib_pin_name]]
  set location [lmap value [$flop getLocation] {ord::dbu_to_microns $value}]
  for {set count 0} {$count < 3} {incr count} {
    if {[get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack] >= $margin} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name hold_scan -net_name hold_scan_net

    # the resizer numbers the name it is given, and the final report counts hold_CAUSE_N
    while {[$block findInst hold_scan_$index] ne "NULL"} {
      incr index
    }
    set buffer [[[$input getNet] getFirstOutput] getInst]
    $buffer rename hold_scan_$index
    lappend buffers $buffer
  }
}
utl::info FLW 960 "hold buffers added: [lmap buffer $buffers {$buffer getName}]"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the nets on either side of each new buffer
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# paths through the new buffers, on global-route estimates
estimate_parasitics -global_routing
foreach buffer $buffers {
  report_checks -through [get_pins [$buffer getName]/A] -path_delay min -scenes fast -format end
  report_checks -through [get_pins [$buffer getName]/A] -path_delay max -scenes slow -format end
}
