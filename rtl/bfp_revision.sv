module bfp_revision
  import bfp_revision_pkg::*;
(
  output logic [15:0] revision
);

  for (genvar index = 0; index < 16; index++) begin : g_bit
    bfp_tie_pair #(
      .VALUE (REVISION[index])
    ) pair (
      .value (revision[index])
    );
  end

endmodule
