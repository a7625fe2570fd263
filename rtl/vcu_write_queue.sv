module vcu_write_queue
  import vcu_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int WIDTH = ROW_BITS - 1
) (
  input  logic             clk,
  input  logic             rst_n,
  // rst_n one cycle early
  input  logic             early_rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    ready_q;
  logic                    push;

  // Ready is launched from a register, so that the port sees no gate of the feed's reset tree. The register
  // takes the reset a cycle early, which keeps ready low in exactly the cycles of the internal reset, and
  // it is high in the first cycle after the reset, as the queue is then empty. A push in a reset cycle
  // changes nothing, because the reset clears every register anyway.
  assign in_ready = ready_q;
  assign push = in_valid & ready_q;
  assign out_valid = count_q != '0;
  assign out_data = entry[read_pointer_q];

  always_comb begin
    count_next = count_q;
    if (push && !out_pop) begin
      count_next = count_q + 1'b1;
    end else if (!push && out_pop) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == LAST) ? '0 : write_pointer_q + 1'b1;
      end
      if (out_pop) begin
        read_pointer_q <= (read_pointer_q == LAST) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= early_rst_n && (!rst_n || count_next != FULL);
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer_q == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry[i] = entry_q;
  end

endmodule
