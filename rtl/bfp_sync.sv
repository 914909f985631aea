module bfp_sync (
  input  logic clk,
  input  logic raw_n,
  output logic sync_n
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= raw_n;
    sync_n <= stage1;
  end

endmodule
