module bfp_line_reader
  import bfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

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
  logic                        skid_valid;
  logic                        load_line;
  logic                        load_marker;
  logic                        load;

  // the reader moves on against the registered skid state only, never against line_ready
  assign load_line = data_valid & ~skid_valid;
  assign load_marker = marker_request & ~head_valid & ~data_valid & ~skid_valid;
  assign load = load_line | load_marker;
  assign read_enable = head_valid & (~data_valid | ~skid_valid);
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
      data_valid <= read_enable | (data_valid & skid_valid);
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

  // next beat, a line half or the end marker
  // The output buffer takes a zero beat from the cycle after reset is asserted on, so that the data
  // port leaves reset known without rst_n reaching the wide registers.
  logic [HALF_BITS-1:0]        beat_data;
  logic [USER_BITS-1:0]        beat_user;
  logic                        port_clear;
  logic                        select_counts;

  always_ff @(posedge clk) begin
    port_clear <= ~rst_n;
  end

  assign select_counts = load_marker | port_clear;
  assign beat_data = select_counts ? HALF_BITS'(marker_counts) : half_data;
  // The sideband is zero in every cycle that loads no beat, so that line_user is never unknown while
  // line_valid is low, before the first read has set the partition and slot registers.
  assign beat_user = (port_clear | ~load) ? '0 : load_marker ? USER_BITS'(1 << USER_END_MARKER) : half_user;

  // skid entry, filled when a beat arrives while the port is stalled
  logic                        skid_clk;
  logic [HALF_BITS-1:0]        skid_data;
  logic [USER_BITS-1:0]        skid_user;

  bfp_clock_gate skid_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_user <= beat_user;
  end

  // output register
  // Its enable follows line_ready within the cycle, so it is a plain enable rather than a clock gate,
  // which the two-state simulation would sample late. Both arms of the last choice are kept nets, so
  // that synthesis leaves line_ready on the select of one multiplexer per bit and gives it a plain
  // buffer tree.
  logic                                        next_valid;
  (* keep *) logic [HALF_BITS+USER_BITS-1:0]   next_beat;
  (* keep *) logic [HALF_BITS+USER_BITS-1:0]   stall_beat;

  assign next_valid = skid_valid | load;
  assign next_beat = skid_valid ? {skid_user, skid_data} : {beat_user, beat_data};
  assign stall_beat = line_valid ? {line_user, line_data} : next_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      line_valid <= line_ready ? next_valid : (line_valid | next_valid);
      skid_valid <= ~line_ready & line_valid & next_valid;
    end
  end

  always_ff @(posedge clk) begin
    {line_user, line_data} <= line_ready ? next_beat : stall_beat;
  end

  // The assertions judge the state only once the reset has been seen low: from a random start the
  // reset can read high before the first reset reaches this module.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_load_into_full_skid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(load && skid_valid));

endmodule
