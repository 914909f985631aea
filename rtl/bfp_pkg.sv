package bfp_pkg;

  // sizes
  localparam int QUEUE_DEPTH = 8;
  localparam int WINDOW_DEPTH = 9;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int WORD_BITS = 64;
  localparam int PARTITIONS = 16;
  localparam int PROBES = 3;

  // tuple and line
  localparam int KEY_BITS = 64;
  localparam int TUPLE_BITS = 128;
  localparam int HALF_BITS = 256;
  localparam int USER_BITS = 8;

  // filter index fields
  localparam int INDEX_BITS = 17;
  localparam int BANK_BITS = 3;
  localparam int WORD_ADDR_BITS = 8;
  localparam int BIT_SELECT_BITS = 6;
  localparam int BANK_LSB = 14;
  localparam int WORD_LSB = 6;
  localparam int BIT_LSB = 0;
  localparam int PARTITION_BITS = 4;

  // line buffer entry address {partition, buffer, half}
  localparam int LINE_ADDR_BITS = PARTITION_BITS + 2;
  localparam int LINE_RAMS = 4;

  // input kinds
  localparam logic [1:0] KIND_BUILD = 2'b00;
  localparam logic [1:0] KIND_PROBE = 2'b01;

  // control opcodes in word [3:0]
  localparam logic [3:0] OP_BUILD = 4'h1;
  localparam logic [3:0] OP_PROBE = 4'h2;
  localparam logic [3:0] OP_CLEAR = 4'h3;
  localparam logic [3:0] OP_FLUSH = 4'h4;

  // line_user fields
  localparam int USER_LOW_VALID = 4;
  localparam int USER_HIGH_VALID = 5;
  localparam int USER_SECOND_HALF = 6;
  localparam int USER_END_MARKER = 7;

  // end marker counters
  localparam int COUNT_BITS = 32;

endpackage
