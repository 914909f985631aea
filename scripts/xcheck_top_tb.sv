`timescale 1ns/1ps
`include "revision.svh"

module xcheck_top_tb;
  import bfp_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int TIMEOUT_CYCLES = 2000;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [511:0] s_row0_tdata;
  logic [63:0]  s_row0_tkeep;
  logic         s_row0_tuser;
  logic         s_row0_tlast;
  logic         s_row0_tvalid;
  logic         s_row0_tready;
  logic [511:0] s_row1_tdata;
  logic [63:0]  s_row1_tkeep;
  logic         s_row1_tuser;
  logic         s_row1_tlast;
  logic         s_row1_tvalid;
  logic         s_row1_tready;
  logic [511:0] m_line_tdata;
  logic [63:0]  m_line_tkeep;
  logic [4:0]   m_line_tuser;
  logic         m_line_tlast;
  logic         m_line_tvalid;
  logic         m_line_tready;
  logic [519:0] ft_in_data;
  logic [519:0] ft_out_data;
  logic         scan_en;
  logic [37:0]  scan_in;
  logic [37:0]  scan_out;

  bfp_top dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #0.5555 fabric_clk = ~fabric_clk;

  int checked;
  int unknown;
  int lines;
  int statuses;
  int first_ready = -1;
  logic checking = 1'b0;

  // control outputs, sampled between edges
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({s_row0_tready, s_row1_tready, m_line_tvalid, m_line_tlast, m_line_tuser, m_line_tkeep})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("xcheck: %0t unknown tready %b %b, tvalid %b, tlast %b, tuser %b, tkeep %h", $time, s_row0_tready,
                   s_row1_tready, m_line_tvalid, m_line_tlast, m_line_tuser, m_line_tkeep);
        end
      end
      if (first_ready < 0 && s_row0_tready === 1'b1 && s_row1_tready === 1'b1) first_ready = checked;
      if (m_line_tvalid === 1'b1 && m_line_tready && m_line_tuser[4] === 1'b0) begin
        lines++;
        $display("xcheck: %0t line of partition %0d after reset, a survivor of an empty filter", $time, m_line_tuser[3:0]);
      end
      if (m_line_tvalid === 1'b1 && m_line_tready && m_line_tuser[4] === 1'b1) begin
        statuses++;
        $display("xcheck: %0t status beat, batch %0d, probes %0d, survivors %0d, lines %0d, build keys %0d, flags %0d",
                 $time, m_line_tdata[63:0], m_line_tdata[127:64], m_line_tdata[191:128], m_line_tdata[255:192],
                 m_line_tdata[319:256], m_line_tdata[383:320]);
        if ($isunknown(m_line_tdata)) $error("xcheck: status beat carries unknown bits");
        if (m_line_tdata[63:0] !== 64'd0) $error("xcheck: first batch after reset is not batch 0");
        if (m_line_tdata[127:64] !== 64'd8) $error("xcheck: status counts %0d probe tuples, not 8", m_line_tdata[127:64]);
        if (m_line_tdata[191:128] !== 64'd0) $error("xcheck: %0d survivors of an empty filter", m_line_tdata[191:128]);
        if (m_line_tdata[255:192] !== 64'd0) $error("xcheck: %0d lines from an empty filter", m_line_tdata[255:192]);
        if (m_line_tdata[383:256] !== '0) $error("xcheck: status words 4 and 5 are not 0");
        if (m_line_tdata[399:384] !== `BFP_RELEASE_REVISION) begin
          $error("xcheck: revision %h, not %h", m_line_tdata[399:384], `BFP_RELEASE_REVISION);
        end
        if (m_line_tdata[511:400] !== '0) $error("xcheck: status words 6 and 7 beyond the revision are not 0");
        if (m_line_tlast !== 1'b1 || m_line_tkeep !== '1) $error("xcheck: status beat without tlast or full tkeep");
      end
    end
  end

  function automatic logic ready_of(int stream);
    return stream == 0 ? s_row0_tready : s_row1_tready;
  endfunction

  // one beat on a stream, from a falling edge until the rising edge that takes it
  task automatic send(int stream, logic user, logic [511:0] data);
    if (stream == 0) begin
      s_row0_tvalid = 1'b1;
      s_row0_tuser = user;
      s_row0_tkeep = '1;
      s_row0_tdata = data;
    end else begin
      s_row1_tvalid = 1'b1;
      s_row1_tuser = user;
      s_row1_tkeep = '1;
      s_row1_tdata = data;
    end
    while (ready_of(stream) !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    if (stream == 0) begin
      s_row0_tvalid = 1'b0;
      s_row0_tdata = 'x;
      s_row0_tkeep = 'x;
      s_row0_tuser = 'x;
    end else begin
      s_row1_tvalid = 1'b0;
      s_row1_tdata = 'x;
      s_row1_tkeep = 'x;
      s_row1_tuser = 'x;
    end
  endtask

  function automatic logic [511:0] probe_beat(int stream);
    logic [511:0] beat;
    for (int lane = 0; lane < 4; lane++) begin
      beat[128*lane +: 64] = {32'h9e37_79b9 ^ 32'(stream), 32'(lane * 7919 + 17)};
      beat[128*lane + 64 +: 64] = 64'(lane);
    end
    return beat;
  endfunction

  // fabric reset, the same minimum length in its own clock
  initial begin
    fabric_rst_n = 1'b0;
    ft_in_data = 'x;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  end

  initial begin
    // The tiles' assertions are held off until their reset is known, since each is disabled by a
    // reset that is unknown until the synchronizers have filled.
    $assertoff(0, dut);

    // no traffic during reset, and data pins unknown while not valid
    core_rst_n = 1'b0;
    s_row0_tvalid = 1'b0;
    s_row1_tvalid = 1'b0;
    {s_row0_tdata, s_row0_tkeep, s_row0_tuser} = 'x;
    {s_row1_tdata, s_row1_tkeep, s_row1_tuser} = 'x;
    s_row0_tlast = 1'b0;
    s_row1_tlast = 1'b0;
    m_line_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $asserton(0, dut);

    // a probe beat waits on each stream from the end of reset, so the first beat taken is a probe
    fork
      begin
        send(0, 1'b0, probe_beat(0));
        send(0, 1'b1, 512'(OP_FLUSH));
      end
      begin
        send(1, 1'b0, probe_beat(1));
        send(1, 1'b1, 512'(OP_FLUSH));
      end
    join

    while ((statuses == 0 || checked < CHECK_CYCLES) && checked < TIMEOUT_CYCLES) @(negedge core_clk);
    $display("xcheck: bfp_top, %0d cycles checked, tready from cycle %0d, %0d lines, %0d status beats, %0d cycles with unknowns",
             checked, first_ready, lines, statuses, unknown);
    if (unknown != 0) $error("xcheck: control outputs unknown in %0d of %0d cycles after reset", unknown, checked);
    if (lines != 0) $error("xcheck: %0d lines from an empty filter", lines);
    if (statuses != 1) $error("xcheck: %0d status beats, not 1", statuses);
    $display("xcheck: end");
    $finish;
  end
endmodule
