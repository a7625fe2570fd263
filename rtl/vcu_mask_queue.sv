module vcu_mask_queue import vcu_pkg::*; #(
  parameter int POINTER_BITS = $clog2(MASK_QUEUE_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [TRIANGLES-1:0]   push_mask,
  input  logic [RAY_ID_BITS-1:0] push_ray_id,
  input  logic [BLOCK_BITS-1:0]  push_block,
  input  logic                   pop,
  output logic                   full,
  output logic                   nonempty,
  output logic [TRIANGLES-1:0]   head_mask,
  output logic [RAY_ID_BITS-1:0] head_ray_id,
  output logic [BLOCK_BITS-1:0]  head_block
);

  logic [TRIANGLES-1:0]   entry_mask [MASK_QUEUE_DEPTH];
  logic [RAY_ID_BITS-1:0] entry_ray_id [MASK_QUEUE_DEPTH];
  logic [BLOCK_BITS-1:0]  entry_block [MASK_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // entries, written through their own clock gates
  for (genvar i = 0; i < MASK_QUEUE_DEPTH; i++) begin : g_entry
    logic                   entry_enable;
    logic                   entry_clk;
    logic [TRIANGLES-1:0]   mask;
    logic [RAY_ID_BITS-1:0] ray_id;
    logic [BLOCK_BITS-1:0]  block;

    assign entry_enable = push & (write_pointer == POINTER_BITS'(i));

    vcu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask <= push_mask;
      ray_id <= push_ray_id;
      block <= push_block;
    end

    assign entry_mask[i] = mask;
    assign entry_ray_id[i] = ray_id;
    assign entry_block[i] = block;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(MASK_QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(MASK_QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  assign full = count == (POINTER_BITS + 1)'(MASK_QUEUE_DEPTH);
  assign nonempty = count != '0;

  always_comb begin
    head_mask = '0;
    head_ray_id = '0;
    head_block = '0;
    for (int i = 0; i < MASK_QUEUE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_mask = entry_mask[i];
        head_ray_id = entry_ray_id[i];
        head_block = entry_block[i];
      end
    end
  end

endmodule
