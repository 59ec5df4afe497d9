set corner $::env(OWN_CORNER)
read_database $::env(OWN_ODB)
set block [ord::get_db_block]
set database_name [file tail $::env(OWN_ODB)]

# the clock and hold figures need a built tree
foreach port {clk_core clk_smp} {
  set fanout [clock_network_fanout $port]
  if {$fanout > 100} {
    report_line 0 "$corner: no clock tree in $database_name ($port has a net of $fanout pins)"
    report_close
    exit 0
  }
}

# one corner a session: the kit's Liberty for OWN_CORNER and the macros' typical views
set library_list [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# port budgets against the tree, as in the flow after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: the final stage's SPEF, else the routed wires, else the placement estimate with
# clock wires on M5 as the clock tree step assumes
set spef [file rootname $::env(OWN_ODB)].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  # the extraction reaches the timer only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OWN_DIR)/extracted_$corner.spef
  read_spef $::env(OWN_DIR)/extracted_$corner.spef
  file delete $::env(OWN_DIR)/extracted_$corner.spef
  set parasitics "extracted from the routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
