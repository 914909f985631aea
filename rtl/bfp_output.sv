module bfp_output
  import bfp_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_rst_n,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // merged half-lines
  input  logic                   in_valid,
  input  logic [HALF_BITS-1:0]   in_data,
  input  logic [USER_BITS-1:0]   in_user,
  output logic                   in_ready,

  // batch counts from the status unit
  input  logic                   status_pending,
  input  logic [COUNT_BITS-1:0]  status_batch,
  input  logic [COUNT_BITS-1:0]  status_probes,
  input  logic [COUNT_BITS-1:0]  status_builds,
  input  logic                   status_phase_build,
  input  logic                   status_start_build,
  input  logic                   status_mismatch,
  output logic                   status_done,

  // line output
  output logic [511:0]           m_line_tdata,
  output logic [63:0]            m_line_tkeep,
  output logic [4:0]             m_line_tuser,
  output logic                   m_line_tlast,
  output logic                   m_line_tvalid,
  input  logic                   m_line_tready
);

  localparam int TILES = 8;

  logic                  first_valid;
  logic [HALF_BITS-1:0]  first_data;
  logic [HALF_BITS-1:0]  first_data_n;
  logic [511:0]          line_data_n;
  logic [1:0]            first_slots;
  logic [PARTITION_BITS-1:0] first_partition;
  logic [3:0]            out_slots;
  logic [PARTITION_BITS-1:0] out_partition;
  logic                  out_status;

  // the ready depends on registers only
  logic take;
  logic marker;
  logic second_half;
  logic first_load;
  logic line_load;
  logic marker_take;

  assign in_ready = ~first_valid | ~m_line_tvalid;
  assign take = in_valid & in_ready;
  assign marker = in_user[USER_END_MARKER];
  assign second_half = in_user[USER_SECOND_HALF];
  assign first_load = take & ~marker & ~second_half;
  assign line_load = take & ~marker & second_half & first_valid;
  assign marker_take = take & marker;

  // batch counts
  // Each count has its upper half behind a registered carry, and the survivors of a marker are
  // registered before they are added. The status beat waits until no carry or addend is left over.
  localparam int HALF_COUNT = COUNT_BITS / 2;

  logic [3:0]            marker_count;
  logic                  marker_added;
  logic [COUNT_BITS-1:0] marker_survivors;
  logic [HALF_COUNT-1:0] survivor_low;
  logic [HALF_COUNT-1:0] survivor_high;
  logic                  survivor_carry;
  logic [HALF_COUNT-1:0] line_low;
  logic [HALF_COUNT-1:0] line_high;
  logic                  line_carry;
  logic                  counts_settled;
  logic                  status_armed;
  logic                  status_load;
  logic                  out_load;

  assign counts_settled = ~marker_added & ~survivor_carry & ~line_carry;
  assign status_load = status_armed & ~m_line_tvalid & ~first_valid;
  assign out_load = line_load | status_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      marker_count <= '0;
      marker_added <= 1'b0;
      status_armed <= 1'b0;
      survivor_low <= '0;
      survivor_high <= '0;
      survivor_carry <= 1'b0;
      line_low <= '0;
      line_high <= '0;
      line_carry <= 1'b0;
      status_done <= 1'b0;
    end else begin
      first_valid <= first_load | (first_valid & ~line_load);
      status_done <= m_line_tvalid & m_line_tready & out_status;
      marker_added <= marker_take;
      status_armed <= (marker_count == 4'(TILES)) & status_pending & counts_settled & ~status_load;
      if (status_load) begin
        marker_count <= '0;
        survivor_low <= '0;
        survivor_high <= '0;
        survivor_carry <= 1'b0;
        line_low <= '0;
        line_high <= '0;
        line_carry <= 1'b0;
      end else begin
        marker_count <= marker_count + {3'd0, marker_take};
        if (marker_added) begin
          {survivor_carry, survivor_low} <= {1'b0, survivor_low} + {1'b0, marker_survivors[HALF_COUNT-1:0]};
        end else begin
          survivor_carry <= 1'b0;
        end
        if (marker_added | survivor_carry) begin
          survivor_high <= survivor_high + (marker_added ? marker_survivors[COUNT_BITS-1:HALF_COUNT] : '0)
                           + {{(HALF_COUNT-1){1'b0}}, survivor_carry};
        end
        line_carry <= line_load & (&line_low);
        if (line_load) begin
          line_low <= line_low + 1'b1;
        end
        if (line_carry) begin
          line_high <= line_high + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker_take) begin
      marker_survivors <= in_data[COUNT_BITS-1:0];
    end
  end

  // first half of a line
  logic first_clk;

  bfp_clock_gate first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (first_clk)
  );

  // data registers store the complement, because the kit's flops have only an inverted output
  always_ff @(posedge first_clk) begin
    first_data_n <= ~in_data;
    first_slots <= in_user[USER_HIGH_VALID:USER_LOW_VALID];
    first_partition <= in_user[PARTITION_BITS-1:0];
  end

  assign first_data = ~first_data_n;

  // status beat, 64-bit words with 32-bit counts and the revision in word 6
  logic [511:0] status_word;
  logic [15:0]  revision;

  bfp_revision u_revision (
    .revision (revision)
  );

  always_comb begin
    status_word = '0;
    status_word[0 +: COUNT_BITS] = status_batch;
    status_word[64 +: COUNT_BITS] = status_probes;
    status_word[128 +: COUNT_BITS] = {survivor_high, survivor_low};
    status_word[192 +: COUNT_BITS] = {line_high, line_low};
    status_word[256 +: COUNT_BITS] = status_builds;
    status_word[320] = status_phase_build;
    status_word[321] = status_mismatch;
    status_word[322] = status_start_build;
    status_word[384 +: 16] = revision;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_line_tvalid <= 1'b0;
    end else begin
      m_line_tvalid <= out_load | (m_line_tvalid & ~m_line_tready);
    end
  end

  logic out_clk;

  bfp_clock_gate out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .rst_n     (port_rst_n),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    line_data_n <= ~(status_load ? status_word : {in_data, first_data});
  end

  assign m_line_tdata = ~line_data_n;

  always_ff @(posedge out_clk) begin
    if (!port_rst_n) begin
      out_slots <= '0;
      out_partition <= '0;
      out_status <= 1'b0;
    end else begin
      out_slots <= status_load ? 4'hF : {in_user[USER_HIGH_VALID:USER_LOW_VALID], first_slots};
      out_partition <= status_load ? '0 : first_partition;
      out_status <= status_load;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_keep
    assign m_line_tkeep[16*slot +: 16] = {16{out_slots[slot]}};
  end

  assign m_line_tuser = {out_status, out_partition};
  assign m_line_tlast = out_status;

  no_send_in_reset: assert property (@(posedge clk) ((m_line_tvalid & m_line_tready) !== 1'b1) || (rst_n === 1'b1));

endmodule
