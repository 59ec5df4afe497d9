set block [ord::get_db_block]
set die [$block getDieArea]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc macro_span {master_name} {
  set west {}
  set east {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend west [ord::dbu_to_microns [$box xMin]]
      lappend east [ord::dbu_to_microns [$box xMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]]
}

# west edge: register port, clocks, resets and test
set_io_pin_constraint -region left:* -pin_names [port_names {cfg_* clk_* rst_* scan_* test_mode}]

# north edge: the sample bus over the input macros
lassign [macro_span fakeregfile_128x64] west east
set_io_pin_constraint -region top:$west-$east -pin_names [port_names smp_*]

# south edge: decided bytes at the east end, beside the FIFO
lassign [macro_span fakeregfile_64x64] west east
set die_east [ord::dbu_to_microns [$die xMax]]
set_io_pin_constraint -region bottom:[expr {$west - 20.0}]-$die_east -pin_names [port_names out_*]
