module bfp_line_reader
  import bfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        head_valid,
  input  logic [PARTITION_BITS-1:0]   head_partition,
  input  logic                        head_buffer,
  input  logic [1:0]                  head_last,
  output logic                        pop,

  output logic                        read_enable,
  output logic [LINE_ADDR_BITS-1:0]   read_address,
  input  logic [HALF_BITS-1:0]        read_data,

  input  logic                        marker_request,
  input  logic [2*COUNT_BITS-1:0]     marker_counts,
  output logic                        marker_sent,
  output logic                        idle,

  output logic                        line_valid,
  output logic [HALF_BITS-1:0]        line_data,
  output logic [USER_BITS-1:0]        line_user,
  input  logic                        line_ready
);

  // the line buffer holds its read data until the next read, so it is the first output stage
  logic                        second_half;
  logic                        data_valid;
  logic [PARTITION_BITS-1:0]   data_partition;
  logic                        data_half;
  logic [1:0]                  data_last;
  logic                        output_free;
  logic                        load_line;
  logic                        load_marker;
  logic                        load;

  assign output_free = ~line_valid | line_ready;
  assign load_line = data_valid & output_free;
  assign load_marker = marker_request & ~head_valid & ~data_valid & output_free;
  assign load = load_line | load_marker;
  assign read_enable = head_valid & (~data_valid | output_free);
  assign read_address = {head_partition, head_buffer, second_half};
  assign pop = read_enable & second_half;
  assign marker_sent = load_marker;
  assign idle = ~head_valid & ~data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        second_half <= ~second_half;
      end
      data_valid <= read_enable | (data_valid & ~output_free);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_partition <= head_partition;
      data_half <= second_half;
      data_last <= head_last;
    end
  end

  // slot valid bits from the index of the last tuple
  logic                        low_valid;
  logic                        high_valid;
  logic [HALF_BITS-1:0]        half_data;
  logic [USER_BITS-1:0]        half_user;

  assign low_valid = ~data_half | data_last[1];
  assign high_valid = data_half ? (data_last == 2'd3) : (data_last != 2'd0);
  assign half_data = {{TUPLE_BITS{high_valid}} & read_data[HALF_BITS-1:TUPLE_BITS],
                      {TUPLE_BITS{low_valid}} & read_data[TUPLE_BITS-1:0]};
  always_comb begin
    half_user = '0;
    half_user[PARTITION_BITS-1:0] = data_partition;
    half_user[USER_LOW_VALID] = low_valid;
    half_user[USER_HIGH_VALID] = high_valid;
    half_user[USER_SECOND_HALF] = data_half;
  end

  // output register, a plain enable rather than a clock gate because its enable follows line_ready
  // within the cycle, which a gated clock in the two-state simulation samples late

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_user <= '0;
    end else begin
      if (load) begin
        line_valid <= 1'b1;
        line_user <= load_marker ? USER_BITS'(1 << USER_END_MARKER) : half_user;
      end else if (line_ready) begin
        line_valid <= 1'b0;
      end
    end
  end

  // the counters are zero during reset, so the data port leaves reset known
  logic select_counts;

  assign select_counts = load_marker | ~rst_n;

  always_ff @(posedge clk) begin
    if (load || !rst_n) begin
      line_data <= select_counts ? HALF_BITS'(marker_counts) : half_data;
    end
  end

endmodule
