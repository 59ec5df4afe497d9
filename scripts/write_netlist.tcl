source [file dirname [info script]]/own_common.tcl
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set netlist_dir $::env(OWN_DIR)/netlist

# the netlist without fill, decap and tap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_dir/dem.v

# read_liberty leaves the integrated clock gates out: a latch open while CLK is low
set gates [open $netlist_dir/clock_gates.v w]
set written {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] && $name ni $written} {
    lappend written $name
    puts $gates "module $name (input CLK, input ENA, input SE, output GCLK);"
    puts $gates "  reg enable;"
    puts $gates "  always @* if (!CLK) enable = ENA | SE;"
    puts $gates "  assign GCLK = CLK & enable;"
    puts $gates "endmodule"
  }
}
close $gates
