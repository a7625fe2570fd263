module vcu_lane import vcu_pkg::*; (
  input  logic                         stage1_clk,
  input  logic                         stage2_clk,
  input  logic [VERTEX_BITS-1:0]       vertex,
  input  logic [2:0]                   select_x,
  input  logic [2:0]                   select_y,
  input  logic [2:0]                   select_z,
  input  logic [ORIGIN_BITS-1:0]       origin_x,
  input  logic [ORIGIN_BITS-1:0]       origin_y,
  input  logic [ORIGIN_BITS-1:0]       origin_z,
  input  logic                         last_negative_x,
  input  logic                         last_negative_y,
  input  logic [SHEAR_BITS/2-1:0]      one_x,
  input  logic [SHEAR_BITS/2-1:0]      two_x,
  input  logic [SHEAR_BITS/2-1:0]      negative_x,
  input  logic [SHEAR_BITS/2-1:0]      one_y,
  input  logic [SHEAR_BITS/2-1:0]      two_y,
  input  logic [SHEAR_BITS/2-1:0]      negative_y,
  output logic [3:0]                   outcode
);

  localparam int DIFFERENCE_BITS = ORIGIN_BITS + 1;
  localparam int SUM_BITS = DIFFERENCE_BITS + SHEAR_BITS + 1;
  localparam int FRACTION_BITS = 4;
  localparam logic [SUM_BITS-1:0] CARRY_ZERO = SUM_BITS'(6'b101111);

  logic [COORD_BITS-1:0]      coordinate [3];
  logic [COORD_BITS-1:0]      permuted_x;
  logic [COORD_BITS-1:0]      permuted_y;
  logic [COORD_BITS-1:0]      permuted_z;
  logic [DIFFERENCE_BITS-1:0] next_difference_x;
  logic [DIFFERENCE_BITS-1:0] next_difference_y;
  logic [DIFFERENCE_BITS-1:0] next_depth;
  logic [DIFFERENCE_BITS-1:0] difference_x;
  logic [DIFFERENCE_BITS-1:0] difference_y;
  logic [DIFFERENCE_BITS-1:0] depth;
  logic [SUM_BITS-1:0]        next_sum_x;
  logic [SUM_BITS-1:0]        next_sum_y;
  // the carry bits that are always zero are left unread
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_BITS-1:0]        next_carry_x;
  logic [SUM_BITS-1:0]        next_carry_y;
  // verilator lint_on UNUSEDSIGNAL
  logic [SUM_BITS-1:0]        sum_x;
  logic [SUM_BITS-1:0]        carry_x;
  logic [SUM_BITS-1:0]        sum_y;
  logic [SUM_BITS-1:0]        carry_y;
  logic [SUM_BITS-1:0]        total_x;
  logic [SUM_BITS-1:0]        total_y;
  logic                       zero_x;
  logic                       zero_y;

  // permute
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      coordinate[axis] = vertex[axis*COORD_BITS +: COORD_BITS];
    end
    permuted_x = '0;
    permuted_y = '0;
    permuted_z = '0;
    for (int axis = 0; axis < 3; axis++) begin
      permuted_x = permuted_x | ({COORD_BITS{select_x[axis]}} & coordinate[axis]);
      permuted_y = permuted_y | ({COORD_BITS{select_y[axis]}} & coordinate[axis]);
      permuted_z = permuted_z | ({COORD_BITS{select_z[axis]}} & coordinate[axis]);
    end
  end

  // Subtract the origin as 16v + ~o + 1. The low bit of 16v is always zero, so
  // it takes the +1 of the last negated shear digit, which has the same weight
  // as the difference in the tree.
  assign next_difference_x = DIFFERENCE_BITS'({permuted_x, (FRACTION_BITS-1)'(0), last_negative_x}) + ~{origin_x[ORIGIN_BITS-1], origin_x} + DIFFERENCE_BITS'(1);
  assign next_difference_y = DIFFERENCE_BITS'({permuted_y, (FRACTION_BITS-1)'(0), last_negative_y}) + ~{origin_y[ORIGIN_BITS-1], origin_y} + DIFFERENCE_BITS'(1);
  assign next_depth = DIFFERENCE_BITS'({permuted_z, FRACTION_BITS'(0)}) + ~{origin_z[ORIGIN_BITS-1], origin_z} + DIFFERENCE_BITS'(1);

  always_ff @(posedge stage1_clk) begin
    difference_x <= next_difference_x;
    difference_y <= next_difference_y;
    depth <= next_depth;
  end

  // multiply trees
  vcu_shear_tree u_tree_x (
    .difference (difference_x),
    .depth      (depth),
    .one        (one_x),
    .two        (two_x),
    .negative   (negative_x),
    .sum        (next_sum_x),
    .carry      (next_carry_x)
  );

  vcu_shear_tree u_tree_y (
    .difference (difference_y),
    .depth      (depth),
    .one        (one_y),
    .two        (two_y),
    .negative   (negative_y),
    .sum        (next_sum_y),
    .carry      (next_carry_y)
  );

  always_ff @(posedge stage2_clk) begin
    sum_x <= next_sum_x;
    sum_y <= next_sum_y;
  end

  // Carry bits 0 to 3 and 5 of the tree are zero for every input, so they are
  // not registered.
  for (genvar i = 0; i < SUM_BITS; i++) begin : g_carry
    if (CARRY_ZERO[i]) begin : g_zero
      assign carry_x[i] = 1'b0;
      assign carry_y[i] = 1'b0;
    end else begin : g_stored
      always_ff @(posedge stage2_clk) begin
        carry_x[i] <= next_carry_x[i];
        carry_y[i] <= next_carry_y[i];
      end
    end
  end

  // final add for the sign, and a carry-free test for zero
  assign total_x = sum_x + carry_x;
  assign total_y = sum_y + carry_y;
  assign zero_x = (sum_x ^ carry_x) == {sum_x[SUM_BITS-2:0] | carry_x[SUM_BITS-2:0], 1'b0};
  assign zero_y = (sum_y ^ carry_y) == {sum_y[SUM_BITS-2:0] | carry_y[SUM_BITS-2:0], 1'b0};

  assign outcode[0] = total_x[SUM_BITS-1];
  assign outcode[1] = ~total_x[SUM_BITS-1] & ~zero_x;
  assign outcode[2] = total_y[SUM_BITS-1];
  assign outcode[3] = ~total_y[SUM_BITS-1] & ~zero_y;

endmodule
