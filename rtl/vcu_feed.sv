module vcu_feed
  import vcu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // rst_n one cycle early
  input  logic early_rst_n,
  input  logic scan_en,

  input  logic                vtx_wr_valid,
  output logic                vtx_wr_ready,
  // bit 255 of a row is zero and ignored on receipt
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROW_BITS-1:0] vtx_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                ray_valid,
  output logic                ray_ready,
  input  logic [RAY_BITS-1:0] ray_data,

  input  logic [TILES-1:0]             tile_enable,
  input  logic [TILES-1:0]             tile_credit,
  output logic [TILES-1:0]             beat_valid,
  output logic                         beat_first,
  output logic [BLOCK_BITS-1:0]        beat_block,
  output logic [VERTEX_BITS*LANES-1:0] beat_vertex,
  output logic [TILES*RAY_BITS-1:0]    beat_ray,

  output logic err_block_index,
  output logic err_block_length,
  output logic err_permutation,
  output logic err_ray_order
);

  localparam int DATA_BITS = VERTEX_BITS * VERTICES / ROWS_PER_BLOCK;

  // write queue
  logic                row_valid;
  logic [ROW_BITS-2:0] row_data;
  logic                row_pop;

  vcu_write_queue u_write_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .early_rst_n (early_rst_n),
    .scan_en     (scan_en),
    .in_valid    (vtx_wr_valid),
    .in_ready    (vtx_wr_ready),
    .in_data     (vtx_wr_data[ROW_BITS-2:0]),
    .out_valid   (row_valid),
    .out_data    (row_data),
    .out_pop     (row_pop)
  );

  // vertex buffer
  logic [1:0]                  read_valid;
  logic [1:0]                  read_busy;
  logic [7:0]                  read_address;
  logic [1:0][DATA_BITS-1:0]   read_data;
  logic [1:0]                  take;
  logic [1:0]                  release_read;
  logic [1:0]                  release_skip;
  logic [1:0]                  head_complete;
  logic [1:0]                  head_bad;
  logic [1:0][BLOCK_BITS-1:0]  head_block;
  logic [1:0][7:0]             head_base;

  vcu_vertex_buffer u_vertex_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .row_pop          (row_pop),
    .read_valid       (read_valid),
    .read_busy        (read_busy),
    .read_address     (read_address),
    .read_data        (read_data),
    .take             (take),
    .release_read     (release_read),
    .release_skip     (release_skip),
    .head_complete    (head_complete),
    .head_bad         (head_bad),
    .head_block       (head_block),
    .head_base        (head_base),
    .err_block_index  (err_block_index),
    .err_block_length (err_block_length)
  );

  // ray distributor
  logic                               rays_present;
  logic [TILES-1:0][RAY_TILE_LSB-1:0] ray_head;
  logic                               ray_pop;

  vcu_ray_distributor u_ray_distributor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ray_valid       (ray_valid),
    .ray_ready       (ray_ready),
    .ray_data        (ray_data),
    .rays_present    (rays_present),
    .ray_head        (ray_head),
    .ray_pop         (ray_pop),
    .err_permutation (err_permutation),
    .err_ray_order   (err_ray_order)
  );

  // feeder
  vcu_feeder u_feeder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_complete (head_complete),
    .head_bad      (head_bad),
    .head_block    (head_block),
    .head_base     (head_base),
    .take          (take),
    .release_read  (release_read),
    .release_skip  (release_skip),
    .read_valid    (read_valid),
    .read_busy     (read_busy),
    .read_address  (read_address),
    .read_data     (read_data),
    .rays_present  (rays_present),
    .ray_head      (ray_head),
    .ray_pop       (ray_pop),
    .tile_enable   (tile_enable),
    .tile_credit   (tile_credit),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_block    (beat_block),
    .beat_vertex   (beat_vertex),
    .beat_ray      (beat_ray)
  );

endmodule
