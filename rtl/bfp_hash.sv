module bfp_hash
  import bfp_pkg::*;
(
  input  logic [KEY_BITS-1:0]                   key,
  output logic [PROBES-1:0][INDEX_BITS-1:0]     index,
  output logic [PARTITION_BITS-1:0]             partition
);

  // each output bit is the parity of the key bits that its row selects
  for (genvar k = 0; k < PROBES; k++) begin : g_filter
    for (genvar r = 0; r < INDEX_BITS; r++) begin : g_bit
      assign index[k][r] = ^(key & bfp_hash_pkg::FILTER_ROWS[k][r]);
    end
  end

  for (genvar r = 0; r < PARTITION_BITS; r++) begin : g_radix
    assign partition[r] = ^(key & bfp_hash_pkg::RADIX_ROWS[r]);
  end

endmodule
