module bfp_merge_chain
  import bfp_pkg::*;
(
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

  logic locked;
  logic lock_column;
  logic prefer_column;

  // skid register on the through input
  // The ready that goes west is a register, so that no path from the west column returns to it.
  logic                 skid_valid;
  logic [HALF_BITS-1:0] skid_data;
  logic [USER_BITS-1:0] skid_user;
  logic                 west_valid;
  logic [HALF_BITS-1:0] west_data;
  logic [USER_BITS-1:0] west_user;

  assign through_ready = ~skid_valid;
  assign west_valid = skid_valid | through_valid;
  assign west_data = skid_valid ? skid_data : through_data;
  assign west_user = skid_valid ? skid_user : through_user;

  // arbitration
  logic                 out_free;
  logic                 pick_column;
  logic                 in_valid;
  logic [HALF_BITS-1:0] in_data;
  logic [USER_BITS-1:0] in_user;
  logic                 take;
  logic                 west_take;
  logic                 skid_load;

  assign out_free = ~out_valid | out_ready;
  assign pick_column = locked ? lock_column : (column_valid & (~west_valid | prefer_column));
  assign in_valid = pick_column ? column_valid : west_valid;
  assign in_data = pick_column ? column_data : west_data;
  assign in_user = pick_column ? column_user : west_user;
  assign column_ready = out_free & pick_column;
  assign take = in_valid & out_free;
  assign west_take = take & ~pick_column;
  assign skid_load = through_valid & ~skid_valid & ~west_take;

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
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~west_take);
    end
  end

  logic skid_clk;

  bfp_clock_gate skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= through_data;
    skid_user <= through_user;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= in_valid;
    end
  end

  logic out_clk;

  bfp_clock_gate out_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= in_data;
    out_user <= in_user;
  end

endmodule
