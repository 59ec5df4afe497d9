set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

# every flip-flop becomes its scan twin of the same drive and threshold: scan_replace fails on
# this kit, so the instances are rebuilt in odb under their own names
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 922 "$name has pin $pin unconnected"
    }
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # the flip-flop shifts into itself until the chains are stitched
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr replaced
}

utl::info FLW 920 "$replaced flip-flops replaced by scan flip-flops"
