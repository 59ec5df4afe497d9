# New scan flip-flops (those with SI open), once placed, each take the clock leaf of a 1.0
# flip-flop near them and join its chain right after it, so that no lockup latch is needed. Of the
# flip-flops within reach, the one on the shortest chain is taken, so that the new ones spread
# over the chains that pass there. All take scan enable from one new buffer, so that no 1.0 scan
# enable net but the one it taps is routed again.
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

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


# the clock source of a net: the port or the first cell that is not a buffer, with the parity of
# the inverters on the way, so that a leaf is only exchanged for one of the same gating and edge
proc clock_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName] $parity"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return "cell [$inst getName] $parity"
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# lexicographic order of integer lists
proc key_less {a b} {
  foreach x $a y $b {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the 1.0 chain flip-flops by clock root, with their leaves and places
set anchors [dict create]
set roots [dict create]
dict for {name chain} $chain_of {
  set inst [$block findInst $name]
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$leaf getName]]} {
    dict set roots [$leaf getName] [clock_root $leaf]
  }
  lassign [centre_of $inst] x y
  dict lappend anchors [dict get $roots [$leaf getName]] [list $inst $leaf $x $y]
}

set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]

# reach and the number of new sinks a leaf may take
set reach [ord::microns_to_dbu 20.0]
set leaf_capacity 6
set added_to_leaf [dict create]
set stitched 0
set scan_enables {}
foreach inst $new_flops {
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 971 "$name has no clock"
  }
  set root [clock_root $clock]
  if {$root eq "" || ![dict exists $anchors $root]} {
    utl::error FLW 969 "$name: no 1.0 flip-flop shares its clock source '$root'"
  }
  lassign [centre_of $inst] x y

  # candidates: within reach first, then the shortest chain, then the nearest; each must hand its
  # scan path on through QN to scan loads alone
  set best ""
  foreach entry [dict get $anchors $root] {
    lassign $entry candidate leaf candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    set far [expr {$distance > $reach}]
    if {$best ne "" && $far > [lindex $best_key 0]} {
      continue
    }
    set taken [expr {[dict exists $added_to_leaf [$leaf getName]] ? [dict get $added_to_leaf [$leaf getName]] : 0}]
    if {$taken >= $leaf_capacity} {
      continue
    }
    set chain [dict get $chain_of [$candidate getName]]
    set key [list $far [lindex $lengths $chain] $distance]
    if {$best ne "" && ![key_less $key $best_key]} {
      continue
    }
    set output [[$candidate findITerm QN] getNet]
    set moved [lmap load [$output getITerms] {expr {[$load isInputSignal] && [scan_only $load] ? $load : [continue]}}]
    if {[llength [scan_successors $output]] != 1 || [llength $moved] != 1} {
      continue
    }
    set best $candidate
    set best_key $key
    set best_moved $moved
    set best_chain $chain
    set best_leaf $leaf
  }
  if {$best eq ""} {
    utl::error FLW 972 "no flip-flop on a leaf of the clock of $name can take it into a chain"
  }

  # the new flip-flop takes the leaf of the one before it, and the scan path from its QN
  eco_connect $name CLK [$best_leaf getName]
  dict incr added_to_leaf [$best_leaf getName]
  set previous [[$best findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    eco_add_net ${name}_scan
    eco_connect $name QN ${name}_scan
    set output [$block findNet ${name}_scan]
  }
  lappend scan_enables [[$best findITerm SE] getNet]
  eco_connect $name SI [$previous getName]
  foreach load $best_moved {
    eco_connect [[$load getInst] getName] [[$load getMTerm] getName] [$output getName]
  }
  dict set chain_of $name $best_chain
  lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
  incr stitched
  utl::info FLW 973 "$name joins scan chain $best_chain after [$best getName] on [$best_leaf getName],\
 [format %.1f [ord::dbu_to_microns [lindex $best_key 2]]] um away"
}

# one buffer gives scan enable to every new flip-flop; it taps the smallest scan enable net of the
# flip-flops they follow, and the repair stage buffers its net
if {$stitched} {
  set tap [lindex [lsort -integer -index 0 [lmap net [lsort -unique $scan_enables] {
    list [llength [$net getITerms]] [$net getName]
  }]] 0 1]
  set buffer ${prefix}scan_enable_buffer
  eco_add_cell $buffer BUFx4f_ASAP7_75t_L
  eco_add_net ${prefix}scan_enable
  eco_connect $buffer A $tap
  eco_connect $buffer Y ${prefix}scan_enable
  foreach inst $new_flops {
    eco_connect [$inst getName] SE ${prefix}scan_enable
  }
  eco_legalize [list [$block findInst $buffer]]
  foreach iterm [[$block findInst $buffer] getITerms] {
    eco_mark [$iterm getNet]
  }
  utl::info FLW 967 "scan enable of the new flip-flops from $buffer on $tap"
}
set leaves [lsort -integer -decreasing -index 1 [lmap {leaf count} $added_to_leaf {list $leaf $count}]]
utl::info FLW 974 "$stitched new flip-flops stitched on [llength $leaves] clock leaves (at most\
 [lindex $leaves 0 1] a leaf), chain lengths [join $lengths {, }]"
