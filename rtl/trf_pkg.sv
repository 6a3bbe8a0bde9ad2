// ====================================================================
// trf_pkg.sv   Finial-TRF sizes, constants and types
// ====================================================================

package trf_pkg;

  // Bank geometry
  localparam int BANK_ROWS     = 16;
  localparam int ELEMENTS      = 8;
  localparam int ELEMENT_BITS  = 16;
  localparam int ROW_BITS      = ELEMENTS * ELEMENT_BITS;
  localparam int BANKS         = 2;
  localparam int LANE_BANK     = 0;
  localparam int ROW_BANK      = 1;
  localparam int FRAGMENTS     = BANK_ROWS / ELEMENTS;
  localparam int FRAGMENT_BITS = (FRAGMENTS > 1) ? $clog2(FRAGMENTS) : 1;
  localparam int PHASE_BITS    = $clog2(ELEMENTS);
  localparam int READ_ROW_BITS = FRAGMENT_BITS + PHASE_BITS;

  // Tiles and ports
  localparam int TILES          = 8;
  localparam int TILE_BITS      = $clog2(TILES);
  localparam int ROW_INDEX_BITS = 5;
  localparam int CONFIG_ROW     = 31;

  // Configuration packet fields in ld_data
  localparam int LANE_ENABLE_BIT   = 0;
  localparam int ROW_ENABLE_BIT    = 1;
  localparam int LANE_FRAGMENT_LSB = 8;
  localparam int ROW_FRAGMENT_LSB  = 12;
  localparam int BROADCAST_BIT     = 16;

  // Collision buffer
  localparam int BUFFER_ENTRIES  = 8;
  localparam int OCCUPANCY_BITS  = $clog2(BUFFER_ENTRIES + 1);
  localparam int HOLD_LIMIT      = 8;
  localparam int HOLD_COUNT_BITS = $clog2(HOLD_LIMIT + 2);

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 4;
  localparam int SCAN_CHAINS      = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  typedef struct packed {
    logic [FRAGMENT_BITS-1:0] row_fragment;
    logic [FRAGMENT_BITS-1:0] lane_fragment;
    logic                     row_enable;
    logic                     lane_enable;
  } read_config_t;

endpackage
