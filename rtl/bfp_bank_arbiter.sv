module bfp_bank_arbiter
  import bfp_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic [DEPTH-1:0]                       request,
  input  logic [DEPTH-1:0][DEPTH-1:0]            older,
  input  logic [DEPTH-1:0]                       build,
  input  logic [DEPTH-1:0][WORD_ADDR_BITS-1:0]   word,
  input  logic [DEPTH-1:0][BIT_SELECT_BITS-1:0]  bit_index,

  output logic [DEPTH-1:0]                       grant,
  output logic                                   grant_valid,
  output logic                                   grant_build,
  output logic [WORD_ADDR_BITS-1:0]              grant_word,
  output logic [BIT_SELECT_BITS-1:0]             grant_bit
);

  // older[i][j] is set when slot j is older than slot i, so the oldest requester wins
  for (genvar i = 0; i < DEPTH; i++) begin : g_grant
    assign grant[i] = request[i] & ~|(request & older[i]);
  end

  assign grant_valid = |request;

  // one-hot and-or select of the granted slot
  always_comb begin
    grant_build = 1'b0;
    grant_word = '0;
    grant_bit = '0;
    for (int i = 0; i < DEPTH; i++) begin
      grant_build = grant_build | (grant[i] & build[i]);
      grant_word = grant_word | ({WORD_ADDR_BITS{grant[i]}} & word[i]);
      grant_bit = grant_bit | ({BIT_SELECT_BITS{grant[i]}} & bit_index[i]);
    end
  end

endmodule
