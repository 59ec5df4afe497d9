# clock wires are estimated on M5, where the trunks and local trees are routed
set_wire_rc -clock -layer M5

# macro clock pins leave the net before the tree is built and join the register tree afterwards,
# because the tree builder would give them a macro tree of their own, clocked far ahead of the registers
set ::dem_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && ![string match *clk [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::dem_macro_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::dem_macro_clock_pins] macro clock pins held back from the tree"
