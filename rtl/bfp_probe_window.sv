module bfp_probe_window
  import bfp_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      insert_valid,
  input  logic                                      insert_build,
  input  logic [TUPLE_BITS-1:0]                     insert_tuple,
  input  logic [PROBES-1:0][INDEX_BITS-1:0]         insert_index,
  input  logic [PARTITION_BITS-1:0]                 insert_partition,
  output logic                                      insert_ready,

  input  logic [BANKS-1:0]                          bank_blocked,
  output logic [BANKS-1:0]                          grant_valid,
  output logic [BANKS-1:0]                          grant_build,
  output logic [BANKS-1:0][WORD_ADDR_BITS-1:0]      grant_word,
  output logic [BANKS-1:0][BIT_SELECT_BITS-1:0]     grant_bit,
  input  logic [BANKS-1:0]                          bank_result,

  output logic                                      survivor_valid,
  output logic [TUPLE_BITS-1:0]                     survivor_tuple,
  output logic [PARTITION_BITS-1:0]                 survivor_partition,
  input  logic                                      survivor_ready,

  output logic                                      empty
);

  // slot state
  logic [DEPTH-1:0]                                         valid;
  logic [DEPTH-1:0][PROBES-1:0]                             pending;
  logic [DEPTH-1:0][PROBES-1:0]                             done;
  logic [DEPTH-1:0][PROBES-1:0]                             result;

  // slot payload, written once at insert
  logic [DEPTH-1:0]                                         build;
  logic [DEPTH-1:0][TUPLE_BITS-1:0]                         tuple;
  logic [DEPTH-1:0][PARTITION_BITS-1:0]                     partition;
  logic [DEPTH-1:0][PROBES-1:0][BANKS-1:0]                  bank_select;
  logic [DEPTH-1:0][PROBES-1:0][WORD_ADDR_BITS-1:0]         word;
  logic [DEPTH-1:0][PROBES-1:0][BIT_SELECT_BITS-1:0]        bit_index;

  // free slot, lowest index first
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] allocate;

  always_comb begin
    free_first = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  assign insert_ready = ~&valid;
  assign allocate = free_first & {DEPTH{insert_valid}};

  // bank decode at insert
  logic [PROBES-1:0][BANKS-1:0] insert_bank_select;

  for (genvar p = 0; p < PROBES; p++) begin : g_decode
    always_comb begin
      insert_bank_select[p] = '0;
      insert_bank_select[p][insert_index[p][BANK_LSB +: BANK_BITS]] = 1'b1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_payload
    logic                                        slot_clk;
    logic                                        slot_build;
    logic [TUPLE_BITS-1:0]                       slot_tuple;
    logic [PARTITION_BITS-1:0]                   slot_partition;
    logic [PROBES-1:0][BANKS-1:0]                slot_bank_select;
    logic [PROBES-1:0][WORD_ADDR_BITS-1:0]       slot_word;
    logic [PROBES-1:0][BIT_SELECT_BITS-1:0]      slot_bit_index;

    bfp_clock_gate slot_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_build <= insert_build;
      slot_tuple <= insert_tuple;
      slot_partition <= insert_partition;
      slot_bank_select <= insert_bank_select;
      for (int p = 0; p < PROBES; p++) begin
        slot_word[p] <= insert_index[p][WORD_LSB +: WORD_ADDR_BITS];
        slot_bit_index[p] <= insert_index[p][BIT_LSB +: BIT_SELECT_BITS];
      end
    end

    assign build[i] = slot_build;
    assign tuple[i] = slot_tuple;
    assign partition[i] = slot_partition;
    assign bank_select[i] = slot_bank_select;
    assign word[i] = slot_word;
    assign bit_index[i] = slot_bit_index;
  end

  // age matrix, upper triangle: the bit of pair (i, j), i < j, is set when slot i is older than slot j
  logic [DEPTH-1:0][DEPTH-1:0] older;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_age_column
      if (i < j) begin : g_upper
        logic age;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            age <= 1'b0;
          end else if (allocate[j]) begin
            age <= 1'b1;
          end else if (allocate[i]) begin
            age <= 1'b0;
          end
        end

        assign older[j][i] = age;
        assign older[i][j] = ~age;
      end else if (i == j) begin : g_diagonal
        assign older[i][i] = 1'b0;
      end
    end
  end

  // per bank: requests and the first pending probe of each slot in that bank
  logic [BANKS-1:0][DEPTH-1:0]                              request;
  logic [BANKS-1:0][DEPTH-1:0][PROBES-1:0]                  candidate;
  logic [BANKS-1:0][DEPTH-1:0][WORD_ADDR_BITS-1:0]          request_word;
  logic [BANKS-1:0][DEPTH-1:0][BIT_SELECT_BITS-1:0]         request_bit;
  logic [BANKS-1:0][DEPTH-1:0]                              grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        candidate[b][i][0] = pending[i][0] & bank_select[i][0][b];
        candidate[b][i][1] = pending[i][1] & bank_select[i][1][b] & ~candidate[b][i][0];
        candidate[b][i][2] = pending[i][2] & bank_select[i][2][b] & ~(pending[i][0] & bank_select[i][0][b])
                             & ~(pending[i][1] & bank_select[i][1][b]);
        request[b][i] = ~bank_blocked[b]
                      & |(pending[i] & {bank_select[i][2][b], bank_select[i][1][b], bank_select[i][0][b]});
        request_word[b][i] = '0;
        request_bit[b][i] = '0;
        for (int p = 0; p < PROBES; p++) begin
          request_word[b][i] = request_word[b][i] | ({WORD_ADDR_BITS{candidate[b][i][p]}} & word[i][p]);
          request_bit[b][i] = request_bit[b][i] | ({BIT_SELECT_BITS{candidate[b][i][p]}} & bit_index[i][p]);
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    bfp_bank_arbiter #(
      .DEPTH (DEPTH)
    ) arbiter (
      .request     (request[b]),
      .older       (older),
      .build       (build),
      .word        (request_word[b]),
      .bit_index   (request_bit[b]),
      .grant       (grant[b]),
      .grant_valid (grant_valid[b]),
      .grant_build (grant_build[b]),
      .grant_word  (grant_word[b]),
      .grant_bit   (grant_bit[b])
    );
  end

  // issue, return and retire
  logic [DEPTH-1:0][PROBES-1:0] issue;
  logic [DEPTH-1:0][PROBES-1:0] in_flight;
  logic [DEPTH-1:0][PROBES-1:0] returned_bit;
  logic [DEPTH-1:0]             complete;
  logic [DEPTH-1:0]             survivor;
  logic [DEPTH-1:0]             pick;
  logic [DEPTH-1:0]             retire;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int p = 0; p < PROBES; p++) begin
        issue[i][p] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          issue[i][p] = issue[i][p] | (grant[b][i] & candidate[b][i][p]);
        end
        in_flight[i][p] = valid[i] & ~pending[i][p] & ~done[i][p];
        returned_bit[i][p] = |(bank_select[i][p] & bank_result);
      end
      complete[i] = valid[i] & &done[i];
      survivor[i] = complete[i] & ~build[i] & &result[i];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_pick
    assign pick[i] = survivor[i] & ~|(survivor & older[i]);
  end

  assign retire = (complete & ~survivor) | (pick & {DEPTH{survivor_ready}});
  assign survivor_valid = |survivor;

  always_comb begin
    survivor_tuple = '0;
    survivor_partition = '0;
    for (int i = 0; i < DEPTH; i++) begin
      survivor_tuple = survivor_tuple | ({TUPLE_BITS{pick[i]}} & tuple[i]);
      survivor_partition = survivor_partition | ({PARTITION_BITS{pick[i]}} & partition[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      done <= '0;
      result <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[i]) begin
          valid[i] <= 1'b1;
          pending[i] <= '1;
          done[i] <= '0;
        end else begin
          if (retire[i]) begin
            valid[i] <= 1'b0;
          end
          pending[i] <= pending[i] & ~issue[i];
          done[i] <= done[i] | in_flight[i];
          result[i] <= (result[i] & ~in_flight[i]) | (returned_bit[i] & in_flight[i]);
        end
      end
    end
  end

  assign empty = ~|valid;

  // The assertions judge the state only once the reset has been seen low: from a random start the
  // reset can read high before the first reset reaches this module.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    one_grant_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (grant[b] & (grant[b] - 1'b1)) == '0);
    grant_when_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      grant_valid[b] == |grant[b]);
    no_grant_in_write_back: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(bank_blocked[b] && grant_valid[b]));
  end

  issue_only_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (issue & ~pending) == '0);
  insert_into_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (allocate & valid) == '0);

endmodule
