module bfp_dispatch
  import bfp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // row inputs, stream 0 and stream 1
  input  logic [1:0]                 entry_valid,
  input  logic [1:0][3:0]            entry_lanes,
  input  logic [1:0]                 entry_control,
  input  logic [1:0][3:0]            entry_opcode,
  input  logic [1:0][3:0]            hold_opcode,
  input  logic [1:0][511:0]          hold_data,
  output logic [1:0]                 hold_load,
  output logic [1:0]                 hold_done_next,
  output logic                       accept_enable,

  // tiles, through the stages
  output logic [7:0]                 send_valid,
  output logic [1:0]                 send_kind,
  output logic [7:0][TUPLE_BITS-1:0] send_data,
  input  logic [7:0]                 credit_back,

  // batch events for the status counters
  input  logic                       status_pending,
  output logic [7:0]                 event_probes,
  output logic                       event_build,
  output logic                       event_flush,
  output logic                       event_mismatch,
  output logic                       phase_build
);

  localparam int TILES = 8;
  localparam int LANES = 8;
  localparam logic [1:0] KIND_CONTROL = 2'b10;

  // held beat state per stream
  logic [1:0]      hold_done;
  logic [1:0][3:0] rest_lanes;
  logic [1:0]      rest_control;
  logic [1:0][3:0] stream_lanes;
  logic [1:0]      stream_control;
  logic [1:0][3:0] stream_opcode;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign hold_load[s] = hold_done[s] & entry_valid[s];
    assign stream_lanes[s] = hold_load[s] ? entry_lanes[s] : rest_lanes[s];
    assign stream_control[s] = hold_load[s] ? entry_control[s] : rest_control[s];
    assign stream_opcode[s] = hold_load[s] ? entry_opcode[s] : hold_opcode[s];
  end

  // credits
  // The returning credit is registered here first, because it comes from the stage beside a far tile.
  logic [TILES-1:0]      credit_return;
  logic [TILES-1:0][3:0] credit_count;
  logic [TILES-1:0][3:0] credit_count_next;
  logic [TILES-1:0][3:1] credit_least;
  logic [TILES-1:0]      credit_full;

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    assign credit_count_next[t] = credit_count[t] - {3'd0, send_valid[t]} + {3'd0, credit_return[t]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit_count <= '0;
      credit_least <= '0;
      credit_full <= '0;
      accept_enable <= 1'b0;
    end else begin
      credit_return <= credit_back;
      credit_count <= credit_count_next;
      for (int t = 0; t < TILES; t++) begin
        for (int k = 1; k <= 3; k++) begin
          credit_least[t][k] <= credit_count_next[t] >= 4'(k);
        end
        credit_full[t] <= credit_full[t] | (credit_count[t] == 4'(QUEUE_DEPTH));
      end
      accept_enable <= &credit_full;
    end
  end

  // A tile counts as available for the next send only with two credits or more. Its last credit then waits
  // for a return, but availability and the tile ranks are known one cycle ahead, outside the match loop.
  // The availability of each tile is chosen from registered count flags by the send and the return, so the
  // return reaches the rank adders through a single multiplexer.
  logic [TILES-1:0]            available_next;
  logic                        all_available;
  logic [2:0]                  pointer;
  logic [TILES-1:0][TILES-1:0] ahead;
  logic [TILES-1:0]            available;
  logic [TILES-1:0][2:0]       tile_rank;
  logic [TILES-1:0][2:0]       tile_rank_next;
  logic [TILES-1:0][7:0]       tile_onehot;
  logic [3:0]                  available_count_next;
  logic [7:0]                  available_above;
  logic [7:0]                  available_above_next;

  // tiles ahead of each tile in the rotating order that starts at the given pointer
  function automatic logic [TILES-1:0][TILES-1:0] ahead_of(input logic [2:0] start);
    logic [TILES-1:0][TILES-1:0] result;
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < TILES; j++) begin
        result[t][j] = (3'(j) - start) < (3'(t) - start);
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      if (credit_return[t]) begin
        available_next[t] = send_valid[t] ? credit_least[t][2] : credit_least[t][1];
      end else begin
        available_next[t] = send_valid[t] ? credit_least[t][3] : credit_least[t][2];
      end
    end
    for (int t = 0; t < TILES; t++) begin
      tile_rank_next[t] = 3'd0;
      for (int j = 0; j < TILES; j++) begin
        tile_rank_next[t] = tile_rank_next[t] + {2'd0, available_next[j] & ahead[t][j]};
      end
    end
    available_count_next = 4'd0;
    for (int j = 0; j < TILES; j++) begin
      available_count_next = available_count_next + {3'd0, available_next[j]};
    end
    for (int k = 0; k < 8; k++) begin
      available_above_next[k] = available_count_next > 4'(k);
    end
  end

  // the order for the next cycle's ranks is registered a cycle ahead of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      ahead <= ahead_of(3'd1);
      available <= '0;
      all_available <= 1'b0;
      tile_rank <= '0;
      available_above <= '0;
    end else begin
      pointer <= pointer + 3'd1;
      ahead <= ahead_of(pointer + 3'd2);
      available <= available_next;
      all_available <= &available_next;
      tile_rank <= tile_rank_next;
      available_above <= available_above_next;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_rank
    for (genvar k = 0; k < 8; k++) begin : g_rank
      assign tile_onehot[t][k] = available[t] & (tile_rank[t] == 3'(k));
    end
  end

  // one-hot rank of each pending lane; lanes left over from an earlier cycle go first, and fresh beats take
  // turns, so both streams keep the same rate
  logic                  stream1_first;
  logic [1:0][3:0][3:0]  lane_place;
  logic [1:0][4:0]       stream_count;
  logic [LANES-1:0]      pending;
  logic [LANES-1:0][7:0] lane_onehot;

  function automatic logic [7:0] shift_rank(input logic [3:0] rank, input logic [4:0] offset);
    logic [7:0] shifted;
    shifted = '0;
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 5; c++) begin
        shifted[j + c] = shifted[j + c] | (rank[j] & offset[c]);
      end
    end
    return shifted;
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      lane_place[s][0] = 4'b0001;
      for (int l = 1; l < 4; l++) begin
        lane_place[s][l] = stream_lanes[s][l-1] ? {lane_place[s][l-1][2:0], 1'b0} : lane_place[s][l-1];
      end
      stream_count[s] = stream_lanes[s][3] ? {lane_place[s][3], 1'b0} : {1'b0, lane_place[s][3]};
    end
    for (int l = 0; l < 4; l++) begin
      lane_onehot[l] = stream1_first ? shift_rank(lane_place[0][l], stream_count[1]) : {4'd0, lane_place[0][l]};
      lane_onehot[l + 4] = stream1_first ? {4'd0, lane_place[1][l]} : shift_rank(lane_place[1][l], stream_count[0]);
    end
  end

  assign pending = {stream_lanes[1], stream_lanes[0]};

  // probe match: the k-th pending lane goes to the k-th available tile
  logic [TILES-1:0][LANES-1:0] probe_select;
  logic [TILES-1:0]            probe_send;
  logic [LANES-1:0]            probe_taken;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < LANES; i++) begin
        probe_select[t][i] = pending[i] & ((lane_onehot[i] & tile_onehot[t]) != 8'd0);
      end
      probe_send[t] = probe_select[t] != '0;
    end
    for (int i = 0; i < LANES; i++) begin
      probe_taken[i] = pending[i] & ((lane_onehot[i] & available_above) != 8'd0);
    end
  end

  // build keys and control pairs need every tile
  logic             build_go;
  logic [LANES-1:0] build_taken;
  logic             flush_blocked;
  logic             control_go;

  assign build_go = phase_build & all_available & (pending != '0);

  for (genvar i = 0; i < LANES; i++) begin : g_first
    assign build_taken[i] = build_go & pending[i] & lane_onehot[i][0];
  end

  // one flush at a time until its status beat has left
  assign flush_blocked = status_pending | event_flush;
  assign control_go = stream_control[0] & stream_control[1] & all_available & ~(flush_blocked & (stream_opcode[0] == OP_FLUSH));

  // lanes left in the held beats
  logic [LANES-1:0] taken;
  logic [1:0][3:0]  rest_lanes_next;
  logic [1:0]       rest_control_next;

  assign taken = phase_build ? build_taken : probe_taken;
  assign rest_lanes_next[0] = stream_lanes[0] & ~taken[3:0];
  assign rest_lanes_next[1] = stream_lanes[1] & ~taken[7:4];
  assign rest_control_next = stream_control & ~{2{control_go}};
  assign hold_done_next[0] = (rest_lanes_next[0] == 4'd0) & ~rest_control_next[0];
  assign hold_done_next[1] = (rest_lanes_next[1] == 4'd0) & ~rest_control_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_done <= 2'b11;
      rest_lanes <= '0;
      rest_control <= '0;
      stream1_first <= 1'b0;
    end else begin
      hold_done <= hold_done_next;
      rest_lanes <= rest_lanes_next;
      rest_control <= rest_control_next;
      if (hold_done_next == 2'b11) begin
        stream1_first <= ~stream1_first;
      end else if (hold_done_next[0]) begin
        stream1_first <= 1'b1;
      end else if (hold_done_next[1]) begin
        stream1_first <= 1'b0;
      end
    end
  end

  // registered selects, one-hot per tile
  logic [TILES-1:0][LANES-1:0] select;
  logic [TILES-1:0][LANES-1:0] select_next;
  logic [TILES-1:0]            send_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      select_next[t] = phase_build ? build_taken : probe_select[t];
      select_next[t][0] = select_next[t][0] | control_go;
      send_next[t] = (phase_build ? build_go : probe_send[t]) | control_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= '0;
    end else begin
      send_valid <= send_next;
    end
  end

  always_ff @(posedge clk) begin
    select <= select_next;
    send_kind <= control_go ? KIND_CONTROL : (phase_build ? KIND_BUILD : KIND_PROBE);
  end

  // lane multiplexer
  logic [LANES-1:0][TUPLE_BITS-1:0] lane_data;

  assign lane_data = hold_data;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      send_data[t] = '0;
      for (int i = 0; i < LANES; i++) begin
        send_data[t] = send_data[t] | ({TUPLE_BITS{select[t][i]}} & lane_data[i]);
      end
    end
  end

  // phase and batch events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_build <= 1'b0;
      event_probes <= '0;
      event_build <= 1'b0;
      event_flush <= 1'b0;
      event_mismatch <= 1'b0;
    end else begin
      if (control_go & (stream_opcode[0] == OP_BUILD)) begin
        phase_build <= 1'b1;
      end
      if (control_go & (stream_opcode[0] == OP_PROBE)) begin
        phase_build <= 1'b0;
      end
      event_probes <= phase_build ? '0 : probe_taken;
      event_build <= build_go;
      event_flush <= control_go & (stream_opcode[0] == OP_FLUSH);
      event_mismatch <= control_go & (stream_opcode[0] != stream_opcode[1]);
    end
  end

  // credit bounds
  for (genvar t = 0; t < TILES; t++) begin : g_credit_check
    credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count[t] <= 4'(QUEUE_DEPTH));
    credit_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !send_valid[t] || (credit_count[t] != 4'd0));
  end

endmodule
