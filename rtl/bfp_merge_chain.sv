module bfp_merge_chain
  import bfp_pkg::*;
#(
  parameter bit SKID = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // stream from the west
  input  logic                 through_valid,
  input  logic [HALF_BITS-1:0] through_data,
  input  logic [USER_BITS-1:0] through_user,
  output logic                 through_ready,

  // this column's stream
  input  logic                 column_valid,
  input  logic [HALF_BITS-1:0] column_data,
  input  logic [USER_BITS-1:0] column_user,
  output logic                 column_ready,

  // stream to the east
  output logic                 out_valid,
  output logic [HALF_BITS-1:0] out_data,
  output logic [USER_BITS-1:0] out_user,
  input  logic                 out_ready
);

  logic                 locked;
  logic                 lock_column;
  logic                 prefer_column;
  logic                 skid_valid;
  logic [HALF_BITS-1:0] skid_data;
  logic [USER_BITS-1:0] skid_user;

  // output and skid registers
  logic out_free;
  logic space;
  logic take;
  logic out_load;
  logic skid_load;

  assign out_free = ~out_valid | out_ready;

  // with a skid register the ready comes from registers only, which cuts the ready path between columns
  if (SKID) begin : g_skid
    assign space = ~skid_valid;
    assign out_load = out_free & (skid_valid | take);
    assign skid_load = ~out_free & take;
  end else begin : g_direct
    assign space = out_free;
    assign out_load = take;
    assign skid_load = 1'b0;
  end

  // arbitration
  logic                 pick_column;
  logic                 in_valid;
  logic [HALF_BITS-1:0] in_data;
  logic [USER_BITS-1:0] in_user;

  assign pick_column = locked ? lock_column : (column_valid & (~through_valid | prefer_column));
  assign in_valid = pick_column ? column_valid : through_valid;
  assign in_data = pick_column ? column_data : through_data;
  assign in_user = pick_column ? column_user : through_user;
  assign through_ready = space & ~pick_column;
  assign column_ready = space & pick_column;
  assign take = in_valid & space;

  // the two halves of a line stay together
  logic first_half;

  assign first_half = ~in_user[USER_END_MARKER] & ~in_user[USER_SECOND_HALF];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_column <= 1'b0;
      prefer_column <= 1'b0;
    end else if (take) begin
      locked <= first_half;
      lock_column <= pick_column;
      if (!first_half) begin
        prefer_column <= ~pick_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | take;
    end
  end

  logic out_clk;

  bfp_clock_gate out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
    out_user <= skid_valid ? skid_user : in_user;
  end

  if (SKID) begin : g_skid_data
    logic skid_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= (skid_valid & ~out_free) | skid_load;
      end
    end

    bfp_clock_gate skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
      skid_user <= in_user;
    end
  end else begin : g_no_skid_data
    assign skid_valid = 1'b0;
    assign skid_data = '0;
    assign skid_user = '0;
  end

endmodule
