module bfp_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  output logic core_port_rst_n,
  output logic core_logic_rst_n,
  output logic fabric_logic_rst_n
);

  // core domain
  bfp_sync core_sync (
    .clk    (core_clk),
    .raw_n  (core_rst_n),
    .sync_n (core_port_rst_n)
  );

  // the logic behind the ports follows the port registers by one cycle
  always_ff @(posedge core_clk) begin
    core_logic_rst_n <= core_port_rst_n;
  end

  // fabric domain
  logic fabric_port_rst_n;

  bfp_sync fabric_sync (
    .clk    (fabric_clk),
    .raw_n  (fabric_rst_n),
    .sync_n (fabric_port_rst_n)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_logic_rst_n <= fabric_port_rst_n;
  end

endmodule
