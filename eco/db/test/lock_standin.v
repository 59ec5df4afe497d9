// Test input of the ECO stage, not a design change: a stand-in shaped like the lock detector
// change (four registers, 30 gates, one lock_line stage and two spare bits of context macro 6).
module lock_standin (clk_detector, clk_pipeline, count, locked, timer, line_d, ram_q, ram_d, line_d_new);
  input clk_detector;
  input clk_pipeline;
  input [6:0] count;
  input locked;
  input [3:0] timer;
  input line_d;
  input [1:0] ram_q;
  output [1:0] ram_d;
  output line_d_new;

  wire top;
  wire middle;
  wire full;
  wire low;
  wire change;
  wire rise;
  wire timer_first;
  wire timer_zero;
  wire timer_busy;
  wire hold_set;
  wire hold_next;
  wire vote;
  wire slip;
  wire slip_locked;
  wire slip_next;
  wire fade;
  wire fade_next;
  wire hold_flag;
  wire write_low;
  wire write_high;
  wire [3:0] track_n;
  wire [3:0] track;

  // fast count from the lock count
  NOR2x1_ASAP7_75t_L u_top (.A(count[6]), .B(count[5]), .Y(top));
  NAND3x1_ASAP7_75t_L u_middle (.A(count[4]), .B(count[3]), .C(count[2]), .Y(middle));
  AND2x2_ASAP7_75t_L u_full (.A(top), .B(middle), .Y(full));
  OR3x1_ASAP7_75t_L u_low (.A(count[1]), .B(count[0]), .C(locked), .Y(low));
  XOR2x1_ASAP7_75t_L u_change (.A(full), .B(track[0]), .Y(change));
  AO21x1_ASAP7_75t_L u_rise (.A1(full), .A2(low), .B(change), .Y(rise));

  // timer gate
  INVx1_ASAP7_75t_L u_timer_first (.A(timer[0]), .Y(timer_first));
  NOR3x1_ASAP7_75t_L u_timer_zero (.A(timer[1]), .B(timer[2]), .C(timer[3]), .Y(timer_zero));
  NAND2x1_ASAP7_75t_L u_timer_busy (.A(timer_first), .B(timer_zero), .Y(timer_busy));
  OAI21x1_ASAP7_75t_L u_hold_set (.A1(rise), .A2(track[1]), .B(timer_busy), .Y(hold_set));
  INVx1_ASAP7_75t_L u_hold_next (.A(hold_set), .Y(hold_next));

  // slip from the stored bits
  MAJx2_ASAP7_75t_L u_vote (.A(track[0]), .B(track[1]), .C(ram_q[0]), .Y(vote));
  XNOR2x1_ASAP7_75t_L u_slip (.A(vote), .B(ram_q[1]), .Y(slip));
  AND2x2_ASAP7_75t_L u_slip_locked (.A(slip), .B(locked), .Y(slip_locked));
  AO21x1_ASAP7_75t_L u_slip_next (.A1(slip_locked), .A2(timer_zero), .B(track[2]), .Y(slip_next));
  NOR2x1_ASAP7_75t_L u_fade (.A(ram_q[0]), .B(ram_q[1]), .Y(fade));
  AOI21x1_ASAP7_75t_L u_fade_next (.A1(fade), .A2(track[3]), .B(slip), .Y(fade_next));

  // registers, two on the detector's leaf and two on the pipeline's
  DFFHQNx1_ASAP7_75t_L u_track_0 (.CLK(clk_detector), .D(rise), .QN(track_n[0]));
  DFFHQNx1_ASAP7_75t_L u_track_1 (.CLK(clk_detector), .D(hold_next), .QN(track_n[1]));
  DFFHQNx1_ASAP7_75t_L u_track_2 (.CLK(clk_pipeline), .D(slip_next), .QN(track_n[2]));
  DFFHQNx1_ASAP7_75t_L u_track_3 (.CLK(clk_pipeline), .D(fade_next), .QN(track_n[3]));
  INVx1_ASAP7_75t_L u_track_out_0 (.A(track_n[0]), .Y(track[0]));
  INVx1_ASAP7_75t_L u_track_out_1 (.A(track_n[1]), .Y(track[1]));
  INVx1_ASAP7_75t_L u_track_out_2 (.A(track_n[2]), .Y(track[2]));
  INVx1_ASAP7_75t_L u_track_out_3 (.A(track_n[3]), .Y(track[3]));

  // outputs
  AND2x2_ASAP7_75t_L u_hold_flag (.A(track[1]), .B(timer_zero), .Y(hold_flag));
  OR2x2_ASAP7_75t_L u_line (.A(line_d), .B(hold_flag), .Y(line_d_new));
  XOR2x1_ASAP7_75t_L u_write_low (.A(track[2]), .B(full), .Y(write_low));
  AO22x1_ASAP7_75t_L u_write_high (.A1(track[3]), .A2(slip), .B1(track[1]), .B2(fade), .Y(write_high));
  BUFx2_ASAP7_75t_L u_ram_d_0 (.A(write_low), .Y(ram_d[0]));
  BUFx2_ASAP7_75t_L u_ram_d_1 (.A(write_high), .Y(ram_d[1]));
endmodule
