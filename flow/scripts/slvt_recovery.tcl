# the swaps are chosen here, in a session of their own, and made by slvt_apply.tcl before the final
# report writes the database: extract_parasitics drops the router's patch wires from the database
# in memory, so the session that writes the final views must not extract first
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(DEM_FLOW)/layer_rc.tcl
set swap_file $::env(RESULTS_DIR)/6_slvt_swaps.txt
set swap_list [open $swap_file w]

# logic cells as the SLVT share counts them
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc slvt_count {cells} {
  set count 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# pin boxes by layer, for comparing two masters
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# the LVT twin of an SLVT master, where size and every pin shape are the same, so that no wire moves
proc lvt_twin {master} {
  set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] ||
      [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

# the clock network from the ports through every cell that is not a register or a macro; its
# SLVT cells set the insertion delay and stay
proc clock_network {block} {
  set cells [dict create]
  set nets {}
  foreach port {clk_core clk_smp clk_out clk_cfg} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(DFF|DHL|DLL|SDF|ASYNC)} [$master getName]] ||
          [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# worst setup slack of any path through the cell, in ps, at its outputs
proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

proc timing_figures {} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      dict set figures $corner,$side,wns [sta::worst_slack -corner $corner -$side]
      dict set figures $corner,$side,tns [sta::total_negative_slack -corner $corner -$side]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

# a batch stands when setup at the slow corner keeps the margin (or where it already stood), no
# hold slack at either corner falls, and no slew or load limit is newly broken
proc batch_holds {before after margin} {
  set slow_limit [expr {min($margin, [dict get $before slow,max,wns])}]
  if {[dict get $after slow,max,wns] < $slow_limit - 0.01 ||
      [dict get $after slow,max,tns] < [dict get $before slow,max,tns] - 0.01} {
    return 0
  }
  foreach corner $::env(CORNERS) {
    if {[dict get $after $corner,min,wns] < [dict get $before $corner,min,wns] - 0.01 ||
        [dict get $after $corner,min,tns] < [dict get $before $corner,min,tns] - 0.01} {
      return 0
    }
  }
  return [expr {[dict get $after slew] <= [dict get $before slew] &&
                [dict get $after capacitance] <= [dict get $before capacitance]}]
}

proc swap_cells {cells masters} {
  foreach inst $cells master $masters {
    $inst swapMaster $master
  }
}

# nothing to do at or under the goal
set start [clock seconds]
set block [ord::get_db_block]
set cells [logic_cells $block]
set total [llength $cells]
set slvt_before [slvt_count $cells]
set goal $::env(SLVT_RECOVERY_GOAL)
set allowed [expr {int(floor($goal / 100.0 * $total))}]
utl::info FLW 960 [format "SLVT before recovery: %d of %d cells (%.2f%%), goal %d (%.1f%%)" \
  $slvt_before $total [expr {100.0 * $slvt_before / $total}] $allowed $goal]
if {$slvt_before <= $allowed} {
  close $swap_list
  return
}

# parasitics of the routed wires, extracted as the final report does; the swaps below keep every
# pin shape, so they stay valid to the end
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/slvt_recovery.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# candidates: SLVT cells off the clock network with an LVT twin and slack above the margin,
# most slack first, names breaking ties
set margin $::env(SLVT_RECOVERY_MARGIN)
set tree [clock_network $block]
set candidates {}
set no_twin 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]] || [dict exists $tree [$inst getName]]} {
    continue
  }
  set twin [lvt_twin $master]
  if {$twin eq ""} {
    incr no_twin
    continue
  }
  set slack [cell_slack $inst]
  if {$slack >= $margin} {
    lappend candidates [list $inst $twin $slack [$inst getName]]
  }
}
set candidates [lsort -real -decreasing -index 2 [lsort -index 3 $candidates]]
utl::info FLW 961 "[llength $candidates] SLVT cells with at least $margin ps of setup slack,\
 [dict size $tree] cells on the clock network kept, $no_twin without an LVT twin"

# batches in order of slack; a cell whose slack fell under the margin since the list was made is
# left, and a batch that fails is undone and tried again in halves down to 16 cells
set reference [timing_figures]
set needed [expr {$slvt_before - $allowed}]
set swapped 0
set slvt_masters [dict create]
set batch_size 1024
set position 0
while {$swapped < $needed && $position < [llength $candidates]} {
  set size [expr {min($batch_size, $needed - $swapped)}]
  set first $position
  set batch {}
  set twins {}
  set originals {}
  while {[llength $batch] < $size && $position < [llength $candidates]} {
    lassign [lindex $candidates $position] inst twin
    incr position
    if {[cell_slack $inst] >= $margin} {
      lappend batch $inst
      lappend twins $twin
      lappend originals [$inst getMaster]
    }
  }
  swap_cells $batch $twins
  set figures [timing_figures]
  set summary [format "slow setup wns %.1f ps, hold wns %s ps, %d slew and %d capacitance violations" \
    [dict get $figures slow,max,wns] \
    [join [lmap corner $::env(CORNERS) {format "%.1f" [dict get $figures $corner,min,wns]}] /] \
    [dict get $figures slew] [dict get $figures capacitance]]
  if {[batch_holds $reference $figures $margin]} {
    incr swapped [llength $batch]
    foreach inst $batch master $originals {
      dict set slvt_masters [$inst getName] $master
    }
    set batch_size [expr {min(1024, 2 * $batch_size)}]
    utl::info FLW 962 "swapped [llength $batch] cells to LVT ($swapped in all), $summary"
    continue
  }
  # pin slacks after an undo were seen to differ from those before the batch, so arrival and
  # required times are found afresh
  swap_cells $batch $originals
  sta::arrivals_invalid
  if {[llength $batch] > 16} {
    set position $first
    set batch_size [expr {max(16, [llength $batch] / 2)}]
    utl::info FLW 963 "batch of [llength $batch] undone ($summary), trying $batch_size"
  } else {
    utl::info FLW 964 "batch of [llength $batch] undone ($summary) and left SLVT"
  }
}

# the last state again from a full delay calculation, so that nothing rests on incremental timing;
# should that fail the limits, every swap is taken back
sta::delays_invalid
set final [timing_figures]
if {![batch_holds $reference $final $margin]} {
  utl::warn FLW 967 "SLVT recovery fails its limits on a full timing update, so all $swapped swaps are undone"
  dict for {name master} $slvt_masters {
    [$block findInst $name] swapMaster $master
  }
  set swapped 0
  sta::delays_invalid
  set final [timing_figures]
}
set slvt_after [slvt_count $cells]
utl::info FLW 965 [format "SLVT after recovery: %d of %d cells (%.2f%%), %d swapped to LVT in %d s" \
  $slvt_after $total [expr {100.0 * $slvt_after / $total}] $swapped [expr {[clock seconds] - $start}]]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    utl::info FLW 966 [format "%s %s wns %.1f ps before, %.1f ps after recovery" $corner $side \
      [dict get $reference $corner,$side,wns] [dict get $final $corner,$side,wns]]
  }
}

# the cells that stay swapped, for slvt_apply.tcl
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
  set name [$inst getName]
  if {[dict exists $slvt_masters $name] && [$inst getMaster] ne [dict get $slvt_masters $name]} {
    puts $swap_list "$name [[$inst getMaster] getName]"
  }
}
close $swap_list
