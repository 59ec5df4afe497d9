proc dem_instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# the pin that a chain of hold buffers ends on, found by following the buffers forward, or "port"
proc dem_hold_load {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      } else {
        return $iterm
      }
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
  return ""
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

# the cause of a hold buffer, from the pin that its chain serves
proc dem_hold_cause {inst} {
  set load [dem_hold_load $inst]
  if {$load eq ""} {
    return register
  }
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
