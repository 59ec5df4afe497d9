source [file dirname [info script]]/own_common.tcl
report_open hold_buffers
source [file dirname [info script]]/own_corner.tcl

# hold repair names its buffers hold*, and the clock tree step renames them hold_CAUSE_N
proc hold_buffer {inst} {
  return [expr {[regexp {(^|/)hold[^/]*$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# pins fed by a hold buffer, through the hold buffers after it
proc terminals {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[hold_buffer $load]} {
        lappend found {*}[terminals $load]
      } else {
        lappend found [list [[$load getMaster] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# the kind of every pin fed, when they all agree: scan inputs, macro pins or output ports
proc terminal_kind {inst} {
  set kinds {}
  foreach terminal [terminals $inst] {
    lassign $terminal master pin
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend kinds scan
    } elseif {[string match fake* $master]} {
      lappend kinds macro
    } elseif {$master eq "port"} {
      lappend kinds port
    } else {
      lappend kinds logic
    }
  }
  set kinds [lsort -unique $kinds]
  return [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
}

# the cause: scan and macro inputs from the netlist, the rest from the worst hold path through the
# buffer at this corner; a buffer on no checked path is left unchecked
proc cause {inst} {
  set kind [terminal_kind $inst]
  if {$kind in {scan macro}} {
    return $kind
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    return [expr {$kind eq "port" ? "port" : "unchecked"}]
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set end_cell [get_property [$end_pin instance] ref_name]
  set end_name [get_property $end_pin lib_pin_name]
  if {([string match SDF* $end_cell] && $end_name eq "SI") || ([string match DLL* $end_cell] && $end_name eq "D")} {
    return scan
  }
  foreach pin [list $start_pin $end_pin] {
    if {![$pin is_top_level_port] && [string match fake* [get_property [$pin instance] ref_name]]} {
      return macro
    }
  }
  if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
    return port
  }
  set clocks [list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
  if {[lsort $clocks] eq {clk_core clk_smp}} {
    return crossing
  }
  return register
}

set cell_area 0.0
set areas [dict create crossing 0.0 macro 0.0 scan 0.0 port 0.0 register 0.0 unchecked 0.0]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[hold_buffer $inst]} {
    set reason [cause $inst]
    dict set areas $reason [expr {[dict get $areas $reason] + [um2 $master]}]
    incr count
  }
}

set total [tcl::mathop::+ {*}[dict values $areas]]
set share [expr {100.0 * $total / $cell_area}]
set by_cause {}
dict for {cause area} $areas {
  lappend by_cause [format "%s %.1f" $cause $area]
}
report_line [expr {$share < 10.0}] [format "%s %d buffers, %.1f um2, %.1f%% of %.0f um2 of cells (%s um2), under 10%% wanted (%s, %s)" \
  $corner $count $total $share $cell_area [join $by_cause {, }] $parasitics $database_name]
report_close
