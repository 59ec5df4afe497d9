set block [ord::get_db_block]
set db [ord::get_db]

# the driver of a net, as {iterm object} or {bterm object}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list bterm $bterm]
  }
  return {}
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "bterm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the register or port that drives a data pin, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "bterm"} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
      return [list register $inst]
    } else {
      return ""
    }
  }
  return ""
}

# each chain takes one eighth of every domain in this order, so that it starts at the register
# port's flip-flops, where scan_in is timed in functional mode, and ends near the west edge
set chains 8
set domain_order {clk_cfg clk_out clk_core clk_smp}

# scan flip-flops by domain, with the first stages of synchronizers marked
set flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni $domain_order} {
    utl::error FLW 950 "[$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
  dict set clock_of $inst $domain
}
foreach domain [dict keys $flops] {
  foreach inst [dict get $flops $domain] {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && [string match rst_* $source]} {
      dict set first_stages $inst 1
    } elseif {$kind eq "register" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne $domain} {
      dict set first_stages $inst 1
    }
  }
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# one eighth of a domain per chain: slices west to east, each walked in a serpentine over rows of 5 um
proc slices {insts chains} {
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [location $inst] 0]}]]
  set count [llength $sorted]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [ord::microns_to_dbu 5.0]
    set keyed {}
    foreach entry [lrange $sorted $first $last] {
      set inst [lindex $entry 0]
      lassign [location $inst] x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend result [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
  }
  return $result
}

# no domain's stretch of a chain ends on a synchronizer's first stage, since the lockup latch or
# scan output behind it would be a second load on that stage: one other flip-flop moves to the end
proc clear_end {members first_stages chain} {
  if {![llength $members]} {
    return $members
  }
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $members $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 953 "a stretch of scan chain $chain holds only synchronizer first stages"
  }
  set keep [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $keep]]
}

set chain_members [lrepeat $chains {}]
foreach domain $domain_order {
  if {![dict exists $flops $domain]} {
    continue
  }
  set chain 0
  foreach slice [slices [dict get $flops $domain] $chains] {
    set slice [clear_end $slice $first_stages $chain]
    lset chain_members $chain [concat [lindex $chain_members $chain] $slice]
    incr chain
  }
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "net $name exists"
  }
  return $net
}

# a net that drives nothing goes, with the buffers and tie cells that fed only it
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next NULL
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|TIE)} $master]} {
        return
      }
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode [[$block findBTerm test_mode] getNet]
set latches 0

# chain order for the shift simulation. SDFH gives only QN, which is the inverse of SI in shift
# in both the kit's Liberty and its Verilog model, so a chain of odd length comes out inverted.
set order [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]
  if {![llength $members]} {
    utl::error FLW 952 "scan chain $chain is empty"
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  foreach inst $members {
    set domain [dict get $clock_of $inst]
    # a DLLx1 on the launching clock holds the bit for half a cycle at each change of domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [new_net $block scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $previous_net
      lassign [location $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_domain $domain
    set previous_inst $inst
  }

  # scan_out is low outside test mode; the constant that drove it goes
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  remove_dangling $old_net
  set output_net [new_net $block scan_out_$chain]
  $output connect $output_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $output_net
  lassign [location $previous_inst] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 955 "scan chain $chain: [llength $members] flip-flops"
  puts $order "chain $chain: [llength $members] flip-flops, scan_in\[$chain\] first"
  foreach inst $members {
    puts $order "  [dict get $clock_of $inst] [$inst getName]"
  }
}
close $order
utl::info FLW 956 "$latches lockup latches"

global_connect
