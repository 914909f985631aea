module bfp_bloom_bank
  import bfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        grant_valid,
  input  logic                        grant_build,
  input  logic [WORD_ADDR_BITS-1:0]   grant_word,
  input  logic [BIT_SELECT_BITS-1:0]  grant_bit,

  input  logic                        clear_active,
  input  logic [WORD_ADDR_BITS-1:0]   clear_word,

  output logic                        write_back,
  output logic                        result
);

  logic [WORD_ADDR_BITS-1:0]  word_hold;
  logic [BIT_SELECT_BITS-1:0] bit_hold;
  logic                       enable;
  logic                       write;
  logic [WORD_ADDR_BITS-1:0]  address;
  logic [WORD_BITS-1:0]       write_data;
  logic [WORD_BITS-1:0]       read_data;
  logic [WORD_BITS-1:0]       bit_mask;

  // a build grant writes its word back in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back <= 1'b0;
    end else begin
      write_back <= grant_valid & grant_build;
    end
  end

  // used only in the cycle after a grant
  always_ff @(posedge clk) begin
    word_hold <= grant_word;
    bit_hold <= grant_bit;
  end

  // macro pins: the arbiter drives no word in the write-back and clear cycles
  assign enable = grant_valid | write_back | clear_active;
  assign write = write_back | clear_active;
  assign address = grant_word
                 | ({WORD_ADDR_BITS{write_back}} & word_hold)
                 | ({WORD_ADDR_BITS{clear_active}} & clear_word);

  // read-modify-write, zero while clearing
  always_comb begin
    bit_mask = '0;
    bit_mask[bit_hold] = 1'b1;
  end

  assign write_data = {WORD_BITS{write_back}} & (read_data | bit_mask);
  assign result = read_data[bit_hold];

  bfp_bank_ram ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // The assertions judge the state only once the reset has been seen low: from a random start the
  // reset can read high before the first reset reaches this module.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  clear_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(clear_active && (grant_valid || write_back)));

endmodule
