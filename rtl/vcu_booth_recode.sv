module vcu_booth_recode import vcu_pkg::*; (
  input  logic [SHEAR_BITS-1:0]   shear,
  output logic [SHEAR_BITS/2-1:0] one,
  output logic [SHEAR_BITS/2-1:0] two,
  output logic [SHEAR_BITS/2-1:0] negative
);

  // radix-4 digits of the negated shear, so the tree adds -shear * depth
  always_comb begin
    for (int k = 0; k < SHEAR_BITS / 2; k++) begin
      logic high;
      logic middle;
      logic low;
      high = shear[2*k+1];
      middle = shear[2*k];
      low = (k == 0) ? 1'b0 : shear[2*k-1];
      one[k] = middle ^ low;
      two[k] = (high & ~middle & ~low) | (~high & middle & low);
      negative[k] = ~high & (middle | low);
    end
  end

endmodule
