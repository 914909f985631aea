module bfp_top
  import bfp_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // row stream 0
  input  logic [511:0] s_row0_tdata,
  input  logic [63:0]  s_row0_tkeep,
  input  logic         s_row0_tuser,
  input  logic         s_row0_tlast,
  input  logic         s_row0_tvalid,
  output logic         s_row0_tready,

  // row stream 1
  input  logic [511:0] s_row1_tdata,
  input  logic [63:0]  s_row1_tkeep,
  input  logic         s_row1_tuser,
  input  logic         s_row1_tlast,
  input  logic         s_row1_tvalid,
  output logic         s_row1_tready,

  // line output
  output logic [511:0] m_line_tdata,
  output logic [63:0]  m_line_tkeep,
  output logic [4:0]   m_line_tuser,
  output logic         m_line_tlast,
  output logic         m_line_tvalid,
  input  logic         m_line_tready,

  // feedthrough
  input  logic [519:0] ft_in_data,
  output logic [519:0] ft_out_data,

  // scan
  input  logic         scan_en,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  localparam int TILES = 8;
  localparam int COLUMNS = 4;

  // resets
  logic core_port_rst_n;
  logic core_logic_rst_n;
  logic fabric_logic_rst_n;

  bfp_reset_ctrl u_reset_ctrl (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_port_rst_n    (core_port_rst_n),
    .core_logic_rst_n   (core_logic_rst_n),
    .fabric_logic_rst_n (fabric_logic_rst_n)
  );

  // row inputs
  logic [1:0]        entry_valid;
  logic [1:0][3:0]   entry_lanes;
  logic [1:0]        entry_control;
  logic [1:0][3:0]   entry_opcode;
  logic [1:0][3:0]   hold_opcode;
  logic [1:0][511:0] hold_data;
  logic [1:0]        hold_load;
  logic [1:0]        hold_done_next;
  logic              accept_enable;

  bfp_row_input u_row0 (
    .clk            (core_clk),
    .port_rst_n     (core_port_rst_n),
    .rst_n          (core_logic_rst_n),
    .scan_en        (scan_en),
    .s_tdata        (s_row0_tdata),
    .s_tkeep        (s_row0_tkeep),
    .s_tuser        (s_row0_tuser),
    .s_tvalid       (s_row0_tvalid),
    .s_tready       (s_row0_tready),
    .accept_enable  (accept_enable),
    .hold_load      (hold_load[0]),
    .hold_done_next (hold_done_next[0]),
    .entry_valid    (entry_valid[0]),
    .entry_lanes    (entry_lanes[0]),
    .entry_control  (entry_control[0]),
    .entry_opcode   (entry_opcode[0]),
    .hold_opcode    (hold_opcode[0]),
    .hold_data      (hold_data[0])
  );

  bfp_row_input u_row1 (
    .clk            (core_clk),
    .port_rst_n     (core_port_rst_n),
    .rst_n          (core_logic_rst_n),
    .scan_en        (scan_en),
    .s_tdata        (s_row1_tdata),
    .s_tkeep        (s_row1_tkeep),
    .s_tuser        (s_row1_tuser),
    .s_tvalid       (s_row1_tvalid),
    .s_tready       (s_row1_tready),
    .accept_enable  (accept_enable),
    .hold_load      (hold_load[1]),
    .hold_done_next (hold_done_next[1]),
    .entry_valid    (entry_valid[1]),
    .entry_lanes    (entry_lanes[1]),
    .entry_control  (entry_control[1]),
    .entry_opcode   (entry_opcode[1]),
    .hold_opcode    (hold_opcode[1]),
    .hold_data      (hold_data[1])
  );

  // dispatcher
  logic [TILES-1:0]                 send_valid;
  logic [1:0]                       send_kind;
  logic [TILES-1:0][TUPLE_BITS-1:0] send_data;
  logic [TILES-1:0]                 credit_back;
  logic                             status_pending;
  logic [7:0]                       event_probes;
  logic                             event_build;
  logic                             event_flush;
  logic                             event_mismatch;
  logic                             phase_build;

  bfp_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .entry_valid    (entry_valid),
    .entry_lanes    (entry_lanes),
    .entry_control  (entry_control),
    .entry_opcode   (entry_opcode),
    .hold_opcode    (hold_opcode),
    .hold_data      (hold_data),
    .hold_load      (hold_load),
    .hold_done_next (hold_done_next),
    .accept_enable  (accept_enable),
    .send_valid     (send_valid),
    .send_kind      (send_kind),
    .send_data      (send_data),
    .credit_back    (credit_back),
    .status_pending (status_pending),
    .event_probes   (event_probes),
    .event_build    (event_build),
    .event_flush    (event_flush),
    .event_mismatch (event_mismatch),
    .phase_build    (phase_build)
  );

  // tiles with their stages
  logic [TILES-1:0]                 tile_rst_n;
  logic [TILES-1:0]                 tile_in_valid;
  logic [TILES-1:0][1:0]            tile_in_kind;
  logic [TILES-1:0][TUPLE_BITS-1:0] tile_in_data;
  logic [TILES-1:0]                 tile_in_credit;
  logic [TILES-1:0]                 line_valid;
  logic [TILES-1:0][HALF_BITS-1:0]  line_data;
  logic [TILES-1:0][USER_BITS-1:0]  line_user;
  logic [TILES-1:0]                 line_ready;
  logic [TILES-1:0][3:0]            tile_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_stage
    bfp_stage u_stage (
      .clk            (core_clk),
      .rst_n          (core_logic_rst_n),
      .scan_en        (scan_en),
      .send_valid     (send_valid[t]),
      .send_kind      (send_kind),
      .send_data      (send_data[t]),
      .credit_back    (credit_back[t]),
      .tile_rst_n     (tile_rst_n[t]),
      .tile_in_valid  (tile_in_valid[t]),
      .tile_in_kind   (tile_in_kind[t]),
      .tile_in_data   (tile_in_data[t]),
      .tile_in_credit (tile_in_credit[t])
    );
  end

  bfp_tile u_tile0 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[0]),
    .in_valid   (tile_in_valid[0]),
    .in_kind    (tile_in_kind[0]),
    .in_data    (tile_in_data[0]),
    .in_credit  (tile_in_credit[0]),
    .line_valid (line_valid[0]),
    .line_data  (line_data[0]),
    .line_user  (line_user[0]),
    .line_ready (line_ready[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0] & {4{scan_en}}),
    .scan_out   (tile_scan_out[0])
  );

  bfp_tile u_tile1 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[1]),
    .in_valid   (tile_in_valid[1]),
    .in_kind    (tile_in_kind[1]),
    .in_data    (tile_in_data[1]),
    .in_credit  (tile_in_credit[1]),
    .line_valid (line_valid[1]),
    .line_data  (line_data[1]),
    .line_user  (line_user[1]),
    .line_ready (line_ready[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4] & {4{scan_en}}),
    .scan_out   (tile_scan_out[1])
  );

  bfp_tile u_tile2 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[2]),
    .in_valid   (tile_in_valid[2]),
    .in_kind    (tile_in_kind[2]),
    .in_data    (tile_in_data[2]),
    .in_credit  (tile_in_credit[2]),
    .line_valid (line_valid[2]),
    .line_data  (line_data[2]),
    .line_user  (line_user[2]),
    .line_ready (line_ready[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8] & {4{scan_en}}),
    .scan_out   (tile_scan_out[2])
  );

  bfp_tile u_tile3 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[3]),
    .in_valid   (tile_in_valid[3]),
    .in_kind    (tile_in_kind[3]),
    .in_data    (tile_in_data[3]),
    .in_credit  (tile_in_credit[3]),
    .line_valid (line_valid[3]),
    .line_data  (line_data[3]),
    .line_user  (line_user[3]),
    .line_ready (line_ready[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12] & {4{scan_en}}),
    .scan_out   (tile_scan_out[3])
  );

  bfp_tile u_tile4 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[4]),
    .in_valid   (tile_in_valid[4]),
    .in_kind    (tile_in_kind[4]),
    .in_data    (tile_in_data[4]),
    .in_credit  (tile_in_credit[4]),
    .line_valid (line_valid[4]),
    .line_data  (line_data[4]),
    .line_user  (line_user[4]),
    .line_ready (line_ready[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16] & {4{scan_en}}),
    .scan_out   (tile_scan_out[4])
  );

  bfp_tile u_tile5 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[5]),
    .in_valid   (tile_in_valid[5]),
    .in_kind    (tile_in_kind[5]),
    .in_data    (tile_in_data[5]),
    .in_credit  (tile_in_credit[5]),
    .line_valid (line_valid[5]),
    .line_data  (line_data[5]),
    .line_user  (line_user[5]),
    .line_ready (line_ready[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20] & {4{scan_en}}),
    .scan_out   (tile_scan_out[5])
  );

  bfp_tile u_tile6 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[6]),
    .in_valid   (tile_in_valid[6]),
    .in_kind    (tile_in_kind[6]),
    .in_data    (tile_in_data[6]),
    .in_credit  (tile_in_credit[6]),
    .line_valid (line_valid[6]),
    .line_data  (line_data[6]),
    .line_user  (line_user[6]),
    .line_ready (line_ready[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24] & {4{scan_en}}),
    .scan_out   (tile_scan_out[6])
  );

  bfp_tile u_tile7 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n[7]),
    .in_valid   (tile_in_valid[7]),
    .in_kind    (tile_in_kind[7]),
    .in_data    (tile_in_data[7]),
    .in_credit  (tile_in_credit[7]),
    .line_valid (line_valid[7]),
    .line_data  (line_data[7]),
    .line_user  (line_user[7]),
    .line_ready (line_ready[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28] & {4{scan_en}}),
    .scan_out   (tile_scan_out[7])
  );

  // scan outputs
  // Each tile chain enters and leaves through an AND with scan_en, so that in functional mode the
  // paths between the south pins and the chain ends inside the tiles are constant, and are timed in
  // shift mode alone.
  // The top's own chains are stitched after placement.
  assign scan_out[31:0] = tile_scan_out & {32{scan_en}};
  assign scan_out[37:32] = '0;

  // line merge: a node per column, then a registered chain eastward
  logic [COLUMNS-1:0]                column_valid;
  logic [COLUMNS-1:0][HALF_BITS-1:0] column_data;
  logic [COLUMNS-1:0][USER_BITS-1:0] column_user;
  logic [COLUMNS-1:0]                column_ready;
  logic [COLUMNS:0]                  release_chain;
  logic [COLUMNS:0]                  chain_valid;
  logic [COLUMNS:0][HALF_BITS-1:0]   chain_data;
  logic [COLUMNS:0][USER_BITS-1:0]   chain_user;
  logic [COLUMNS:0]                  chain_ready;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    bfp_merge_node u_node (
      .clk         (core_clk),
      .rst_n       (core_logic_rst_n),
      .release_in  (release_chain[c+1]),
      .release_out (release_chain[c]),
      .north_valid (line_valid[c]),
      .north_data  (line_data[c]),
      .north_user  (line_user[c]),
      .north_ready (line_ready[c]),
      .south_valid (line_valid[c+COLUMNS]),
      .south_data  (line_data[c+COLUMNS]),
      .south_user  (line_user[c+COLUMNS]),
      .south_ready (line_ready[c+COLUMNS]),
      .out_valid   (column_valid[c]),
      .out_data    (column_data[c]),
      .out_user    (column_user[c]),
      .out_ready   (column_ready[c])
    );
  end

  // Column 0 has a chain node of its own with nothing to its west, so that the stream of column 1's
  // node comes from a register and no path runs from one column's tiles to the next column's ready.
  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;
  assign chain_user[0] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_chain
    bfp_merge_chain u_chain (
      .clk           (core_clk),
      .rst_n         (core_logic_rst_n),
      .scan_en       (scan_en),
      .through_valid (chain_valid[c]),
      .through_data  (chain_data[c]),
      .through_user  (chain_user[c]),
      .through_ready (chain_ready[c]),
      .column_valid  (column_valid[c]),
      .column_data   (column_data[c]),
      .column_user   (column_user[c]),
      .column_ready  (column_ready[c]),
      .out_valid     (chain_valid[c+1]),
      .out_data      (chain_data[c+1]),
      .out_user      (chain_user[c+1]),
      .out_ready     (chain_ready[c+1])
    );
  end

  // status counts
  logic [COUNT_BITS-1:0] status_batch;
  logic [COUNT_BITS-1:0] status_probes;
  logic [COUNT_BITS-1:0] status_builds;
  logic                  status_phase_build;
  logic                  status_start_build;
  logic                  status_mismatch;
  logic                  status_done;

  bfp_status u_status (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .scan_en            (scan_en),
    .event_probes       (event_probes),
    .event_build        (event_build),
    .event_flush        (event_flush),
    .event_mismatch     (event_mismatch),
    .phase_build        (phase_build),
    .status_done        (status_done),
    .status_pending     (status_pending),
    .status_batch       (status_batch),
    .status_probes      (status_probes),
    .status_builds      (status_builds),
    .status_phase_build (status_phase_build),
    .status_start_build (status_start_build),
    .status_mismatch    (status_mismatch)
  );

  // output assembler at the east edge
  assign release_chain[COLUMNS] = status_done;

  bfp_output u_output (
    .clk                (core_clk),
    .port_rst_n         (core_port_rst_n),
    .rst_n              (core_logic_rst_n),
    .scan_en            (scan_en),
    .in_valid           (chain_valid[COLUMNS]),
    .in_data            (chain_data[COLUMNS]),
    .in_user            (chain_user[COLUMNS]),
    .in_ready           (chain_ready[COLUMNS]),
    .status_pending     (status_pending),
    .status_batch       (status_batch),
    .status_probes      (status_probes),
    .status_builds      (status_builds),
    .status_phase_build (status_phase_build),
    .status_start_build (status_start_build),
    .status_mismatch    (status_mismatch),
    .status_done        (status_done),
    .m_line_tdata       (m_line_tdata),
    .m_line_tkeep       (m_line_tkeep),
    .m_line_tuser       (m_line_tuser),
    .m_line_tlast       (m_line_tlast),
    .m_line_tvalid      (m_line_tvalid),
    .m_line_tready      (m_line_tready)
  );

  // feedthrough, one stage at each edge
  logic [519:0] ft_middle;

  bfp_feedthrough u_feedthrough_west (
    .clk      (fabric_clk),
    .rst_n    (fabric_logic_rst_n),
    .in_data  (ft_in_data),
    .out_data (ft_middle)
  );

  bfp_feedthrough u_feedthrough_east (
    .clk      (fabric_clk),
    .rst_n    (fabric_logic_rst_n),
    .in_data  (ft_middle),
    .out_data (ft_out_data)
  );

endmodule
