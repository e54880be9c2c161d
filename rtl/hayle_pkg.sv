// ============================================================================
// hayle_pkg.sv
// Shared sizes and record codes
// ============================================================================
package hayle_pkg;

  // ---- array geometry
  localparam int TILES             = 8;
  localparam int LANES             = 4;
  localparam int ROWS_PER_STRIP    = TILES * LANES;
  localparam int BINS              = 16;
  localparam int BIN_WIDTH         = 15;
  localparam int ACC_WIDTH         = 40;
  localparam int OUTLIERS          = 8;

  // ---- layer limits
  localparam int GROUP_CHANNELS    = 128;
  localparam int GROUP_CYCLES      = 65;
  localparam int PASS_GROUPS       = 16;
  localparam int SHORT_MAX_GROUPS  = 32;
  localparam int ROW_GROUP_STRIPS  = 16;
  localparam int MAX_GROUPS        = 512;

  // ---- scan chains
  localparam int TILE_SCAN_CHAINS  = 10;
  localparam int TOP_SCAN_CHAINS   = 36;
  localparam int SCAN_PORTS        = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ---- parameter stream record types (s_param_tuser)
  localparam logic [1:0] RECORD_ACTIVATION = 2'd0;
  localparam logic [1:0] RECORD_TABLE      = 2'd1;
  localparam logic [1:0] RECORD_SCALE      = 2'd2;
  localparam logic [1:0] RECORD_OUTLIER    = 2'd3;

endpackage
