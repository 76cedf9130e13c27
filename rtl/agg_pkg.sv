package agg_pkg;

  // sizing
  localparam int LEAVES = 16;
  localparam int PARTITIONS = 4;
  localparam int SENDERS = PARTITIONS * LEAVES;
  localparam int RING_DEPTH = 16;
  localparam int OUT_BUFFER_DEPTH = 8;

  // scan
  localparam int PART_CHAINS = 16;
  localparam int TOP_CHAINS = 40;
  localparam int SCAN_WIDTH = TOP_CHAINS + PARTITIONS * PART_CHAINS;

  // record fields
  localparam int RECORD_BITS = 256;
  localparam int KEY_LSB = 0;
  localparam int SUM_LSB = 64;
  localparam int COUNT_LSB = 128;
  localparam int MIN_LSB = 160;
  localparam int MAX_LSB = 192;
  localparam int META_LSB = 224;
  localparam int LAST_BIT = 224;
  localparam int DUP_BIT = 225;

  typedef logic [RECORD_BITS-1:0] record_t;
  typedef logic [63:0] key_t;

endpackage
