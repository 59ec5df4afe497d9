source $::env(DEM_FLOW)/clock_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# every other clock is padded at its root to the insertion of clk_core: clk_smp to keep the crossing's
# skew small, clk_out and clk_cfg because scan shift runs all four clocks as one synchronous group.
# clk_smp is matched on the middle of its range rather than its mean, since the crossing's skew and
# the insertion limit are both set by the extreme sinks.
proc clock_latencies {corner} {
  set figures [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times] * 1e12}]
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
    dict set figures $clock [list $mean $middle]
  }
  return $figures
}

proc clock_gap {figures clock} {
  set measure [expr {$clock eq "clk_smp" ? 1 : 0}]
  return [expr {[lindex [dict get $figures clk_core] $measure] - [lindex [dict get $figures $clock] $measure]}]
}

proc pad_clock {clock first count} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}] [ord::dbu_to_microns [$box yMin]]]
  for {set pad $first} {$pad < $first + $count} {incr pad} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$port getNet] getName] -location $location \
      -buffer_name ${clock}_pad_$pad -net_name ${clock}_pad_net_$pad
  }
}

# pads are SLVT like the tree, so that a padded clock keeps its place against clk_core at FF as
# well; one is about 20 ps at the slow corner, and a second round takes up what the first missed
set pad_delay 20.0
set pads [dict create clk_smp 0 clk_out 0 clk_cfg 0]
for {set round 0} {$round < 2} {incr round} {
  set figures [clock_latencies slow]
  foreach clock {clk_smp clk_out clk_cfg} {
    set count [expr {max(0, int(round([clock_gap $figures $clock] / $pad_delay)))}]
    pad_clock $clock [dict get $pads $clock] $count
    dict incr pads $clock $count
  }
  estimate_parasitics -placement
}
set figures [clock_latencies slow]
foreach clock {clk_smp clk_out clk_cfg} {
  utl::info FLW 943 "$clock trails clk_core by [format %.1f [clock_gap $figures $clock]] ps at the slow corner"
}

# the macros join after the padding, so that a clk_smp macro can tap the pad chain
source $::env(DEM_FLOW)/macro_clock_taps.tcl

# the chains are stitched again, now that each flip-flop has its leaf buffer
source $::env(DEM_FLOW)/scan_stitch.tcl
global_connect
dem_clock_report $::env(REPORTS_DIR)/4_cts_clock_tree.rpt

# port budgets are read again against the built tree
set ::clock_tree_built 1
source $::env(DEM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# at the macros the flow's hold slack read up to 27.6 ps above sign-off's at FF (run 4aa6625-a),
# where other endpoints read at most 14.1 ps above it, so macro clock pins take 14 ps more hold
# uncertainty than the rest. write_sdc carries it into the later stages.
set macro_clock_pins [lmap entry $::dem_macro_clock_pins {get_pins [lindex $entry 0]/[lindex $entry 1]}]
set_clock_uncertainty -hold 24 $macro_clock_pins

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
