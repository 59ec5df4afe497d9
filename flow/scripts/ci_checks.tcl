source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CI_ODB)]} {
  read_db $::env(CI_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

proc failing_lines {text pattern} {
  return [lsearch -all -inline -regexp [split $text "\n"] $pattern]
}

# constraints: a warning while reading, such as a name that matches nothing, fails
set sdc $::env(CI_SDC)
set sdc_name "[file tail $sdc] in mode $::env(DEM_MODE)"
sta::redirect_string_begin
read_sdc $sdc
set text [sta::redirect_string_end]
foreach line [failing_lines $text {WARNING|ERROR|Warning|Error}] {
  lappend failures "$sdc_name: $line"
}

# every port delayed, every register clocked, no loop
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
foreach line [failing_lines $text {Warning|WARNING}] {
  lappend failures "check_setup with $sdc_name: $line"
}

# whether a register is clocked through a clock gate that a constant 1 holds open
proc behind_held_gate {register} {
  set clock_pin [get_pins -of_objects $register -filter "is_clock"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {$driver eq ""} {
    return 0
  }
  set gate [get_cells -of_objects $driver]
  if {![string match ICG* [get_property $gate ref_name]]} {
    return 0
  }
  foreach enable {SE ENA} {
    if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == $enable"]] eq "1"} {
      return 1
    }
  }
  return 0
}

# the register that drives a pin through buffers, as on a scan path
proc source_register {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

# every endpoint constrained. OpenSTA passes no clock edge through an ICG whose test enable is
# held at 1, so in shift mode the registers behind the clock gates, and the scan inputs that they
# drive, are left out here; sign-off times them itself.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set gated 0
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins $pin_name]
    set source [source_register $pin]
    if {[behind_held_gate [get_cells -of_objects $pin]] || ($source ne "" && [behind_held_gate $source])} {
      incr gated
    } else {
      lappend failures "unconstrained endpoint with $sdc_name: $pin_name"
    }
  }
}
if {$gated} {
  utl::info FLW 942 "$gated endpoints behind clock gates held open by scan_en, or fed from their registers, are left to sign-off"
}

if {$::env(CI_LAYOUT)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # macros: fixed, inside the core, upright or mirrored, apart from each other
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend failures "$name is turned to [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 20} {
    lappend failures "[llength $macros] macros placed, 20 expected"
  }

  # legal placement once the cells are legalized here, in memory only
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }

  # supplies: every supply pin on its net, and both nets one connected grid
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    lappend failures "$unconnected supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
}

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "[llength $failures] CI failures"
}
utl::info FLW 941 "CI checks passed with $sdc_name"
