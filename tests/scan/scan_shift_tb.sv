`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // both clocks at 10 ns, functional inputs low, resets inactive
  always #5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

`ifdef SCAN_TOP
  vcu dut (
    .clk(clk), .rst_n(1'b1), .apb_clk(apb_clk), .apb_rst_n(1'b1),
    .vtx_wr_valid(1'b0), .vtx_wr_ready(), .vtx_wr_data('0),
    .ray_valid(1'b0), .ray_ready(), .ray_data('0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .srv_rd_valid(), .srv_rd_ready(1'b0), .srv_rd_data(), .srv_rd_last(),
    .tex_in('0), .tex_out(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  vcu_tile dut (
    .clk(clk), .rst_n(1'b1),
    .bc_valid(1'b0), .bc_first(1'b0), .bc_block('0), .bc_vertex('0), .ray_data('0),
    .bc_credit(), .srv_valid(), .srv_data(), .srv_credit('0),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic seen [CHAINS];

  // After the last edge, flop p of a chain holds the bit that entered p edges before, inverted
  // once by each flop up to it.
  int probed [CHAINS];
  int misplaced [CHAINS];

  function automatic void probe(int chain, int position, logic qn);
    probed[chain]++;
    if (qn !== (pattern[chain][CYCLES - 1 - position] ^ !position[0])) misplaced[chain]++;
  endfunction

  // pattern: 32 alternating bits, then random ones
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 32 ? bit_index[0] ^ chain[0] : 1'($urandom);
      end
      first_error[chain] = -1;
    end
  end

  // A few capture cycles come first, and scan_en rises just before the first shift edge.
  // Bit j enters at shift edge j and leaves the last flop of a chain of n flops at edge j + n - 1,
  // so it is read at the falling edge that follows.
  initial begin
    int failed;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - LENGTH[chain] + 1;
        if (bit_index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ INVERT[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = bit_index;
              seen[chain] = scan_out[chain];
            end
            errors[chain]++;
          end
        end
        if (edge_index + 1 < CYCLES) scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    `include "flops.svh"

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && misplaced[chain] == 0 && probed[chain] == LENGTH[chain]) begin
        $display("SCAN chain %0d flops %0d inverted %0d checked %0d errors 0 probed %0d out of order 0",
                 chain, LENGTH[chain], INVERT[chain], checked[chain], probed[chain]);
      end else if (errors[chain] == 0) begin
        $display("SCAN chain %0d flops %0d inverted %0d checked %0d errors 0 probed %0d out of order %0d",
                 chain, LENGTH[chain], INVERT[chain], checked[chain], probed[chain], misplaced[chain]);
        failed++;
      end else begin
        $display("SCAN chain %0d flops %0d inverted %0d checked %0d errors %0d probed %0d out of order %0d (first at bit %0d: %b, expected %b)",
                 chain, LENGTH[chain], INVERT[chain], checked[chain], errors[chain], probed[chain],
                 misplaced[chain], first_error[chain], seen[chain], pattern[chain][first_error[chain]] ^ INVERT[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end
endmodule
