module bfp_row_input (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  // row stream
  input  logic [511:0] s_tdata,
  input  logic [63:0]  s_tkeep,
  input  logic         s_tuser,
  input  logic         s_tvalid,
  output logic         s_tready,

  // dispatcher
  input  logic         accept_enable,
  input  logic         hold_load,
  input  logic         hold_done_next,
  output logic         entry_valid,
  output logic [3:0]   entry_lanes,
  output logic         entry_control,
  output logic [3:0]   entry_opcode,
  output logic [3:0]   hold_opcode,
  output logic [511:0] hold_data
);

  logic accept;

  assign accept = s_tvalid & s_tready;

  // a lane counts only with all 16 keep bits set
  logic [3:0] keep_lanes;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign keep_lanes[lane] = &s_tkeep[16*lane +: 16];
  end

  // entry register, written from the pins
  logic         entry_valid_next;
  logic [511:0] entry_data;
  logic         entry_clk;

  assign entry_valid_next = accept | (entry_valid & ~hold_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  bfp_clock_gate entry_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= s_tdata;
    entry_lanes <= keep_lanes & {4{~s_tuser}};
    entry_control <= s_tuser;
  end

  assign entry_opcode = entry_data[3:0];

  // holding register, read by the dispatcher's lane multiplexer
  logic         hold_clk;
  logic [511:0] hold_data_n;

  bfp_clock_gate hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (hold_clk)
  );

  // the complement is stored so that the entry flops' inverted outputs feed it directly
  always_ff @(posedge hold_clk) begin
    hold_data_n <= ~entry_data;
  end

  assign hold_data = ~hold_data_n;

  assign hold_opcode = hold_data[3:0];

  // ready when the entry register is free at the next edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= accept_enable & (~entry_valid_next | hold_done_next);
    end
  end

  no_accept_in_reset: assert property (@(posedge clk) ((s_tvalid & s_tready) !== 1'b1) || (rst_n === 1'b1));

endmodule
