proc dem_instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# the pins that a tree of hold buffers serves, found by following the buffers forward; "port" for
# an output port
proc dem_hold_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending] && [llength $loads] < 64} {
    set pending [lassign $pending inst]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# endpoints of hold paths from the input ports, and from any other clock, found once for all buffers
proc dem_endpoints_from {args} {
  set found [dict create]
  foreach end [find_timing_paths {*}$args -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    dict set found [get_full_name [get_property $end endpoint]] 1
  }
  return $found
}

proc dem_hold_classes {} {
  set ::dem_port_ends [dem_endpoints_from -from [all_inputs]]
  set ::dem_crossing_ends [dict create]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {[get_name $launch] ne [get_name $capture]} {
        set ::dem_crossing_ends [dict merge $::dem_crossing_ends [dem_endpoints_from -from $launch -to $capture]]
      }
    }
  }
}

# the cause of a hold buffer, from the pins that it serves: ports first, then scan inputs, the
# crossing and macro pins
proc dem_load_cause {load} {
  if {$load eq "port"} {
    return port
  }
  set load_master [[$load getInst] getMaster]
  if {[[$load getMTerm] getName] eq "SI" || [string match DLL* [$load_master getName]]} {
    return scan
  }
  set pin [get_full_name [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]]
  if {[dict exists $::dem_port_ends $pin]} {
    return port
  }
  if {[dict exists $::dem_crossing_ends $pin]} {
    return crossing
  }
  if {[$load_master isBlock]} {
    return macro
  }
  return register
}

proc dem_hold_cause {inst} {
  set causes [lmap load [dem_hold_loads $inst] {dem_load_cause $load}]
  foreach cause {port scan crossing macro} {
    if {$cause in $causes} {
      return $cause
    }
  }
  return register
}

# buffers added since the snapshot are renamed hold_CAUSE_N, so that they can be counted by cause;
# where setup repair runs in the same pass, only the names that the resizer gives hold buffers are taken
proc dem_name_hold_buffers {before {pattern *}} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match $pattern $name] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  }
  dem_hold_classes
  set counts [dict create port 0 scan 0 crossing 0 macro 0 register 0]
  set next $counts
  foreach inst $added {
    set cause [dem_hold_cause $inst]
    set index [dict get $next $cause]
    while {[[ord::get_db_block] findInst hold_${cause}_$index] ne "NULL"} {
      incr index
    }
    $inst rename hold_${cause}_$index
    dict set next $cause [expr {$index + 1}]
    dict incr counts $cause
  }
  utl::info FLW 945 "hold buffers added by cause: $counts"
}
