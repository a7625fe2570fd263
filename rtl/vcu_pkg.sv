package vcu_pkg;

  // sizing
  parameter int LANES = 5;

  localparam int TILES = 8;
  localparam int VERTICES = 45;
  localparam int TRIANGLES = 64;
  localparam int ROWS_PER_BLOCK = 9;
  localparam int BEATS = (VERTICES + LANES - 1) / LANES;

  // three outcode buffers at every L keep the credit loop inside three block periods
  localparam int TILE_SLOTS = 3;
  localparam int MASK_QUEUE_DEPTH = 4;
  localparam int MERGE_QUEUE_DEPTH = 16;
  localparam int RESET_STRETCH = 16;

  // vertex and row
  localparam int VERTEX_BITS = 48;
  localparam int COORD_BITS = 16;
  localparam int ROW_BITS = 256;
  localparam int BLOCK_BITS = 14;
  localparam int ROW_BLOCK_LSB = 240;
  localparam int ROW_FIRST_BIT = 254;
  localparam logic [BLOCK_BITS-1:0] BLOCK_RESERVED = 14'h3fff;

  // ray record fields
  localparam int RAY_BITS = 128;
  localparam int ORIGIN_BITS = 22;
  localparam int SHEAR_BITS = 16;
  localparam int RAY_ID_BITS = 12;
  localparam int RAY_OX_LSB = 0;
  localparam int RAY_OY_LSB = 22;
  localparam int RAY_OZ_LSB = 44;
  localparam int RAY_SX_LSB = 66;
  localparam int RAY_SY_LSB = 82;
  localparam int RAY_PERM_LSB = 98;
  localparam int RAY_ID_LSB = 101;
  localparam int RAY_TILE_LSB = 113;

  // survivor record
  localparam int RECORD_BITS = 32;
  localparam int RECORDS_PER_ROW = 8;
  localparam int TILE_RECORDS = 4;
  localparam logic [RECORD_BITS-1:0] RECORD_EMPTY = 32'hffff_ffff;

  // texture pass-through
  localparam int TEX_BITS = 544;

  // scan
  localparam int CHAINS_PER_LEVEL = 8;
  localparam int CHAINS = CHAINS_PER_LEVEL * (TILES + 1);

endpackage
