// Projector parameters
package proj_pkg;

  // Sizing
  localparam int VOXELS_PER_CYCLE = 2;
  localparam int LANES = 4;
  localparam int PLANES = 16;
  localparam int GROUPS = (PLANES + VOXELS_PER_CYCLE - 1) / VOXELS_PER_CYCLE;
  localparam int TILE = 32;

  // Window
  localparam int WINDOW_ROWS = 16;
  localparam int WINDOW_CHANNELS = 128;
  localparam int WINDOW_BEATS = WINDOW_ROWS * WINDOW_CHANNELS / 4;
  localparam int BANKS = 8;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_NOC_SCAN_CHAINS = 2;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_NOC_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // Reciprocal pipeline depth, from depth in to result out
  localparam int RECIPROCAL_LATENCY = 6;

  // Packet types
  localparam logic [7:0] PKT_REG_WRITE = 8'h01;
  localparam logic [7:0] PKT_REG_READ = 8'h02;
  localparam logic [7:0] PKT_GEOMETRY = 8'h03;
  localparam logic [7:0] PKT_PLANE_LOAD = 8'h04;
  localparam logic [7:0] PKT_PASS = 8'h05;
  localparam logic [7:0] PKT_WINDOW = 8'h81;
  localparam logic [7:0] PKT_REPLY = 8'h82;
  localparam logic [7:0] PKT_TRAILER = 8'h8F;

  // Lane configuration addresses
  localparam logic [7:0] LANE_TILE_X0 = 8'd8;
  localparam logic [7:0] LANE_TILE_Y0 = 8'd9;
  localparam logic [7:0] LANE_BASE_PLANE = 8'd10;

endpackage
