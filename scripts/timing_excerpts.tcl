set corner $::env(EXCERPT_CORNER)
set count $::env(EXCERPT_PATHS)
set mark $::env(EXCERPT_MARK)
set odb $::env(EXCERPT_ODB)
set spef $::env(EXCERPT_SPEF)
set_thread_count $::env(NUM_CORES)

# one corner a session, as in sign-off: setup at SS, hold at FF
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
read_db $odb
set library_list [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(EXCERPT_SDC)
set_propagated_clock [all_clocks]

# marked cells and nets: every name in a list file, or every name whose last part starts with a prefix
proc leaf {name} {
  return [lindex [split $name "/."] end]
}

if {[file isfile $mark]} {
  set channel [open $mark]
  set patterns {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend patterns $line
    }
  }
  close $channel
  set rule "named in ``[file tail $mark]``"
} else {
  set patterns [list "$mark*"]
  set rule "whose name starts with ``$mark``"
}

proc marked_name {name} {
  foreach pattern $::patterns {
    if {[string match $pattern $name] || [string match $pattern [leaf $name]]} {
      return 1
    }
  }
  return 0
}

set marked [dict create]
set block [ord::get_db_block]
set marked_cells {}
foreach inst [$block getInsts] {
  if {[marked_name [$inst getName]]} {
    dict set marked [$inst getName] 1
    lappend marked_cells [$inst getName]
  }
}
set marked_nets {}
foreach net [$block getNets] {
  if {[marked_name [$net getName]]} {
    dict set marked [$net getName] 1
    lappend marked_nets [$net getName]
  }
}

proc touches {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_full_name [$pin instance]]
    if {$inst ne "" && [dict exists $::marked $inst]} {
      return 1
    }
    set net [$pin net]
    if {$net ne "NULL" && [dict exists $::marked [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

proc group_of {path} {
  if {[$path is_path_delay]} {
    return "path delay"
  }
  if {[$path is_gated_clock]} {
    return "gated clock"
  }
  set clock [get_property $path endpoint_clock]
  return [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
}

proc plural {number noun} {
  return [expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}]
}

# path ends last only until the next search, so each is turned into a row at once
proc rows {paths {group ""}} {
  set rows {}
  foreach path $paths {
    lappend rows [list [expr {$group eq "" ? [group_of $path] : $group}] [format %.1f [get_property $path slack]] \
      "``[get_full_name [get_property $path startpoint]]``" "``[get_full_name [get_property $path endpoint]]``" \
      [expr {[touches $path] ? "yes" : ""}]]
  }
  return $rows
}

proc table {channel rows} {
  set widths {5 10 10 8 6}
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  puts $channel [string trimright [join [lmap width $widths title {group {slack (ps)} startpoint endpoint marked} {format %-*s $width $title}] "  "]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  puts $channel $rule
}

# worst paths of each path group
set worst {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    lappend worst {*}[rows [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] $group]
  }
}

set channel [open $::env(EXCERPT_TEXT) w]
set title [format "%s at %s, mode %s" [string totitle $check] $corner $::env(DEM_MODE)]
puts $channel $title
puts $channel [string repeat - [string length $title]]
puts $channel ""
puts $channel "Worst $count paths of each path group, one an endpoint, from ``[file tail $odb]`` with"
puts $channel "``[file tail $spef]``. Slack is in ps. Marked paths pass through a cell or net $rule"
puts $channel "([plural [llength $marked_cells] cell] and [plural [llength $marked_nets] net] match)."
puts $channel ""
table $channel $worst
puts $channel ""

# worst paths through the marked objects, which the table above may not reach
if {[llength $marked_cells] + [llength $marked_nets]} {
  set through {}
  if {[llength $marked_cells]} {
    lappend through {*}[get_cells $marked_cells]
  }
  if {[llength $marked_nets]} {
    lappend through {*}[get_nets $marked_nets]
  }
  set found [rows [find_timing_paths -path_delay $side -through $through -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]]
  puts $channel "Worst $count paths through the marked cells and nets:"
  puts $channel ""
  if {[llength $found]} {
    table $channel $found
  } else {
    puts $channel "No timed path passes through them."
  }
  puts $channel ""
}
close $channel
puts "timing_excerpts: $::env(EXCERPT_TEXT)"
