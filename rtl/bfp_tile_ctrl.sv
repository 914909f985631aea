module bfp_tile_ctrl
  import bfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        offer_valid,
  input  logic [1:0]                  offer_kind,
  input  logic [3:0]                  offer_opcode,
  output logic                        take,

  output logic                        insert_valid,
  input  logic                        insert_ready,
  input  logic                        window_empty,
  input  logic                        scatter_idle,
  input  logic                        survivor_written,

  output logic                        clear_active,
  output logic [WORD_ADDR_BITS-1:0]   clear_word,

  output logic                        flush_valid,
  output logic [PARTITION_BITS-1:0]   flush_partition,

  output logic                        marker_request,
  output logic [2*COUNT_BITS-1:0]     marker_counts,
  input  logic                        marker_sent,

  output logic                        in_credit
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_CREDIT,
    STATE_IDLE,
    STATE_FLUSH,
    STATE_MARKER
  } state_t;

  state_t                     state;
  logic [WORD_ADDR_BITS-1:0]  step;
  logic                       after_reset;
  logic                       offer_control;
  logic                       control_take;
  logic                       tuple_take;
  logic                       drained;
  logic [COUNT_BITS-1:0]      survivors;
  logic [COUNT_BITS-1:0]      probes;

  // a control entry waits until every earlier key has left the window and the scatter unit
  assign offer_control = offer_kind[1];
  assign drained = window_empty & scatter_idle;
  assign insert_valid = (state == STATE_IDLE) & offer_valid & ~offer_control;
  assign tuple_take = insert_valid & insert_ready;
  assign control_take = (state == STATE_IDLE) & offer_valid & offer_control & drained;
  assign take = tuple_take | control_take;

  assign clear_active = (state == STATE_CLEAR);
  assign clear_word = step;
  assign flush_valid = (state == STATE_FLUSH);
  assign flush_partition = step[PARTITION_BITS-1:0];
  assign marker_request = (state == STATE_MARKER);
  assign marker_counts = {probes, survivors};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      step <= '0;
      after_reset <= 1'b1;
    end else begin
      case (state)
        STATE_CLEAR: begin
          step <= step + 1'b1;
          if (step == WORD_ADDR_BITS'(BANK_WORDS - 1)) begin
            state <= after_reset ? STATE_CREDIT : STATE_IDLE;
          end
        end
        STATE_CREDIT: begin
          step <= step + 1'b1;
          if (step == WORD_ADDR_BITS'(QUEUE_DEPTH - 1)) begin
            step <= '0;
            after_reset <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (control_take && offer_opcode == OP_CLEAR) begin
            state <= STATE_CLEAR;
          end
          if (control_take && offer_opcode == OP_FLUSH) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          step <= step + 1'b1;
          if (step == WORD_ADDR_BITS'(PARTITIONS - 1)) begin
            step <= '0;
            state <= STATE_MARKER;
          end
        end
        STATE_MARKER: begin
          if (marker_sent) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // batch counters for the end marker
  // Each counter counts a registered event, and its upper half takes a registered carry, which keeps
  // both off the take path. The marker reads them at least 16 cycles after the last event.
  localparam int HALF_COUNT = COUNT_BITS / 2;

  logic probe_taken;
  logic survivor_carry;
  logic probe_carry;

  always_ff @(posedge clk) begin
    if (!rst_n || marker_sent) begin
      survivors <= '0;
      probes <= '0;
      probe_taken <= 1'b0;
      survivor_carry <= 1'b0;
      probe_carry <= 1'b0;
    end else begin
      probe_taken <= tuple_take && offer_kind == KIND_PROBE;
      survivor_carry <= survivor_written && &survivors[HALF_COUNT-1:0];
      probe_carry <= probe_taken && &probes[HALF_COUNT-1:0];
      if (survivor_written) begin
        survivors[HALF_COUNT-1:0] <= survivors[HALF_COUNT-1:0] + 1'b1;
      end
      if (survivor_carry) begin
        survivors[COUNT_BITS-1:HALF_COUNT] <= survivors[COUNT_BITS-1:HALF_COUNT] + 1'b1;
      end
      if (probe_taken) begin
        probes[HALF_COUNT-1:0] <= probes[HALF_COUNT-1:0] + 1'b1;
      end
      if (probe_carry) begin
        probes[COUNT_BITS-1:HALF_COUNT] <= probes[COUNT_BITS-1:HALF_COUNT] + 1'b1;
      end
    end
  end

  // one credit for every entry taken, and the initial credits after the reset clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= take | (state == STATE_CREDIT);
    end
  end

  // The assertions judge the state only once the reset has been seen low: from a random start the
  // reset can read high before the first reset reaches this module.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_credit_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(take && state == STATE_CREDIT));
  counts_settled_at_marker: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(marker_sent && (probe_taken || survivor_carry || probe_carry)));
  control_when_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(state != STATE_IDLE && !drained));

endmodule
