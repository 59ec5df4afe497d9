set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set role $::env(HANDOFF_ROLE)
set flat_file $work/flat_$corner.tcl

set channel [open $work/liberty_$corner.txt]
set libraries [split [string trim [read $channel]] \n]
close $channel
foreach library $libraries {
  read_liberty $library
}

# port budgets compared between flat timing and the abstract, by interface
set groups {
  smp {from {smp_valid smp_channel[*] smp_data[*]}}
  cfg {from {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}}
  out_ready {from {out_ready}}
  scan_in {from {scan_in[*]}}
  out {to {out_valid out_data[*] out_channel[*] out_gap}}
  cfg_ack {to {cfg_ack cfg_rdata[*]}}
}

proc worst {ports side} {
  lassign $ports direction names
  set paths [find_timing_paths -$direction [get_ports $names] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

if {$role eq "flat"} {
  read_verilog $out/dem.v
  link_design dem
  read_spef $out/dem_$corner.spef
  read_sdc $out/dem_func.sdc

  set figures {}
  dict for {group ports} $groups {
    dict set figures $group [list [worst $ports max] [worst $ports min]]
  }

  # each clock's reference register, from which the budgets count, and its arrival here
  set channel [open $out/dem_func.sdc]
  set text [read $channel]
  close $channel
  set references {}
  foreach {match clock pin} [regexp -all -inline {set_input_delay [^\n]*-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
  }
  set latencies {}
  dict for {clock pin} $references {
    set reference [get_pins $pin]
    dict set latencies $clock [list [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
  }
  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [get_name $clock] [get_property $clock period]
  }

  set channel [open $flat_file w]
  puts $channel [list set flat $figures]
  puts $channel [list set latencies $latencies]
  puts $channel [list set clocks $clocks]
  close $channel

  # a top that holds the block as one cell, for the abstract
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
      dict set buses $base [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set channel [open $work/dem_top.v w]
  puts $channel "module dem_top ([join [dict keys $buses] {, }]);"
  dict for {name shape} $buses {
    lassign $shape direction width
    puts $channel [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  puts $channel "  dem u_dem ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "flat figures of $corner: $figures"
}

if {$role eq "abstract"} {
  source $flat_file
  foreach side {late early} file [list $::env(HANDOFF_LIB) [file rootname $::env(HANDOFF_LIB)]_early.lib] {
    read_liberty $file
    set channel [open $file]
    regexp {library \((\w+)\)} [read $channel 200] -> ${side}_library
    close $channel
  }
  read_verilog $work/dem_top.v
  link_design dem_top
  set cells [lmap library [get_libs *] {expr {[get_name $library] in [list $late_library $early_library] ? [continue] : [get_name $library]}}]
  define_scene abstract -mode default -liberty_max [concat $cells $late_library] -liberty_min [concat $cells $early_library]

  # the budgets of the mode SDC, counted from the clock port by adding each reference register's
  # arrival; the driver and load are the specification's, so the driver counts once
  dict for {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  # the abstract's arcs carry the block's own derates
  set_timing_derate -early -cell_delay 1.0 [get_cells u_dem]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_dem]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  foreach {group clock max min} {smp clk_smp 1000 60 cfg clk_cfg 5000 0 out_ready clk_out 2200 0 scan_in clk_cfg 5000 0} {
    lassign [dict get $latencies $clock] early late
    set ports [get_ports [lindex [dict get $groups $group] 1]]
    set_input_delay -clock $clock -max [expr {$max + $late}] $ports
    set_input_delay -clock $clock -min [expr {$min + $early}] $ports
  }
  foreach {group clock max min} {out clk_out 2200 0 cfg_ack clk_cfg 5000 0} {
    lassign [dict get $latencies $clock] early late
    set ports [get_ports [lindex [dict get $groups $group] 1]]
    set_output_delay -clock $clock -max [expr {$max - $late}] $ports
    set_output_delay -clock $clock -min [expr {$min - $early}] $ports
  }

  set tolerance $::env(HANDOFF_TOLERANCE)
  set worst_difference 0.0
  set lines {}
  dict for {group ports} $groups {
    foreach side {max min} flat_slack [dict get $flat $group] {
      set abstract_slack [worst $ports $side]
      if {$flat_slack eq "" || $abstract_slack eq ""} {
        puts "FAIL timing $corner: $group [expr {$side eq "max" ? "setup" : "hold"}] has no path (flat '$flat_slack', abstract '$abstract_slack')"
        set worst_difference 1e30
        continue
      }
      set difference [expr {$abstract_slack - $flat_slack}]
      lappend lines [format "%s %s flat %.1f abstract %.1f (%+.1f)" $group [expr {$side eq "max" ? "setup" : "hold"}] $flat_slack $abstract_slack $difference]
      set worst_difference [expr {max($worst_difference, abs($difference))}]
    }
  }
  set verdict [expr {$worst_difference <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "%s timing %s: port budgets through [file tail $::env(HANDOFF_LIB)] against flat timing, largest difference %.1f ps, %s ps allowed; %s" \
    $verdict $corner $worst_difference $tolerance [join $lines {; }]]
}
