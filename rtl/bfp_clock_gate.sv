module bfp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gated_clk
);

  // open during reset so that every gated register sees the reset edges
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
