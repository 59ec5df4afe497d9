# The detailed router takes as long for a few changed nets as for a full route while the other
# nets keep their wires as regular nets. Held as special nets, with their shapes as special
# wires, they are only obstacles to it. Each held net's own wire is detached meanwhile and put back
# after the route, so that the database keeps it exactly as it was.

# the shapes of a regular wire as the database draws them: segments with their extensions, and
# vias at their origins. Patches (RECT) are not among them; they come from the start DEF.
proc eco_wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# the patches of the start database's wires, by net, from def_patches.py
proc eco_read_patches {file} {
  set block [ord::get_db_block]
  set patches [dict create]
  set stream [open $file]
  set units [gets $stream]
  if {$units ne "units [[ord::get_db_tech] getDbUnitsPerMicron]"} {
    utl::error FLW 962 "$file is in '$units', the database in [[ord::get_db_tech] getDbUnitsPerMicron] units a micron"
  }
  # split, not read as a list, since names hold backslashes
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] name layer x0 y0 x1 y1
    dict lappend patches $name [list $layer $x0 $y0 $x1 $y1]
  }
  close $stream
  return $patches
}

# Holds every routed signal net outside the given set; returns the held nets with their wires. The
# access points that the 1.0 route left in the database go first: with them in place, the router
# stopped with a segmentation fault while it wrote its own back (dbITerm::setAccessPoint), and it
# computes those of the pins it routes anew.
proc eco_hold_wires {routed patches} {
  set block [ord::get_db_block]
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  set tech [ord::get_db_tech]
  set held {}
  set held_names [dict create]
  set patched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [eco_wire_shapes $wire]
    $wire detach
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "box"} {
        lassign $shape - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      } else {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer_name x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
        incr patched
      }
    }
    lappend held [list $net $wire]
    dict set held_names [$net getName] 1
  }
  # a patch of the start DEF belongs to a held or routed net, or to a net that the change removed;
  # names that failed to match would show as many removed nets
  set absent 0
  dict for {name -} $patches {
    if {![dict exists $held_names $name] && ![dict exists $routed $name]} {
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 963 "a patch of the start DEF is on $name, which is neither held nor routed"
      }
      incr absent
    }
  }
  if {$absent > 200} {
    utl::error FLW 961 "$absent nets with patches in the start DEF are not in the database"
  }
  utl::info FLW 964 "[llength $held] nets held as special nets with $patched patches; $absent removed nets had patches"
  return $held
}

# the held nets become regular again, each with its own wire
proc eco_release_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# the layers of a master's shapes above M1 (obstructions and pins), implants aside
proc eco_upper_layers {master} {
  set layers [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && [$layer getName] ne "M1"} {
      dict set layers [$layer getName] 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && [$layer getName] ne "M1"} {
          dict set layers [$layer getName] 1
        }
      }
    }
  }
  return [dict keys $layers]
}

# the routed nets outside the given set with a wire shape on a layer, or a via touching a layer,
# on which a new cell (name with the prefix) has shapes, within that cell's outline
proc eco_nets_over_new_cells {prefix skip} {
  set block [ord::get_db_block]
  set bucket [ord::microns_to_dbu 5.0]
  set cells [dict create]
  set upper_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {![dict exists $upper_of [$master getName]]} {
      dict set upper_of [$master getName] [eco_upper_layers $master]
    }
    set layers [dict get $upper_of [$master getName]]
    if {![llength $layers]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        dict lappend cells "$bx,$by" $entry
      }
    }
  }
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [eco_wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "box"} {
        lassign $shape - layer x0 y0 x1 y1
        set names [list [$layer getName]]
      } else {
        lassign $shape - via x y
        set via_box [$via getBBox]
        set x0 [expr {$x + [$via_box xMin]}]
        set y0 [expr {$y + [$via_box yMin]}]
        set x1 [expr {$x + [$via_box xMax]}]
        set y1 [expr {$y + [$via_box yMax]}]
        set names {}
        foreach box [$via getBoxes] {
          lappend names [[$box getTechLayer] getName]
        }
      }
      set hit 0
      set keys {}
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          lappend keys "$bx,$by"
        }
      }
      foreach key $keys {
        if {![dict exists $cells $key]} {
          continue
        }
        foreach entry [dict get $cells $key] {
          lassign $entry cx0 cy0 cx1 cy1 layers
          if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
            foreach name $names {
              if {$name in $layers} {
                set hit 1
                break
              }
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        dict set found [$net getName] 1
        break
      }
    }
  }
  return $found
}
