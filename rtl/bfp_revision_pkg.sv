package bfp_revision_pkg;

  // major in [15:8], minor in [7:0]
  localparam logic [15:0] REVISION = 16'h0200;

endpackage
