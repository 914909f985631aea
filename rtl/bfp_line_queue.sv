module bfp_line_queue
  import bfp_pkg::*;
#(
  parameter int DEPTH = 2 * PARTITIONS
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        push_valid,
  input  logic [PARTITION_BITS-1:0]   push_partition,
  input  logic                        push_buffer,
  input  logic [1:0]                  push_last,

  output logic                        head_valid,
  output logic [PARTITION_BITS-1:0]   head_partition,
  output logic                        head_buffer,
  output logic [1:0]                  head_last,
  input  logic                        pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = PARTITION_BITS + 3;

  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [OCCUPANCY_BITS-1:0]            count;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push_valid != pop) begin
        count <= push_valid ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // every entry stands for a busy line buffer, so the queue never fills beyond DEPTH
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[write_pointer] <= {push_partition, push_buffer, push_last};
    end
  end

  assign head_valid = (count != '0);
  assign {head_partition, head_buffer, head_last} = entry[read_pointer];

  // The assertions judge the state only once the reset has been seen low: from a random start the
  // reset can read high before the first reset reaches this module.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push_valid && !pop && count == OCCUPANCY_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(pop && !head_valid));

endmodule
