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

  // survivor register
  logic                        held_valid;
  logic [TUPLE_BITS-1:0]       held_tuple;
  logic [PARTITION_BITS-1:0]   held_partition;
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
  end

  // per partition: current buffer, tuples in it, buffers queued for output
  logic [PARTITIONS-1:0]        current;
  logic [PARTITIONS-1:0][1:0]   fill;
  logic [PARTITIONS-1:0][1:0]   busy;

  logic       held_current;
  logic [1:0] held_fill;
  logic       accept;
  logic       line_full;
  logic       flush_current;
  logic [1:0] flush_fill;
  logic       flush_push;

  assign held_current = current[held_partition];
  assign held_fill = fill[held_partition];
  assign accept = held_valid & ~busy[held_partition][held_current];
  assign line_full = accept & (held_fill == 2'd3);
  assign survivor_ready = ~held_valid | accept;
  assign survivor_written = accept;
  assign idle = ~held_valid;

  assign flush_current = current[flush_partition];
  assign flush_fill = fill[flush_partition];
  assign flush_push = flush_valid & (flush_fill != 2'd0);

  // tuple slot s goes to half s[1], side s[0]
  assign write_enable = {{2{accept & held_fill[0]}}, {2{accept & ~held_fill[0]}}};
  assign write_address = {held_partition, held_current, held_fill[1]};
  assign write_data = {held_tuple, held_tuple};

  // line queue entry: last slot of a full line, or of a partial line at a flush
  assign push_valid = line_full | flush_push;
  assign push_partition = line_full ? held_partition : flush_partition;
  assign push_buffer = line_full ? held_current : flush_current;
  assign push_last = line_full ? 2'd3 : flush_fill - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      fill <= '0;
      busy <= '0;
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (accept && held_partition == PARTITION_BITS'(q)) begin
          if (line_full) begin
            busy[q][current[q]] <= 1'b1;
            current[q] <= ~current[q];
            fill[q] <= 2'd0;
          end else begin
            fill[q] <= fill[q] + 2'd1;
          end
        end
        if (flush_push && flush_partition == PARTITION_BITS'(q)) begin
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

  no_write_to_busy_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !(|write_enable && busy[held_partition][held_current]));
  no_flush_of_busy_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_push && busy[flush_partition][flush_current]));
  flush_when_drained: assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_valid && held_valid));
  release_of_busy_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !(release_valid && !busy[release_partition][release_buffer]));

endmodule
