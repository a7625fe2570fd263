module vcu_passthrough import vcu_pkg::*; (
  input  logic                clk,
  input  logic [TEX_BITS-1:0] tex_in,
  output logic [TEX_BITS-1:0] tex_out
);

  logic [TEX_BITS-1:0] tex_north;

  // first stage in the north half of the spine, second in the south half
  vcu_pipe_stage #(
    .WIDTH (TEX_BITS)
  ) u_north (
    .clk (clk),
    .d   (tex_in),
    .q   (tex_north)
  );

  vcu_pipe_stage #(
    .WIDTH (TEX_BITS)
  ) u_south (
    .clk (clk),
    .d   (tex_north),
    .q   (tex_out)
  );

endmodule
