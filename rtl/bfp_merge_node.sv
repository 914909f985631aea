module bfp_merge_node
  import bfp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // release after the status beat, passed on westward
  input  logic                 release_in,
  output logic                 release_out,

  // north tile
  input  logic                 north_valid,
  input  logic [HALF_BITS-1:0] north_data,
  input  logic [USER_BITS-1:0] north_user,
  output logic                 north_ready,

  // south tile
  input  logic                 south_valid,
  input  logic [HALF_BITS-1:0] south_data,
  input  logic [USER_BITS-1:0] south_user,
  output logic                 south_ready,

  // column stream
  output logic                 out_valid,
  output logic [HALF_BITS-1:0] out_data,
  output logic [USER_BITS-1:0] out_user,
  input  logic                 out_ready
);

  logic locked;
  logic lock_south;
  logic prefer_south;
  logic north_blocked;
  logic south_blocked;
  logic release_pulse;

  // a tile whose end marker has passed waits for the release
  logic north_eligible;
  logic south_eligible;
  logic pick_south;

  assign north_eligible = north_valid & ~north_blocked;
  assign south_eligible = south_valid & ~south_blocked;
  assign pick_south = locked ? lock_south : (south_eligible & (~north_eligible | prefer_south));

  assign out_valid = pick_south ? south_eligible : north_eligible;
  assign out_data = pick_south ? south_data : north_data;
  assign out_user = pick_south ? south_user : north_user;
  assign north_ready = out_ready & ~pick_south & ~north_blocked;
  assign south_ready = out_ready & pick_south & ~south_blocked;

  // the two halves of a line stay together
  logic transfer;
  logic marker;
  logic first_half;

  assign transfer = out_valid & out_ready;
  assign marker = out_user[USER_END_MARKER];
  assign first_half = ~out_user[USER_END_MARKER] & ~out_user[USER_SECOND_HALF];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_south <= 1'b0;
      prefer_south <= 1'b0;
      north_blocked <= 1'b0;
      south_blocked <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= release_in;
      if (transfer) begin
        locked <= first_half;
        lock_south <= pick_south;
        if (!first_half) begin
          prefer_south <= ~pick_south;
        end
      end
      if (release_pulse) begin
        north_blocked <= 1'b0;
        south_blocked <= 1'b0;
      end else if (transfer & marker) begin
        north_blocked <= north_blocked | ~pick_south;
        south_blocked <= south_blocked | pick_south;
      end
    end
  end

  assign release_out = release_pulse;

endmodule
