module bfp_tile #(
  parameter int WINDOW_DEPTH = bfp_pkg::WINDOW_DEPTH
) (
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic [1:0]                     in_kind,
  input  logic [bfp_pkg::TUPLE_BITS-1:0] in_data,
  output logic                           in_credit,

  output logic                           line_valid,
  output logic [bfp_pkg::HALF_BITS-1:0]  line_data,
  output logic [bfp_pkg::USER_BITS-1:0]  line_user,
  input  logic                           line_ready,

  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out
);

  import bfp_pkg::*;

  // chains are stitched after placement
  assign scan_out = '0;

  // input register, hash and queue
  logic                              offer_valid;
  logic [1:0]                        offer_kind;
  logic [3:0]                        offer_opcode;
  logic [TUPLE_BITS-1:0]             offer_data;
  logic [PROBES-1:0][INDEX_BITS-1:0] offer_index;
  logic [PARTITION_BITS-1:0]         offer_partition;
  logic                              take;
  logic                              input_valid;
  logic                              queue_empty;

  bfp_input_queue input_queue (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_data         (in_data),
    .offer_valid     (offer_valid),
    .offer_kind      (offer_kind),
    .offer_opcode    (offer_opcode),
    .offer_data      (offer_data),
    .offer_index     (offer_index),
    .offer_partition (offer_partition),
    .take            (take),
    .input_valid     (input_valid),
    .empty           (queue_empty)
  );

  // control
  logic                        insert_valid;
  logic                        insert_ready;
  logic                        window_empty;
  logic                        scatter_idle;
  logic                        survivor_written;
  logic                        clear_active;
  logic [WORD_ADDR_BITS-1:0]   clear_word;
  logic                        flush_valid;
  logic [PARTITION_BITS-1:0]   flush_partition;
  logic                        marker_request;
  logic [2*COUNT_BITS-1:0]     marker_counts;
  logic                        marker_sent;

  bfp_tile_ctrl ctrl (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .offer_valid      (offer_valid),
    .offer_kind       (offer_kind),
    .offer_opcode     (offer_opcode),
    .take             (take),
    .insert_valid     (insert_valid),
    .insert_ready     (insert_ready),
    .window_empty     (window_empty),
    .scatter_idle     (scatter_idle),
    .survivor_written (survivor_written),
    .clear_active     (clear_active),
    .clear_word       (clear_word),
    .flush_valid      (flush_valid),
    .flush_partition  (flush_partition),
    .marker_request   (marker_request),
    .marker_counts    (marker_counts),
    .marker_sent      (marker_sent),
    .in_credit        (in_credit)
  );

  // probe window
  logic [BANKS-1:0]                          bank_blocked;
  logic [BANKS-1:0]                          grant_valid;
  logic [BANKS-1:0]                          grant_build;
  logic [BANKS-1:0][WORD_ADDR_BITS-1:0]      grant_word;
  logic [BANKS-1:0][BIT_SELECT_BITS-1:0]     grant_bit;
  logic [BANKS-1:0]                          bank_result;
  logic                                      survivor_valid;
  logic [TUPLE_BITS-1:0]                     survivor_tuple;
  logic [PARTITION_BITS-1:0]                 survivor_partition;
  logic                                      survivor_ready;

  bfp_probe_window #(
    .DEPTH (WINDOW_DEPTH)
  ) window (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .insert_valid       (insert_valid),
    .insert_build       (offer_kind == KIND_BUILD),
    .insert_tuple       (offer_data),
    .insert_index       (offer_index),
    .insert_partition   (offer_partition),
    .insert_ready       (insert_ready),
    .bank_blocked       (bank_blocked),
    .grant_valid        (grant_valid),
    .grant_build        (grant_build),
    .grant_word         (grant_word),
    .grant_bit          (grant_bit),
    .bank_result        (bank_result),
    .survivor_valid     (survivor_valid),
    .survivor_tuple     (survivor_tuple),
    .survivor_partition (survivor_partition),
    .survivor_ready     (survivor_ready),
    .empty              (window_empty)
  );

  // bloom banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bfp_bloom_bank bank (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .grant_valid  (grant_valid[b]),
      .grant_build  (grant_build[b]),
      .grant_word   (grant_word[b]),
      .grant_bit    (grant_bit[b]),
      .clear_active (clear_active),
      .clear_word   (clear_word),
      .write_back   (bank_blocked[b]),
      .result       (bank_result[b])
    );
  end

  // scatter
  logic                              release_valid;
  logic [PARTITION_BITS-1:0]         release_partition;
  logic                              release_buffer;
  logic [LINE_RAMS-1:0]              write_enable;
  logic [LINE_ADDR_BITS-1:0]         write_address;
  logic [HALF_BITS-1:0]              write_data;
  logic                              push_valid;
  logic [PARTITION_BITS-1:0]         push_partition;
  logic                              push_buffer;
  logic [1:0]                        push_last;

  bfp_scatter scatter (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .survivor_valid     (survivor_valid),
    .survivor_tuple     (survivor_tuple),
    .survivor_partition (survivor_partition),
    .survivor_ready     (survivor_ready),
    .survivor_written   (survivor_written),
    .flush_valid        (flush_valid),
    .flush_partition    (flush_partition),
    .release_valid      (release_valid),
    .release_partition  (release_partition),
    .release_buffer     (release_buffer),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .push_valid         (push_valid),
    .push_partition     (push_partition),
    .push_buffer        (push_buffer),
    .push_last          (push_last),
    .idle               (scatter_idle)
  );

  // line queue
  logic                              head_valid;
  logic [PARTITION_BITS-1:0]         head_partition;
  logic                              head_buffer;
  logic [1:0]                        head_last;
  logic                              pop;

  bfp_line_queue line_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .push_valid     (push_valid),
    .push_partition (push_partition),
    .push_buffer    (push_buffer),
    .push_last      (push_last),
    .head_valid     (head_valid),
    .head_partition (head_partition),
    .head_buffer    (head_buffer),
    .head_last      (head_last),
    .pop            (pop)
  );

  // a read buffer is released one cycle after its second half was read, which keeps line_ready off the
  // partition state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      release_partition <= head_partition;
      release_buffer <= head_buffer;
    end
  end

  // line buffers, four macros side by side
  logic                              read_enable;
  logic [LINE_ADDR_BITS-1:0]         read_address;
  logic [HALF_BITS-1:0]              read_data;

  for (genvar m = 0; m < LINE_RAMS; m++) begin : g_line_ram
    bfp_line_ram line_ram (
      .clk           (core_clk),
      .write         (write_enable[m]),
      .write_address (write_address),
      .write_data    (write_data[WORD_BITS*m +: WORD_BITS]),
      .write_mask    ('1),
      .read          (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[WORD_BITS*m +: WORD_BITS])
    );
  end

  // line output
  // The end marker waits for the registered push of the last partial line, which the line queue
  // does not show yet.
  logic reader_idle;
  logic marker_ready;

  assign marker_ready = marker_request & ~push_valid;

  bfp_line_reader reader (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_partition (head_partition),
    .head_buffer    (head_buffer),
    .head_last      (head_last),
    .pop            (pop),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .marker_request (marker_ready),
    .marker_counts  (marker_counts),
    .marker_sent    (marker_sent),
    .idle           (reader_idle),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_user      (line_user),
    .line_ready     (line_ready)
  );

  // latency of a lone key: written to its line buffer, or dropped, by edge 9
  logic       lone_key;
  logic [3:0] lone_edges;
  logic       lone_start;

  assign lone_start = queue_empty & insert_valid & insert_ready & window_empty & scatter_idle & reader_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lone_key <= 1'b0;
      lone_edges <= '0;
    end else if (input_valid) begin
      lone_key <= lone_start;
      lone_edges <= 4'd1;
    end else if (lone_key && lone_edges != 4'd9) begin
      lone_edges <= lone_edges + 4'd1;
    end
  end

  // The assertions judge the state only once the reset has been seen low: from a random start the
  // reset can read high before the first reset reaches this module.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  lone_key_latency: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(lone_key && lone_edges == 4'd9 && !(window_empty && scatter_idle)));

endmodule
