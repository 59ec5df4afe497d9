# only the changed nets lose their wires and are routed again; every other net is held as it is
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_repair.odb eco_0_base.sdc
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl
source $::env(ECO_SCRIPTS)/held_wires.tcl
set block [ord::get_db_block]

# the size of a net's wire encoding; getLength gives no number in Tcl
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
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
set touched [eco_changed_nets]
set stream [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
puts $stream [join $touched \n]
close $stream

# In a fresh session global_route -start_incremental holds no routes, and -end_incremental then
# gave no guide to a changed net, so the whole design is routed globally, once. The detailed router
# routes every net that has guides, wires or not: with the 1.0 guides kept on the other nets, its
# track assignment took every net, as in a full route. So only the nets to route keep guides; the
# others' are kept aside and put back when a later attempt routes them, since a second
# global_route in the session gave guides that the router found not connected (DRT-0218).
set saved_guides [dict create]
set globally_routed 0
proc guides_only_on {routed} {
  global saved_guides globally_routed
  set block [ord::get_db_block]
  if {!$globally_routed} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    set globally_routed 1
  }
  set cleared 0
  set restored 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set guides [$net getGuides]
    if {[dict exists $routed $name]} {
      if {![llength $guides]} {
        if {![dict exists $saved_guides $name]} {
          utl::error FLW 960 "$name is to be routed and has no guides"
        }
        foreach entry [dict get $saved_guides $name] {
          lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
          set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
          $guide setIsJumper $jumper
          $guide setIsConnectedToTerm $connected
        }
        incr restored
      }
      continue
    }
    if {[llength $guides]} {
      set entries {}
      foreach guide $guides {
        set box [$guide getBox]
        lappend entries [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
      }
      dict set saved_guides $name $entries
    }
    incr cleared
  }
  utl::info FLW 999 "[dict size $routed] nets to route, $restored of them with their guides put back;\
 $cleared others keep their wires and have no guides"
}

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
# Each attempt gets at most 8 iterations: what is left after them is mostly shorts between a routed
# and a held net, which no later iteration mends while the held net stays; the next attempt routes
# that net as well. (Trial: 2,373 violations after the first iteration, 227 after the ninth, 185
# after the thirteenth, at two and a half minutes an iteration.)
lappend arguments -droute_end_iter 8 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 -drc_report_iter_step 5

# A pin without an access point (DRT-1231) can stop the router on a net that was not changed, as
# the kept wires around it leave the pin no way in. The nets of every cell within a micron of that
# pin's cell lose their wires too, and the route runs again with guides on them.
proc access_window_nets {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set margin [ord::microns_to_dbu 1.0]
  set box [$inst getBBox]
  set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set nets [dict create]
  foreach other [$block getInsts] {
    if {[eco_overlaps [eco_box $other] $window]} {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# the nets named by the violations of the router's last report
proc violation_nets {report} {
  set names [dict create]
  if {![file exists $report]} {
    return {}
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $stream
  return [dict keys $names]
}

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The nets of the set lose their wires and are routed again, globally and then in detail, with
# every other net held. Where violations are left, the nets that they name, held or routed, are
# routed again in the next attempt with all others held, those routed before included; where the
# router stops on a pin without an access point (DRT-1231), the nets around that pin are. The
# patches of the held wires come from the start DEF first, then from a DEF of the last attempt.
# Every net routed is added to the set; returns the minutes of detailed routing.
set patches [eco_read_patches $::env(RESULTS_DIR)/eco_0_base.patches]
set patches_stale 0
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
proc route_nets {routed_name} {
  upvar $routed_name routed
  global arguments patches patches_stale report
  set block [ord::get_db_block]
  set minutes 0.0
  set now $routed
  for {set attempt 0} {1} {incr attempt} {
    # once a route has run here, the patches of the held wires come from a DEF of this database
    if {$patches_stale} {
      set def $::env(RESULTS_DIR)/eco_4_route_attempt.def
      write_def $def
      exec python3 $::env(ECO_SCRIPTS)/def_patches.py $def $def.patches
      set patches [eco_read_patches $def.patches]
      set patches_stale 0
    }
    dict for {name -} $now {
      destroy_wire [$block findNet $name]
    }
    set routed [dict merge $routed $now]
    guides_only_on $now
    set held [eco_hold_wires $now $patches]
    file delete -force $report
    set start [clock milliseconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    set minutes [expr {$minutes + ([clock milliseconds] - $start) / 60000.0}]
    eco_release_wires $held
    set patches_stale 1
    set next [dict create]
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
      if {$attempt >= 4 || ![llength $pins]} {
        error $message
      }
      # the route of this attempt is lost: its nets go again, with those around the pin
      set next $now
      foreach {- pin} $pins {
        foreach net [access_window_nets [string range $pin 0 [expr {[string last / $pin] - 1}]]] {
          dict set next [$net getName] 1
        }
      }
      utl::warn FLW 995 "detailed route stopped without an access point to [join [lmap {- pin} $pins {set pin}] {, }];\
 [expr {[dict size $next] - [dict size $now]}] nets around it are routed too, and it runs again"
      set now $next
      continue
    }
    set violations [violation_count $report]
    if {!$violations} {
      return $minutes
    }
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set next $name 1
      }
    }
    if {![dict size $next] || $attempt >= 4} {
      utl::warn FLW 990 "detailed route left $violations violations, on no net or out of attempts"
      return $minutes
    }
    utl::warn FLW 989 "detailed route left $violations violations; the [dict size $next] nets they name are routed again"
    set now $next
  }
}

set routed [dict create]
foreach name $touched {
  dict set routed $name 1
}
set minutes [route_nets routed]

# antenna repair, with its diodes placed as the other new cells and their nets routed again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_antennas
  set diodes {}
  set diode_nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      $inst rename $::env(ECO_PREFIX)antenna_[incr ::diode_count]
      lappend diodes $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set diode_nets [[$iterm getNet] getName] 1
          dict set routed [[$iterm getNet] getName] 1
        }
      }
    }
  }
  if {![llength $diodes]} {
    break
  }
  eco_legalize $diodes
  set minutes [expr {$minutes + [route_nets diode_nets]}]
  set routed [dict merge $routed $diode_nets]
  incr antenna_rounds
}

set freed [expr {[dict size $routed] - [llength $touched]}]
set violations [violation_count $report]
set after [signatures]
set rerouted 0
set untouched 0
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    incr rerouted
    if {![dict exists $routed $name]} {
      incr untouched
    }
  }
}
utl::info FLW 996 [format "detailed route %.1f min; %d of %d nets rerouted (%d changed, %d freed around violations, pins without access or diodes, %d others); %d violations left" \
  $minutes $rerouted [dict size $after] [llength $touched] $freed $untouched $violations]
set stream [open $::env(REPORTS_DIR)/eco_route.txt w]
puts $stream [format "detailed_route_minutes %.1f\nnets_rerouted %d\nnets %d\nnets_changed %d\nnets_freed %d\nnets_others_rerouted %d\nantenna_rounds %d\nroute_violations %d" \
  $minutes $rerouted [dict size $after] [llength $touched] $freed $untouched $antenna_rounds $violations]
close $stream

if {![design_is_routed]} {
  utl::error FLW 997 "the design has unrouted nets"
}
eco_clear_marks
write_db $::env(RESULTS_DIR)/eco_4_route.odb
