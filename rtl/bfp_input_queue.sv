module bfp_input_queue
  import bfp_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              in_valid,
  input  logic [1:0]                        in_kind,
  input  logic [TUPLE_BITS-1:0]             in_data,

  output logic                              offer_valid,
  output logic [1:0]                        offer_kind,
  output logic [3:0]                        offer_opcode,
  output logic [TUPLE_BITS-1:0]             offer_data,
  output logic [PROBES-1:0][INDEX_BITS-1:0] offer_index,
  output logic [PARTITION_BITS-1:0]         offer_partition,
  input  logic                              take,

  output logic                              input_valid,
  output logic                              empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 2 + TUPLE_BITS + PROBES * INDEX_BITS + PARTITION_BITS;

  // input register, loaded every cycle because its valid bit guards it
  logic [1:0]            input_kind;
  logic [TUPLE_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  // the hash reads a copy of the key, which halves the load on the key flops
  logic [KEY_BITS-1:0] hash_key;

  always_ff @(posedge clk) begin
    input_kind <= in_kind;
    input_data <= in_data;
    hash_key <= in_data[KEY_BITS-1:0];
  end

  // hash as the key leaves the input register, so that the trees start at a flop and the queue
  // holds finished entries
  logic [PROBES-1:0][INDEX_BITS-1:0] input_index;
  logic [PARTITION_BITS-1:0]         input_partition;
  logic [ENTRY_BITS-1:0]             input_entry;

  bfp_hash hash (
    .key       (hash_key),
    .index     (input_index),
    .partition (input_partition)
  );

  assign input_entry = {input_kind, input_data, input_index, input_partition};

  // queue pointers
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [DEPTH-1:0]          read_select;
  logic [OCCUPANCY_BITS-1:0] count;
  logic                      push;
  logic                      pop;

  assign push = input_valid & ~(empty & take);
  assign pop = take & ~empty;

  // occupancy has a flop of its own, since empty selects the bypass for the whole entry
  // The kind and opcode that the control reads take their select from copies of these flops, which
  // keeps the load of the wide select off the take path.
  logic             occupied;
  logic             control_occupied;
  logic [DEPTH-1:0] control_select;
  logic             next_occupied;

  assign empty = ~occupied;
  assign next_occupied = occupied ? ~((count == OCCUPANCY_BITS'(1)) & pop & ~push) : push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      occupied <= 1'b0;
      control_occupied <= 1'b0;
      control_select <= DEPTH'(1);
    end else begin
      occupied <= next_occupied;
      control_occupied <= next_occupied;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        control_select <= {control_select[DEPTH-2:0], control_select[DEPTH-1]};
      end
      if (push != pop) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // entries
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = push & (write_pointer == POINTER_BITS'(e));

    bfp_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= input_entry;
    end

    assign entry[e] = entry_data;
  end

  // head, or the hashed input register when the queue is empty, as a one-hot and-or select
  localparam int OFFER_BITS = ENTRY_BITS - 2;

  logic [OFFER_BITS-1:0] offer_entry;

  always_comb begin
    offer_entry = {OFFER_BITS{empty}} & input_entry[OFFER_BITS-1:0];
    for (int e = 0; e < DEPTH; e++) begin
      offer_entry = offer_entry | ({OFFER_BITS{read_select[e] & ~empty}} & entry[e][OFFER_BITS-1:0]);
    end
  end

  assign {offer_data, offer_index, offer_partition} = offer_entry;

  // kind, opcode and valid for the control
  localparam int OPCODE_LSB = PROBES * INDEX_BITS + PARTITION_BITS;

  logic [5:0] control_entry;

  always_comb begin
    control_entry = {6{~control_occupied}} & {input_kind, input_data[3:0]};
    for (int e = 0; e < DEPTH; e++) begin
      control_entry = control_entry | ({6{control_select[e] & control_occupied}}
                                       & {entry[e][ENTRY_BITS-1 -: 2], entry[e][OPCODE_LSB +: 4]});
    end
  end

  assign offer_kind = control_entry[5:4];
  assign offer_opcode = control_entry[3:0];
  assign offer_valid = control_occupied | input_valid;

  // The assertions judge the state only once the reset has been seen low: from a random start the
  // reset can read high before the first reset reaches this module.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  occupied_matches_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    occupied == (count != '0) && control_occupied == occupied && control_select == read_select);
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && !pop && count == OCCUPANCY_BITS'(DEPTH)));

endmodule
