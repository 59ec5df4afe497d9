# One attempt of routing a set of nets again, in a session of its own: the set loses its wires,
# the design is routed globally, every other net loses its guides and is held as it is (as a
# special net, see held_wires.tcl), and the detailed router routes the set. ECO_ROUTE_HELD=0
# keeps the other nets regular with their wires instead, which the router checks with every
# rule, but each of its iterations then visits the whole die (41.5 and 38.9 minutes for the
# first two at 8 threads, against 3 to 10 with the nets held). The first attempt takes the nets
# that the ECO changed. Where violations are left, or the router stops on a pin without an
# access point, the attempt writes the nets for the next one and its database
# (eco_4_route_part.odb); the make recipe then runs the next attempt in a new session, since the
# detailed router keeps its reading of the design from one call to the next in a session, and a
# net that an earlier call saw held then had guides that it found not connected (DRT-0218). The
# last attempt repairs antennas (their diodes' nets are a further attempt) and writes
# eco_4_route.odb with the figures of the whole stage.
set attempt $::env(ECO_ROUTE_ATTEMPT)
set results $::env(RESULTS_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
if {$attempt == 0} {
  load_design eco_3_repair.odb eco_0_base.sdc
} else {
  load_design eco_4_route_part.odb eco_0_base.sdc
}
source $::env(ECO_SCRIPTS)/edits.tcl
source $::env(ECO_SCRIPTS)/placing.tcl
source $::env(ECO_SCRIPTS)/held_wires.tcl
set block [ord::get_db_block]
set max_attempts 6
# ECO_ROUTE_FINISH=1 routes nothing: it takes the database that the last attempt left
# (eco_4_route_part.odb) with that attempt's violations and writes the stage's result and figures,
# as the last attempt would (make eco-route-finish)
set finish [expr {[info exists ::env(ECO_ROUTE_FINISH)] && $::env(ECO_ROUTE_FINISH)}]
if {$finish} {
  if {$attempt == 0} {
    utl::error FLW 952 "no attempt to finish"
  }
  set max_attempts [expr {$attempt + 1}]
}

# the size of a net's wire encoding; getLength gives no number in Tcl
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# files of names, one a line, read by splitting (names hold backslashes)
proc read_names {file} {
  set names [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $stream
  return $names
}

proc write_names {file names} {
  set stream [open $file w]
  foreach name $names {
    puts $stream $name
  }
  close $stream
}

# the state that the attempts share
if {$attempt == 0} {
  set stream [open $results/eco_route_before.txt w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $stream "[$net getName]\t[wire_signature $net]"
    }
  }
  close $stream
  set touched [eco_changed_nets]
  write_names $results/eco_touched_nets.txt $touched
  set now [dict create]
  foreach name $touched {
    dict set now $name 1
  }
  # A held wire is an obstacle only to the nets being routed: the router does not check it against
  # the cells, so a 1.0 wire over a new cell that has shapes above M1 (the scan flip-flop's M2 and
  # V1 obstructions) stayed and shorted in the layout (run 8128b8f-eco2, 74 shorts). Such nets are
  # routed too.
  set over_cells [eco_nets_over_new_cells $::env(ECO_PREFIX) $now]
  set now [dict merge $now $over_cells]
  utl::info FLW 953 "[dict size $over_cells] unchanged nets have wires over new cells' shapes above M1 and are routed too"
  set routed [dict create]
  set minutes 0.0
  set patches_file $results/eco_0_base.patches
  set antenna_rounds 0
} else {
  # the attempt before wrote the nets for this one, unless it was the last
  set now [expr {$finish ? [dict create] : [read_names $results/eco_route_next.txt]}]
  set routed [read_names $results/eco_route_routed.txt]
  set stream [open $results/eco_route_state.txt]
  lassign [split [string trim [read $stream]] " "] minutes antenna_rounds
  close $stream
  set patches_file $results/eco_4_route_part.patches
}
file delete -force $results/eco_route_next.txt

# hands the next attempt its nets and this database
proc next_attempt {next reason} {
  global results routed minutes antenna_rounds
  write_names $results/eco_route_next.txt [dict keys $next]
  write_names $results/eco_route_routed.txt [dict keys $routed]
  set stream [open $results/eco_route_state.txt w]
  puts $stream "$minutes $antenna_rounds"
  close $stream
  write_def $results/eco_4_route_part.def
  exec python3 $::env(ECO_SCRIPTS)/def_patches.py $results/eco_4_route_part.def $results/eco_4_route_part.patches
  write_db $results/eco_4_route_part.odb
  utl::warn FLW 989 "$reason; the [dict size $next] nets named are routed in the next attempt"
  exit 0
}

# A pin without an access point (DRT-1231) can stop the router on a net that was not changed, as
# the kept wires around it leave the pin no way in; the nets of every cell within a micron of that
# pin's cell are routed too in the next attempt.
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
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return $nets
}

# the nets that the violations of a report name, and the number of violations
proc violation_nets {report} {
  set names [dict create]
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
  return $names
}

proc violation_count {report} {
  if {![file exists $report]} {
    utl::error FLW 958 "the detailed router wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

if {!$finish} {
  # The detailed router routes every net that has guides, wires or not: with the 1.0 guides kept on
  # the other nets, its track assignment took every net, as in a full route. In a fresh session
  # global_route -start_incremental holds no routes, and -end_incremental then gave no guide to a
  # changed net, so the whole design is routed globally and only the nets to route keep guides.
  dict for {name -} $now {
    destroy_wire [$block findNet $name]
  }
  set routed [dict merge $routed $now]
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$attempt.rpt
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $now [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr cleared
  }
  utl::info FLW 999 "attempt $attempt: [dict size $now] nets to route; $cleared others keep their wires and lose their guides"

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
  set report $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt
  lappend arguments -droute_end_iter 8 -output_drc $report -output_maze $results/eco_maze.log -verbose 1 \
    -drc_report_iter_step 5

  set held {}
  if {$::env(ECO_ROUTE_HELD)} {
    set held [eco_hold_wires $now [eco_read_patches $patches_file]]
  }
  file delete -force $report
  set start [clock milliseconds]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  set minutes [expr {$minutes + ([clock milliseconds] - $start) / 60000.0}]
  eco_release_wires $held

  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt + 1 >= $max_attempts || ![llength $pins]} {
      error $message
    }
    set next $now
    foreach {- pin} $pins {
      set next [dict merge $next [access_window_nets [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    }
    next_attempt $next "detailed route stopped without an access point to [join [lmap {- pin} $pins {set pin}] {, }]"
  }
  set violations [violation_count $report]
} else {
  set report $::env(REPORTS_DIR)/eco_route_drc_[expr {$attempt - 1}].rpt
  set violations [violation_count $report]
  utl::warn FLW 951 "attempt $attempt routes nothing: the database of attempt [expr {$attempt - 1}] is the result, with its $violations violations"
}
# the nets of every cell within two microns of a violation
proc violation_window_nets {report} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set windows {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend windows [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
        [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
    }
  }
  close $stream
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [eco_box $inst]
    foreach window $windows {
      if {[eco_overlaps $box $window]} {
        # clock nets and wide nets stay, unless a violation names them
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] <= 16} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  return $nets
}

# Left violations: the next attempt routes the nets that they name and every net of the cells
# around them, since routing the named nets alone among held neighbours left as many again
# (trial: 81 violations on 46 nets, then 112 after eight more iterations).
if {$violations} {
  set next [violation_window_nets $report]
  dict for {name -} [violation_nets $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set next $name 1
    }
  }
  if {[dict size $next] && $attempt + 1 < $max_attempts} {
    next_attempt $next "detailed route left $violations violations"
  }
  utl::warn FLW 990 "detailed route left $violations violations, on no net or after the last attempt"
}

# antenna repair: the diodes are placed as the other new cells, and their nets are routed again in
# the next attempt
if {!$violations && [check_antennas] && $antenna_rounds < 3 && $attempt + 1 < $max_attempts} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_antennas
  set diodes {}
  set next [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      set index 0
      while {[$block findInst $::env(ECO_PREFIX)antenna_$index] ne "NULL"} {
        incr index
      }
      $inst rename $::env(ECO_PREFIX)antenna_$index
      lappend diodes $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set next [[$iterm getNet] getName] 1
        }
      }
    }
  }
  if {[llength $diodes]} {
    eco_legalize $diodes
    incr antenna_rounds
    next_attempt $next "[llength $diodes] antenna diodes added"
  }
}

# figures of the whole stage against the database it started from
set before [dict create]
set stream [open $results/eco_route_before.txt]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name signature
  dict set before $name $signature
}
close $stream
set touched [read_names $results/eco_touched_nets.txt]
set rerouted 0
set others 0
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [wire_signature $net]} {
    incr rerouted
    if {![dict exists $routed $name]} {
      incr others
    }
  }
}
set freed [expr {[dict size $routed] - [dict size $touched]}]
utl::info FLW 996 [format "detailed route %.1f min in %d attempts; %d of %d nets rerouted (%d changed, %d more named by violations, pins without access or diodes, %d others); %d violations left" \
  $minutes [expr {$attempt + 1 - $finish}] $rerouted $nets [dict size $touched] $freed $others $violations]
set stream [open $::env(REPORTS_DIR)/eco_route.txt w]
puts $stream [format "detailed_route_minutes %.1f\nroute_attempts %d\nnets_rerouted %d\nnets %d\nnets_changed %d\nnets_routed_more %d\nnets_others_rerouted %d\nantenna_rounds %d\nroute_violations %d" \
  $minutes [expr {$attempt + 1 - $finish}] $rerouted $nets [dict size $touched] $freed $others $antenna_rounds $violations]
close $stream

if {![design_is_routed]} {
  utl::error FLW 997 "the design has unrouted nets"
}
eco_clear_marks
write_db $results/eco_4_route.odb
