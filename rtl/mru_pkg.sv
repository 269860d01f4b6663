package mru_pkg;

  // sizing
  localparam int EGRESS_DEPTH = 4;

  // structure
  localparam int LINKS = 8;
  localparam int PORTS = 4;
  localparam int CLASSES = 2;
  localparam int QUEUE_SLOTS = 16;
  localparam int RX_CREDITS = 16;
  localparam int TX_CREDIT_MAX = 15;

  // scan
  localparam int PORT_CHAINS = 4;
  localparam int TOP_CHAINS = 6;
  localparam int SCAN_CHAINS = PORTS * PORT_CHAINS + TOP_CHAINS;

  // cell header fields
  localparam int HDR_GROUP_LSB = 0;
  localparam int HDR_CLASS_BIT = 10;
  localparam int HDR_OUTPUT_LSB = 11;
  localparam int HDR_INPUT_LSB = 14;
  localparam int CRC_LSB = 224;

  // descriptor
  localparam int DESC_DATA_BITS = 39;
  localparam int DESC_CHECK_BITS = 7;
  localparam int DESC_BITS = DESC_DATA_BITS + DESC_CHECK_BITS;

  // registers
  localparam logic [31:0] MRU_ID = 32'h4D52_5501;
  localparam int MAX_AGE_SHIFT = 8;
  localparam int AGED_THRESHOLD = 2048;

endpackage
