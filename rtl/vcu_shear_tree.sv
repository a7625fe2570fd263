module vcu_shear_tree import vcu_pkg::*; #(
  parameter int DIFFERENCE_BITS = ORIGIN_BITS + 1,
  parameter int SUM_BITS = DIFFERENCE_BITS + SHEAR_BITS + 1
) (
  input  logic [DIFFERENCE_BITS-1:0] difference,
  input  logic [DIFFERENCE_BITS-1:0] depth,
  input  logic [SHEAR_BITS/2-1:0]    one,
  input  logic [SHEAR_BITS/2-1:0]    two,
  input  logic [SHEAR_BITS/2-1:0]    negative,
  output logic [SUM_BITS-1:0]        sum,
  output logic [SUM_BITS-1:0]        carry
);

  localparam int DIGITS = SHEAR_BITS / 2;
  localparam int PRODUCT_BITS = DIFFERENCE_BITS + 1;
  localparam int DIFFERENCE_SHIFT = SHEAR_BITS - 2;
  localparam int ROWS = DIGITS + 1;

  // Every row but the first carries its sign inverted in its top bit. The
  // constants that this leaves are summed here and put above the first row,
  // so the first row is sign-extended by a choice of two constants.
  function automatic logic [SUM_BITS-1:0] sign_correction();
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int k = 1; k < DIGITS; k++) begin
      total = total - (SUM_BITS'(1) << (PRODUCT_BITS - 1 + 2*k));
    end
    total = total - (SUM_BITS'(1) << (DIFFERENCE_BITS - 1 + DIFFERENCE_SHIFT));
    return total;
  endfunction

  localparam logic [SUM_BITS-1:0] HIGH_POSITIVE = sign_correction();
  localparam logic [SUM_BITS-1:0] HIGH_NEGATIVE = HIGH_POSITIVE - (SUM_BITS'(1) << (PRODUCT_BITS - 1));

  function automatic logic [2*SUM_BITS-1:0] compress(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    logic [SUM_BITS-1:0] bit_sum;
    logic [SUM_BITS-1:0] bit_carry;
    bit_sum = a ^ b ^ c;
    bit_carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  logic [PRODUCT_BITS-1:0] multiple [DIGITS];
  logic [PRODUCT_BITS-1:0] partial [DIGITS];
  logic [SUM_BITS-1:0]     row [ROWS];
  logic [SUM_BITS-1:0]     level1 [6];
  logic [SUM_BITS-1:0]     level2 [4];
  logic [SUM_BITS-1:0]     level3 [3];

  // partial products
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      multiple[k] = ({PRODUCT_BITS{one[k]}} & {depth[DIFFERENCE_BITS-1], depth})
                  | ({PRODUCT_BITS{two[k]}} & {depth, 1'b0});
      partial[k] = multiple[k] ^ {PRODUCT_BITS{negative[k]}};
    end
  end

  // rows, with the +1 of each negated digit in the free bits of the next row
  always_comb begin
    row[0] = {(partial[0][PRODUCT_BITS-1] ? HIGH_NEGATIVE[SUM_BITS-1:PRODUCT_BITS-1] : HIGH_POSITIVE[SUM_BITS-1:PRODUCT_BITS-1]), partial[0][PRODUCT_BITS-2:0]};
    for (int k = 1; k < DIGITS; k++) begin
      row[k] = SUM_BITS'({~partial[k][PRODUCT_BITS-1], partial[k][PRODUCT_BITS-2:0]}) << (2*k);
      row[k][2*k-2] = negative[k-1];
    end
    // the last digit's +1 is already in the difference, added in the subtract stage
    row[DIGITS] = SUM_BITS'({~difference[DIFFERENCE_BITS-1], difference[DIFFERENCE_BITS-2:0]}) << DIFFERENCE_SHIFT;
  end

  // carry-save tree, nine rows to two
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {carry, sum} = compress(level3[0], level3[1], level3[2]);
  end

endmodule
