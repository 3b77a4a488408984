package hme_pkg;

  // table geometry
  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int WAYS = 3;
  localparam int BUCKET_BITS = 11;
  localparam int WORD_BITS = 8;
  localparam int TAG_BITS = 15;
  localparam int COORD_BITS = 11;
  localparam int SLOTS = 4;
  localparam int NODE_BITS = 8;

  // entry layout, x in the top bits
  localparam int ENTRY_BITS = 40;
  localparam int ENTRY_X_LSB = 29;
  localparam int ENTRY_Y_LSB = 18;
  localparam int ENTRY_SLOT_LSB = 16;
  localparam int ENTRY_SIZE_BIT = 15;
  localparam logic [COORD_BITS-1:0] X_EMPTY = 11'd2047;
  localparam int LINK_LSB = 120;

  // query and response
  localparam int CANDIDATES = 6;
  localparam int CANDIDATE_BITS = 24;
  localparam int QUERY_ID_BITS = 3;
  localparam int QUERIES_OUTSTANDING = 8;

  // boundary flow control
  localparam int INS_CREDITS = 16;

  // retirement outcome
  localparam logic [1:0] CAUSE_WRITTEN = 2'd0;
  localparam logic [1:0] CAUSE_DUPLICATE = 2'd1;
  localparam logic [1:0] CAUSE_CAP = 2'd2;
  localparam logic [1:0] CAUSE_REPLACED = 2'd3;

  // macros
  localparam int MACROS = 44;
  localparam int BIST_ADDR_BITS = 8;

endpackage
