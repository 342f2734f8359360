// Sizes, packet fields and reset values shared by the engine's units.
package iso_pkg;

  // MAP AND TILES
  localparam int TILE_ETA = 8;                      // eta rows in a tile
  localparam int TILE_PHI = 10;                     // phi columns in a tile, set by trial synthesis
  localparam int TILE_TOWERS = TILE_ETA * TILE_PHI;
  localparam int TILE_ROWS = 3;                     // eta bands
  localparam int TILE_COLS = 4;                     // phi blocks
  localparam int TILES = TILE_ROWS * TILE_COLS;
  localparam int MAP_ETA = TILE_ROWS * TILE_ETA;    // 24
  localparam int MAP_PHI = TILE_COLS * TILE_PHI;    // 40
  localparam int EVENT_BEATS = TILE_ROWS * TILE_COLS * TILE_PHI;
  localparam int REACH = 3;                         // an annulus never passes 3 towers

  // TOWER LOAD
  localparam int TOWER_BITS = 20;
  localparam int ENERGY_BITS = 10;
  localparam int BEAT_TOWERS = 8;
  localparam int BEAT_BITS = BEAT_TOWERS * TOWER_BITS;  // 160

  // CANDIDATE PACKETS
  localparam int PACKET_BITS = 48;
  localparam int PT_BITS = 14;
  localparam int ETA_BITS = 5;
  localparam int PHI_BITS = 6;
  localparam int ID_BITS = 8;
  localparam int OFFSET_BITS = 5;                   // signed offset from a tile's origin

  typedef enum logic [1:0] {
    KIND_CANDIDATE = 2'd0,
    KIND_CONFIG = 2'd1,
    KIND_END = 2'd2,
    KIND_RESERVED = 2'd3
  } kind_t;

  // CONFIGURATION
  localparam int CFG_INNER_R2 = 0;
  localparam int CFG_OUTER_R2 = 1;
  localparam int CFG_RHO = 2;
  localparam int CFG_ALPHA = 3;
  localparam int RADIUS_BITS = 4;
  localparam int RHO_BITS = 8;
  localparam int ALPHA_BITS = 8;

  // TILE RESULTS
  localparam int TILE_SUM_BITS = 17;                // 45 towers of up to 2046
  localparam int TILE_COUNT_BITS = 6;
  localparam int TILE_LATENCY = 5;                  // query in cycle n, result in n + 5

  // RESULTS
  localparam int SUM_BITS = 16;
  localparam int RESULT_BITS = ID_BITS + 1 + SUM_BITS;  // 25
  localparam int RESULT_SLOTS = 20;                 // result register and 19 FIFO entries

  // SCAN
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;

endpackage
