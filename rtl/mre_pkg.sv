// Engine package

package mre_pkg;

  // List contexts in each slice
  localparam int ACTIVE_LISTS = 6;

  // Descriptor fields at the top (in_desc)
  localparam int DESC_WIDTH = 256;
  localparam int GROUP_LSB = 0;
  localparam int GROUP_WIDTH = 10;
  localparam int SLOT_LSB = 10;
  localparam int SLOT_WIDTH = 8;
  localparam int SEQ_LSB = 18;
  localparam int SEQ_WIDTH = 64;
  localparam int HANDLE_LSB = 82;
  localparam int HANDLE_WIDTH = 32;
  localparam int LENGTH_LSB = 114;
  localparam int LENGTH_WIDTH = 16;

  // Slice descriptor (slice in_desc): table index, slot, sequence, handle, length
  localparam int INDEX_WIDTH = 8;
  localparam int SDESC_INDEX_LSB = 0;
  localparam int SDESC_SLOT_LSB = 8;
  localparam int SDESC_SEQ_LSB = 16;
  localparam int SDESC_HANDLE_LSB = 80;
  localparam int SDESC_LENGTH_LSB = 112;
  localparam int SDESC_WIDTH = 128;

  // Copy descriptor (out_desc, eg0_desc, eg1_desc)
  localparam int COPY_WIDTH = 256;
  localparam int COPY_HEADER_WIDTH = 192;
  localparam int COPY_PAYLOAD_LENGTH_LSB = 144;
  localparam int COPY_HANDLE_LSB = 192;
  localparam int COPY_TAG_LSB = 224;
  localparam int TAG_WIDTH = 16;
  localparam int COPY_NEXT_HOP_LSB = 240;
  localparam int NEXT_HOP_WIDTH = 15;
  localparam int COPY_LAST_BIT = 255;

  // Template entry, two macros of 128 bits
  localparam int TEMPLATE_WIDTH = 256;
  localparam int TEMPLATE_NEXT_HOP_LSB = 192;

  // Node entry
  localparam int NODE_WIDTH = 64;
  localparam int NODE_ADDR_WIDTH = 10;
  localparam int NODE_RX0_TEMPLATE_LSB = 0;
  localparam int NODE_RX0_TAG_LSB = 8;
  localparam int NODE_RX1_TEMPLATE_LSB = 24;
  localparam int NODE_RX1_TAG_LSB = 32;
  localparam int NODE_NEXT_LSB = 48;

  // Group entry
  localparam int GROUP_ENTRY_WIDTH = 32;
  localparam int GROUP_HEAD_LSB = 0;
  localparam int GROUP_COUNT_LSB = 10;
  localparam int COUNT_WIDTH = 12;
  localparam int GROUP_ENABLE_BIT = 22;

  // Window entry
  localparam int WINDOW_WIDTH = 128;
  localparam int WINDOW_HIGH_LSB = 0;
  localparam int WINDOW_BITMAP_LSB = 64;

  // Register port
  localparam int REG_ADDR_WIDTH = 16;
  localparam int CFG_ADDR_WIDTH = 14;
  localparam int REG_DATA_WIDTH = 32;

  // Queue depths and credits
  localparam int INGRESS_DEPTH = 4;
  localparam int RETURN_DEPTH = 4;

  // Scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int SPINE_CLK_CHAINS = 4;
  localparam int SPINE_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS + SPINE_CLK_CHAINS + SPINE_REG_CHAINS;

  // Slice register addresses
  localparam logic [13:0] SLICE_STATUS = 14'h2000;
  localparam logic [13:0] SLICE_DRAIN = 14'h2001;
  localparam logic [13:0] SLICE_QUOTA = 14'h2002;
  localparam logic [13:0] SLICE_ACCEPTED = 14'h2003;
  localparam logic [13:0] SLICE_REPLAYED = 14'h2004;
  localparam logic [13:0] SLICE_STALE = 14'h2005;
  localparam logic [13:0] SLICE_DISABLED = 14'h2006;
  localparam logic [13:0] SLICE_COPIES = 14'h2007;
  localparam logic [13:0] SLICE_CONFIG = 14'h2008;

  // Spine register addresses
  localparam logic [15:0] SPINE_STATUS = 16'h3000;
  localparam logic [15:0] SPINE_SENSOR_CONTROL = 16'h3001;
  localparam logic [15:0] SPINE_SENSOR_STATUS = 16'h3002;
  localparam logic [15:0] SPINE_ALARM_CLEAR = 16'h3003;
  localparam logic [15:0] SPINE_INGRESS_COUNT = 16'h3004;
  localparam logic [15:0] SPINE_EGRESS_COUNT = 16'h3005;

  // Slice of a group
  function automatic logic [1:0] slice_of(input logic [9:0] group);
    slice_of = group[1:0] ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8];
  endfunction

endpackage
