source [file dirname [info script]]/own_common.tcl
report_open clock_tree
source [file dirname [info script]]/own_corner.tcl

# a sink's arrival is the rising edge midway between the early and the late latency, in ps
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# the macros' LEF marks their clock pins as signals
proc macro_clock {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [string match *clk [$mterm getName]]}]
}

# sinks of clk_core and clk_smp: register clock pins and every macro clock pin
set arrivals [dict create clk_core {} clk_smp {}]
set register_pins [dict create]
foreach clock {clk_core clk_smp} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$pin instance]
    if {[string match fake* [get_property $inst ref_name]]} {
      continue
    }
    dict lappend arrivals $clock [arrival $pin]
    dict set register_pins [get_full_name $inst] [list $clock [arrival $pin]]
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![macro_clock $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set clock [get_name [get_property $pin clocks]]
    if {$clock in {clk_core clk_smp}} {
      dict lappend arrivals $clock [arrival $pin]
      lappend macro_pins [list $inst $pin $clock [arrival $pin]]
    }
  }
}

# insertion and skew by domain and across the crossing
set insertion {}
set skew {}
set all_times {}
set sinks 0
foreach clock {clk_core clk_smp} {
  set times [dict get $arrivals $clock]
  lappend insertion [format "%s %.1f ps" $clock [tcl::mathfunc::max {*}$times]]
  lappend skew [format "%s %.1f ps" $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  lappend all_times {*}$times
  incr sinks [llength $times]
}
set latest [tcl::mathfunc::max {*}$all_times]
set crossing [expr {$latest - [tcl::mathfunc::min {*}$all_times]}]
set skew_ok [expr {$crossing <= 80.0}]
foreach clock {clk_core clk_smp} {
  set times [dict get $arrivals $clock]
  set skew_ok [expr {$skew_ok && [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] <= 80.0}]
}
report_line [expr {$latest <= 350.0}] \
  "$corner [join $insertion {, }] over $sinks sinks, 350 ps at most ($parasitics, $database_name)" clock_insertion
report_line $skew_ok "$corner [join $skew {, }], crossing [format %.1f $crossing] ps, 80 ps at most" clock_skew

# macro pins of clk_core and clk_smp, with the registers of the same clock that feed each macro
set macro_feeders [dict create]
foreach entry $macro_pins {
  lassign $entry inst pin clock macro_arrival
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![macro_clock $iterm] && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set feeders {}
  foreach source [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set name [get_full_name $source]
    if {[dict exists $register_pins $name] && [lindex [dict get $register_pins $name] 0] eq $clock} {
      lappend feeders [lindex [dict get $register_pins $name] 1]
    }
  }
  dict set macro_feeders [get_full_name $pin] $feeders
}

# macro-pin hold buffers (the flow names them hold_macro_N), counted against the macro that they feed
proc hold_buffer_macro {inst} {
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        return [$load getName]
      }
      if {[string match hold_* [$load getName]]} {
        lappend pending $load
      }
    }
  }
  return ""
}
set macro_buffers [dict create]
set macro_buffer_area 0.0
set hold_buffer_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^hold_([a-z]+)_[0-9]+$} [$inst getName] -> cause]} {
    continue
  }
  set hold_buffer_area [expr {$hold_buffer_area + [um2 [$inst getMaster]]}]
  if {$cause eq "macro"} {
    set macro_buffer_area [expr {$macro_buffer_area + [um2 [$inst getMaster]]}]
    dict lappend macro_buffers [hold_buffer_macro $inst] [$inst getName]
  }
}

# the lead window is a goal for the flow's choice of branch, so it is reported and not judged
proc report_unjudged {kind name text} {
  puts "$kind $name: $text"
  puts $::report_file "$kind $name: $text"
}
set window [dict get {SS {most 40.0} TT {} FF {least 20.0}} $corner]
set pairs 0
foreach entry $macro_pins {
  lassign $entry inst pin clock macro_arrival
  set name [get_full_name $pin]
  set feeders [dict get $macro_feeders $name]
  set buffers 0
  if {[dict exists $macro_buffers [$inst getName]]} {
    set buffers [llength [dict get $macro_buffers [$inst getName]]]
  }
  if {![llength $feeders]} {
    report_unjudged GOAL macro_lead "$corner $name ($clock) is fed by no register of its clock"
    continue
  }
  incr pairs [llength $feeders]
  set least [expr {[tcl::mathfunc::min {*}$feeders] - $macro_arrival}]
  set most [expr {[tcl::mathfunc::max {*}$feeders] - $macro_arrival}]
  set text [format "%s %s (%s) leads its %d registers by %.1f to %.1f ps" $corner $name $clock [llength $feeders] $least $most]
  if {[dict exists $window most]} {
    set miss [expr {$most - [dict get $window most]}]
    append text [format ", at most %.0f ps wanted" [dict get $window most]]
  } elseif {[dict exists $window least]} {
    set miss [expr {[dict get $window least] - $least}]
    append text [format ", at least %.0f ps wanted" [dict get $window least]]
  } else {
    set miss ""
    append text ", no goal at this corner"
  }
  if {$miss ne ""} {
    append text [expr {$miss > 0.0 ? [format ", missed by %.1f ps" $miss] : ", met"}]
  }
  append text ", [expr {$buffers == 1 ? "1 macro-pin hold buffer" : "$buffers macro-pin hold buffers"}] on the macro"
  report_unjudged GOAL macro_lead $text
}
if {!$pairs} {
  report_line 0 "$corner: no register feeds a macro of clk_core or clk_smp" macro_lead
}

# what the lead protects, judged directly: hold at every macro input at every corner, setup
# through every macro pin at SS
set hold_pins 0
set hold_misses 0
set hold_worst ""
set hold_untimed 0
set setup_pins 0
set setup_misses 0
set setup_worst ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[macro_clock $iterm] || [$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set slack [get_property $pin slack_min]
      if {abs($slack) >= 1e20} {
        incr hold_untimed
      } else {
        incr hold_pins
        if {$slack < 0.0} {
          incr hold_misses
        }
        if {$hold_worst eq "" || $slack < [lindex $hold_worst 0]} {
          set hold_worst [list $slack [get_full_name $pin]]
        }
      }
    }
    set slack [get_property $pin slack_max]
    if {abs($slack) < 1e20} {
      incr setup_pins
      if {$slack < 0.0} {
        incr setup_misses
      }
      if {$setup_worst eq "" || $slack < [lindex $setup_worst 0]} {
        set setup_worst [list $slack [get_full_name $pin]]
      }
    }
  }
}
if {!$hold_pins} {
  report_line 0 "$corner: no timed macro input" macro_hold
} else {
  report_line [expr {!$hold_misses}] [format "%s worst %.1f ps at %s, %d of %d timed macro inputs below 0 ps (%d untimed)" \
    $corner {*}$hold_worst $hold_misses $hold_pins $hold_untimed] macro_hold
}
if {$corner eq "SS"} {
  if {!$setup_pins} {
    report_line 0 "$corner: no timed macro pin" macro_setup
  } else {
    report_line [expr {!$setup_misses}] [format "%s worst %.1f ps through %s, %d of %d timed macro pins below 0 ps" \
      $corner {*}$setup_worst $setup_misses $setup_pins] macro_setup
  }
}

# the macro pins' own hold buffers, apart from the other causes
set count [tcl::mathop::+ 0 {*}[lmap {macro names} $macro_buffers {llength $names}]]
set text [format "%s %d macro-pin hold buffers, %.1f um2 of %.1f um2 of hold buffers, on %d macros" \
  $corner $count $macro_buffer_area $hold_buffer_area [llength [dict keys $macro_buffers]]]
report_unjudged NOTE macro_hold_buffers $text
report_close
