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

  // Plain stages with no reset, so that nothing but wire sits between the flops. The core reset lasts
  // long enough for the reset values on both sides to flush through.
  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
    beat_valid_out <= beat_valid_in;
    beat_first_out <= beat_first_in;
    beat_block_out <= beat_block_in;
    beat_vertex_out <= beat_vertex_in;
    beat_ray_out <= beat_ray_in;
    srv_credit_out <= srv_credit_in;
  end

  always_ff @(posedge clk) begin
    tile_credit_out <= tile_credit_in;
    srv_valid_out <= srv_valid_in;
    srv_data_out <= srv_data_in;
  end

endmodule
