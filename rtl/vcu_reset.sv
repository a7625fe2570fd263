module vcu_reset import vcu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  output logic tile_reset_n,
  output logic core_reset_n
);

  // the counter must hold RESET_STRETCH - 1
  localparam int COUNT_BITS = 5;

  logic                  reset_sample;
  logic [COUNT_BITS-1:0] stretch_count;
  logic                  reset_internal_n;
  logic [1:0]            core_delay;

  // input register
  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
  end

  // stretch
  always_ff @(posedge clk) begin
    if (!reset_sample) begin
      stretch_count <= '0;
      reset_internal_n <= 1'b0;
    end else if (stretch_count != COUNT_BITS'(RESET_STRETCH - 1)) begin
      stretch_count <= stretch_count + 1'b1;
      reset_internal_n <= 1'b0;
    end else begin
      reset_internal_n <= 1'b1;
    end
  end

  // The tiles see this copy through the column register and their own input register, so the top's
  // copy is delayed by the same two stages.
  always_ff @(posedge clk) begin
    core_delay[0] <= reset_internal_n;
    core_delay[1] <= core_delay[0];
  end

  assign tile_reset_n = reset_internal_n;
  assign core_reset_n = core_delay[1];

endmodule
