module vcu_reset import vcu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  output logic tile_reset_n,
  output logic feed_reset_n,
  output logic feed_early_reset_n,
  output logic merge_reset_n,
  output logic list_reset_n,
  output logic register_reset_n
);

  // the counter must hold RESET_STRETCH - 1
  localparam int COUNT_BITS = 5;

  logic                  reset_sample;
  logic [COUNT_BITS-1:0] stretch_count;
  logic                  reset_internal_n;
  logic                  column_reset_n;
  logic                  core_delay;
  logic                  wire_delay;
  logic                  feed_delay;
  logic                  merge_delay;
  logic                  list_delay;
  logic                  register_delay;

  // input register
  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
  end

  // stretch
  // The column copy repeats the internal reset in the same cycles, so that the column registers are its
  // only load.
  always_ff @(posedge clk) begin
    if (!reset_sample) begin
      stretch_count <= '0;
      reset_internal_n <= 1'b0;
      column_reset_n <= 1'b0;
    end else if (stretch_count != COUNT_BITS'(RESET_STRETCH - 1)) begin
      stretch_count <= stretch_count + 1'b1;
      reset_internal_n <= 1'b0;
      column_reset_n <= 1'b0;
    end else begin
      reset_internal_n <= 1'b1;
      column_reset_n <= 1'b1;
    end
  end

  // The tiles see this copy through the broadcast's wire stage, the column register and their own input
  // register, so the top's copies are delayed by the same three stages. Each unit has its own copy of the
  // last stage to keep the fan-out of each flop to one unit.
  always_ff @(posedge clk) begin
    core_delay <= reset_internal_n;
    wire_delay <= core_delay;
    feed_delay <= wire_delay;
    merge_delay <= wire_delay;
    list_delay <= wire_delay;
    register_delay <= wire_delay;
  end

  assign tile_reset_n = column_reset_n;
  assign feed_reset_n = feed_delay;
  // the feed's copy one stage early, which lets the feed launch a ready output from a register
  assign feed_early_reset_n = wire_delay;
  assign merge_reset_n = merge_delay;
  assign list_reset_n = list_delay;
  assign register_reset_n = register_delay;

endmodule
