source [file dirname [info script]]/own_common.tcl
report_open scan_shift
read_database $::env(OWN_ODB)
set block [ord::get_db_block]

# the scan element fed by a net, through buffers and inverters: {kind inst inversions}
proc successors {net inversions depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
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
        lappend found [list flop $inst $inversions]
      }
      continue
    }
    set step -1
    if {[regexp {^(BUF|HB)} $master] || ([string match DLL* $master] && $pin eq "D")} {
      set step 0
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set step 1
    } elseif {[string match AND2* $master]} {
      # the test_mode gate in front of scan_out; functional gates lead to no scan input
      set step 0
    }
    if {$step < 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[successors [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# each chain from scan_in to scan_out; every scan flip-flop must sit on exactly one
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set visited [dict create]
set lengths {}
set inverted {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set next [successors $net 0 0]
    if {[llength $next] != 1} {
      report_line 0 "chain $chain forks or breaks after $length flip-flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $visited [$object getName]]} {
      report_line 0 "chain $chain reaches [$object getName] a second time"
      break
    }
    dict set visited [$object getName] $chain
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    report_line 0 "chain $chain ends at '$end'"
  }
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
}
report_line [expr {[dict size $visited] == $flops}] \
  "[dict size $visited] of $flops scan flip-flops on the chains, lengths [join $lengths {, }]"

# expected lengths and polarity for the shift testbench
set expected [open $::env(OWN_DIR)/netlist/scan_expected.svh w]
foreach {function values} [list expected_length $lengths expected_inverted $inverted] {
  puts $expected "function automatic int ${function}(input int chain);"
  puts $expected "  case (chain)"
  set chain 0
  foreach value $values {
    puts $expected "    $chain: return $value;"
    incr chain
  }
  puts $expected "    default: return -1;"
  puts $expected "  endcase"
  puts $expected "endfunction"
}
close $expected
report_close
