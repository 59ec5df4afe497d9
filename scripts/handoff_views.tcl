set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set name [string tolower $corner]
set_thread_count $::env(NUM_CORES)

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
read_db $::env(HANDOFF_ODB)
set library_list [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [concat $::env($library_list) $::env(ADDITIONAL_LIBS)]
foreach library $libraries {
  read_liberty $library
}
read_spef $out/dem_$name.spef

if {$step eq "constraints"} {
  # the mode SDC, with the port budgets counted from the mean clock arrival of this layout
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay min_max -format end -group_path_count 1

  if {$corner eq "SS"} {
    write_sdc -no_timestamp $out/dem_$::env(DEM_MODE).sdc
  }

  if {$::env(DEM_MODE) eq "func"} {
    # the transition that the specification's driver gives each input at this corner, for the abstract
    set transitions [open $work/input_transitions_$name.tcl w]
    foreach port [all_inputs] {
      set port_name [get_full_name $port]
      foreach side {min max} {
        puts $transitions [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $side \
          [get_property [sta::find_pin $port_name] slew_$side] $port_name]
      }
    }
    close $transitions

    source $::env(DEM_FLOW)/clock_report.tcl
    dem_clock_report $work/clocks_$name.txt

    set lists [open $work/liberty_$name.txt w]
    puts $lists [join $libraries \n]
    close $lists
  }
}

if {$step eq "abstract"} {
  # the abstract carries no driver: write_timing_model adds a driving cell's delay to every input
  # arc, and the chip's own driver would add it a second time. The stand-alone mode SDC is read
  # with its set_driving_cell lines dropped, and the inputs take the transition of that driver.
  rename set_driving_cell dem_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $out/dem_func.sdc
  rename set_driving_cell {}
  rename dem_set_driving_cell set_driving_cell
  source $work/input_transitions_$name.tcl
  report_checks -path_delay min_max -format end -group_path_count 1

  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name dem_$name -cell_name dem $out/dem_$name.lib

  # write_timing_model times its checks without the derates, which left every input check about
  # 20 ps optimistic at SS. Each setup and hold value is set again from the worst derated path of
  # its port, edge and clock, counted from the clock pin and without the uncertainty.
  proc derated_check {port clock type edge} {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set capture [get_property $path endpoint_clock]
      if {[get_name $capture] ne $clock || [get_name [get_property $path startpoint_clock]] ne $clock} {
        continue
      }
      set slack [get_property $path slack]
      set start [get_property [lindex [get_property $path points] 0] arrival]
      if {$side eq "max"} {
        return [expr {[get_property $capture period] - 35.0 - $slack - $start}]
      }
      return [expr {$start - $slack - 10.0}]
    }
    return ""
  }

  # the model's clock-to-output arc has one table, from the latest path, which would hide hold at
  # the chip. Each table is shifted so that at the specification's 10 fF it gives this session's
  # latest arrival, and a second view (the min library) its earliest.
  proc interpolate {indices values load} {
    foreach low [lrange $indices 0 end-1] high [lrange $indices 1 end] first [lrange $values 0 end-1] second [lrange $values 1 end] {
      if {$load <= $high || $high == [lindex $indices end]} {
        return [expr {$first + ($second - $first) * ($load - $low) / ($high - $low)}]
      }
    }
  }

  set channel [open $out/dem_$name.lib]
  set lines [split [read $channel] \n]
  close $channel
  set views [dict create max {} min {}]
  set checks 0
  set kept {}
  set shifts {}
  set type ""
  set table ""
  foreach line $lines {
    set versions [dict create max $line min $line]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*capacitance : ([0-9.]+)} $line -> capacitance]} {
    } elseif {[regexp {related_pin : "(\w+)"} $line -> clock]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
      set table cell
    } elseif {[regexp {_transition\(} $line]} {
      set table transition
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> indices]} {
      set indices [split [string map {" " ""} $indices] ,]
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.]+)("\);)} $line -> head value tail]} {
      set check [derated_check $pin $clock $type $edge]
      if {$check eq ""} {
        lappend kept "$pin $type $edge"
      } else {
        dict set versions max [format "%s%.5f%s" $head $check $tail]
        dict set versions min [dict get $versions max]
        incr checks
      }
    } elseif {$type eq "rising_edge" && $table eq "cell" && [regexp {^(\s*values\(")([^"]+)("\);)} $line -> head values tail]} {
      set values [split $values ,]
      set modelled [interpolate $indices $values [expr {10.0 + $capacitance}]]
      foreach side {max min} {
        set shift [expr {[get_property [sta::find_pin $pin] arrival_${side}_$edge] - $modelled}]
        dict set versions $side "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
        dict lappend shifts $side $shift
      }
    }
    dict for {side version} $versions {
      dict lappend views $side $version
    }
  }
  foreach {side file library} [list max $out/dem_$name.lib dem_$name min $out/dem_${name}_early.lib dem_${name}_early] {
    set channel [open $file w]
    puts -nonewline $channel [regsub {library \(\w+\)} [join [dict get $views $side] \n] "library ($library)"]
    close $channel
  }
  puts "dem_$name.lib: $checks input checks set again, [llength $kept] kept as written ($kept)"
  dict for {side values} $shifts {
    puts [format "clock-to-output tables of the %s view moved by %.1f to %.1f ps" $side [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/dem.lef

    # every pin shape of the database, supplies included, for the read-back and the pin map
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set shapes [open $work/pins.tsv w]
    puts $shapes [join {pin direction layer x0 y0 x1 y1 die_x1 die_y1} \t]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMax] [$die yMax]] {
            format %.3f [ord::dbu_to_microns $value]
          }]
          puts $shapes [join [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] {*}$corners] \t]
        }
      }
    }
    close $shapes

    # scan chains: length, lockup latches and the domains in chain order
    proc scan_successor {net} {
      set pending [list [list $net 0 0]]
      while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net lockups depth
        foreach port [$net getBTerms] {
          if {[string match scan_out* [$port getName]]} {
            return [list port [$port getName] $lockups]
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDF* $master]} {
            if {$pin eq "SI"} {
              return [list flop $inst $lockups]
            }
            continue
          }
          set latch [expr {[string match DLL* $master] && $pin eq "D"}]
          if {$depth < 8 && ($latch || [regexp {^(BUF|HB|INV|AND2)} $master])} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$lockups + $latch}] [expr {$depth + 1}]]
              }
            }
          }
        }
      }
      return {}
    }

    set chains [open $work/chains.tsv w]
    puts $chains [join {chain flops lockups domains end} \t]
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set flops 0
      set lockups 0
      set domains {}
      set end "-"
      while {$flops < 100000} {
        lassign [scan_successor $net] kind object crossed
        if {$kind eq ""} {
          break
        }
        incr lockups $crossed
        if {$kind eq "port"} {
          set end $object
          break
        }
        incr flops
        set clock [get_name [get_property [sta::find_pin [$object getName]/CLK] clocks]]
        if {[lindex $domains end] ne $clock} {
          lappend domains $clock
        }
        set net [[$object findITerm QN] getNet]
      }
      puts $chains [join [list "scan_in\[$chain\]" $flops $lockups [join $domains ,] $end] \t]
    }
    close $chains
  }
}
