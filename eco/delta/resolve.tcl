# checks every pin that the bindings move off a module-port net against the database: traced back
# through buffers and inverters, the pin must reach the register that synthesis fed it from. The
# flow's repair may have swapped the pins of a gate; the pin of the same gate that reaches the
# register is then bound instead. Writes the checked bindings.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [$inst getName]
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set expected [dict create]
set stream [open $::env(ECO_SOURCES)]
foreach line [split [read $stream] "\n"] {
  set fields [split $line " "]
  if {[llength $fields] == 3} {
    dict set expected "[lindex $fields 0] [lindex $fields 1]" [lindex $fields 2]
  }
}
close $stream

set swapped 0
set output {}
set stream [open $::env(ECO_BINDINGS_IN)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  # names hold backslashes, so the line is split, never read as a list
  set fields [split $line " "]
  set port [lindex $fields 0]
  set kind [lindex $fields 1]
  set key "[lindex $fields 2] [lindex $fields 3]"
  if {$kind ne "drive" || ![dict exists $expected $key]} {
    lappend output $line
    continue
  }
  set want [dict get $expected $key]
  set inst [$block findInst [lindex $fields 2]]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "bindings: [lindex $fields 2] is not in the database"
  }
  set iterm [$inst findITerm [lindex $fields 3]]
  if {[source_of $iterm] eq $want} {
    lappend output $line
    continue
  }
  set found {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [source_of $pin] eq $want} {
      lappend found [[$pin getMTerm] getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 982 "bindings: $key does not read $want, and [llength $found] of its pins do"
  }
  lappend output "$port drive [lindex $fields 2] [lindex $found 0]"
  incr swapped
}
close $stream

set stream [open $::env(ECO_BINDINGS_OUT) w]
puts $stream [join $output "\n"]
close $stream
utl::info FLW 980 "bindings: [dict size $expected] moved pins checked, $swapped found on a swapped pin"
