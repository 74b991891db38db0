// Chambal-DDP shared parameters

package ddp_pkg;

  // voxel lanes per tile
  localparam int LANES = 2;

  // feeders, tiles and table
  localparam int TILES = 8;
  localparam int MAX_CHANNELS = 1024;
  localparam int INDEX_BITS = 11;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDRESS_BITS = 8;
  localparam int SRAM_DATA_BITS = 128;

  // number formats
  localparam int SAMPLE_BITS = 16;
  localparam int SUM_BITS = 32;
  localparam int COORD_BITS = 24;
  localparam int COORD_FRACTION_BITS = 12;
  localparam int WEIGHT_BITS = 16;
  localparam int WEIGHT_FRACTION_BITS = 15;
  localparam int LENGTH_BITS = 10;
  localparam int ROWS_BITS = 10;

  // table read latency in cycles, tile request register to tile reply register
  localparam int READ_LATENCY = 5;

  // credits and queue depths on the feeder-to-tile links
  localparam int REQUEST_DEPTH = 6;
  localparam int PARAM_DEPTH = 2;

  // voxel stream buffer and credit grant after reset
  localparam int WEST_DEPTH = 8;
  localparam int GRANT_DELAY = 16;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int CHAINS = 20;

endpackage
