# Constraints of dem, one file for every mode, so that the flow and the sign-off modes can't drift.
# DEM_MODE (environment) picks the mode:
#   func   functional operation at the four clocks' own periods (sign-off mode func)
#   shift  scan shift, all four clock pins driven by the tester as one synchronous group at 10 ns
#          (sign-off mode shift)
#   flow   what placement, the clock tree and repair see: the functional periods and budgets, and
#          of the shift mode what it adds to hold. It differs from func in three places only, each
#          marked "flow:" below: scan_en and test_mode stay free, so that the functional and the
#          shift arc of every scan flip-flop are both repaired; the sample bus takes the shift
#          mode's 0 ps earliest arrival in place of 60 ps; and hold stays timed between the
#          asynchronous clocks, since shift runs them as one group. The test port keeps the clock
#          and budgets of both modes; only its setup, which the shift mode times at 10 ns, is left
#          out at the functional periods.
if {![info exists ::env(DEM_MODE)] || $::env(DEM_MODE) ni {func shift flow}} {
  error "dem.sdc: set DEM_MODE to func, shift or flow"
}
set dem_mode $::env(DEM_MODE)

# clocks
if {$dem_mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  create_clock -name clk_smp -period 10000 [get_ports clk_smp]
  create_clock -name clk_out -period 10000 [get_ports clk_out]
  create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
} else {
  create_clock -name clk_core -period 1176.47 [get_ports clk_core]
  create_clock -name clk_smp -period 2352.94 [get_ports clk_smp]
  create_clock -name clk_out -period 5000 [get_ports clk_out]
  create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have typical views only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

if {$dem_mode eq "func"} {
  # functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: scan_out is gated low
  set_case_analysis 0 [get_ports test_mode]
} elseif {$dem_mode eq "shift"} {
  # shift mode: every scan flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: scan_out carries the chain outputs
  set_case_analysis 1 [get_ports test_mode]
}
# flow: scan_en and test_mode have no case analysis

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# latest input and output budgets: the functional ones, or half the tester's 10 ns period in shift
if {$dem_mode eq "shift"} {
  set smp_max 5000
  set out_max 5000
} else {
  set smp_max 1000
  set out_max 2200
}

# sample bus; flow: the shift mode's earliest arrival of 0 ps, tighter than the functional 60 ps
set smp_clock [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_valid smp_channel[*] smp_data[*]}]
set_input_delay {*}$smp_clock -max $smp_max $smp_inputs
set_input_delay {*}$smp_clock -min [expr {$dem_mode eq "func" ? 60 : 0}] $smp_inputs

# decided bytes
set out_clock [at_mean_arrival clk_out]
set_input_delay {*}$out_clock -max $out_max [get_ports out_ready]
set_input_delay {*}$out_clock -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*] out_channel[*] out_gap}]
set_output_delay {*}$out_clock -max $out_max $out_outputs
set_output_delay {*}$out_clock -min 0 $out_outputs

# register port
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 5000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -max 5000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# test port, with the register port, in every mode
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$cfg_clock -max 5000 $test_inputs
set_input_delay {*}$cfg_clock -min 0 $test_inputs
set_output_delay {*}$cfg_clock -max 5000 $test_outputs
set_output_delay {*}$cfg_clock -min 0 $test_outputs

# resets
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_smp] 0 [get_ports rst_smp_n]
set_input_delay {*}[at_mean_arrival clk_out] 0 [get_ports rst_out_n]
set_input_delay {*}[at_mean_arrival clk_cfg] 0 [get_ports rst_cfg_n]

if {$dem_mode eq "shift"} {
  # the raw resets stay asynchronous during shift and reach only the first synchronizer stage of
  # their domain, so each is bounded to the shift period and has no hold check
  set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n rst_out_n rst_cfg_n}] 10000
} else {
  # each raw reset is asynchronous and reaches only the first stage of its domain's synchronizer,
  # so it is bounded to one period of that clock and has no hold check
  set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 1176.47
  # raw reset into the clk_smp synchronizer
  set_max_delay -ignore_clock_latency -from [get_ports rst_smp_n] 2352.94
  # raw reset into the clk_out synchronizer
  set_max_delay -ignore_clock_latency -from [get_ports rst_out_n] 5000
  # raw reset into the clk_cfg synchronizer
  set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] 10000
}
# asynchronous reset inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_out_n rst_cfg_n}]

if {$dem_mode ne "shift"} {
  # clk_cfg and clk_core are asynchronous: request and acknowledge cross through two-flop
  # synchronizers, and address, data and read data are held while they are up, so each path is
  # bounded to one core period, the shortest synchronizer latency
  set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 1176.47
  # register port crossing, acknowledge and read data back to clk_cfg
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 1176.47
  # clk_out and clk_core are asynchronous: only the FIFO's Gray pointers and flush flags cross,
  # through two-flop synchronizers, bounded to one core period so that pointer bits skew by less
  # than a period of either clock
  set_max_delay -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core] 1176.47
  # write pointer and core flush flag towards clk_out
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out] 1176.47
}

if {$dem_mode eq "func"} {
  # register port crossing into clk_core, no hold relation
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
  # register port crossing back to clk_cfg, no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
  # FIFO crossing into clk_core, no hold relation
  set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]
  # FIFO crossing towards clk_out, no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]
}
# flow: the crossings keep their hold check, since the shift mode runs the four clocks as one group

if {$dem_mode eq "flow"} {
  # flow: the test port's setup is timed by the shift mode at 10 ns, and has no meaning at the
  # functional periods; its hold stays timed against clk_cfg as in the shift mode
  set_false_path -setup -from $test_inputs
  # flow: the same for the chain outputs
  set_false_path -setup -to $test_outputs
}
