module vcu_column import vcu_pkg::*; (
  input  logic                                   clk,

  // toward the tiles
  input  logic                                   reset_n_in,
  input  logic [1:0]                             beat_valid_in,
  input  logic                                   beat_first_in,
  input  logic [BLOCK_BITS-1:0]                  beat_block_in,
  input  logic [VERTEX_BITS*LANES-1:0]           beat_vertex_in,
  input  logic [2*RAY_BITS-1:0]                  beat_ray_in,
  input  logic [2*4-1:0]                         srv_credit_in,
  output logic                                   reset_n_out,
  output logic [1:0]                             beat_valid_out,
  output logic                                   beat_first_out,
  output logic [BLOCK_BITS-1:0]                  beat_block_out,
  output logic [VERTEX_BITS*LANES-1:0]           beat_vertex_out,
  output logic [2*RAY_BITS-1:0]                  beat_ray_out,
  output logic [2*4-1:0]                         srv_credit_out,

  // from the tiles
  input  logic [1:0]                             tile_credit_in,
  input  logic [2*TILE_RECORDS-1:0]              srv_valid_in,
  input  logic [2*TILE_RECORDS*RECORD_BITS-1:0]  srv_data_in,
  output logic [1:0]                             tile_credit_out,
  output logic [2*TILE_RECORDS-1:0]              srv_valid_out,
  output logic [2*TILE_RECORDS*RECORD_BITS-1:0]  srv_data_out
);

  // wire stage of the broadcast
  logic                         wire_reset_n;
  logic [1:0]                   wire_beat_valid;
  logic                         wire_beat_first;
  logic [BLOCK_BITS-1:0]        wire_beat_block;
  logic [VERTEX_BITS*LANES-1:0] wire_beat_vertex;
  logic [2*RAY_BITS-1:0]        wire_beat_ray;

  // wire stage of the credit return
  logic [1:0]                   wire_tile_credit;

  // Plain stages with no reset, so that nothing but wire sits between the flops. The core reset lasts
  // long enough for the reset values on both sides to flush through.
  always_ff @(posedge clk) begin
    wire_reset_n <= reset_n_in;
    wire_beat_valid <= beat_valid_in;
    wire_beat_first <= beat_first_in;
    wire_beat_block <= beat_block_in;
    wire_beat_vertex <= beat_vertex_in;
    wire_beat_ray <= beat_ray_in;
  end

  always_ff @(posedge clk) begin
    reset_n_out <= wire_reset_n;
    beat_valid_out <= wire_beat_valid;
    beat_first_out <= wire_beat_first;
    beat_block_out <= wire_beat_block;
    beat_vertex_out <= wire_beat_vertex;
    beat_ray_out <= wire_beat_ray;
    srv_credit_out <= srv_credit_in;
  end

  always_ff @(posedge clk) begin
    wire_tile_credit <= tile_credit_in;
  end

  always_ff @(posedge clk) begin
    tile_credit_out <= wire_tile_credit;
    srv_valid_out <= srv_valid_in;
    srv_data_out <= srv_data_in;
  end

endmodule
