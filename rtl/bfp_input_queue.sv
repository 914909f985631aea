module bfp_input_queue
  import bfp_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [1:0]            in_kind,
  input  logic [TUPLE_BITS-1:0] in_data,

  output logic                  offer_valid,
  output logic [1:0]            offer_kind,
  output logic [TUPLE_BITS-1:0] offer_data,
  input  logic                  take,

  output logic                  input_valid,
  output logic                  empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = TUPLE_BITS + 2;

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

  always_ff @(posedge clk) begin
    input_kind <= in_kind;
    input_data <= in_data;
  end

  // queue pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [OCCUPANCY_BITS-1:0]   count;
  logic                    push;
  logic                    pop;

  assign empty = (count == '0);
  assign push = input_valid & ~(empty & take);
  assign pop = take & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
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
      entry_data <= {input_kind, input_data};
    end

    assign entry[e] = entry_data;
  end

  // head, or the input register when the queue is empty, as a one-hot and-or select in front of the hash
  always_comb begin
    {offer_kind, offer_data} = {ENTRY_BITS{empty}} & {input_kind, input_data};
    for (int e = 0; e < DEPTH; e++) begin
      {offer_kind, offer_data} = {offer_kind, offer_data} | ({ENTRY_BITS{read_select[e] & ~empty}} & entry[e]);
    end
  end

  assign offer_valid = empty ? input_valid : 1'b1;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && count == OCCUPANCY_BITS'(DEPTH)));

endmodule
