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

# macro lead: each macro clock against the registers of its own clock that feed the macro's inputs
set leads {}
foreach entry $macro_pins {
  lassign $entry inst pin clock macro_arrival
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![macro_clock $iterm] && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach source [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set name [get_full_name $source]
    if {[dict exists $register_pins $name] && [lindex [dict get $register_pins $name] 0] eq $clock} {
      lappend leads [list [expr {[lindex [dict get $register_pins $name] 1] - $macro_arrival}] [get_full_name $pin]]
    }
  }
}
if {![llength $leads]} {
  report_line 0 "$corner: no register feeds a macro of clk_core or clk_smp" macro_lead
} else {
  set leads [lsort -real -index 0 $leads]
  lassign [lindex $leads 0] least least_pin
  lassign [lindex $leads end] most most_pin
  set range [format "%.1f ps (%s) to %.1f ps (%s) over %d register to macro pairs" \
    $least $least_pin $most $most_pin [llength $leads]]
  switch $corner {
    FF {
      report_line [expr {$least >= 20.0}] "$corner $range, 20 ps at least" macro_lead
    }
    SS {
      report_line [expr {$most <= 40.0}] "$corner $range, 40 ps at most" macro_lead
    }
    default {
      report_line 1 "$corner $range, not bounded at this corner" macro_lead
    }
  }
}
report_close
