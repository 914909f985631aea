module bfp_status
  import bfp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // dispatcher events
  input  logic [7:0]            event_probes,
  input  logic                  event_build,
  input  logic                  event_flush,
  input  logic                  event_mismatch,
  input  logic                  phase_build,

  // status beat
  input  logic                  status_done,
  output logic                  status_pending,
  output logic [COUNT_BITS-1:0] status_batch,
  output logic [COUNT_BITS-1:0] status_probes,
  output logic [COUNT_BITS-1:0] status_builds,
  output logic                  status_phase_build,
  output logic                  status_mismatch
);

  // running counts of the open batch
  logic [COUNT_BITS-1:0] batch_count;
  logic [COUNT_BITS-1:0] probe_count;
  logic [COUNT_BITS-1:0] build_count;
  logic                  mismatch_seen;
  logic [3:0]            probe_step;

  always_comb begin
    probe_step = 4'd0;
    for (int i = 0; i < 8; i++) begin
      probe_step = probe_step + {3'd0, event_probes[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_count <= '0;
      probe_count <= '0;
      build_count <= '0;
      mismatch_seen <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      if (event_flush) begin
        batch_count <= batch_count + 1'b1;
        probe_count <= '0;
        build_count <= '0;
        mismatch_seen <= 1'b0;
      end else begin
        probe_count <= probe_count + {{(COUNT_BITS-4){1'b0}}, probe_step};
        build_count <= build_count + {{(COUNT_BITS-1){1'b0}}, event_build};
        mismatch_seen <= mismatch_seen | event_mismatch;
      end
      status_pending <= event_flush | (status_pending & ~status_done);
    end
  end

  // counts of the ended batch, held until its status beat has left
  logic snapshot_clk;

  bfp_clock_gate snapshot_gate (
    .clk       (clk),
    .enable    (event_flush),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_batch <= batch_count;
    status_probes <= probe_count;
    status_builds <= build_count;
    status_phase_build <= phase_build;
    status_mismatch <= mismatch_seen | event_mismatch;
  end

endmodule
