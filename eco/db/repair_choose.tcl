# setup and hold repair of the paths through the changed nets, with the flow's margins and
# placement parasitics. The repairs are written as edit commands for a session that never
# extracts; this one writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_place.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl
source $::env(DEM_FLOW)/hold_buffers.tcl
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

eco_macro_clock_uncertainty

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set touched [eco_changed_nets]
set touched_set [dict create]
foreach name $touched {
  dict set touched_set $name 1
}

# a path through a changed net passes its driver, or a port on it
proc through_pins {names} {
  set pins {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [sta::find_pin [$bterm getName]]
    }
  }
  return $pins
}

proc touched_slack {corner side} {
  set paths [find_timing_paths -through [through_pins [eco_changed_nets]] -corner $corner -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

proc figures {label} {
  set line $label
  foreach {corner side} {slow max fast min} {
    append line [format " %s %s: touched %.1f ps, overall %.1f ps;" $corner $side \
      [touched_slack $corner $side] [sta::worst_slack -corner $corner -$side]]
  }
  utl::info FLW 993 $line
}
figures "before repair"

# the worst paths through the changed nets, for the log
proc worst_touched {corner side count} {
  foreach path [find_timing_paths -through [through_pins [eco_changed_nets]] -corner $corner -path_delay $side \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    utl::info FLW 992 [format "  %s %s %.1f ps at %s" $corner $side [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# only the new cells and the changed nets may be repaired
set before_masters [dict create]
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# the slew of the new nets first: their loads include 1.0 cells, which a buffer cannot be put
# before while they are dont_touch
proc lock_old_cells {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]] && ![eco_is_fill $inst]} {
      $inst setDoNotTouch 1
    }
  }
}
set before_nets [dict create]
set old_changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set before_nets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [$net getName]
  }
  # a 1.0 net that only gained a load from a new cell is not buffered for slew or setup, so that its
  # 1.0 loads keep their wires; hold repair may put a buffer before a load on it
  if {![dict exists $touched_set [$net getName]] || ![string match $prefix* [$net getName]]} {
    $net setDoNotTouch 1
    if {[dict exists $touched_set [$net getName]]} {
      lappend old_changed $net
    }
  }
}
set before_netnames [dict create]
foreach net [$block getNets] {
  dict set before_netnames [$net getName] 1
}

# new cells take the prefix, hold buffers by the cause of their loads as in the flow
proc name_new_cells {before_masters before_netnames prefix} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] || [string match $prefix* $name]} {
      continue
    }
    if {[regexp {^hold} $name]} {
      set causes [lmap load [dem_hold_loads $inst] {
        expr {$load eq "port" ? "port" : [[[$load getInst] getMaster] isBlock] ? "macro" :
              [[$load getMTerm] getName] eq "SI" ? "scan" : "register"}
      }]
      set kind hold_register
      foreach cause {port scan macro} {
        if {$cause in $causes} {
          set kind hold_$cause
          break
        }
      }
    } else {
      set kind [string tolower [regsub -all {[^A-Za-z]} $name {}]]
    }
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    while {[$block findInst $prefix${kind}_$index] ne "NULL"} {
      incr index
    }
    $inst rename $prefix${kind}_$index
    dict set counts $kind [expr {$index + 1}]
  }
  set net_index 0
  foreach net [$block getNets] {
    if {![dict exists $before_netnames [$net getName]] && ![string match $prefix* [$net getName]]} {
      while {[$block findNet ${prefix}net_$net_index] ne "NULL"} {
        incr net_index
      }
      $net rename ${prefix}net_$net_index
    }
  }
}

# Rounds of repair, each legalized as the edits were: legalization moves the repair's cells by up
# to some microns, which costs setup, so the next round repairs what that lost.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set round_masters [dict create]
  foreach inst [$block getInsts] {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name] && [dict exists $before_masters $name] &&
        [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  if {[llength $resized]} {
    utl::error FLW 974 "the slew repair resized [llength $resized] cells of 1.0, first [lindex $resized 0]"
  }
  lock_old_cells $prefix
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  # hold buffers go on changed nets only, before any of their loads: the 1.0 cells are freed, as
  # a load on a dont_touch cell cannot move to a buffer, and any that hold repair resized gets its
  # 1.0 master back
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $old_changed {
    $net setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  foreach net $old_changed {
    $net setDoNotTouch 1
  }
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name] && [dict exists $before_masters $name] &&
        [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $before_masters $name]]
      incr reverted
    }
  }
  if {$reverted} {
    utl::warn FLW 991 "hold repair resized $reverted cells of 1.0; they keep their 1.0 masters"
  }
  name_new_cells $before_masters $before_netnames $prefix

  # the cells new or resized in this round are placed as the edits were
  set movers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {(![dict exists $round_masters $name] || [dict get $round_masters $name] ne [[$inst getMaster] getName]) &&
        ![eco_is_fill $inst]} {
      lappend movers $inst
    }
  }
  if {[llength $movers]} {
    eco_legalize $movers
  }
  estimate_parasitics -placement
  figures "after repair round $round"
  worst_touched slow max 5
  worst_touched fast min 5
  if {![llength $movers] || ([touched_slack slow max] >= $::env(SETUP_SLACK_MARGIN) &&
      [touched_slack fast min] >= $::env(HOLD_SLACK_MARGIN))} {
    break
  }
}

# the repairs as edit commands
set commands {}
set added {}
foreach net [$block getNets] {
  if {![dict exists $before_netnames [$net getName]]} {
    lappend commands [list eco_add_net [$net getName]]
  }
}
set after_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after_names $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $before_masters $name]} {
    lappend commands [list eco_add_cell $name $master]
    lappend added $inst
  } elseif {[dict get $before_masters $name] ne $master} {
    lappend commands [list eco_resize $name $master]
  }
}
set connections [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set connections [list [$inst getName] [[$iterm getMTerm] getName]] [[$iterm getNet] getName]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || ([dict exists $before_netnames [$net getName]] && ![dict exists $touched_set [$net getName]])} {
    continue
  }
  foreach iterm [$net getITerms] {
    set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {![dict exists $before_nets $key] || [dict get $before_nets $key] ne [$net getName]} {
      dict set connections $key [$net getName]
    }
  }
}
dict for {key net} $connections {
  lappend commands [list eco_connect {*}$key $net]
}
dict for {name master} $before_masters {
  if {![dict exists $after_names $name]} {
    lappend commands [list eco_remove_cell $name]
  }
}
dict for {name -} $before_netnames {
  if {[$block findNet $name] eq "NULL"} {
    lappend commands [list eco_remove_net $name]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isPlaced] && (![dict exists $before_places $name] ||
      [dict get $before_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]])} {
    lassign [$inst getLocation] x y
    lappend commands [list eco_place [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
  }
}

set written [dict create]
set stream [open $::env(ECO_REPAIRS) w]
foreach command $commands {
  if {![dict exists $written $command]} {
    dict set written $command 1
    puts $stream $command
  }
}
close $stream
utl::info FLW 994 "[dict size $written] repair commands written to $::env(ECO_REPAIRS)"
