# Setup of the changed paths on the routed database, from its extracted parasitics: new cells on
# paths short of the target take the SLVT master of the same footprint, which changes no wire.
# The routed wires cost the changed paths up to 68 ps against the placement estimate (run
# 8128b8f-eco2). The swaps are written as edit commands for a session that never extracts; this
# one writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_route.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(DEM_FLOW)/layer_rc.tcl
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set target $::env(ECO_VT_TARGET)

eco_macro_clock_uncertainty
set_propagated_clock [all_clocks]

# extracted as the flow's final report does, one extraction for the corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_4_vt_choice.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# the SLVT master of a cell of another threshold, if the kit has one of the same footprint
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] ||
      [eco_pin_shapes $master] ne [eco_pin_shapes [$inst getMaster]]} {
    return ""
  }
  return $master
}

proc worst {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
}

utl::info FLW 957 [format "before: setup %.1f ps at SS, hold %.1f ps at FF" [worst slow max] [worst fast min]]
set swaps [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
  set candidates [dict create]
  set stuck 0
  foreach path $paths {
    set found 0
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || ![string match $prefix* [$inst getName]]} {
        continue
      }
      set master [slvt_master $inst]
      if {$master ne ""} {
        dict set candidates [$inst getName] $master
        set found 1
      }
    }
    if {!$found} {
      incr stuck
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name master} $candidates {
    replace_cell $name [$master getName]
    dict set swaps $name [$master getName]
  }
  utl::info FLW 956 [format "round %d: %d paths under %.0f ps (%d with no new cell left to swap), %d cells swapped; setup %.1f ps" \
    $round [llength $paths] $target $stuck [dict size $candidates] [worst slow max]]
}
set setup [worst slow max]
set hold [worst fast min]
utl::info FLW 955 [format "after %d swaps: setup %.1f ps at SS, hold %.1f ps at FF" [dict size $swaps] $setup $hold]
report_checks -corner slow -path_delay max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/eco_vt_paths.rpt

set stream [open $::env(ECO_VT_SWAPS) w]
dict for {name master} $swaps {
  puts $stream [list eco_resize $name $master]
}
close $stream
