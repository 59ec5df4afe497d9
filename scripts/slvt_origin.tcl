# origin of every SLVT cell in the loaded database, by the flow stage since which it has been SLVT
# and by unit. The stage databases are read from beside the loaded one, each into a database of
# its own, and compared by instance name and master.

proc slvt_master {name} {
  return [string match *_ASAP7_75t_SL $name]
}

proc figure {figures key {empty 0}} {
  return [expr {[dict exists $figures $key] ? [dict get $figures $key] : $empty}]
}

# instance name to master, for one stage database
proc stage_masters {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set masters [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $db
  return $masters
}

# cells on the clock network, followed from the clock ports through every cell that is not a
# register or a macro; clock gates and dummy loads count with the tree
proc clock_network {block} {
  set cells [dict create]
  set nets {}
  foreach port {clk_core clk_smp clk_out clk_cfg} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(DFF|DHL|DLL|SDF|ASYNC)} [$master getName]] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# unit from the hierarchical name, as in the flow's cells-by-unit report
proc name_unit {name} {
  set path [split $name /]
  if {[llength $path] == 1} {
    return ""
  }
  if {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
    set unit u_core/[lindex $path 1]
  } else {
    set unit [lindex $path 0]
  }
  regsub -all {\\?\[\d+\\?\]} $unit {} unit
  return $unit
}

# a buffer that repair added has a flat name and takes the unit of the first named cell that it
# drives, or else of its driver
proc cell_unit {inst} {
  set unit [name_unit [$inst getName]]
  set pending [list $inst]
  set visited 0
  while {$unit eq "" && [llength $pending] && [incr visited] < 32} {
    set pending [lassign $pending cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          set unit [name_unit [[$load getInst] getName]]
          if {$unit ne ""} {
            return $unit
          }
          lappend pending [$load getInst]
        }
      }
    }
  }
  if {$unit eq ""} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
        set unit [name_unit [[[[$input getNet] getFirstOutput] getInst] getName]]
        break
      }
    }
  }
  return [expr {$unit eq "" ? "dem" : $unit}]
}

# stage rows in flow order; the clock stage is split into the tree, setup repair and hold repair,
# and hold buffers carry hold_CAUSE_N names from whichever stage added them
set stage_files {
  1_synth synthesis
  2_floorplan floorplan
  3_place placement
  4_cts cts
  5_1_grt global_route
  5_route detailed_route
}
set rows {
  synthesis "synthesis"
  floorplan "floorplan timing repair"
  placement "placement repair_design"
  tree "clock tree and padding"
  setup "setup repair after the tree"
  hold "hold repair"
  global_route "repair after global routing"
  detailed_route "detailed routing"
  final "fill and final report"
}

proc origin_table {final_block results out_file} {
  set stages {}
  foreach {stem stage} $::stage_files {
    set file $results/$stem.odb
    if {![file exists $file]} {
      report_line 0 "no stage database $stem.odb in $results, so the SLVT cells have no origin"
      return
    }
    set stages [linsert $stages 0 [list $stage [stage_masters $file]]]
  }
  set routed [dict create]
  if {[file exists $results/6_1_fill.odb] && [file normalize $results/6_1_fill.odb] ne [file normalize $::env(OWN_ODB)]} {
    set routed [stage_masters $results/6_1_fill.odb]
  }
  set tree [clock_network $final_block]

  # the row of a cell is the stage from which on it stayed SLVT
  set counts [dict create]
  set unit_counts [dict create]
  set units [dict create]
  foreach inst [$final_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set name [$inst getName]
    set now [slvt_master [$master getName]]
    set before [expr {[dict exists $routed $name] && [slvt_master [dict get $routed $name]]}]
    if {!$now && !$before} {
      continue
    }
    set row final
    foreach pair $stages {
      lassign $pair stage masters
      if {![dict exists $masters $name] || ![slvt_master [dict get $masters $name]]} {
        break
      }
      set row $stage
    }
    if {[dict exists $tree $name]} {
      set row tree
    } elseif {[string match hold_* $name]} {
      set row hold
    } elseif {$row eq "cts"} {
      set row setup
    }
    if {$before} {
      dict incr counts $row,routed
    }
    if {$now} {
      dict incr counts $row,final
      dict set counts $row,area [expr {[figure $counts $row,area 0.0] + [um2 $master]}]
      set unit [expr {$row eq "tree" ? "clock network" : [cell_unit $inst]}]
      dict incr unit_counts $unit,$row
      dict incr unit_counts $unit,total
      dict set units $unit 1
    } elseif {$before} {
      dict incr counts $row,recovered
    }
  }

  set table [open $out_file w]
  puts $table [format "%-30s %8s %9s %8s %10s" stage routed recovered final "area um2"]
  set totals {0 0 0 0.0}
  foreach {row label} $::rows {
    set figures [list [figure $counts $row,routed] [figure $counts $row,recovered] \
      [figure $counts $row,final] [figure $counts $row,area 0.0]]
    puts $table [format "%-30s %8d %9d %8d %10.1f" $label {*}$figures]
    set totals [lmap total $totals value $figures {expr {$total + $value}}]
  }
  puts $table [format "%-30s %8d %9d %8d %10.1f" total {*}$totals]
  puts $table ""
  set header [format "%-26s %6s" unit total]
  foreach {row label} $::rows {
    append header [format " %9s" [string range $row 0 8]]
  }
  puts $table $header
  foreach unit [lsort [dict keys $units]] {
    set line [format "%-26s %6d" $unit [dict get $unit_counts $unit,total]]
    foreach {row label} $::rows {
      append line [format " %9d" [figure $unit_counts $unit,$row]]
    }
    puts $table $line
  }
  close $table
  puts [exec cat $out_file]
  report_line 1 "origin of the [lindex $totals 2] SLVT cells by stage and unit in [file tail $out_file]"
}
