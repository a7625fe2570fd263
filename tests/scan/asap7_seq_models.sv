`timescale 1ns/10ps

// Zero-delay models of the kit's sequential cells in use. The flops update with nonblocking
// assignments, so a flop behind a deeper clock tree or a clock gate still samples the value of the
// previous cycle. An edge to an unknown clock leaves the flop unknown, and so does an unknown clock
// on an open latch, since a gate with an unknown enable must not pass for a working one.

`define SCAN_FLOP(name) \
module name (output reg QN, input D, SE, SI, CLK); \
  always @(posedge CLK) QN <= CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx; \
endmodule

`define LOW_LATCH(name) \
module name (output reg Q, input D, CLK); \
  always @* if (CLK === 1'b0) Q = D; else if (CLK !== 1'b1 && Q !== D) Q = 1'bx; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, SE, CLK); \
  reg enable; \
  always @* if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx; \
  assign GCLK = CLK & enable; \
endmodule

`define EVERY_VT(macro, cell) \
  `macro(cell``_ASAP7_75t_R) \
  `macro(cell``_ASAP7_75t_L) \
  `macro(cell``_ASAP7_75t_SL)

`EVERY_VT(SCAN_FLOP, SDFHx1)
`EVERY_VT(SCAN_FLOP, SDFHx2)
`EVERY_VT(SCAN_FLOP, SDFHx3)
`EVERY_VT(SCAN_FLOP, SDFHx4)
`EVERY_VT(LOW_LATCH, DLLx1)
`EVERY_VT(LOW_LATCH, DLLx2)
`EVERY_VT(LOW_LATCH, DLLx3)
`EVERY_VT(CLOCK_GATE, ICGx1)
`EVERY_VT(CLOCK_GATE, ICGx2)
`EVERY_VT(CLOCK_GATE, ICGx3)
`EVERY_VT(CLOCK_GATE, ICGx4)
`EVERY_VT(CLOCK_GATE, ICGx2p67DC)
`EVERY_VT(CLOCK_GATE, ICGx4DC)
`EVERY_VT(CLOCK_GATE, ICGx5)
`EVERY_VT(CLOCK_GATE, ICGx5p33DC)
`EVERY_VT(CLOCK_GATE, ICGx6p67DC)
`EVERY_VT(CLOCK_GATE, ICGx8DC)
