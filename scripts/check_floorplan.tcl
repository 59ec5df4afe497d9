if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set halo $::env(MACRO_HALO)

# strip and utilization: cells, taps and macros over the core, 53% at the start
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
report [expr {abs($utilization - 53.0) <= 2.0}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), 53%% +-2 wanted" \
    $utilization $cell_area $macro_area $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
report [expr {$aspect >= 3.8 && $aspect <= 4.2}] [format "core aspect %.2f, 4:1 wanted" $aspect]

# macros by role
proc role_of {inst} {
  return [dict get {fakeregfile_128x64 input fakeregfile_32x46 context fakeram7_256x32 bank fakeregfile_64x64 fifo} \
    [[$inst getMaster] getName]]
}
set by_role [dict create input {} context {} bank {} fifo {}]
foreach inst $macros {
  dict lappend by_role [role_of $inst] $inst
}
foreach {role count} {input 4 context 7 bank 8 fifo 1} {
  report [expr {[llength [dict get $by_role $role]] == $count}] "$count $role macros"
}

set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set middle [expr {($core_left + $core_right) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set role [role_of $inst]
  report [expr {[$inst getOrient] in {R0 MY MX R180}}] "$name orientation [$inst getOrient]"
  switch $role {
    input {
      report [expr {[$box yMax] == $core_top && [$box xMax] <= $middle}] "$name flush with the north edge, west half"
    }
    context {
      report [expr {[$box yMax] == $core_top}] "$name flush with the north edge"
    }
    bank {
      report [expr {[$box yMin] == $core_bottom && [$box xMin] >= $core_left + ($core_right - $core_left) / 3}] \
        "$name flush with the south edge, centre or east"
    }
    fifo {
      report [expr {[$box yMin] == $core_bottom && [$box xMax] == $core_right}] "$name in the south-east corner"
    }
  }
}

# facing pairs: the west macro of a pair is mirrored (pins east), the east one upright (pins west)
foreach role {input context bank} {
  set sorted [lsort -integer -index 1 [lmap inst [dict get $by_role $role] {list $inst [[$inst getBBox] xMin]}]]
  foreach {west east} [lmap entry $sorted {lindex $entry 0}] {
    if {$east eq ""} {
      break
    }
    report [expr {[$west getOrient] in {MY R180} && [$east getOrient] in {R0 MX}}] \
      "$role pair [$west getName] and [$east getName] face each other"
  }
}

proc x_overlap {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]}]
}
set stacked 0
foreach input [dict get $by_role input] {
  foreach bank [dict get $by_role bank] {
    incr stacked [x_overlap $input $bank]
  }
}
report [expr {!$stacked}] "no input macro above a survivor bank"

# halos: the nominal halo on every edge, none on the core edge, none where a context macro faces a bank
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set keepout [odb::dbStringProperty_find $inst keepout]
  if {$keepout eq "NULL"} {
    report 0 "$name has a halo"
    continue
  }
  set wanted {}
  foreach edge {west south east north} at_core [list [expr {[$box xMin] == $core_left}] [expr {[$box yMin] == $core_bottom}] \
      [expr {[$box xMax] == $core_right}] [expr {[$box yMax] == $core_top}]] {
    lappend wanted [expr {$at_core ? 0.0 : $halo}]
  }
  set role [role_of $inst]
  foreach {this other edge} {context bank 1 bank context 3} {
    if {$role ne $this} {
      continue
    }
    foreach facing [dict get $by_role $other] {
      if {[x_overlap $inst $facing]} {
        lset wanted $edge 0.0
      }
    }
  }
  set actual [$keepout getValue]
  set same 1
  foreach a $actual w $wanted {
    if {abs($a - $w) > 0.001} {
      set same 0
    }
  }
  report $same "$name halo {$actual} (west south east north), {$wanted} wanted"
}

# keep-outs: no row reaches into a macro's halo, so no cell can be placed there
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::dbStringProperty_find $inst keepout]
  if {$keepout eq "NULL"} {
    continue
  }
  lassign [lmap margin [$keepout getValue] {ord::microns_to_dbu $margin}] west south east north
  set xl [expr {[$box xMin] - $west}]
  set yl [expr {[$box yMin] - $south}]
  set xh [expr {[$box xMax] + $east}]
  set yh [expr {[$box yMax] + $north}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $xh && [$row_box xMax] > $xl && [$row_box yMin] < $yh && [$row_box yMax] > $yl} {
      incr intruders
    }
  }
}
report [expr {!$intruders}] "$intruders rows inside macro halos"

# pins by interface
set die [$block getDieArea]
set input_west [tcl::mathfunc::min {*}[lmap inst [dict get $by_role input] {[$inst getBBox] xMin}]]
set input_east [tcl::mathfunc::max {*}[lmap inst [dict get $by_role input] {[$inst getBBox] xMax}]]
set fifo_west [[[lindex [dict get $by_role fifo] 0] getBBox] xMin]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$box getTechLayer] getRoutingLevel] > 7} {
    lappend high_pins $name
  }
  if {[string match smp_* $name]} {
    set ok [expr {$y >= [$die yMax] - 1000 && $x >= $input_west && $x <= $input_east}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$y <= [$die yMin] + 1000 && $x >= $fifo_west - [ord::microns_to_dbu 20.0]}]
  } else {
    set ok [expr {$x <= [$die xMin] + 1000}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
report [expr {![llength $misplaced]}] "pins by interface: smp_* north over the input macros, out_* south at the east end, the rest west ([llength $misplaced] misplaced [lrange $misplaced 0 4])"

# routing layers: signals on M1 to M7, M8 and M9 for supplies only
report [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M1 or M2 to M7 wanted"
report [expr {![llength $high_pins]}] "signal pins on M7 or below ([llength $high_pins] above)"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  report [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$net_name mesh on M8 and M9"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  report [expr {[dict keys $pin_layers] eq {M9}}] "$net_name block pins on [dict keys $pin_layers], M9 wanted"
}
# scan: every flip-flop a scan flip-flop, eight chains from scan_in to scan_out
set plain 0
set scan_flops [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    dict set scan_flops $inst 0
  }
}
report [expr {!$plain && [dict size $scan_flops]}] "[dict size $scan_flops] scan flip-flops, $plain others"

# the scan elements that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found $inst
      } elseif {[string match scan_out_gate_* [$inst getName]]} {
        lappend found $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set end ""
  while {$end eq ""} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set end "broken after $length flip-flops ([llength $next] successors)"
      break
    }
    set element [lindex $next 0]
    if {[lindex $element 0] eq "port"} {
      set end [expr {[lindex $element 1] eq "scan_out\[$chain\]" ? "ok" : "at [lindex $element 1]"}]
    } elseif {[string match scan_out_gate_* [$element getName]]} {
      set net [[$element findITerm Y] getNet]
    } elseif {[string match scan_lockup_* [$element getName]]} {
      incr latches
      set net [[$element findITerm Q] getNet]
    } else {
      if {[dict get $scan_flops $element]} {
        set end "loops back at [$element getName]"
        break
      }
      dict set scan_flops $element 1
      incr length
      set net [[$element findITerm QN] getNet]
    }
  }
  report [expr {$end eq "ok"}] "scan chain $chain: $length flip-flops, $latches lockup latches, $end"
  incr stitched $length
}
report [expr {$stitched == [dict size $scan_flops]}] "$stitched of [dict size $scan_flops] scan flip-flops in chains"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
