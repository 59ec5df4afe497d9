# each macro clock pin hangs on a branch of its own, taken from the register tree some levels above
# the nearest leaf buffer and built from RVT buffers. The SLVT tree keeps about 0.65 of its SS delay
# at FF and an RVT branch about 0.53, so the lead over the registers is not a fixed share of the
# lead at SS. Every trial is therefore measured at both corners, and the level and the branch are
# chosen per macro against the lead window (at least 20 ps at FF, at most 40 ps at SS), which is
# narrower than the spread of the registers that feed some macros.
set block [ord::get_db_block]
set ::dem_lead_least 20.0
set ::dem_lead_most 40.0

# the first buffer of a longer branch stands 4 um from the tree buffer that it taps, towards the
# macro, so that the tree net sees one more pin and no long wire; the rest stand at the macro pin
set tap_branches {
  {BUFx12_ASAP7_75t_R}
  {BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  {BUFx12_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  {BUFx12_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  {BUFx12_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  {BUFx12_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  {BUFx12_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_R}
}

# the clock port that feeds a tree buffer, or nothing when a clock gate lies between them
proc tree_root {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
}

# tree nets from a leaf buffer up to the port, each with the buffer that it feeds on the way
proc tree_nets {inst} {
  set nets {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend nets [list $net $inst]
    if {[llength [$net getBTerms]]} {
      return $nets
    }
    set inst [[$net getFirstOutput] getInst]
  }
}

# rising-edge arrival of a pin at both corners, in ps
proc clock_arrivals {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [list [expr {[dict get $times $clock slow] * 1e12}] [expr {[dict get $times $clock fast] * 1e12}]]
}

proc build_tap {name tap level cells} {
  set block [ord::get_db_block]
  lassign [lindex [dict get $tap nets] [expr {$level - 1}]] input tree_buffer
  set made {}
  set index 0
  foreach cell $cells {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
    if {$index == 0 && [llength $cells] > 1} {
      lassign [$tree_buffer getLocation] x y
      lassign [dict get $tap location] macro_x macro_y
      set distance [expr {max(1.0, hypot($macro_x - $x, $macro_y - $y))}]
      set step [expr {min(1.0, 4.0 * [$block getDbUnitsPerMicron] / $distance)}]
      $buffer setLocation [expr {int($x + ($macro_x - $x) * $step)}] [expr {int($y + ($macro_y - $y) * $step)}]
    } else {
      $buffer setLocation {*}[dict get $tap location]
    }
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend made $buffer $output
    set input $output
    incr index
  }
  foreach iterm [dict get $tap iterms] {
    $iterm connect $input
  }
  return $made
}

proc remove_tap {made pins} {
  foreach iterm $pins {
    $iterm disconnect
  }
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# leaf buffers of the ungated register trees, by clock port
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {[string match BUF* [[$buffer getMaster] getName]] && ![dict exists $leaf_buffers [$buffer getName]]} {
      dict set leaf_buffers [$buffer getName] [tree_root $buffer]
    }
  }
}

# macro pins by instance and clock, with the tree nets above the nearest leaf
set pins_by_clock [dict create]
foreach entry $::dem_macro_clock_pins {
  lassign $entry inst_name pin_name root_net
  dict lappend pins_by_clock [list $inst_name $root_net] $pin_name
}
set taps [dict create]
dict for {key pin_names} $pins_by_clock {
  dict set taps $key pins $pin_names
}
dict for {key tap} $taps {
  lassign $key inst_name root_net
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex [dict get $tap pins] 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  dict for {buffer_name root} $leaf_buffers {
    if {$root ne $root_net} {
      continue
    }
    set buffer [$block findInst $buffer_name]
    set location [$buffer getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no leaf buffer of $root_net for $inst_name"
  }
  set iterms {}
  foreach pin_name [dict get $tap pins] {
    lappend iterms [$inst findITerm $pin_name]
  }
  dict set taps $key iterms $iterms
  set outline [$inst getBBox]
  set clearance [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - $clearance}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }
  dict set taps $key location [list $x $y]
  dict set taps $key nets [tree_nets $best]
  dict set taps $key name [string map {/ _ \\ {} [ {} ] {} . _} $inst_name]_${root_net}_tap
}

# registers of the macro's clock that feed its inputs
set register_pins [dict create]
foreach clock {clk_core clk_smp} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set register_pins [get_full_name [$pin instance]] $pin
  }
}
dict for {key tap} $taps {
  lassign $key inst_name clock
  set feeders {}
  if {$clock in {clk_core clk_smp}} {
    set inst [$block findInst $inst_name]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [get_pins $inst_name/[[$iterm getMTerm] getName]]
      }
    }
    foreach source [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
      set name [get_full_name $source]
      if {[dict exists $register_pins $name] && $clock in [get_name [get_property [dict get $register_pins $name] clocks]]} {
        lappend feeders [dict get $register_pins $name]
      }
    }
  }
  dict set taps $key feeders $feeders
}

# arrivals of the macro pin and the extremes of its feeders, in ps
proc tap_arrivals {key tap} {
  lassign $key inst_name clock
  lassign [clock_arrivals [get_pins $inst_name/[lindex [dict get $tap pins] 0]] $clock] macro_slow macro_fast
  set slow {}
  set fast {}
  foreach pin [dict get $tap feeders] {
    lassign [clock_arrivals $pin $clock] slow_time fast_time
    lappend slow $slow_time
    lappend fast $fast_time
  }
  return [list $macro_slow $macro_fast [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# margin to the tighter bound of the lead window, with the macro moved by an offset at each corner
proc tap_margin {arrivals slow_offset fast_offset} {
  lassign $arrivals macro_slow macro_fast slow_least slow_most fast_least fast_most
  set slow_lead [expr {$slow_most - $macro_slow - $slow_offset}]
  set fast_lead [expr {$fast_least - $macro_fast - $fast_offset}]
  return [expr {min($::dem_lead_most - $slow_lead, $fast_lead - $::dem_lead_least)}]
}

# cost of a trial in ps: 3 x (largest lead at SS - 40) + (20 - smallest lead at FF), each counted
# only where it leaves the window, plus 10 x how far the macro clock stretches the skew of the
# clk_core and clk_smp registers past 75 ps, or past their own spread where that is wider, at
# either corner, and 10 x how far the latest register passes 345 ps at SS. A lead over 40 ps at SS
# costs setup at the macro inputs and skew, while a short lead at FF is paid by the macro's own
# hold buffers, so the SS side weighs more. The skew and insertion terms keep 5 ps inside the
# 80 ps and 350 ps limits for the routed wires.
set ::dem_skew_most 75.0
proc tap_cost {arrivals slow_offset fast_offset} {
  lassign $arrivals macro_slow macro_fast slow_least slow_most fast_least fast_most \
    slow_earliest slow_latest fast_earliest fast_latest
  set macro_slow [expr {$macro_slow + $slow_offset}]
  set macro_fast [expr {$macro_fast + $fast_offset}]
  set slow_excess [expr {max(0.0, $slow_most - $macro_slow - $::dem_lead_most)}]
  set fast_shortfall [expr {max(0.0, $::dem_lead_least - $fast_least + $macro_fast)}]
  set slow_skew [expr {max($::dem_skew_most, $slow_latest - $slow_earliest)}]
  set fast_skew [expr {max($::dem_skew_most, $fast_latest - $fast_earliest)}]
  set skew_excess [expr {max(0.0, $slow_latest - $macro_slow - $slow_skew, $macro_slow - $slow_earliest - $slow_skew,
    $fast_latest - $macro_fast - $fast_skew, $macro_fast - $fast_earliest - $fast_skew)}]
  set insertion_excess [expr {max(0.0, $slow_latest - 345.0)}]
  return [expr {3.0 * $slow_excess + $fast_shortfall + 10.0 * ($skew_excess + $insertion_excess)}]
}

# the least cost wins. Among trials of equal cost, beyond a few picoseconds of margin the latest
# macro clock is kept, because every picosecond of lead at FF widens the skew against the latest registers
proc best_trial {trials slow_offset fast_offset} {
  set best {}
  set best_score {}
  dict for {trial arrivals} $trials {
    set score [list [expr {-[tap_cost $arrivals $slow_offset $fast_offset]}] \
      [expr {min(4.0, [tap_margin $arrivals $slow_offset $fast_offset])}] [expr {[lindex $arrivals 1] + $fast_offset}]]
    if {$best eq "" || [better_score $score $best_score]} {
      set best $trial
      set best_score $score
    }
  }
  return $best
}

proc better_score {score than} {
  foreach value $score other $than {
    if {$value != $other} {
      return [expr {$value > $other}]
    }
  }
  return 0
}

# earliest and latest register clock of clk_core and clk_smp at SS and FF, in ps
proc sink_range {} {
  set times [dict create slow {} fast {}]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ni {clk_core clk_smp}} {
      continue
    }
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
  }
  set range {}
  foreach corner {slow fast} {
    lappend range [tcl::mathfunc::min {*}[dict get $times $corner]] [tcl::mathfunc::max {*}[dict get $times $corner]]
  }
  return $range
}

# the register range is taken with each trial's branches in place, because the branches of all
# macros together load the upper tree nets and delay the latest registers by 12 to 20 ps
proc measure_taps {taps keys} {
  estimate_parasitics -placement
  set range [sink_range]
  set found {}
  foreach key $keys {
    dict set found $key [concat [tap_arrivals $key [dict get $taps $key]] $range]
  }
  return $found
}

# every level and branch is tried on all macros at once, since the branches load the tree
# only lightly; each macro keeps the best. Levels below the fourth gave no macro enough lead, and
# above the sixth the branches of all macros met on the root nets and delayed every register.
set timed {}
dict for {key tap} $taps {
  if {[llength [dict get $tap feeders]] && [llength [dict get $tap nets]] >= 4} {
    lappend timed $key
  }
}
set results [dict create]
for {set level 4} {$level <= 6} {incr level} {
  foreach branch $tap_branches {
    set built {}
    foreach key $timed {
      set tap [dict get $taps $key]
      if {$level <= [llength [dict get $tap nets]]} {
        dict set built $key [build_tap [dict get $tap name] $tap $level $branch]
      }
    }
    dict for {key arrivals} [measure_taps $taps [dict keys $built]] {
      dict set results $key [list $level $branch] $arrivals
    }
    dict for {key made} $built {
      remove_tap $made [dict get [dict get $taps $key] iterms]
    }
  }
}

# the chosen branches are built, legalized and measured again. Legalizing moves their buffers by
# a few microns, so a macro that left its window takes the best trial once more, with the other
# trials shifted by what legalizing changed in its own.
set choice [dict create]
set built [dict create]
dict for {key tap} $taps {
  if {$key in $timed} {
    dict set choice $key [best_trial [dict get $results $key] 0.0 0.0]
  } else {
    dict set choice $key [list 2 BUFx12_ASAP7_75t_SL]
  }
  dict set built $key [build_tap [dict get $tap name] $tap {*}[dict get $choice $key]]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set legalized [dict create]
for {set round 0} {$round < 5} {incr round} {
  detailed_placement
  set measured [measure_taps $taps $timed]
  set moved 0
  foreach key $timed {
    set trial [dict get $choice $key]
    set after [dict get $measured $key]
    if {[tap_cost $after 0.0 0.0] == 0.0 && [tap_margin $after 0.0 0.0] >= 1.0} {
      continue
    }
    set before [dict get $results $key $trial]
    set slow_offset [expr {[lindex $after 0] - [lindex $before 0]}]
    set fast_offset [expr {[lindex $after 1] - [lindex $before 1]}]
    dict set legalized $key $trial $after
    set shifted [dict create]
    dict for {other arrivals} [dict get $results $key] {
      if {[dict exists $legalized $key $other]} {
        dict set shifted $other [dict get $legalized $key $other]
      } else {
        lassign $arrivals macro_slow macro_fast
        dict set shifted $other [lreplace $arrivals 0 1 [expr {$macro_slow + $slow_offset}] [expr {$macro_fast + $fast_offset}]]
      }
    }
    set better [best_trial $shifted 0.0 0.0]
    if {$better ne $trial} {
      set tap [dict get $taps $key]
      remove_tap [dict get $built $key] [dict get $tap iterms]
      dict set built $key [build_tap [dict get $tap name] $tap {*}$better]
      dict set choice $key $better
      utl::info FLW 946 "[lindex $key 0] [dict get $tap pins] moved to tree level [lindex $better 0] through [llength [lindex $better 1]] buffers after legalizing"
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
if {$moved} {
  detailed_placement
  set measured [measure_taps $taps $timed]
}

lassign [sink_range] slow_earliest slow_latest fast_earliest fast_latest
utl::info FLW 947 [format "registers of clk_core and clk_smp from %.1f to %.1f ps at SS and %.1f to %.1f ps at FF with the branches built" \
  $slow_earliest $slow_latest $fast_earliest $fast_latest]
dict for {key tap} $taps {
  lassign $key inst_name clock
  lassign [dict get $choice $key] level branch
  set text "$inst_name [dict get $tap pins] on tree level $level through [llength $branch] buffers"
  if {$key in $timed} {
    lassign [dict get $measured $key] macro_slow macro_fast slow_least slow_most fast_least fast_most
    append text [format ", lead %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, cost %.1f" \
      [expr {$slow_least - $macro_slow}] [expr {$slow_most - $macro_slow}] \
      [expr {$fast_least - $macro_fast}] [expr {$fast_most - $macro_fast}] [tap_cost [dict get $measured $key] 0.0 0.0]]
  }
  utl::info FLW 942 $text
}
