# deliberate test bug: damages a built database, for the project's own checks to reject
#   FAULT=scan_enable   one scan flip-flop's SE tied low (scan-shift)
#   FAULT=ack_open      the D input of the cfg_ack register left open (reset-x)
#   FAULT=macro_root    one input macro clocked from the clk_core port, ahead of the tree (clock-tree)
#   FAULT=macro_branch  one survivor bank's clock branch lengthened by four RVT BUFx2 (clock-tree)
#   FAULT=hold_padding  1,500 BUFx24 named hold_* in front of flip-flops (hold-buffers)
#   FAULT=no_macros     every macro removed from the placed database (utilization)
#   FAULT=all_slvt      every logic cell swapped to its SLVT twin (slvt-share)
#   env FAULT=... FAULT_IN=... FAULT_OUT=... openroad -no_init -exit tests/faults/own_checks.tcl
# FAULT_IN defaults to the final database (the placed one for no_macros), FAULT_OUT to FAULT_IN.
set results build/flow/results/asap7/dem/base
set fault $::env(FAULT)
if {[info exists ::env(FAULT_IN)]} {
  set database $::env(FAULT_IN)
} elseif {$fault eq "no_macros"} {
  set database $results/3_place.odb
} else {
  set database $results/6_final.odb
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# the register behind an output port, through buffers and inverters
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register behind $port"
}

switch $fault {
  scan_enable {
    foreach inst [$block getInsts] {
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set low [[$inst findITerm L] getNet]
        break
      }
    }
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $low
        puts "SE of [$inst getName] tied low"
        break
      }
    }
  }
  ack_open {
    set register [port_register cfg_ack]
    [$register findITerm D] disconnect
    puts "D of [$register getName] left open"
  }
  macro_root {
    set root [[$block findBTerm clk_core] getNet]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set clock [$inst findITerm rclk]
        $clock disconnect
        $clock connect $root
        puts "rclk of [$inst getName] on [$root getName]"
        break
      }
    }
  }
  macro_branch {
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set clock [$inst findITerm clk]
        set net [$clock getNet]
        $clock disconnect
        for {set index 0} {$index < 4} {incr index} {
          set delayed [odb::dbNet_create $block macro_fault_net_$index]
          $delayed setSigType CLOCK
          set pad [odb::dbInst_create $block $buffer macro_fault_$index]
          [$pad findITerm A] connect $net
          [$pad findITerm Y] connect $delayed
          $pad setLocation {*}[$inst getLocation]
          $pad setPlacementStatus PLACED
          set net $delayed
        }
        $clock connect $net
        puts "clk of [$inst getName] behind four BUFx2"
        break
      }
    }
  }
  hold_padding {
    set buffer [$db findMaster BUFx24_ASAP7_75t_L]
    set count 0
    foreach inst [$block getInsts] {
      if {$count == 1500 || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm D]
      set net [$input getNet]
      set padded [odb::dbNet_create $block hold_fault_net_$count]
      set pad [odb::dbInst_create $block $buffer hold_fault_$count]
      $input disconnect
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $padded
      $input connect $padded
      $pad setLocation {*}[$inst getLocation]
      $pad setPlacementStatus PLACED
      incr count
    }
  }
  no_macros {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  all_slvt {
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL" && ![$master isFiller]} {
          $inst swapMaster $master
        }
      }
    }
  }
  default {
    error "unknown FAULT $fault"
  }
}

if {[info exists ::env(FAULT_OUT)]} {
  write_db $::env(FAULT_OUT)
} else {
  write_db $database
}
