# clocks
create_clock -name clk_core -period 1176.47 [get_ports clk_core]
create_clock -name clk_smp -period 2352.94 [get_ports clk_smp]
create_clock -name clk_out -period 5000 [get_ports clk_out]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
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

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# sample bus
set smp_clock [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_valid smp_channel[*] smp_data[*]}]
set_input_delay {*}$smp_clock -max 1000 $smp_inputs
# hold is repaired against the shift mode's earliest arrival of 0 ps, tighter than the functional 60 ps
set_input_delay {*}$smp_clock -min 0 $smp_inputs

# decided bytes
set out_clock [at_mean_arrival clk_out]
set_input_delay {*}$out_clock -max 2200 [get_ports out_ready]
set_input_delay {*}$out_clock -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*] out_channel[*] out_gap}]
set_output_delay {*}$out_clock -max 2200 $out_outputs
set_output_delay {*}$out_clock -min 0 $out_outputs

# register port
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 5000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -max 5000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# test port: scan_en and test_mode stay free, so that the functional and the shift arcs of every
# scan flip-flop are both repaired, and the port is timed against clk_core with no outside delay
# because its 5 ns shift budget has no meaning at the core period
set core_clock [at_mean_arrival clk_core]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock 0 $test_inputs
set_output_delay {*}$core_clock 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_smp] 0 [get_ports rst_smp_n]
set_input_delay {*}[at_mean_arrival clk_out] 0 [get_ports rst_out_n]
set_input_delay {*}[at_mean_arrival clk_cfg] 0 [get_ports rst_cfg_n]

# each raw reset is asynchronous and reaches only the first stage of its domain's synchronizer,
# so it is bounded to one period of that clock and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 1176.47
# raw reset into the clk_smp synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_smp_n] 2352.94
# raw reset into the clk_out synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_out_n] 5000
# raw reset into the clk_cfg synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] 10000
# asynchronous reset inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_out_n rst_cfg_n}]

# the asynchronous crossings keep the functional bound of one core period for setup, and their
# hold stays timed because scan shift runs the four clocks as one synchronous group
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 1176.47
# register port crossing, acknowledge and read data back to clk_cfg
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 1176.47
# FIFO crossing into clk_core
set_max_delay -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core] 1176.47
# FIFO crossing towards clk_out
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out] 1176.47
