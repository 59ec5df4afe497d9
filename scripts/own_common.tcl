# each figure goes on the console and into build/own/NAME.rpt as one PASS or FAIL line; make
# judges the file, so a session that stops half way leaves its figures missing
proc report_open {name} {
  set ::report_name $name
  set ::report_file [open $::env(OWN_DIR)/$name.rpt a]
}

proc report_line {ok text {name ""}} {
  if {$name eq ""} {
    set name $::report_name
  }
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  puts $line
  puts $::report_file $line
  flush $::report_file
}

proc report_close {} {
  close $::report_file
}

# a missing database ends the script with a failed figure
proc read_database {database} {
  if {![file exists $database]} {
    report_line 0 "no database $database"
    report_close
    exit 0
  }
  read_db $database
}

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# fill, decap and tap cells carry no logic
proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# the largest fanout of any net between a clock port and its sinks, through buffers,
# inverters and clock gates; a net with hundreds of pins means that no tree is built there
proc clock_network_fanout {port} {
  set largest 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  return $largest
}
