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
  output logic                  status_start_build,
  output logic                  status_mismatch
);

  // events, registered beside the counters
  logic       flush_seen;
  logic       build_seen;
  logic       mismatch_event;
  logic       phase_seen;
  logic [3:0] probe_events;
  logic [3:0] probe_step;

  always_comb begin
    probe_events = 4'd0;
    for (int i = 0; i < 8; i++) begin
      probe_events = probe_events + {3'd0, event_probes[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      build_seen <= 1'b0;
      mismatch_event <= 1'b0;
      phase_seen <= 1'b0;
      probe_step <= '0;
    end else begin
      flush_seen <= event_flush;
      build_seen <= event_build;
      mismatch_event <= event_mismatch;
      phase_seen <= phase_build;
      probe_step <= probe_events;
    end
  end

  // running counts of the open batch
  // Every count has its upper half behind a registered carry. A flush takes the lower halves at once and
  // the upper halves one cycle later, when the last carry of the batch has gone in. No event of either
  // batch coincides with the flush, because a control pair is dispatched alone.
  localparam int HALF_COUNT = COUNT_BITS / 2;

  logic [HALF_COUNT-1:0] batch_low;
  logic [HALF_COUNT-1:0] batch_high;
  logic                  batch_carry;
  logic [HALF_COUNT-1:0] probe_low;
  logic [HALF_COUNT-1:0] probe_high;
  logic                  probe_carry;
  logic [HALF_COUNT-1:0] build_low;
  logic [HALF_COUNT-1:0] build_high;
  logic                  build_carry;
  logic                  mismatch_seen;
  logic                  flush_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_low <= '0;
      batch_high <= '0;
      batch_carry <= 1'b0;
      probe_low <= '0;
      probe_high <= '0;
      probe_carry <= 1'b0;
      build_low <= '0;
      build_high <= '0;
      build_carry <= 1'b0;
      mismatch_seen <= 1'b0;
      flush_late <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      flush_late <= flush_seen;
      batch_carry <= flush_seen & (&batch_low);
      if (flush_seen) begin
        batch_low <= batch_low + 1'b1;
      end
      if (batch_carry) begin
        batch_high <= batch_high + 1'b1;
      end
      if (flush_seen) begin
        probe_low <= '0;
        probe_carry <= 1'b0;
        build_low <= '0;
        build_carry <= 1'b0;
        mismatch_seen <= 1'b0;
      end else begin
        {probe_carry, probe_low} <= {1'b0, probe_low} + {{(HALF_COUNT-3){1'b0}}, probe_step};
        build_carry <= build_seen & (&build_low);
        if (build_seen) begin
          build_low <= build_low + 1'b1;
        end
        mismatch_seen <= mismatch_seen | mismatch_event;
      end
      if (flush_late) begin
        probe_high <= '0;
        build_high <= '0;
      end else begin
        if (probe_carry) begin
          probe_high <= probe_high + 1'b1;
        end
        if (build_carry) begin
          build_high <= build_high + 1'b1;
        end
      end
      status_pending <= event_flush | (status_pending & ~status_done);
    end
  end

  // counts of the ended batch, held until its status beat has left
  logic                  low_clk;
  logic                  high_clk;
  logic [HALF_COUNT-1:0] status_batch_low;
  logic [HALF_COUNT-1:0] status_batch_high;
  logic [HALF_COUNT-1:0] status_probes_low;
  logic [HALF_COUNT-1:0] status_probes_high;
  logic [HALF_COUNT-1:0] status_builds_low;
  logic [HALF_COUNT-1:0] status_builds_high;

  bfp_clock_gate low_gate (
    .clk       (clk),
    .enable    (flush_seen),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (low_clk)
  );

  bfp_clock_gate high_gate (
    .clk       (clk),
    .enable    (flush_late),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    status_batch_low <= batch_low;
    status_probes_low <= probe_low;
    status_builds_low <= build_low;
    status_phase_build <= phase_seen;
    status_mismatch <= mismatch_seen | mismatch_event;
  end

  always_ff @(posedge high_clk) begin
    status_batch_high <= batch_high;
    status_probes_high <= probe_high;
    status_builds_high <= build_high;
  end

  // phase in which the open batch began, and that of the ended batch for its status beat
  // Both take phase_seen, the sample that status_phase_build takes: the dispatcher's phase_build may already
  // have been changed by a control pair on the beat after the flush. Both registers are on the ungated clock
  // with a load enable and a synchronous reset.
  logic start_build;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_build <= 1'b0;
      status_start_build <= 1'b0;
    end else if (flush_seen) begin
      start_build <= phase_seen;
      status_start_build <= start_build;
    end
  end

  assign status_batch = {status_batch_high, status_batch_low};
  assign status_probes = {status_probes_high, status_probes_low};
  assign status_builds = {status_builds_high, status_builds_low};

endmodule
