module vcu import vcu_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         vtx_wr_valid,
  output logic         vtx_wr_ready,
  input  logic [255:0] vtx_wr_data,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [127:0] ray_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         srv_rd_valid,
  input  logic         srv_rd_ready,
  output logic [255:0] srv_rd_data,
  output logic         srv_rd_last,

  input  logic [543:0] tex_in,
  output logic [543:0] tex_out,

  input  logic         scan_en,
  // chains 0 to 7 are the top's own and are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0] scan_out
);

  localparam int COLUMNS = TILES / 2;
  localparam int CREDIT_BITS = 4;

  // resets
  logic tile_reset_n;
  logic feed_reset_n;
  logic feed_early_reset_n;
  logic merge_reset_n;
  logic list_reset_n;
  logic register_reset_n;

  // registers
  logic [TILES-1:0] tile_enable;
  logic             err_block_index;
  logic             err_block_length;
  logic             err_permutation;
  logic             err_ray_order;

  // feeder side of the column registers
  logic [TILES-1:0]             beat_valid;
  logic                         beat_first;
  logic [BLOCK_BITS-1:0]        beat_block;
  logic [VERTEX_BITS*LANES-1:0] beat_vertex;
  logic [TILES*RAY_BITS-1:0]    beat_ray;
  logic [TILES-1:0]             tile_credit;

  // merge side of the column registers
  logic [TILES*TILE_RECORDS-1:0]             merge_valid;
  logic [TILES*TILE_RECORDS*RECORD_BITS-1:0] merge_data;
  logic [TILES*CREDIT_BITS-1:0]              merge_credit;

  // tile side of the column registers
  logic [COLUMNS-1:0]                        column_reset_n;
  logic [TILES-1:0]                          tile_bc_valid;
  logic [COLUMNS-1:0]                        column_first;
  logic [BLOCK_BITS-1:0]                     column_block [COLUMNS];
  logic [VERTEX_BITS*LANES-1:0]              column_vertex [COLUMNS];
  logic [TILES*RAY_BITS-1:0]                 tile_ray;
  logic [TILES-1:0]                          tile_bc_credit;
  logic [TILES*TILE_RECORDS-1:0]             tile_srv_valid;
  logic [TILES*TILE_RECORDS*RECORD_BITS-1:0] tile_srv_data;
  logic [TILES*CREDIT_BITS-1:0]              tile_srv_credit;

  // survivor rows
  logic                                   row_valid;
  logic [RECORDS_PER_ROW*RECORD_BITS-1:0] row_data;
  logic                                   row_ready;

  // core reset
  vcu_reset u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_reset_n       (tile_reset_n),
    .feed_reset_n       (feed_reset_n),
    .feed_early_reset_n (feed_early_reset_n),
    .merge_reset_n      (merge_reset_n),
    .list_reset_n       (list_reset_n),
    .register_reset_n   (register_reset_n)
  );

  // APB registers
  vcu_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .core_reset_n     (register_reset_n),
    .tile_enable      (tile_enable),
    .err_block_index  (err_block_index),
    .err_block_length (err_block_length),
    .err_permutation  (err_permutation),
    .err_ray_order    (err_ray_order),
    .record_count     (merge_credit)
  );

  // feed side
  vcu_feed u_feed (
    .clk              (clk),
    .rst_n            (feed_reset_n),
    .early_rst_n      (feed_early_reset_n),
    .scan_en          (scan_en),
    .vtx_wr_valid     (vtx_wr_valid),
    .vtx_wr_ready     (vtx_wr_ready),
    .vtx_wr_data      (vtx_wr_data),
    .ray_valid        (ray_valid),
    .ray_ready        (ray_ready),
    .ray_data         (ray_data),
    .tile_enable      (tile_enable),
    .tile_credit      (tile_credit),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_block       (beat_block),
    .beat_vertex      (beat_vertex),
    .beat_ray         (beat_ray),
    .err_block_index  (err_block_index),
    .err_block_length (err_block_length),
    .err_permutation  (err_permutation),
    .err_ray_order    (err_ray_order)
  );

  // column registers
  // Column c serves the north tile c and the south tile c + 4.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    vcu_column u_column (
      .clk             (clk),
      .scan_en         (scan_en),
      .reset_n_in      (tile_reset_n),
      .beat_valid_in   ({beat_valid[SOUTH], beat_valid[NORTH]}),
      .beat_first_in   (beat_first),
      .beat_block_in   (beat_block),
      .beat_vertex_in  (beat_vertex),
      .beat_ray_in     ({beat_ray[SOUTH*RAY_BITS +: RAY_BITS], beat_ray[NORTH*RAY_BITS +: RAY_BITS]}),
      .srv_credit_in   ({merge_credit[SOUTH*CREDIT_BITS +: CREDIT_BITS], merge_credit[NORTH*CREDIT_BITS +: CREDIT_BITS]}),
      .reset_n_out     (column_reset_n[c]),
      .beat_valid_out  ({tile_bc_valid[SOUTH], tile_bc_valid[NORTH]}),
      .beat_first_out  (column_first[c]),
      .beat_block_out  (column_block[c]),
      .beat_vertex_out (column_vertex[c]),
      .beat_ray_out    ({tile_ray[SOUTH*RAY_BITS +: RAY_BITS], tile_ray[NORTH*RAY_BITS +: RAY_BITS]}),
      .srv_credit_out  ({tile_srv_credit[SOUTH*CREDIT_BITS +: CREDIT_BITS], tile_srv_credit[NORTH*CREDIT_BITS +: CREDIT_BITS]}),
      .tile_credit_in  ({tile_bc_credit[SOUTH], tile_bc_credit[NORTH]}),
      .srv_valid_in    ({tile_srv_valid[SOUTH*TILE_RECORDS +: TILE_RECORDS], tile_srv_valid[NORTH*TILE_RECORDS +: TILE_RECORDS]}),
      .srv_data_in     ({tile_srv_data[SOUTH*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS], tile_srv_data[NORTH*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]}),
      .tile_credit_out ({tile_credit[SOUTH], tile_credit[NORTH]}),
      .srv_valid_out   ({merge_valid[SOUTH*TILE_RECORDS +: TILE_RECORDS], merge_valid[NORTH*TILE_RECORDS +: TILE_RECORDS]}),
      .srv_data_out    ({merge_data[SOUTH*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS], merge_data[NORTH*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]})
    );
  end

  // tiles, 0 to 3 in the north row and 4 to 7 in the south row, west to east
  vcu_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (column_reset_n[0]),
    .bc_valid   (tile_bc_valid[0]),
    .bc_first   (column_first[0]),
    .bc_block   (column_block[0]),
    .bc_vertex  (column_vertex[0]),
    .ray_data   (tile_ray[0*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[0]),
    .srv_valid  (tile_srv_valid[0*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[0*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[0*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[8 +: CHAINS_PER_LEVEL])
  );

  vcu_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (column_reset_n[1]),
    .bc_valid   (tile_bc_valid[1]),
    .bc_first   (column_first[1]),
    .bc_block   (column_block[1]),
    .bc_vertex  (column_vertex[1]),
    .ray_data   (tile_ray[1*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[1]),
    .srv_valid  (tile_srv_valid[1*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[1*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[1*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[16 +: CHAINS_PER_LEVEL])
  );

  vcu_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (column_reset_n[2]),
    .bc_valid   (tile_bc_valid[2]),
    .bc_first   (column_first[2]),
    .bc_block   (column_block[2]),
    .bc_vertex  (column_vertex[2]),
    .ray_data   (tile_ray[2*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[2]),
    .srv_valid  (tile_srv_valid[2*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[2*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[2*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[24 +: CHAINS_PER_LEVEL])
  );

  vcu_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (column_reset_n[3]),
    .bc_valid   (tile_bc_valid[3]),
    .bc_first   (column_first[3]),
    .bc_block   (column_block[3]),
    .bc_vertex  (column_vertex[3]),
    .ray_data   (tile_ray[3*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[3]),
    .srv_valid  (tile_srv_valid[3*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[3*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[3*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[32 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[32 +: CHAINS_PER_LEVEL])
  );

  vcu_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (column_reset_n[0]),
    .bc_valid   (tile_bc_valid[4]),
    .bc_first   (column_first[0]),
    .bc_block   (column_block[0]),
    .bc_vertex  (column_vertex[0]),
    .ray_data   (tile_ray[4*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[4]),
    .srv_valid  (tile_srv_valid[4*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[4*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[4*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[40 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[40 +: CHAINS_PER_LEVEL])
  );

  vcu_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (column_reset_n[1]),
    .bc_valid   (tile_bc_valid[5]),
    .bc_first   (column_first[1]),
    .bc_block   (column_block[1]),
    .bc_vertex  (column_vertex[1]),
    .ray_data   (tile_ray[5*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[5]),
    .srv_valid  (tile_srv_valid[5*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[5*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[5*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[48 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[48 +: CHAINS_PER_LEVEL])
  );

  vcu_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (column_reset_n[2]),
    .bc_valid   (tile_bc_valid[6]),
    .bc_first   (column_first[2]),
    .bc_block   (column_block[2]),
    .bc_vertex  (column_vertex[2]),
    .ray_data   (tile_ray[6*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[6]),
    .srv_valid  (tile_srv_valid[6*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[6*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[6*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[56 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[56 +: CHAINS_PER_LEVEL])
  );

  vcu_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (column_reset_n[3]),
    .bc_valid   (tile_bc_valid[7]),
    .bc_first   (column_first[3]),
    .bc_block   (column_block[3]),
    .bc_vertex  (column_vertex[3]),
    .ray_data   (tile_ray[7*RAY_BITS +: RAY_BITS]),
    .bc_credit  (tile_bc_credit[7]),
    .srv_valid  (tile_srv_valid[7*TILE_RECORDS +: TILE_RECORDS]),
    .srv_data   (tile_srv_data[7*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
    .srv_credit (tile_srv_credit[7*CREDIT_BITS +: CREDIT_BITS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[64 +: CHAINS_PER_LEVEL]),
    .scan_out   (scan_out[64 +: CHAINS_PER_LEVEL])
  );

  assign scan_out[CHAINS_PER_LEVEL-1:0] = '0;

  // merge network
  vcu_merge u_merge (
    .clk        (clk),
    .rst_n      (merge_reset_n),
    .scan_en    (scan_en),
    .srv_valid  (merge_valid),
    .srv_data   (merge_data),
    .srv_credit (merge_credit),
    .row_ready  (row_ready),
    .row_valid  (row_valid),
    .row_data   (row_data)
  );

  // survivor lists and read port
  vcu_survivor_list u_survivor_list (
    .clk          (clk),
    .rst_n        (list_reset_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_ready    (row_ready),
    .srv_rd_valid (srv_rd_valid),
    .srv_rd_ready (srv_rd_ready),
    .srv_rd_data  (srv_rd_data),
    .srv_rd_last  (srv_rd_last)
  );

  // texture pass-through
  vcu_passthrough u_passthrough (
    .clk     (clk),
    .tex_in  (tex_in),
    .tex_out (tex_out)
  );

endmodule
