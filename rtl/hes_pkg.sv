package hes_pkg;

  // list depth, 12 to 16
  localparam int LIST_DEPTH = 16;

  // credits and queue depths
  localparam int CREDITS = 6;
  localparam int QUEUE_DEPTH = CREDITS;
  localparam int STORE_DEPTH = 10;

  // widths of the tables
  localparam int POLICY_BITS = 10;
  localparam int CLASS_BITS = 2;
  localparam int USID_BITS = 16;
  localparam int LIST_BITS = LIST_DEPTH * USID_BITS;
  localparam int LENGTH_BITS = 5;
  localparam int CHANGE_BITS = LIST_DEPTH - 1;
  localparam int TEMPLATE_BITS = 8;
  localparam int HEADER_DATA_BITS = 57;
  localparam int HEADER_CHECK_BITS = 7;

  // descriptor fields
  localparam int DESC_BITS = 64;
  localparam int FIELD_BITS = 52;

  // rewrite beat width
  localparam int BEAT_BITS = 256;

  // arbitration
  localparam int WEIGHT_BITS = 3;
  localparam int AGE_BITS = 7;
  localparam int SHIFT_BITS = 2;
  localparam int CONFIG_BITS = 18;

  // status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_INVALID = 3'd1;
  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] STATUS_BAD_LENGTH = 3'd3;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd4;

  // table bus operations
  localparam logic [2:0] TBL_STAGE = 3'd0;
  localparam logic [2:0] TBL_WRITE = 3'd1;
  localparam logic [2:0] TBL_READ = 3'd2;
  localparam logic [2:0] TBL_CLEAR = 3'd3;
  localparam logic [2:0] TBL_SNAPSHOT = 3'd4;
  localparam logic [2:0] TBL_CONFIG = 3'd5;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int POLICY_CHAINS = 6;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + POLICY_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

endpackage
