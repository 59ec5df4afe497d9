`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_expected.svh"

  logic clk_core = 0;
  logic clk_smp = 0;
  logic clk_out = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 1;
  logic rst_smp_n = 1;
  logic rst_out_n = 1;
  logic rst_cfg_n = 1;

  logic smp_valid = 0;
  logic [3:0] smp_channel = 0;
  logic [31:0] smp_data = 0;
  logic out_valid;
  logic [7:0] out_data;
  logic [3:0] out_channel;
  logic out_gap;
  logic out_ready = 0;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  dem dut (.*);

  // all four clock pins at the 100 MHz shift rate, as one group from the tester
  initial begin
    forever begin
      #5.0;
      clk_core = ~clk_core;
      clk_smp = clk_core;
      clk_out = clk_core;
      clk_cfg = clk_core;
    end
  end

  // flush pattern 0011 with a marker of five ones, which the pattern never holds
  localparam int marker_start = 16;
  localparam int marker_length = 5;
  function automatic logic stimulus(input int cycle);
    if (cycle >= marker_start && cycle < marker_start + marker_length) begin
      return 1'b1;
    end
    return cycle % 4 >= 2;
  endfunction

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < 8; chain++) begin
      result = expected_length(chain) > result ? expected_length(chain) : result;
    end
    return result;
  endfunction

  // scan_out is sampled just before the edge at which scan_in changes, so that a chain of n
  // flip-flops gives back at cycle t what went in at cycle t - n
  localparam int slack_cycles = 64;
  localparam int capacity = 8192;
  int cycles;
  logic seen [8][capacity];

  initial begin
    cycles = longest() + marker_start + marker_length + slack_cycles;
    if (cycles > capacity) begin
      $display("RESULT FAIL scan_shift: a chain of %0d flip-flops is beyond this testbench", longest());
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < 8; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus(cycle);
      end
    end
    judge();
    $finish;
  end

  // the marker's first bit at the output gives the length, its value the polarity; every
  // bit after the chain has filled must then follow
  task automatic judge();
    int failures = 0;
    int total = 0;
    string lengths = "";
    string inverting = "";
    for (int chain = 0; chain < 8; chain++) begin
      int length = -1;
      logic inverted = 1'bx;
      int mismatches = 0;
      string polarity;
      string wanted;
      for (int cycle = marker_start; cycle + marker_length <= cycles; cycle++) begin
        logic first = seen[chain][cycle];
        logic run = 1'b1;
        for (int offset = 1; offset < marker_length; offset++) begin
          run &= seen[chain][cycle + offset] === first;
        end
        if (run && !$isunknown(first)) begin
          length = cycle - marker_start;
          inverted = !first;
          break;
        end
      end
      if (length < 0) begin
        $display("chain %0d: marker not seen in %0d cycles", chain, cycles);
        failures++;
        continue;
      end
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (stimulus(cycle - length) ^ inverted)) begin
          mismatches++;
        end
      end
      polarity = "true";
      if (inverted) begin
        polarity = "inverted";
        inverting = {inverting, $sformatf(" %0d", chain)};
      end
      wanted = "true";
      if (expected_inverted(chain)) begin
        wanted = "inverted";
      end
      $display("chain %0d: %0d flip-flops, %s, %0d bits differ after the fill (stitched: %0d, %s)",
        chain, length, polarity, mismatches, expected_length(chain), wanted);
      if (length != expected_length(chain) || inverted != expected_inverted(chain) || mismatches != 0) begin
        failures++;
      end
      total += length;
      lengths = {lengths, $sformatf(" %0d", length)};
    end
    if (failures == 0) begin
      $display("RESULT PASS scan_shift: 8 chains shift %0d flip-flops as stitched, lengths%s, inverting on chains%s",
        total, lengths, inverting);
    end else begin
      $display("RESULT FAIL scan_shift: %0d of 8 chains differ from the stitched netlist (lengths seen%s)", failures, lengths);
    end
  endtask

endmodule
