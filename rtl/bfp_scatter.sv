module bfp_scatter
  import bfp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              survivor_valid,
  input  logic [TUPLE_BITS-1:0]             survivor_tuple,
  input  logic [PARTITION_BITS-1:0]         survivor_partition,
  output logic                              survivor_ready,
  output logic                              survivor_written,

  input  logic                              flush_valid,
  input  logic [PARTITION_BITS-1:0]         flush_partition,

  input  logic                              release_valid,
  input  logic [PARTITION_BITS-1:0]         release_partition,
  input  logic                              release_buffer,

  output logic [LINE_RAMS-1:0]              write_enable,
  output logic [LINE_ADDR_BITS-1:0]         write_address,
  output logic [HALF_BITS-1:0]              write_data,

  output logic                              push_valid,
  output logic [PARTITION_BITS-1:0]         push_partition,
  output logic                              push_buffer,
  output logic [1:0]                        push_last,

  output logic                              idle
);

  // survivor register, with the partition also kept one-hot for the state lookups below
  logic                        held_valid;
  logic [TUPLE_BITS-1:0]       held_tuple;
  logic [PARTITION_BITS-1:0]   held_partition;
  logic [PARTITIONS-1:0]       held_select;
  logic                        held_clk;
  logic                        load;

  assign load = survivor_valid & survivor_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (survivor_ready) begin
      held_valid <= survivor_valid;
    end
  end

  bfp_clock_gate held_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_tuple <= survivor_tuple;
    held_partition <= survivor_partition;
    held_select <= PARTITIONS'(1) << survivor_partition;
  end

  // per partition: current buffer, tuples in it, buffers queued for output
  logic [PARTITIONS-1:0]        current;
  logic [PARTITIONS-1:0][1:0]   fill;
  logic [PARTITIONS-1:0][1:0]   busy;
  logic [PARTITIONS-1:0]        current_busy;

  logic       held_current;
  logic [1:0] held_fill;
  logic       held_busy;
  logic       accept;
  logic       line_full;
  logic       flush_current;
  logic [1:0] flush_fill;
  logic       flush_push;

  // and-or lookups on the one-hot partition
  always_comb begin
    held_current = 1'b0;
    held_fill = '0;
    held_busy = 1'b0;
    for (int q = 0; q < PARTITIONS; q++) begin
      current_busy[q] = busy[q][current[q]];
      held_current = held_current | (held_select[q] & current[q]);
      held_fill = held_fill | ({2{held_select[q]}} & fill[q]);
      held_busy = held_busy | (held_select[q] & current_busy[q]);
    end
  end

  assign accept = held_valid & ~held_busy;
  assign line_full = accept & (held_fill == 2'd3);
  assign survivor_ready = ~held_valid | accept;
  assign idle = ~held_valid;

  // the flush visits one partition per cycle, each tested in parallel
  logic [PARTITIONS-1:0] flush_hit;

  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      flush_hit[q] = flush_valid & (flush_partition == PARTITION_BITS'(q)) & (fill[q] != 2'd0);
    end
  end

  assign flush_current = current[flush_partition];
  assign flush_fill = fill[flush_partition];
  assign flush_push = |flush_hit;

  // tuple slot s goes to half s[1], side s[0]
  assign write_enable = {{2{accept & held_fill[0]}}, {2{accept & ~held_fill[0]}}};
  assign write_address = {held_partition, held_current, held_fill[1]};
  assign write_data = {held_tuple, held_tuple};

  // line queue entry: last slot of a full line, or of a partial line at a flush
  // The entry is registered on its way to the line queue, which takes the partition lookup off the
  // queue's pointers. Its buffer is busy from the accept on, so nothing can overtake it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      survivor_written <= 1'b0;
    end else begin
      push_valid <= line_full | flush_push;
      survivor_written <= accept;
    end
  end

  always_ff @(posedge clk) begin
    push_partition <= line_full ? held_partition : flush_partition;
    push_buffer <= line_full ? held_current : flush_current;
    push_last <= line_full ? 2'd3 : flush_fill - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      fill <= '0;
      busy <= '0;
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (accept && held_select[q]) begin
          if (held_fill == 2'd3) begin
            busy[q][current[q]] <= 1'b1;
            current[q] <= ~current[q];
            fill[q] <= 2'd0;
          end else begin
            fill[q] <= fill[q] + 2'd1;
          end
        end
        if (flush_hit[q]) begin
          busy[q][current[q]] <= 1'b1;
          current[q] <= ~current[q];
          fill[q] <= 2'd0;
        end
        if (release_valid && release_partition == PARTITION_BITS'(q)) begin
          busy[q][release_buffer] <= 1'b0;
        end
      end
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

  no_write_to_busy_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(|write_enable && busy[held_partition][held_current]));
  no_flush_of_busy_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(flush_push && busy[flush_partition][flush_current]));
  flush_when_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(flush_valid && held_valid));
  release_of_busy_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(release_valid && !busy[release_partition][release_buffer]));

endmodule
