module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Read data is defined only after a read. Writes and idle cycles drive x, so that a design relying on held data
  // fails in a four-state simulator.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
