# only the changed nets lose their wires; the detailed router then routes what has none
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_repair.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl
set block [ord::get_db_block]

# total wire length, which does not depend on the order in which the router encodes the wire
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [$wire getLength]
}

proc signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set result [$net getName] [wire_signature $net]
    }
  }
  return $result
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set before [signatures]
set touched [eco_marked_nets]
set stream [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
puts $stream [join $touched \n]
close $stream

# In a fresh session global_route -start_incremental holds no routes, and -end_incremental then
# gave no guide to a changed net, so the whole design is routed globally. The detailed router
# routes every net that has guides, wires or not: with the 1.0 guides kept on the other nets, its
# track assignment took every net, as in a full route. Only the changed nets keep guides.
set touched_set [dict create]
foreach name $touched {
  dict set touched_set $name 1
  destroy_wire [$block findNet $name]
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  incr cleared
}
utl::info FLW 999 "$cleared unchanged nets keep their wires and lose their guides"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1 -drc_report_iter_step 5

# a pin without an access point (DRT-1231) can stop the router on a net that was not changed: the
# nets of the cells that the message names lose their wires too, and the route runs again
set minutes 0.0
for {set attempt 0} {1} {incr attempt} {
  set start [clock milliseconds]
  set failed [catch {detailed_route {*}$arguments} message]
  set minutes [expr {$minutes + ([clock milliseconds] - $start) / 60000.0}]
  if {!$failed} {
    break
  }
  if {$attempt >= 2 || ![string match *1231* $message]} {
    error $message
  }
  set freed 0
  foreach token [regexp -all -inline {[^\s(),]+} $message] {
    set token [string trimright $token .:]
    foreach candidate [list $token [file dirname $token]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            destroy_wire [$iterm getNet]
            incr freed
          }
        }
      }
    }
  }
  utl::warn FLW 995 "detailed route stopped ($message); $freed nets of the cells named lose their wires, and it runs again"
  if {!$freed} {
    error $message
  }
}

# antenna repair, with its diodes placed as the other new cells
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_antennas
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      $inst rename $::env(ECO_PREFIX)antenna_[incr ::diode_count]
      lappend diodes $inst
    }
  }
  if {![llength $diodes]} {
    break
  }
  eco_legalize $diodes
  set start [clock milliseconds]
  detailed_route {*}$arguments
  set minutes [expr {$minutes + ([clock milliseconds] - $start) / 60000.0}]
  incr antenna_rounds
}

set after [signatures]
set rerouted 0
set untouched 0
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    incr rerouted
    if {$name ni $touched} {
      incr untouched
    }
  }
}
utl::info FLW 996 [format "detailed route %.1f min; %d of %d nets rerouted (%d changed, %d others moved by the router)" \
  $minutes $rerouted [dict size $after] [llength $touched] $untouched]
set stream [open $::env(REPORTS_DIR)/eco_route.txt w]
puts $stream [format "detailed_route_minutes %.1f\nnets_rerouted %d\nnets %d\nnets_changed %d\nnets_moved_by_router %d\nantenna_rounds %d" \
  $minutes $rerouted [dict size $after] [llength $touched] $untouched $antenna_rounds]
close $stream

if {![design_is_routed]} {
  utl::error FLW 997 "the design has unrouted nets"
}
foreach net [$block getNets] {
  set property [odb::dbBoolProperty_find $net eco_touched]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
}
write_db $::env(RESULTS_DIR)/eco_4_route.odb
