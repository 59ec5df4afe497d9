# new scan flip-flops (those with SI open) join a chain right after a flip-flop of their own clock
# leaf, on the shortest chain that has one, so that no lockup latch is needed
set block [ord::get_db_block]

# the scan elements that a net feeds, through buffers, inverters, lockup latches and the scan_out
# gates, as {kind object load}: load is the pin on the net itself
proc scan_successors {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $bterm]
    }
  }
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $iterm]
      }
      continue
    }
    if {!([regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match DLL* $master] && $pin eq "D") ||
          [string match scan_out_gate_* [$inst getName]])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach entry [scan_successors [$output getNet] [expr {$depth + 1}]] {
          lappend found [lreplace $entry 2 2 $iterm]
        }
      }
    }
  }
  return $found
}

# a load that reaches nothing but scan elements
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {([string match DLL* $master] && [string match scan_lockup_* [$inst getName]]) ||
      [string match scan_out_gate_* [$inst getName]]} {
    return 1
  }
  if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
          return 0
        }
      }
    }
  }
  return 1
}

# chain of every scan flip-flop, and each chain's length
set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      utl::error FLW 970 "scan chain $chain forks or breaks after $length flip-flops"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      break
    }
    dict set chain_of [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / max(1, [llength $insts])}] [expr {$y / max(1, [llength $insts])}]]
}

# placed cells within two nets of a new cell, clock and scan nets aside
proc placed_neighbours {inst} {
  set found [dict create]
  set pending [list [list $inst 0]]
  set seen [dict create [$inst getName] 1]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current depth
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI} ||
          [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $seen [$neighbour getName]]} {
          continue
        }
        dict set seen [$neighbour getName] 1
        if {[$neighbour isPlaced]} {
          dict set found [$neighbour getName] $neighbour
        } elseif {$depth < 1} {
          lappend pending [list $neighbour [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict values $found]
}

set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 971 "$name has no clock"
  }
  lassign [centre [placed_neighbours $inst]] x y

  # candidates on the same leaf whose chain successor hangs on QN by scan loads alone
  set best ""
  foreach iterm [$clock getITerms] {
    set candidate [$iterm getInst]
    if {![dict exists $chain_of [$candidate getName]]} {
      continue
    }
    set output [[$candidate findITerm QN] getNet]
    set moved [lmap load [$output getITerms] {expr {[$load isInputSignal] && [scan_only $load] ? $load : [continue]}}]
    set successors [scan_successors $output]
    if {[llength $successors] != 1 || [llength $moved] != 1} {
      continue
    }
    set chain [dict get $chain_of [$candidate getName]]
    lassign [$candidate getLocation] candidate_x candidate_y
    set key [list [lindex $lengths $chain] [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $candidate
      set best_key $key
      set best_moved $moved
      set best_chain $chain
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no flip-flop on the clock leaf of $name can take it into a chain"
  }

  # the new flip-flop takes the scan path from QN of the one before it
  set previous [[$best findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    eco_add_net ${name}_scan
    eco_connect $name QN ${name}_scan
    set output [$block findNet ${name}_scan]
  }
  eco_connect $name SE [[[$best findITerm SE] getNet] getName]
  eco_connect $name SI [$previous getName]
  foreach load $best_moved {
    eco_connect [[$load getInst] getName] [[$load getMTerm] getName] [$output getName]
  }
  dict set chain_of $name $best_chain
  lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
  incr stitched
  utl::info FLW 973 "$name joins scan chain $best_chain after [$best getName]"
}
utl::info FLW 974 "$stitched new flip-flops stitched, chain lengths [join $lengths {, }]"
