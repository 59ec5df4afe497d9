# writes the edit list for a mapped netlist of new logic (one module) whose ports are bound to the
# loaded database by a bindings file, one port a line:
#   PORT pin INSTANCE PIN    input: the net on that pin (a new net if the pin has none)
#   PORT net NET             input: that net
#   PORT drive INSTANCE PIN  output: the pin leaves its net for the port's (a port may drive several)
#   REGISTER register NAME   the module's register REGISTER (a bit or a bus) is NAME once routed
# New cells and nets take the prefix. Flip-flops become their scan twins with SE and SI left open
# for the scan stage, and cells that drive nothing once the pins are moved are swept.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

proc fail {message} {
  utl::error FLW 990 $message
}

proc new_name {name} {
  return $::prefix[regsub -all {[^A-Za-z0-9_]} [regsub -all {\[(\d+)\]} $name {_\1}] _]
}

# netlist: declarations and cell instances
set stream [open $::env(ECO_NETLIST)]
set text [read $stream]
close $stream
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
regsub -all {\mendmodule\M} $text {;} text

set module ""
set directions [dict create]
set wires {}
set cells {}
foreach statement [split $text ";"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^module (\S+) ?\((.*)\)$} $statement -> module ports]} {
    if {[regexp {\m(input|output|inout)\M} $ports]} {
      fail "write the ports of $module in the module's body"
    }
    continue
  }
  if {[regexp {^(input|output|wire) (?:\[(\d+):(\d+)\] )?(.*)$} $statement -> kind msb lsb names]} {
    foreach name [split $names ,] {
      set name [string trim $name]
      set bits [list $name]
      if {$msb ne ""} {
        set bits {}
        for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
          lappend bits "$name\[$index\]"
        }
      }
      foreach bit $bits {
        if {$kind eq "wire"} {
          lappend wires $bit
        } else {
          dict set directions $bit $kind
        }
      }
    }
    continue
  }
  if {[regexp {^(\S+) (\S+) ?\((.*)\)$} $statement -> master_name instance connections]} {
    set pins [dict create]
    foreach {-> pin value} [regexp -all -inline {\.(\w+) ?\( ?([^()]*?) ?\)} $connections] {
      dict set pins $pin [string map {" " ""} $value]
    }
    lappend cells [list $instance $master_name $pins]
    continue
  }
  fail "cannot read '$statement' in $::env(ECO_NETLIST)"
}
if {$module eq ""} {
  fail "no module in $::env(ECO_NETLIST)"
}

# bindings; REGISTER register NAME gives the registers of the module named REGISTER (one bit each
# or a bus) the name NAME in the final database, that of the register in the changed RTL
set register_names [dict create]
set inputs [dict create]
set drives [dict create]
set stream [open $::env(ECO_BINDINGS)]
while {[gets $stream line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set fields [split [regsub -all {\s+} $line " "]]
  lassign $fields port kind target pin
  if {$kind eq "register" && [llength $fields] == 3} {
    dict set register_names $port $target
    continue
  }
  if {![dict exists $directions $port]} {
    fail "bindings name $port, which $module does not have"
  }
  set direction [dict get $directions $port]
  if {$kind eq "drive" && $direction eq "output" && [llength $fields] == 4} {
    dict lappend drives $port [list $target $pin]
  } elseif {$kind in {pin net} && $direction eq "input" && [llength $fields] == 4 - ($kind eq "net")} {
    if {[dict exists $inputs $port]} {
      fail "input $port is bound twice"
    }
    dict set inputs $port [lrange $fields 1 end]
  } else {
    fail "cannot read binding '$line'"
  }
}
close $stream
dict for {port direction} $directions {
  if {$direction eq "input" && ![dict exists $inputs $port]} {
    fail "input $port is not bound"
  }
  if {$direction eq "output" && ![dict exists $drives $port]} {
    utl::warn FLW 991 "output $port drives no pin of the database"
  }
}

set edits {}
proc edit {args} {
  lappend ::edits $args
}

# nets of the new logic: existing nets for inputs, new ones for outputs and wires
set net_of [dict create]
dict for {port binding} $inputs {
  lassign $binding kind target pin
  if {$kind eq "net"} {
    set net [$block findNet $target]
    if {$net eq "NULL" || [$net isSpecial]} {
      fail "$port is bound to $target, which is no signal net"
    }
    dict set net_of $port $target
    continue
  }
  set inst [$block findInst $target]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    fail "$port is bound to $target/$pin, which the database does not have"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    dict set net_of $port [new_name $port]
    edit eco_add_net [new_name $port]
    edit eco_connect $target $pin [new_name $port]
  } else {
    dict set net_of $port [$net getName]
  }
}
foreach name [concat [dict keys [dict filter $directions value output]] $wires] {
  if {![dict exists $net_of $name]} {
    dict set net_of $name [new_name $name]
    edit eco_add_net [new_name $name]
  }
}

# cells; a constant takes a tie cell of its own
set ties 0
set connections {}
foreach cell $cells {
  lassign $cell instance master_name pins
  if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    set master_name SDF${edge}${drive}_ASAP7_75t_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "$instance is a $master_name, which the libraries do not have"
  }
  set flavour [regsub {^.*_ASAP7_75t_} $master_name {}]
  edit eco_add_cell [new_name $instance] $master_name
  dict for {pin value} $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    if {$value eq ""} {
      continue
    }
    if {[regexp {^1'b([01])$} $value -> level]} {
      set tie [new_name tie_$ties]
      incr ties
      edit eco_add_cell $tie [expr {$level ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_$flavour
      edit eco_add_net $tie
      edit eco_connect $tie [expr {$level ? "H" : "L"}] $tie
      lappend connections [list [new_name $instance] $pin $tie]
      continue
    }
    if {![dict exists $net_of $value]} {
      fail "$instance/$pin is on $value, which $module does not declare"
    }
    lappend connections [list [new_name $instance] $pin [dict get $net_of $value]]
  }
}
foreach connection $connections {
  edit eco_connect {*}$connection
}

# pins of the database moved to the outputs; what fed only them goes
set left [dict create]
dict for {port targets} $drives {
  foreach target $targets {
    lassign $target name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      fail "$port drives $name/$pin, which the database does not have"
    }
    set iterm [$inst findITerm $pin]
    edit eco_connect $name $pin [dict get $net_of $port]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict lappend left [$old getName] $iterm
    }
  }
}

# a net whose loads all moved loses its driver too, where the driver is combinational and drives
# nothing else; the sweep goes back through its inputs
proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [$master getName]]}]
}
set pending [dict keys $left]
set moved [dict create]
dict for {name iterms} $left {
  foreach iterm $iterms {
    dict set moved $iterm 1
  }
}
set swept [dict create]
set gone [dict create]
while {[llength $pending]} {
  set pending [lassign $pending name]
  # a net that fed several swept cells comes up once for each
  if {[dict exists $gone $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] || $name in [dict values $net_of]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[dict exists $moved $iterm] || [dict exists $swept [[$iterm getInst] getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "" && ![sequential [$driver getMaster]]} {
    set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength $outputs] == 1} {
      dict set swept [$driver getName] 1
      edit eco_remove_cell [$driver getName]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend pending [[$iterm getNet] getName]
        }
      }
      set driver ""
    }
  }
  if {$driver eq ""} {
    edit eco_remove_net $name
    dict set gone $name 1
  }
}

set stream [open $::env(ECO_EDITS) w]
puts $stream [join $edits \n]
close $stream

# the final names of the new registers, applied once the database is routed, since the stages
# know the new cells by their prefix
set renames {}
set named [dict create]
foreach cell $cells {
  lassign $cell instance master_name
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {![regexp {^\\?([A-Za-z_]\w*)(\[\d+\])?(\$\S*)?$} $instance -> base bit suffix] ||
      ![dict exists $register_names $base]} {
    fail "register $instance of $module has no name in the bindings"
  }
  dict set named $base 1
  # the database escapes a bit index in an instance's name, as the flow's own registers have it;
  # unescaped, the index read as a bus bit in the parasitics (run 57395ad-eco3: 381 nets on the
  # new registers without parasitics at sign-off)
  lappend renames "[new_name $instance]\t[dict get $register_names $base][string map {\[ \\\[ \] \\\]} $bit]$suffix"
}
dict for {base -} $register_names {
  if {![dict exists $named $base]} {
    fail "the bindings name register $base, which $module does not have"
  }
}
set stream [open $::env(ECO_REGISTER_NAMES) w]
puts $stream [join $renames \n]
close $stream
utl::info FLW 992 "[llength $cells] cells of $module, [llength $edits] edits written to $::env(ECO_EDITS), [llength $renames] registers named"
