source $::env(DEM_FLOW)/clock_report.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the clock port that feeds a tree buffer, or nothing when a clock gate lies between them
proc tree_root {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
}

# leaf buffers of the ungated register trees, by clock port
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {[string match BUF* [[$buffer getMaster] getName]] && ![dict exists $leaf_buffers [$buffer getName]]} {
      dict set leaf_buffers [$buffer getName] [tree_root $buffer]
    }
  }
}

# each macro gets a buffer of its own on the net two levels above the nearest leaf of its clock,
# so that it leads the registers by about one tree level; a direct tap would slow that branch,
# because a macro clock pin loads it like fifty flip-flops
set macro_taps [dict create]
foreach entry $::dem_macro_clock_pins {
  lassign $entry inst_name pin_name root_net
  dict lappend macro_taps [list $inst_name $root_net] $pin_name
}
dict for {key pin_names} $macro_taps {
  lassign $key inst_name root_net
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  dict for {buffer_name root} $leaf_buffers {
    if {$root ne $root_net} {
      continue
    }
    set buffer [$block findInst $buffer_name]
    set location [$buffer getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no leaf buffer of $root_net for $inst_name"
  }
  set tap_net [[$best findITerm A] getNet]
  set driver [$tap_net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set tap_net [[[$driver getInst] findITerm A] getNet]
  }
  set buffer_name [string map {/ _ \\ {} [ {} ] {} . _} $inst_name]_${root_net}_tap
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $buffer_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $buffer_net
  }
  utl::info FLW 942 "$inst_name $pin_names on [$tap_net getName] through $buffer_name"
}
estimate_parasitics -placement

# every other clock is padded at its root to the insertion of clk_core: clk_smp to keep the crossing's
# skew small, clk_out and clk_cfg because scan shift runs all four clocks as one synchronous group
proc mean_latencies {corner} {
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    dict set means $clock [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times] * 1e12}]
  }
  return $means
}

proc pad_clock {clock count} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}] [ord::dbu_to_microns [$box yMin]]]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
      -buffer_name ${clock}_pad_$pad -net_name ${clock}_pad_net_$pad
  }
}

# one pad is about 24 ps at the slow corner
set pad_delay 24.0
set means [mean_latencies slow]
foreach clock {clk_smp clk_out clk_cfg} {
  pad_clock $clock [expr {max(0, int(round(([dict get $means clk_core] - [dict get $means $clock]) / $pad_delay)))}]
}
estimate_parasitics -placement
set means [mean_latencies slow]
foreach clock {clk_smp clk_out clk_cfg} {
  set gap [expr {[dict get $means clk_core] - [dict get $means $clock]}]
  utl::info FLW 943 "$clock trails clk_core by [format %.1f $gap] ps at the slow corner"
}
global_connect
dem_clock_report $::env(REPORTS_DIR)/4_cts_clock_tree.rpt

# port budgets are read again against the built tree
set ::clock_tree_built 1
source $::env(DEM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
source $::env(DEM_FLOW)/hold_buffers.tcl
set before [dem_instance_names]
repair_timing_helper -hold
dem_name_hold_buffers $before

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

dem_clock_report $::env(REPORTS_DIR)/4_cts_clock_tree_final.rpt
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set wns [expr {min(0.0, [sta::worst_slack -corner $corner -$side])}]
    set tns [sta::total_negative_slack -corner $corner -$side]
    utl::info FLW 944 "cts $corner $side wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"
  }
}
