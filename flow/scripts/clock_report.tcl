# register and macro clock arrivals by domain and corner, from the timer's propagated clocks
source /opt/signoff/sdc.tcl

proc dem_clock_report {file} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set macro_arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
          dict lappend macro_arrivals [list $clock $corner] $time
        }
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-10s %-6s %7s %9s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps macro_ps]
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner $time
      }
    }
    dict for {corner times} $by_corner {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
      set macro "-"
      if {[dict exists $macro_arrivals [list $clock $corner]]} {
        set values [dict get $macro_arrivals [list $clock $corner]]
        set macro [format "%.1f..%.1f" [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
      }
      puts $out [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9s" $clock $corner [llength $times] \
        [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}] $macro]
    }
  }
  close $out
}
