module bfp_feedthrough #(
  parameter int WIDTH = 520
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // the complement is stored so that the flops' inverted outputs give the data without inverters
  logic [WIDTH-1:0] out_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_n <= '1;
    end else begin
      out_data_n <= ~in_data;
    end
  end

  assign out_data = ~out_data_n;

endmodule
