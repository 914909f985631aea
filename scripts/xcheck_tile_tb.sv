`timescale 1ns/1ps
module xcheck_tile_tb;
  import bfp_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;

  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [1:0]   in_kind;
  logic [127:0] in_data;
  logic         in_credit;
  logic         line_valid;
  logic [255:0] line_data;
  logic [7:0]   line_user;
  logic         line_ready;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  bfp_tile dut (.*);

  always #0.5 core_clk = ~core_clk;

  int credits;
  int lines;
  int markers;
  int unknown;
  int checked;
  logic checking = 1'b0;
  logic [63:0] probe_key;

  // control outputs, sampled between edges
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({in_credit, line_valid, line_user})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("xcheck: %0t unknown in_credit %b line_valid %b line_user %b", $time, in_credit, line_valid, line_user);
        end
      end
      if (in_credit === 1'b1) credits++;
      if (line_valid === 1'b1 && line_ready && line_user[7] === 1'b0) begin
        lines++;
        $display("xcheck: %0t line of partition %0d after reset, a survivor of an empty filter", $time, line_user[3:0]);
      end
      if (line_valid === 1'b1 && line_ready && line_user[7] === 1'b1) begin
        markers++;
        $display("xcheck: %0t end marker, survivors %0d, probes %0d", $time, line_data[31:0], line_data[63:32]);
        if ($isunknown(line_data)) $error("xcheck: end marker carries unknown bits");
        if (line_data[31:0] !== 32'd0) $error("xcheck: %0d survivors in the first batch after reset", line_data[31:0]);
        if (line_data[63:32] !== 32'd1) $error("xcheck: end marker counts %0d probes, not 1", line_data[63:32]);
      end
    end
  end

  initial begin
    // no traffic during reset, and data pins unknown while not valid
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_kind = 'x;
    in_data = 'x;
    line_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    probe_key = 64'h5a3c_96e1_0f2d_b487;

    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // the first beat that the top may send: a probe, right behind the first credit
    while (credits == 0) @(negedge core_clk);
    in_valid = 1'b1;
    in_kind = 2'b01;
    in_data = {64'h0123_4567_89ab_cdef, probe_key};
    @(negedge core_clk);
    in_kind = 2'b10;
    in_data = {124'd0, OP_FLUSH};
    @(negedge core_clk);
    in_valid = 1'b0;
    in_kind = 'x;
    in_data = 'x;

    repeat (CHECK_CYCLES) @(negedge core_clk);
    $display("xcheck: bfp_tile, %0d cycles checked, %0d credits, %0d lines, %0d markers, %0d cycles with unknowns",
             checked, credits, lines, markers, unknown);
    if (unknown != 0) $error("xcheck: control outputs unknown in %0d of %0d cycles after reset", unknown, checked);
    if (credits != QUEUE_DEPTH + 2) $error("xcheck: %0d credits, not %0d", credits, QUEUE_DEPTH + 2);
    if (lines != 0) $error("xcheck: %0d lines from an empty filter", lines);
    if (markers != 1) $error("xcheck: %0d end markers, not 1", markers);
    $display("xcheck: end");
    $finish;
  end
endmodule
