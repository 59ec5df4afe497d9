source [file dirname [info script]]/own_common.tcl
report_open hold_buffers

# hold of both sign-off modes in one session: the flow mode times the scan shift paths, the
# asynchronous crossings and the functional paths together, at the tighter earliest arrival
set ::env(DEM_MODE) flow
source [file dirname [info script]]/own_corner.tcl

# hold repair names its buffers hold*, and the flow renames them hold_CAUSE_N
proc hold_buffer {inst} {
  return [expr {[regexp {(^|/)hold[^/]*$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# early arrival, mean of rise and fall; a pin that no clocked path reaches has none
proc early_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  if {abs($rise) > 1e20 || abs($fall) > 1e20} {
    return ""
  }
  return [expr {($rise + $fall) / 2.0}]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} {
    dict set buffers [$inst getName] $inst
  }
}

# the cause of record is the one that the flow wrote into the name; a buffer added under another
# name (an ECO) takes the flow's rule at this corner
source $::env(DEM_FLOW)/hold_buffers.tcl
set causes [dict create]
set unnamed {}
dict for {name inst} $buffers {
  if {[regexp {^hold_(port|scan|crossing|macro|register)_\d+$} $name -> cause]} {
    dict set causes $name $cause
  } else {
    lappend unnamed $inst
  }
}
if {[llength $unnamed]} {
  dem_hold_classes
  foreach inst $unnamed {
    dict set causes [$inst getName] [dem_hold_cause $inst]
  }
}

# a chain is a tree of hold buffers whose root is driven by anything else; its loads are the
# pins (or output ports) that it feeds, each with the buffers between the root and it
set chains {}
dict for {name inst} $buffers {
  set driver [[input_iterm $inst] getNet]
  set root 1
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $buffers [[$iterm getInst] getName]]} {
        set root 0
      }
    }
  }
  if {!$root} {
    continue
  }
  set members {}
  set loads {}
  set pending [list [list $inst [list $name]]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item buffer path
    lappend members [$buffer getName]
    set net [output_net $buffer]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list [sta::find_pin [$bterm getName]] $path]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $buffers [$load getName]]} {
        lappend pending [list $load [concat $path [list [$load getName]]]]
      } else {
        lappend loads [list [sta_pin $iterm] $path]
      }
    }
  }
  lappend chains [list $name $members $loads]
}

# without its chain, a load's hold slack would be its slack less the chain's early delay from the
# root buffer's input to the load. A chain is needed when any load would then miss, and the
# buffers that it needs are its deficit over the mean delay a buffer on the worst load's path.
set infinite 1e30
foreach cause {crossing macro scan port register} {
  dict set figures $cause [dict create count 0 area 0.0 slack $infinite bare $infinite needed 0 failing 0 untimed 0]
}
proc add_figure {cause key value} {
  dict set ::figures $cause $key [expr {[dict get $::figures $cause $key] + $value}]
}
proc lower_figure {cause key value} {
  dict set ::figures $cause $key [expr {min([dict get $::figures $cause $key], $value)}]
}

dict for {name inst} $buffers {
  set cause [dict get $causes $name]
  add_figure $cause count 1
  add_figure $cause area [um2 [$inst getMaster]]
}

foreach chain $chains {
  lassign $chain root members loads
  set cause [dict get $causes $root]
  set start [early_arrival [sta_pin [input_iterm [dict get $buffers $root]]]]
  set worst_bare $infinite
  set worst_path {}
  set worst_delay 0.0
  foreach load $loads {
    lassign $load pin path
    set slack [get_property $pin slack_min]
    set arrival [early_arrival $pin]
    if {abs($slack) > 1e20 || $arrival eq "" || $start eq ""} {
      continue
    }
    set delay [expr {$arrival - $start}]
    set bare [expr {$slack - $delay}]
    foreach buffer $path {
      lower_figure [dict get $causes $buffer] slack $slack
    }
    if {$bare < $worst_bare} {
      set worst_bare $bare
      set worst_path $path
      set worst_delay $delay
    }
  }
  if {$worst_bare >= $infinite} {
    add_figure $cause untimed [llength $members]
    continue
  }
  lower_figure $cause bare $worst_bare
  if {$worst_bare < 0} {
    add_figure $cause failing 1
    set step [expr {$worst_delay / [llength $worst_path]}]
    add_figure $cause needed [expr {min([llength $members], int(ceil(-$worst_bare / $step)))}]
  }
}

# standard-cell area: every placed cell but macros and fill
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [um2 $master]}]
  }
}

proc slack_text {value} {
  return [expr {$value >= 1e20 ? "-" : [format %.1f $value]}]
}

set table [open $::env(OWN_DIR)/hold_buffers_$corner.txt w]
puts $table [format "%-9s %7s %8s %6s %10s %12s %7s %7s %8s" cause buffers um2 share% slack_ps bare_slack_ps chains needed untimed]
set total_count 0
set total_area 0.0
set total_needed 0
dict for {cause values} $figures {
  dict with values {
    puts $table [format "%-9s %7d %8.1f %6.2f %10s %12s %7d %7d %8d" $cause $count $area [expr {100.0 * $area / $cell_area}] \
      [slack_text $slack] [slack_text $bare] $failing $needed $untimed]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    incr total_needed $needed
  }
}
set share [expr {100.0 * $total_area / $cell_area}]
puts $table [format "%-9s %7d %8.1f %6.2f %10s %12s %7s %7d" all $total_count $total_area $share "" "" "" $total_needed]
puts $table "$corner: [llength $chains] chains, [llength $unnamed] buffers named by this session, $parasitics, $database_name, [format %.1f $cell_area] um2 of standard cells"
puts $table "slack_ps: worst hold slack of the pins that the buffers feed, in the flow mode (both sign-off modes' hold)"
puts $table "bare_slack_ps: that slack less the early delay of the buffer chain from its first buffer's input"
puts $table "chains: chains whose pins would miss hold without them; needed: the buffers that their deficit takes at the chain's mean delay a buffer"
close $table

set by_cause {}
dict for {cause values} $figures {
  lappend by_cause [format "%s %.1f" $cause [dict get $values area]]
}
report_line [expr {$share < 10.0}] [format "%s %d buffers, %.1f um2, %.2f%% of %.0f um2 of cells (%s um2), %d needed at this corner, under 10%% wanted (%s, %s)" \
  $corner $total_count $total_area $share $cell_area [join $by_cause {, }] $total_needed $parasitics $database_name]
report_close
