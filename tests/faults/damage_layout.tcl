# deliberate test bug: writes a damaged copy of a placed database, for the layout checks to reject
#   FAULT=pin_side       smp_data[0] moved to the south edge
#   FAULT=macro_overlap  one context macro moved onto its neighbour
#   FAULT=supply_open    one flip-flop's VDD pin taken off its net
#   openroad -no_init -exit tests/faults/damage_layout.tcl   (with FAULT, FAULT_IN, FAULT_OUT set)
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
  pin_side {
    set pin [lindex [[$block findBTerm "smp_data\[0\]"] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {[[$block getDieArea] xMin] + [ord::microns_to_dbu 150.0]}]
    set y [[$block getDieArea] yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  }
  macro_overlap {
    set moved [$block findInst "u_core/u_context_ram/g_bank\\\[1\\\].u_macro"]
    set target [$block findInst "u_core/u_context_ram/g_bank\\\[0\\\].u_macro"]
    lassign [$target getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + [ord::microns_to_dbu 2.0]}] $y
    $moved setPlacementStatus FIRM
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  default {
    error "unknown FAULT $::env(FAULT)"
  }
}
write_db $::env(FAULT_OUT)
