// gate-level change from release 1.0 to 1.1 of the lock detector, as new logic between existing nets of the
// 1.0 database; eco/delta/bindings.py names the net or pins behind each port
module dem_lock_delta (
  // detector, on its own clock leaf
  input  logic        detector_clk,
  input  logic        evaluate_n,
  input  logic        valid_n,
  input  logic [10:0] error_value_n,
  input  logic [10:0] amplitude_value_n,
  input  logic        locked_held_n,
  input  logic [9:0]  timer_held_n,
  input  logic [5:0]  timing_d,
  output logic [5:1]  timing_upper_d,
  output logic        timing_low,
  output logic        locked_next,
  output logic [9:0]  timer_next,
  output logic        retry_next,

  // context pipeline, on its own clock leaf
  input  logic        pipeline_clk,
  input  logic        phase_n,
  input  logic        build_first_n,
  input  logic        build_second_n,
  input  logic [21:0] book_high_read,
  input  logic [6:0]  lock_count_n,
  input  logic        locked_read_n,
  input  logic [3:0]  lock_line_n,
  input  logic [28:0] loop_position_n,
  input  logic [15:0] loop_rate_n,
  input  logic        retry_n,
  input  logic [7:0]  book_write_old,
  input  logic [28:0] timing_write_old,
  input  logic [15:0] probe_phase_old,
  output logic [21:0] book_write,
  output logic [28:0] timing_write,
  output logic [15:0] probe_phase,

  // loop filter inputs
  input  logic [3:0]  integral_field,
  output logic        proportional_on,
  output logic [3:0]  integral_shift
);

  // every input on a net of the 1.0 database passes one buffer, so that the net gains a single load and
  // the repair may buffer the new logic behind it
  logic evaluate_n_in;
  logic valid_n_in;
  logic [10:0] error_value_n_in;
  logic [10:0] amplitude_value_n_in;
  logic locked_held_n_in;
  logic [9:0] timer_held_n_in;
  logic [5:0] timing_d_in;
  logic phase_n_in;
  logic build_first_n_in;
  logic build_second_n_in;
  logic [6:0] lock_count_n_in;
  logic locked_read_n_in;
  logic [3:0] lock_line_n_in;
  logic [28:0] loop_position_n_in;
  logic [15:0] loop_rate_n_in;
  logic retry_n_in;
  logic [7:0] book_write_old_in;
  logic [28:0] timing_write_old_in;
  logic [15:0] probe_phase_old_in;
  logic [3:0] integral_field_in;
  dem_delta_input #(1) u_evaluate_n (.value(evaluate_n), .buffered(evaluate_n_in));
  dem_delta_input #(1) u_valid_n (.value(valid_n), .buffered(valid_n_in));
  dem_delta_input #(11) u_error_value_n (.value(error_value_n), .buffered(error_value_n_in));
  dem_delta_input #(11) u_amplitude_value_n (.value(amplitude_value_n), .buffered(amplitude_value_n_in));
  dem_delta_input #(1) u_locked_held_n (.value(locked_held_n), .buffered(locked_held_n_in));
  dem_delta_input #(10) u_timer_held_n (.value(timer_held_n), .buffered(timer_held_n_in));
  dem_delta_input #(6) u_timing_d (.value(timing_d), .buffered(timing_d_in));
  dem_delta_input #(1) u_phase_n (.value(phase_n), .buffered(phase_n_in));
  dem_delta_input #(1) u_build_first_n (.value(build_first_n), .buffered(build_first_n_in));
  dem_delta_input #(1) u_build_second_n (.value(build_second_n), .buffered(build_second_n_in));
  dem_delta_input #(7) u_lock_count_n (.value(lock_count_n), .buffered(lock_count_n_in));
  dem_delta_input #(1) u_locked_read_n (.value(locked_read_n), .buffered(locked_read_n_in));
  dem_delta_input #(4) u_lock_line_n (.value(lock_line_n), .buffered(lock_line_n_in));
  dem_delta_input #(29) u_loop_position_n (.value(loop_position_n), .buffered(loop_position_n_in));
  dem_delta_input #(16) u_loop_rate_n (.value(loop_rate_n), .buffered(loop_rate_n_in));
  dem_delta_input #(1) u_retry_n (.value(retry_n), .buffered(retry_n_in));
  dem_delta_input #(8) u_book_write_old (.value(book_write_old), .buffered(book_write_old_in));
  dem_delta_input #(29) u_timing_write_old (.value(timing_write_old), .buffered(timing_write_old_in));
  dem_delta_input #(16) u_probe_phase_old (.value(probe_phase_old), .buffered(probe_phase_old_in));
  dem_delta_input #(4) u_integral_field (.value(integral_field), .buffered(integral_field_in));

  // flip-flops of the 1.0 database drive their QN pins, so those inputs arrive inverted
  logic evaluate;
  logic valid;
  logic [10:0] error_value;
  logic [10:0] amplitude_value;
  logic locked_held;
  logic [9:0] timer_held;
  logic phase;
  logic build_first;
  logic build_second;
  logic [6:0] lock_count;
  logic locked_read;
  logic [3:0] lock_line;
  logic [28:0] loop_position;
  logic [15:0] loop_rate;
  logic retry;
  assign evaluate = ~evaluate_n_in;
  assign valid = ~valid_n_in;
  assign error_value = ~error_value_n_in;
  assign amplitude_value = ~amplitude_value_n_in;
  assign locked_held = ~locked_held_n_in;
  assign timer_held = ~timer_held_n_in;
  assign phase = ~phase_n_in;
  assign build_first = ~build_first_n_in;
  assign build_second = ~build_second_n_in;
  assign lock_count = ~lock_count_n_in;
  assign locked_read = ~locked_read_n_in;
  assign lock_line = ~lock_line_n_in;
  assign loop_position = ~loop_position_n_in;
  assign loop_rate = ~loop_rate_n_in;
  assign retry = ~retry_n_in;

  localparam logic [6:0] TRACK_COUNT_MAX = 7'd127;
  localparam logic [6:0] TRACK_PASS_STEP = 7'd3;
  localparam logic [6:0] TRACK_FAIL_STEP = 7'd5;
  localparam logic [6:0] TRACK_HOLD = 7'd96;
  localparam logic [9:0] LOCK_TIMER_LIMIT = 10'd768;
  localparam logic [6:0] LOCK_COUNT_MAX = 7'd127;
  localparam logic [28:0] NOMINAL_STEP = 29'd2097152;
  localparam logic [3:0] TRACK_NARROWING = 4'd2;

  // detector: track count and the new flag and timer
  logic [6:0]  track_held;
  logic [6:0]  new_track_count;
  logic [6:0]  track_next;
  logic [11:0] error;
  logic [11:0] amplitude;
  logic [11:0] error_magnitude;
  logic        passed_wide;
  logic [6:0]  track_count;

  assign error = 12'($signed(error_value));
  assign amplitude = 12'($signed(amplitude_value));
  assign error_magnitude = error[11] ? -error : error;
  assign passed_wide = valid && ($signed({{3{amplitude[11]}}, amplitude}) > $signed({2'b0, error_magnitude, 1'b0}));

  always_ff @(posedge detector_clk) begin
    if (evaluate) begin
      track_held <= track_count;
    end
    new_track_count <= track_next;
  end

  always_comb begin
    if (passed_wide) begin
      track_next = (track_held > TRACK_COUNT_MAX - TRACK_PASS_STEP) ? TRACK_COUNT_MAX : track_held + TRACK_PASS_STEP;
    end else begin
      track_next = (track_held < TRACK_FAIL_STEP) ? 7'd0 : track_held - TRACK_FAIL_STEP;
    end
    if (track_next == TRACK_COUNT_MAX) begin
      locked_next = 1'b1;
    end else if (track_next == 7'd0) begin
      locked_next = 1'b0;
    end else begin
      locked_next = locked_held;
    end
    timer_next = (locked_held && track_held >= TRACK_HOLD) ? 10'd0 : timer_held + 10'd1;
  end

  assign retry_next = timer_next == LOCK_TIMER_LIMIT;

  // timing error to the loops: the flip-flops' inputs already hold 0 for an invalid symbol
  logic [5:0] timing_used;

  assign timing_used = locked_held ? 6'(($signed({timing_d_in[5], timing_d_in}) + 7'sd2) >>> 2) : timing_d_in;
  assign timing_upper_d = timing_used[5:1];

  always_ff @(posedge detector_clk) begin
    timing_low <= timing_used[0];
  end

  // context pipeline: read of the upper bits of macro 6, 0 in a built context
  logic [21:0] book_high;
  logic [13:0] shadow_low;
  logic [14:0] shadow_high;
  logic [29:0] shadow_line;
  logic        built_held;
  logic        shadow_follows;
  logic [28:0] shadow_held;
  logic [28:0] shadow_next;
  logic [14:0] shadow_high_next;
  logic [6:0]  track_count_next;

  assign book_high = (phase ? build_first : build_second) ? 22'd0 : book_high_read;

  always_ff @(posedge pipeline_clk) begin
    if (phase) begin
      shadow_low <= book_high[21:8];
      built_held <= build_first;
      shadow_line <= {lock_count == LOCK_COUNT_MAX || built_held, shadow_high, shadow_low};
      shadow_follows <= shadow_line[29];
      shadow_held <= shadow_line[28:0];
    end else begin
      track_count <= book_high[6:0];
      shadow_high <= book_high[21:7];
      shadow_high_next <= shadow_next[28:14];
      track_count_next <= new_track_count;
    end
  end

  assign shadow_next = shadow_follows ? loop_position : shadow_held + NOMINAL_STEP + 29'($signed(loop_rate));

  // writes: macro 6 bits [45:24] of both words, macro 4 bits [28:0] of word 0, and the probe
  assign book_write = phase ? {shadow_high_next, track_count_next} : {shadow_next[13:0], book_write_old_in[7:0]};
  assign timing_write = (retry && !phase) ? shadow_next : timing_write_old_in;
  assign probe_phase = retry ? shadow_next[19:4] : probe_phase_old_in;

  // loop filter: proportional path and integral shift of a locked channel
  assign proportional_on = lock_line[0] || lock_line[3];

  always_ff @(posedge pipeline_clk) begin
    if (phase) begin
      if (!locked_read) begin
        integral_shift <= integral_field_in;
      end else if (integral_field_in < 4'd15 - TRACK_NARROWING) begin
        integral_shift <= integral_field_in + TRACK_NARROWING;
      end else begin
        integral_shift <= 4'd15;
      end
    end
  end

endmodule
