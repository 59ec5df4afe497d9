proc eco_is_fill {inst} {
  return [[$inst getMaster] isFiller]
}

proc eco_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the parts of the given row spans that no mover covers take fill cells, widest first
proc eco_fill_spans {spans movers} {
  set block [ord::get_db_block]

  # new fill never takes the name of fill removed earlier, so that a later session can replay
  # the changes by name
  set ::eco_fill_index 0
  foreach inst [$block getInsts] {
    if {[regexp "^$::env(ECO_PREFIX)fill_(\\d+)\$" [$inst getName] -> index]} {
      set ::eco_fill_index [expr {max($::eco_fill_index, $index + 1)}]
    }
  }
  set masters {}
  foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      lappend masters [list $master [$master getWidth]]
    }
  }
  set masters [lsort -integer -decreasing -index 1 $masters]
  set added 0
  foreach span $spans {
    lassign $span box orient
    lassign $box x0 y0 x1 y1
    set free [list [list $x0 $x1]]
    foreach mover $movers {
      lassign $mover mx0 my0 mx1 my1
      if {$my0 >= $y1 || $my1 <= $y0} {
        continue
      }
      set next {}
      foreach interval $free {
        lassign $interval a b
        if {$mx1 <= $a || $mx0 >= $b} {
          lappend next $interval
          continue
        }
        if {$mx0 > $a} {
          lappend next [list $a $mx0]
        }
        if {$mx1 < $b} {
          lappend next [list $mx1 $b]
        }
      }
      set free $next
    }
    foreach interval $free {
      lassign $interval x end
      while {$x < $end} {
        set chosen ""
        foreach entry $masters {
          if {[lindex $entry 1] <= $end - $x} {
            set chosen [lindex $entry 0]
            break
          }
        }
        if {$chosen eq ""} {
          utl::error FLW 979 "no fill cell fits [ord::dbu_to_microns [expr {$end - $x}]] um at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y0])"
        }
        while {[$block findInst $::env(ECO_PREFIX)fill_$::eco_fill_index] ne "NULL"} {
          incr ::eco_fill_index
        }
        set inst [odb::dbInst_create $block $chosen $::env(ECO_PREFIX)fill_$::eco_fill_index]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus PLACED
        incr x [$chosen getWidth]
        incr added
      }
    }
  }
  return $added
}

proc eco_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# centre of the placed cells on a cell's nets, clock, scan and wide nets aside; cells with no
# placed neighbour take the centre of those already seeded, over a few rounds
proc eco_seed {movers} {
  set pending $movers
  # a carry chain of new cells reaches a placed cell only one link a round
  for {set round 0} {$round < 64 && [llength $pending]} {incr round} {
    set next {}
    foreach inst $pending {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI} ||
            [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced] && ![eco_is_fill $neighbour]} {
            set box [$other getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      # a cell on wide nets alone (an inverter of a select, say) goes next to the drivers of its inputs
      if {$count == 0 && $round > 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[$other isOutputSignal] && [$neighbour isPlaced] && ![eco_is_fill $neighbour]} {
              set box [$other getBBox]
              incr x [expr {([$box xMin] + [$box xMax]) / 2}]
              incr y [expr {([$box yMin] + [$box yMax]) / 2}]
              incr count
            }
          }
        }
      }
      if {$count == 0} {
        lappend next $inst
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    set pending $next
  }
  if {[llength $pending]} {
    utl::error FLW 975 "[llength $pending] new cells have no placed neighbour, first [[lindex $pending 0] getName]"
  }
}

# places the movers in free sites near their seeds and moves nothing else: fill is taken out
# around the seeds, every other cell is locked for detailed placement, and the fill that a mover
# does not cover goes back under its own name, the remaining gaps taking new fill
proc eco_legalize {movers {half_width 4.0} {half_height 2.0}} {
  set block [ord::get_db_block]

  set unplaced [lmap inst $movers {expr {[$inst isPlaced] ? [continue] : $inst}}]
  eco_seed $unplaced
  set seeds [dict create]
  set windows {}
  set dx [ord::microns_to_dbu $half_width]
  set dy [ord::microns_to_dbu $half_height]
  foreach inst $movers {
    lassign [$inst getLocation] x y
    dict set seeds [$inst getName] [list $x $y]
    lappend windows [list [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]]
  }

  set mover_names [dict create]
  foreach inst $movers {
    dict set mover_names [$inst getName] 1
  }
  set removed {}
  set statuses [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $mover_names $name]} {
      continue
    }
    if {[eco_is_fill $inst]} {
      set box [eco_box $inst]
      set taken 0
      foreach window $windows {
        if {[eco_overlaps $box $window]} {
          lappend removed [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $box]
          odb::dbInst_destroy $inst
          set taken 1
          break
        }
      }
      # fill outside the windows is locked like any other cell, or detailed placement moves it
      if {$taken} {
        continue
      }
    }
    dict set statuses $name [$inst getPlacementStatus]
    dict set locations $name [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  detailed_placement

  dict for {name status} $statuses {
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
  }

  # fill back where it fits; fill under a mover goes, and the rest of its row span is filled again
  set boxes [lmap inst $movers {eco_box $inst}]
  set restored 0
  set spans {}
  foreach entry $removed {
    lassign $entry name master_name x y orient status box
    set covered 0
    foreach mover $boxes {
      if {[eco_overlaps $box $mover]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend spans [list $box $orient]
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  foreach inst [$block getInsts] {
    if {[eco_is_fill $inst] && ![dict exists $mover_names [$inst getName]]} {
      set box [eco_box $inst]
      foreach mover $boxes {
        if {[eco_overlaps $box $mover]} {
          lappend spans [list $box [$inst getOrient]]
          odb::dbInst_destroy $inst
          break
        }
      }
    }
  }
  set added [eco_fill_spans $spans $boxes]
  # nothing but the movers may have moved
  set moved 0
  dict for {name location} $locations {
    if {[[$block findInst $name] getLocation] ne $location} {
      incr moved
    }
  }
  set displacement 0.0
  foreach inst $movers {
    lassign [dict get $seeds [$inst getName]] x y
    lassign [$inst getLocation] final_x final_y
    set displacement [expr {max($displacement, [ord::dbu_to_microns [expr {abs($final_x - $x) + abs($final_y - $y)}]])}]
  }
  utl::info FLW 976 "[llength $movers] cells placed, at most [format %.2f $displacement] um from their seeds;\
 [expr {[llength $spans]}] fill cells removed, $added added; $moved other cells moved"
  if {$moved} {
    utl::error FLW 977 "$moved cells that were not to move have moved"
  }
  check_placement -verbose
}
