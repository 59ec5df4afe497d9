# ports of lock_standin on the release 1.0 database
clk_detector pin u_core/u_error_detectors/new_locked$_DFF_P_ CLK
clk_pipeline pin u_core/u_context_pipeline/lock_line\[3\]$_DFFE_PP_ CLK
count[0] pin u_core/u_error_detectors/new_lock_count\[0\]$_DFF_P_ QN
count[1] pin u_core/u_error_detectors/new_lock_count\[1\]$_DFF_P_ QN
count[2] pin u_core/u_error_detectors/new_lock_count\[2\]$_DFF_P_ QN
count[3] pin u_core/u_error_detectors/new_lock_count\[3\]$_DFF_P_ QN
count[4] pin u_core/u_error_detectors/new_lock_count\[4\]$_DFF_P_ QN
count[5] pin u_core/u_error_detectors/new_lock_count\[5\]$_DFF_P_ QN
count[6] pin u_core/u_error_detectors/new_lock_count\[6\]$_DFF_P_ QN
locked pin u_core/u_error_detectors/new_locked$_DFF_P_ QN
timer[0] pin u_core/u_error_detectors/new_lock_timer\[0\]$_DFF_P_ QN
timer[1] pin u_core/u_error_detectors/new_lock_timer\[1\]$_DFF_P_ QN
timer[2] pin u_core/u_error_detectors/new_lock_timer\[2\]$_DFF_P_ QN
timer[3] pin u_core/u_error_detectors/new_lock_timer\[3\]$_DFF_P_ QN
line_d pin u_core/u_context_pipeline/lock_line\[3\]$_DFFE_PP_ D
line_d_new drive u_core/u_context_pipeline/lock_line\[3\]$_DFFE_PP_ D
ram_q[0] pin u_core/u_context_ram/g_bank\[6\].u_macro rdata_out[32]
ram_q[1] pin u_core/u_context_ram/g_bank\[6\].u_macro rdata_out[33]
ram_d[0] drive u_core/u_context_ram/g_bank\[6\].u_macro wdata_in[32]
ram_d[1] drive u_core/u_context_ram/g_bank\[6\].u_macro wdata_in[33]
# the registers take names as a change of the RTL would give them
u_track_0 register u_core/u_error_detectors/standin_track[0]
u_track_1 register u_core/u_error_detectors/standin_track[1]
u_track_2 register u_core/u_context_pipeline/standin_track[2]
u_track_3 register u_core/u_context_pipeline/standin_track[3]
