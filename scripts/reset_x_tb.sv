`timescale 1ns / 1ps

module reset_x_tb;

  logic clk_core = 0;
  logic clk_smp = 0;
  logic clk_out = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_smp_n = 0;
  logic rst_out_n = 0;
  logic rst_cfg_n = 0;

  logic smp_valid = 0;
  logic [3:0] smp_channel = 0;
  logic [31:0] smp_data = 0;
  logic out_valid;
  logic [7:0] out_data;
  logic [3:0] out_channel;
  logic out_gap;
  logic out_ready = 1;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  dem dut (.*);

  // clk_smp rises with every second clk_core edge, in the same time step
  initial begin
    forever begin
      #0.588;
      clk_core = ~clk_core;
      if (clk_core) begin
        clk_smp = ~clk_smp;
      end
    end
  end

  initial begin
    #1.3;
    forever #2.5 clk_out = ~clk_out;
  end

  initial begin
    #3.7;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  // x counts by output
  localparam int outputs = 6;
  string names [outputs] = '{"out_valid", "out_gap", "out_channel", "out_data", "cfg_ack", "scan_out"};
  int unknown [outputs];
  real first_seen [outputs];
  int samples = 0;
  bit checking = 0;
  string phase = "all resets";

  task automatic note(input int index, input logic known);
    if (!known) begin
      if (unknown[index] == 0) begin
        first_seen[index] = $realtime;
        $display("x on %s at %0.1f ns (%s)", names[index], $realtime, phase);
      end
      unknown[index]++;
    end
  endtask

  // out_channel and out_data count only while no byte is on offer
  always @(negedge clk_out) begin
    if (checking) begin
      samples++;
      note(0, !$isunknown(out_valid));
      note(1, !$isunknown(out_gap));
      if (out_valid !== 1'b1) begin
        note(2, !$isunknown(out_channel));
        note(3, !$isunknown(out_data));
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      samples++;
      note(4, !$isunknown(cfg_ack));
      note(5, !$isunknown(scan_out));
    end
  end

  // each reset is held for 10 cycles of clk_cfg, the slowest clock, against the 8 required
  localparam real hold_ns = 100.0;
  localparam real run_ns = 200.0;

  task automatic pulse(input int domain);
    string reset_names [4] = '{"rst_core_n", "rst_smp_n", "rst_out_n", "rst_cfg_n"};
    phase = {reset_names[domain], " alone"};
    case (domain)
      0: rst_core_n = 0;
      1: rst_smp_n = 0;
      2: rst_out_n = 0;
      default: rst_cfg_n = 0;
    endcase
    #(hold_ns);
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_out_n = 1;
    rst_cfg_n = 1;
    phase = {"after ", reset_names[domain]};
    #(run_ns);
  endtask

  initial begin
    int failures;
    string line;

    // every domain in reset from time zero, checked once held for 8 clk_cfg cycles
    #80.0;
    checking = 1;
    #(hold_ns - 80.0);
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_out_n = 1;
    rst_cfg_n = 1;
    phase = "after all resets";
    #(run_ns);

    for (int domain = 0; domain < 4; domain++) begin
      pulse(domain);
    end

    failures = 0;
    line = "";
    for (int index = 0; index < outputs; index++) begin
      if (unknown[index] != 0) begin
        failures += unknown[index];
        line = {line, $sformatf(" %s:%0d from %0.1f ns", names[index], unknown[index], first_seen[index])};
      end
    end
    if (failures == 0) begin
      $display("RESULT PASS reset_x: no x on the control outputs in %0d samples over %0.0f ns", samples, $realtime);
    end else begin
      $display("RESULT FAIL reset_x: %0d x values in %0d samples (%s)", failures, samples, line.substr(1, line.len() - 1));
    end
    $finish;
  end

endmodule
