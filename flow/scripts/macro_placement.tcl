set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)

# instances of one master, in the order of their generate index
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set index 0
    regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  if {![llength $found]} {
    utl::error FLW 901 "no instance of $master_name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc put_macro {inst x y orient halos} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 904 "[$inst getName] ends outside the core after snapping"
  }

  # the halo goes with the instance, edge by edge (west south east north, um), for the row cutting
  odb::dbStringProperty_create $inst keepout $halos
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# pins sit on the left edge in R0, so MY faces its pins east and R0 faces them west
# input buffer: two facing pairs flush with the north edge, west half, sample writer in the channels
set input_macros [macros_of fakeregfile_128x64]
set input_channel 12.0
set input_start 24.0
set x [expr {$core_left + $input_start}]
foreach {west east} $input_macros {
  set width [macro_width $west]
  set y [expr {$core_top - [macro_height $west]}]
  put_macro $west $x $y MY [list $halo $halo $halo 0]
  put_macro $east [expr {$x + $width + $input_channel}] $y R0 [list $halo $halo $halo 0]
  set x [expr {$x + 2 * $width + $input_channel + 2 * $halo}]
}
set input_end [expr {$x - 2 * $halo}]

# survivor banks: four facing pairs flush with the south edge, centre and east, traceback engines in the channels
set fifo_macro [lindex [macros_of fakeregfile_64x64] 0]
set bank_macros [macros_of fakeram7_256x32]
set bank_channel 10.0
set fifo_gap 12.0
set bank_width [macro_width [lindex $bank_macros 0]]
set bank_pairs [expr {[llength $bank_macros] / 2}]
set bank_span [expr {$bank_pairs * (2 * $bank_width + $bank_channel) + ($bank_pairs - 1) * 2 * $halo}]
set bank_start [expr {$core_right - [macro_width $fifo_macro] - $fifo_gap - $bank_span}]
if {$bank_start < $input_end + $halo} {
  utl::error FLW 902 "survivor banks reach under the input macros"
}

# bank columns, west to east, as {x orientation}
set bank_slots {}
set x $bank_start
foreach {west east} $bank_macros {
  lappend bank_slots [list $x MY] [list [expr {$x + $bank_width + $bank_channel}] R0]
  set x [expr {$x + 2 * $bank_width + $bank_channel + 2 * $halo}]
}

# context: three facing pairs and one macro facing east, north centre
set context_macros [macros_of fakeregfile_32x46]
set context_channel 8.0
set context_width [macro_width [lindex $context_macros 0]]
set context_height [macro_height [lindex $context_macros 0]]
set context_pairs [expr {[llength $context_macros] / 2}]
set context_span [expr {$context_pairs * (2 * $context_width + $context_channel + 2 * $halo) + $context_width}]
set context_bottom [expr {$core_top - $context_height}]
set context_slots {}
set x [expr {($core_left + $core_right - $context_span) / 2}]
foreach {west east} $context_macros {
  lappend context_slots [list $x MY]
  if {$east ne ""} {
    lappend context_slots [list [expr {$x + $context_width + $context_channel}] R0]
  }
  set x [expr {$x + 2 * $context_width + $context_channel + 2 * $halo}]
}
if {[lindex $context_slots 0 0] < $input_end + 2 * $halo} {
  utl::error FLW 903 "context macros overlap the input macros"
}

# where a context macro stands over a bank, both drop their halo on the facing edges, which
# leaves the trellis wiring the whole gap between them
proc overlapping {x width others other_width} {
  foreach other $others {
    set other_x [lindex $other 0]
    if {$x < $other_x + $other_width && $other_x < $x + $width} {
      return 1
    }
  }
  return 0
}

foreach inst $context_macros slot $context_slots {
  lassign $slot x orient
  set south [expr {[overlapping $x $context_width $bank_slots $bank_width] ? 0 : $halo}]
  put_macro $inst $x $context_bottom $orient [list $halo $south $halo 0]
}

foreach inst $bank_macros slot $bank_slots {
  lassign $slot x orient
  set north [expr {[overlapping $x $bank_width $context_slots $context_width] ? 0 : $halo}]
  put_macro $inst $x $core_bottom $orient [list $halo 0 $halo $north]
}

# output FIFO in the south-east corner, pins facing the traceback engines
put_macro $fifo_macro [expr {$core_right - [macro_width $fifo_macro]}] $core_bottom R0 [list $halo 0 0 $halo]
