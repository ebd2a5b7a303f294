// Read planner descriptor fields

package planner_pkg;

  // geometry
  localparam int STREAMS = 32;
  localparam int SLOTS = 64;
  localparam int DIES = 64;
  localparam int GROUPS = 4;
  localparam int CHANNELS = 8;
  localparam int DIES_PER_CHANNEL = 8;
  localparam int TAGS_PER_STREAM = 16;
  localparam int POOL_ENTRIES = 32;
  localparam int DIE_CREDITS = 32;
  localparam int DEFAULT_WEIGHT = 16;

  // command kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_LAYOUT = 2'd1;
  localparam logic [1:0] KIND_WEIGHT = 2'd2;

  // completion status, in rising order of severity
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MEDIA = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  // command word, all kinds
  localparam int CMD_KIND_LSB = 0;
  localparam int CMD_STREAM_LSB = 8;
  // command word, read
  localparam int CMD_CID_LSB = 16;
  localparam int CMD_PAGE_LSB = 32;
  localparam int CMD_FIRST_LSB = 48;
  localparam int CMD_COUNT_LSB = 56;
  localparam int CMD_CLASS_BIT = 63;
  // command word, layout write
  localparam int CMD_SLOT_LSB = 48;
  localparam int CMD_ENTRY_LSB = 64;
  // command word, weight write
  localparam int CMD_WEIGHT_LSB = 64;

  // layout entry
  localparam int ENTRY_VALID_BIT = 0;
  localparam int ENTRY_DIE_LSB = 1;
  localparam int ENTRY_PLANE_LSB = 7;
  localparam int ENTRY_BLOCK_LSB = 9;

  // die read word
  localparam int RD_TAG_LSB = 0;
  localparam int RD_DIE_LSB = 9;
  localparam int RD_MASK_LSB = 13;
  localparam int RD_BLOCK_LSB = 17;
  localparam int RD_PAGE_LSB = 29;
  localparam int RD_COUNT_LSB = 45;
  localparam int RD_CLASS_BIT = 52;

  // completion word
  localparam int CPL_TAG_LSB = 0;
  localparam int CPL_DIE_LSB = 9;
  localparam int CPL_DONE_LSB = 12;
  localparam int CPL_STATUS_LSB = 15;
  localparam int CPL_COUNT_LSB = 17;
  localparam int CPL_CLASS_BIT = 24;
  localparam int CPL_CHANNEL_BIT = 25;

  // release word
  localparam int REL_CID_LSB = 0;
  localparam int REL_STREAM_LSB = 16;
  localparam int REL_TAG_LSB = 21;
  localparam int REL_DONE_LSB = 30;
  localparam int REL_STATUS_LSB = 37;
  localparam int REL_CLASS_BIT = 39;

  // credit return, per channel
  localparam int CRD_DIE_LSB = 0;
  localparam int CRD_COUNT_LSB = 3;
  localparam int CRD_WIDTH = 6;

endpackage
