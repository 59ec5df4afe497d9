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

# a walk over rows of 5 um, west to east and back, through entries {item x y}
proc serpentine {entries} {
  set band [ord::microns_to_dbu 5.0]
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set row [expr {$y / $band}]
    lappend keyed [list $item $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# the buffer or clock gate that drives a clock pin; a flip-flop on the clock port's own net, as
# before the tree, is a leaf by itself
proc leaf_of {inst} {
  lassign [driver_of [[$inst findITerm CLK] getNet]] kind driver
  if {$kind eq "iterm"} {
    return [[$driver getInst] getName]
  }
  return [$inst getName]
}

# earliest clock arrival in ps; zero while the clocks are ideal, as at placement
proc earliest_clock {inst} {
  if {![get_property [lindex [all_clocks] 0] is_propagated]} {
    return 0
  }
  sta::find_timing_cmd 0
  set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex min]
  if {$path eq "NULL"} {
    return 0
  }
  return [expr {[$path arrival] * 1e12}]
}

# one eighth of a domain per chain, cut west to east by the centre of each leaf, so that a leaf
# is split only where a cut falls on it. Within a chain the leaves go from the latest clock to
# the earliest, so that no hop between leaves captures later than it launches, and each leaf is
# walked in a serpentine.
proc slices {insts chains} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [leaf_of $inst] $inst
  }
  set sorted {}
  dict for {leaf members} $leaves {
    set x 0
    foreach inst $members {
      incr x [lindex [location $inst] 0]
    }
    set x [expr {$x / [llength $members]}]
    foreach inst $members {
      lappend sorted [list $inst $x $leaf]
    }
  }
  set sorted [lsort -integer -index 1 $sorted]
  set count [llength $sorted]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set parts [dict create]
    foreach entry [lrange $sorted $first $last] {
      dict lappend parts [lindex $entry 2] [lindex $entry 0]
    }
    set centres {}
    set arrivals [dict create]
    dict for {leaf members} $parts {
      set x 0
      set y 0
      set arrival 0.0
      foreach inst $members {
        lassign [location $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        set arrival [expr {$arrival + [earliest_clock $inst]}]
      }
      set size [llength $members]
      lappend centres [list $leaf [expr {$x / $size}] [expr {$y / $size}]]
      dict set arrivals $leaf [expr {round($arrival / $size)}]
    }
    set ordered [lsort -integer -decreasing -index 1 [lmap leaf [serpentine $centres] {list $leaf [dict get $arrivals $leaf]}]]
    set members {}
    foreach entry $ordered {
      set leaf [lindex $entry 0]
      lappend members {*}[serpentine [lmap inst [dict get $parts $leaf] {concat [list $inst] [location $inst]}]]
    }
    lappend result $members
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

# a chain starts behind the port buffer of its scan_in, where there is one
proc chain_head {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# chains stitched before, at placement, are taken apart: the lockup latches go and every scan
# input is freed. The nets that fed only them go once the new chains are in, so that the port
# buffers at the heads stay.
set freed {}
foreach inst [dict keys $clock_of] {
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    lappend freed [[$scan_input getNet] getName]
    $scan_input disconnect
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set latch_output [[$inst findITerm Q] getNet]
    lappend freed [[[$inst findITerm D] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $latch_output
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

  set previous_net [chain_head [$block findBTerm "scan_in\[$chain\]"]]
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

  # scan_out is low outside test mode. The first stitch adds the gate and removes the constant
  # that drove scan_out, and a later one moves the gate's input to the new last flip-flop.
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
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
  } else {
    set gate_input [$gate findITerm A]
    lappend freed [[$gate_input getNet] getName]
    $gate_input disconnect
    $gate_input connect $previous_net
  }
  utl::info FLW 955 "scan chain $chain: [llength $members] flip-flops"
  puts $order "chain $chain: [llength $members] flip-flops, scan_in\[$chain\] first"
  foreach inst $members {
    puts $order "  [dict get $clock_of $inst] [$inst getName]"
  }
}
close $order
utl::info FLW 956 "$latches lockup latches"

foreach name $freed {
  remove_dangling [$block findNet $name]
}

global_connect
