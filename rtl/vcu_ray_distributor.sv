module vcu_ray_distributor
  import vcu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic                ray_valid,
  output logic                ray_ready,
  // the bits above the tile index are zero and ignored on receipt
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RAY_BITS-1:0] ray_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                                rays_present,
  output logic [TILES-1:0][RAY_TILE_LSB-1:0]  ray_head,
  input  logic                                ray_pop,

  output logic err_permutation,
  output logic err_ray_order
);

  localparam int KEEP_BITS = RAY_TILE_LSB;
  localparam int TILE_BITS = $clog2(TILES);

  // port fields
  logic [TILE_BITS-1:0] port_tile;

  assign port_tile = ray_data[RAY_TILE_LSB +: TILE_BITS];

  logic room_q;
  logic accept;

  // the room flag resets high so that ready follows the reset in both directions,
  // and accept leaves the reset out because the reset clears every register anyway
  assign ray_ready = room_q & rst_n;
  assign accept = ray_valid & room_q;

  // input register
  // An accepted record is steered and checked in the next cycle, so the port sees only a register.
  logic                 pending_q;
  logic [KEEP_BITS-1:0] record;
  logic [TILE_BITS-1:0] record_tile;
  logic [1:0]           record_axis;
  logic                 record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= accept;
    end
  end

  vcu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= ray_data[KEEP_BITS-1:0];
    record_tile <= port_tile;
  end

  assign record_axis = record[RAY_PERM_LSB +: 2];

  // two-entry queue per tile, head in entry 0
  logic [TILES-1:0] room_next;
  logic [TILES-1:0] present_next;

  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [1:0]           count_q;
    logic [1:0]           count_next;
    logic [KEEP_BITS-1:0] head_q;
    logic [KEEP_BITS-1:0] tail_q;
    logic                 push;
    logic                 arriving;
    logic                 empty_after;
    logic                 single_after;
    logic                 head_load;
    logic                 tail_load;
    logic                 head_clk;
    logic                 tail_clk;

    assign push = pending_q && record_tile == TILE_BITS'(t);
    assign arriving = accept && port_tile == TILE_BITS'(t);

    // ready guarantees a free entry, so a push never meets a full queue
    assign head_load = (push && (count_q == 2'd0 || ray_pop)) || (ray_pop && count_q == 2'd2);
    assign tail_load = push && count_q == 2'd1 && !ray_pop;

    always_comb begin
      count_next = count_q;
      if (push && !ray_pop) begin
        count_next = count_q + 2'd1;
      end else if (!push && ray_pop) begin
        count_next = count_q - 2'd1;
      end
    end

    // Room is kept for the record that enters the input register in this cycle, whose tile comes straight
    // from the port. Written out so that the late pop and tile index meet only the last gates.
    assign empty_after = ray_pop ? (count_q == 2'd0 || (count_q == 2'd1 && !push)) : (count_q == 2'd0 && !push);
    assign single_after = ray_pop ? (count_q == 2'd2 || (count_q == 2'd1 && push))
                                  : ((count_q == 2'd1 && !push) || (count_q == 2'd0 && push));
    assign room_next[t] = empty_after || (single_after && !arriving);
    assign present_next[t] = count_q == 2'd2 || (count_q == 2'd1 && (push || !ray_pop)) || (count_q == 2'd0 && push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= 2'd0;
      end else begin
        count_q <= count_next;
      end
    end

    vcu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    vcu_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= (count_q == 2'd2) ? tail_q : record;
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= record;
    end

    assign ray_head[t] = head_q;
  end

  // ready and presence
  logic present_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
      present_q <= 1'b0;
    end else begin
      room_q <= &room_next;
      present_q <= &present_next;
    end
  end

  assign rays_present = present_q;

  // ray order, one set of eight tiles per block
  logic [TILES-1:0] seen_q;
  logic [TILES-1:0] seen_base;
  logic [TILES-1:0] seen_next;
  logic             order_error;

  assign order_error = seen_q[record_tile];

  always_comb begin
    seen_base = order_error ? '0 : seen_q;
    seen_next = seen_base | (TILES'(1) << record_tile);
    if (&seen_next) begin
      seen_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= '0;
    end else if (pending_q) begin
      seen_q <= seen_next;
    end
  end

  // error pulses
  logic err_permutation_q;
  logic err_ray_order_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_permutation_q <= 1'b0;
      err_ray_order_q <= 1'b0;
    end else begin
      err_permutation_q <= pending_q && record_axis == 2'b11;
      err_ray_order_q <= pending_q && order_error;
    end
  end

  assign err_permutation = err_permutation_q;
  assign err_ray_order = err_ray_order_q;

endmodule
