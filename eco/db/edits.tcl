# commands of an edit list, applied to the loaded database with odb. Every net whose pins change
# is marked, so that the routing stage knows which wires to remove.

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "no net $name"
  }
  if {[$net isSpecial]} {
    utl::error FLW 983 "$name is a supply net"
  }
  return $net
}

proc eco_find_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 984 "$inst_name has no pin $pin"
  }
  return $iterm
}

# the pins of a net, as a sorted list of INSTANCE/PIN and port names
proc eco_signature {net} {
  set pins [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A net is marked before its first change, with its pins as they were then; a net made here is
# marked as new, and a net whose pins moved (a resize to other pin shapes) as forced. Marks are
# kept in the database, so that later sessions see them.
proc eco_mark {net {kind pins}} {
  if {$net eq "NULL"} {
    return
  }
  if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
    if {$kind eq "new"} {
      odb::dbBoolProperty_create $net eco_new 1
    } else {
      odb::dbStringProperty_create $net eco_original [eco_signature $net]
    }
  }
  if {$kind eq "forced" && [odb::dbBoolProperty_find $net eco_forced] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_forced 1
  }
}

# the nets marked so far, by name
proc eco_marked_nets {} {
  set names {}
  foreach net [[eco_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# the marked nets that differ from the start database: new, forced, or with other pins than
# before their first change. A net whose pins came back to what they were (a clock leaf that a
# new register left again, say) keeps its wires.
proc eco_changed_nets {} {
  set names {}
  foreach net [[eco_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
      continue
    }
    set original [odb::dbStringProperty_find $net eco_original]
    if {[odb::dbBoolProperty_find $net eco_new] ne "NULL" || [odb::dbBoolProperty_find $net eco_forced] ne "NULL" ||
        $original eq "NULL" || [$original getValue] ne [eco_signature $net]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# the marks go once the changed nets are routed
proc eco_clear_marks {} {
  foreach net [[eco_block] getNets] {
    foreach name {eco_touched eco_new eco_forced} {
      set property [odb::dbBoolProperty_find $net $name]
      if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
      }
    }
    set property [odb::dbStringProperty_find $net eco_original]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
  }
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 985 "no master $master_name"
  }
  if {[[eco_block] findInst $name] ne "NULL"} {
    utl::error FLW 986 "instance $name exists"
  }
  odb::dbInst_create [eco_block] $master $name
}

proc eco_add_net {name} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    utl::error FLW 987 "net $name exists"
  }
  eco_mark [odb::dbNet_create [eco_block] $name] new
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_find_iterm $inst_name $pin]
  set net [eco_find_net $net_name]
  eco_mark [$iterm getNet]
  eco_mark $net
  $iterm disconnect
  $iterm connect $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_find_iterm $inst_name $pin]
  eco_mark [$iterm getNet]
  $iterm disconnect
}

# the row spans of removed cells, for fill
set ::eco_removed_spans {}

proc eco_remove_cell {name} {
  set inst [eco_find_inst $name]
  if {[$inst isPlaced] && ![[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend ::eco_removed_spans [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getOrient]]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      eco_mark [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# a net is removed only once nothing is left on it
proc eco_remove_net {name} {
  set net [eco_find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    utl::error FLW 988 "net $name still has pins"
  }
  odb::dbNet_destroy $net
}

# pin boxes by layer, to tell whether a new master keeps the wires valid
proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc eco_resize {inst_name master_name} {
  set inst [eco_find_inst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 985 "no master $master_name"
  }
  set same [expr {[$master getWidth] == [[$inst getMaster] getWidth] &&
                  [eco_pin_shapes $master] eq [eco_pin_shapes [$inst getMaster]]}]
  $inst swapMaster $master
  if {!$same} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        eco_mark [$iterm getNet] forced
      }
    }
  }
}

# a placement chosen in another session, in microns
proc eco_place {inst_name x y orient} {
  set inst [eco_find_inst $inst_name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      eco_mark [$iterm getNet]
    }
  }
}

# macro clock pins keep the flow's 24 ps of hold uncertainty, which the new macro input paths need
proc eco_macro_clock_uncertainty {} {
  set pins {}
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
          lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set_clock_uncertainty -hold 24 $pins
}
