package vue_pkg;

  // sizing
  localparam int LANES = 1;

  // voxels and super-voxel
  localparam int VOXEL_W = 16;
  localparam int VOXEL_MAX = 32767;
  localparam int PLANES = 4;
  localparam int ROW_FIRST = 1;
  localparam int ROW_LAST = 30;
  localparam int ACTIVE_PER_ROW = 15;
  localparam int ENTRIES_PER_GROUP = 1800;

  // memories
  localparam int WORD_W = 64;
  localparam int ADDR_W = 8;
  localparam int RING_WORD_W = 128;
  localparam int ENTRY_W = 32;
  localparam int RING_ENTRIES = 2048;

  // configuration
  localparam int HUBER_W = 15;
  localparam int BETA_W = 8;
  localparam logic [HUBER_W-1:0] HUBER_T_RESET = 15'd256;
  localparam logic [BETA_W-1:0] BETA_XY_RESET = 8'd16;
  localparam logic [BETA_W-1:0] BETA_Z_RESET = 8'd8;
  localparam logic [7:0] CFG_ADDR_HUBER_T = 8'h00;
  localparam logic [7:0] CFG_ADDR_BETA_XY = 8'h01;
  localparam logic [7:0] CFG_ADDR_BETA_Z = 8'h02;
  localparam logic [7:0] CFG_ADDR_LAUNCH = 8'h80;

  // links
  localparam int FEED_W = 128;
  localparam int DLT_W = 16 * LANES;
  localparam int TILES = 4;
  localparam int TILE_SCAN_CHAINS = 3;
  localparam int HUB_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + HUB_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ingress packet types
  localparam logic [7:0] PKT_GRADIENT = 8'h01;
  localparam logic [7:0] PKT_BRICK = 8'h02;
  localparam logic [7:0] PKT_CONFIG = 8'h03;
  localparam int GRADIENT_BEATS = 900;

  // egress
  localparam int DELTA_BEATS = 450;
  localparam logic [7:0] STATUS_MARK = 8'hA5;

  // memory codes of a brick load
  localparam logic [2:0] MEM_HALO_BELOW = 3'd4;
  localparam logic [2:0] MEM_HALO_ABOVE = 3'd5;

endpackage
