module vcu_column import vcu_pkg::*; (
  input  logic                                   clk,
  input  logic                                   scan_en,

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
  end

  always_ff @(posedge clk) begin
    reset_n_out <= wire_reset_n;
    beat_valid_out <= wire_beat_valid;
    srv_credit_out <= srv_credit_in;
  end

  // beat data
  // The data stages load only with a valid beat and hold otherwise. A tile reads the shared fields with
  // its own valid and the ray with its first beat, so each ray half follows its own tile's valid.
  logic       wire_beat_clk;
  logic       out_beat_clk;
  logic [1:0] wire_ray_clk;
  logic [1:0] out_ray_clk;

  vcu_clock_gate u_wire_beat_gate (
    .clk         (clk),
    .enable      (beat_valid_in != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (wire_beat_clk)
  );

  vcu_clock_gate u_out_beat_gate (
    .clk         (clk),
    .enable      (wire_beat_valid != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (out_beat_clk)
  );

  always_ff @(posedge wire_beat_clk) begin
    wire_beat_first <= beat_first_in;
    wire_beat_block <= beat_block_in;
    wire_beat_vertex <= beat_vertex_in;
  end

  always_ff @(posedge out_beat_clk) begin
    beat_first_out <= wire_beat_first;
    beat_block_out <= wire_beat_block;
    beat_vertex_out <= wire_beat_vertex;
  end

  for (genvar t = 0; t < 2; t++) begin : g_ray
    vcu_clock_gate u_wire_gate (
      .clk         (clk),
      .enable      (beat_valid_in[t]),
      .test_enable (scan_en),
      .gated_clk   (wire_ray_clk[t])
    );

    vcu_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (wire_beat_valid[t]),
      .test_enable (scan_en),
      .gated_clk   (out_ray_clk[t])
    );

    always_ff @(posedge wire_ray_clk[t]) begin
      wire_beat_ray[t*RAY_BITS +: RAY_BITS] <= beat_ray_in[t*RAY_BITS +: RAY_BITS];
    end

    always_ff @(posedge out_ray_clk[t]) begin
      beat_ray_out[t*RAY_BITS +: RAY_BITS] <= wire_beat_ray[t*RAY_BITS +: RAY_BITS];
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    wire_tile_credit <= tile_credit_in;
  end

  always_ff @(posedge clk) begin
    tile_credit_out <= wire_tile_credit;
    srv_valid_out <= srv_valid_in;
  end

  // survivor records, each behind its own valid
  for (genvar r = 0; r < 2*TILE_RECORDS; r++) begin : g_record
    logic record_clk;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (srv_valid_in[r]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      srv_data_out[r*RECORD_BITS +: RECORD_BITS] <= srv_data_in[r*RECORD_BITS +: RECORD_BITS];
    end
  end

endmodule
