module bfp_stage
  import bfp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from the dispatcher
  input  logic                  send_valid,
  input  logic [1:0]            send_kind,
  input  logic [TUPLE_BITS-1:0] send_data,
  output logic                  credit_back,

  // to the tile
  output logic                  tile_rst_n,
  output logic                  tile_in_valid,
  output logic [1:0]            tile_in_kind,
  output logic [TUPLE_BITS-1:0] tile_in_data,
  input  logic                  tile_in_credit
);

  // tile reset, registered beside the tile
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // valid and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_in_valid <= 1'b0;
      credit_back <= 1'b0;
    end else begin
      tile_in_valid <= send_valid;
      credit_back <= tile_in_credit;
    end
  end

  // payload, loaded only with a valid word
  logic                  payload_clk;
  logic [TUPLE_BITS-1:0] tile_in_data_n;

  bfp_clock_gate payload_gate (
    .clk       (clk),
    .enable    (send_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (payload_clk)
  );

  // the complement is stored so that the flops' inverted outputs drive the tile pins without inverters
  always_ff @(posedge payload_clk) begin
    tile_in_kind <= send_kind;
    tile_in_data_n <= ~send_data;
  end

  assign tile_in_data = ~tile_in_data_n;

endmodule
