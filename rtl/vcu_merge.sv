module vcu_merge import vcu_pkg::*; (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [TILES*TILE_RECORDS-1:0]           srv_valid,
  input  logic [TILES*TILE_RECORDS*RECORD_BITS-1:0] srv_data,
  output logic [TILES*4-1:0]                      srv_credit,
  input  logic                                    row_ready,
  output logic                                    row_valid,
  output logic [RECORDS_PER_ROW*RECORD_BITS-1:0]  row_data
);

  localparam int SLOTS = RECORDS_PER_ROW;

  logic [TILES*TILE_RECORDS-1:0]             in_valid;
  logic [TILES*TILE_RECORDS*RECORD_BITS-1:0] in_data;

  logic [2:0]       priority_pointer;
  logic [2:0]       priority_pointer_next;
  logic [TILES-1:0] priority_order [TILES];
  logic [TILES-1:0] priority_order_next [TILES];

  logic [2:0] arriving_next [TILES];
  logic [4:0] available [TILES];
  logic       available_full [TILES];
  logic       exclusive_full [TILES];
  logic [2:0] exclusive [TILES];
  logic [4:0] available_next [TILES];
  logic [3:0] take_candidate [TILES][SLOTS];
  logic [SLOTS-1:0] owner_candidate [TILES][SLOTS];
  logic [SLOTS-1:0] owner_next [TILES];
  logic [4:0] available_candidate [TILES][SLOTS];
  logic [3:0] take [TILES];
  logic       any_available;
  logic [3:0] total_available;
  logic [SLOTS-1:0] empty_next;

  logic       write_half [TILES];
  logic [3:0] write_end [TILES];
  logic [3:0] write_end_next [TILES];
  logic [3:0] read_pointer [TILES];
  logic [7:0] write_position [TILES];
  logic [7:0] write_position_next [TILES];
  logic [15:0] bank_source [TILES];
  logic [15:0] bank_source_next [TILES];

  logic [3:0] take_q [TILES];
  logic [SLOTS-1:0] owner_q [TILES];
  logic [SLOTS-1:0] empty_q;
  logic [2:0] rotate_q [TILES];
  logic [7:0] oldest_half_q [TILES];
  logic       row_pending;

  logic [SLOTS*RECORD_BITS-1:0] window [TILES];
  logic [SLOTS*RECORD_BITS-1:0] packed_row;

  // arriving counts
  // They are decoded ahead of the input register and join the available counts as the records enter it,
  // so the selection starts from registers alone.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      // valid slots are contiguous from slot 0
      arriving_next[t][2] = srv_valid[t*TILE_RECORDS+3];
      arriving_next[t][1] = srv_valid[t*TILE_RECORDS+1] && !srv_valid[t*TILE_RECORDS+3];
      arriving_next[t][0] = (srv_valid[t*TILE_RECORDS] && !srv_valid[t*TILE_RECORDS+1]) || (srv_valid[t*TILE_RECORDS+2] && !srv_valid[t*TILE_RECORDS+3]);
    end
  end

  // input register, each record behind its own valid
  always_ff @(posedge clk) begin
    in_valid <= srv_valid;
  end

  for (genvar r = 0; r < TILES*TILE_RECORDS; r++) begin : gen_record
    logic record_clk;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (srv_valid[r]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      in_data[r*RECORD_BITS +: RECORD_BITS] <= srv_data[r*RECORD_BITS +: RECORD_BITS];
    end
  end

  // rotating priority
  // priority_order[t][s] is set when tile s comes no later than tile t in this cycle's order.
  assign priority_pointer_next = priority_pointer + 1'b1;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < TILES; s++) begin
        priority_order_next[t][s] = (3'(s) - priority_pointer_next) <= (3'(t) - priority_pointer_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_pointer <= '0;
      for (int t = 0; t < TILES; t++) begin
        for (int s = 0; s < TILES; s++) begin
          priority_order[t][s] <= s <= t;
        end
      end
    end else begin
      priority_pointer <= priority_pointer_next;
      priority_order <= priority_order_next;
    end
  end

  // selection, first stage
  // available counts the queued records and those of the input register, which are written to the queue at
  // the end of this cycle and can be taken in the same cycle, so the queue adds no latency of its own.
  // The sums saturate at a full row, so each term is a full flag and three low bits.
  function automatic logic [3:0] saturating_add(logic [3:0] a, logic [3:0] b);
    logic [3:0] sum;
    sum = {1'b0, a[2:0]} + {1'b0, b[2:0]};
    return {a[3] | b[3] | sum[3], sum[2:0]};
  endfunction

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      available_full[t] = available[t][4] || available[t][3];
    end
  end

  // records ahead of each tile in this cycle's order
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [3:0] term [TILES];
      logic [3:0] pair [TILES/2];
      logic [3:0] quad [TILES/4];
      logic [3:0] total;
      for (int s = 0; s < TILES; s++) begin
        term[s] = (priority_order[t][s] && s != t) ? {available_full[s], available[s][2:0]} : 4'd0;
      end
      for (int i = 0; i < TILES / 2; i++) begin
        pair[i] = saturating_add(term[2*i], term[2*i+1]);
      end
      for (int i = 0; i < TILES / 4; i++) begin
        quad[i] = saturating_add(pair[2*i], pair[2*i+1]);
      end
      total = saturating_add(quad[0], quad[1]);
      exclusive_full[t] = total[3];
      exclusive[t] = total[2:0];
    end
  end

  // take, remaining count and row slots, one candidate per possible sum
  // The slots a tile owns in the row are chosen here with its take, so that the packing in the next cycle
  // starts from a register and not from a subtraction and compare.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < SLOTS; e++) begin
        if (available_full[t] || 4'(available[t][2:0]) > 4'(SLOTS - e)) begin
          take_candidate[t][e] = 4'(SLOTS - e);
        end else begin
          take_candidate[t][e] = 4'(available[t][2:0]);
        end
        available_candidate[t][e] = available[t] - 5'(take_candidate[t][e]) + 5'(arriving_next[t]);
        for (int s = 0; s < SLOTS; s++) begin
          owner_candidate[t][e][s] = s >= e && s - e < int'(take_candidate[t][e]);
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      if (row_ready && !exclusive_full[t]) begin
        take[t] = take_candidate[t][exclusive[t]];
        available_next[t] = available_candidate[t][exclusive[t]];
        owner_next[t] = owner_candidate[t][exclusive[t]];
      end else begin
        take[t] = '0;
        available_next[t] = available[t] + 5'(arriving_next[t]);
        owner_next[t] = '0;
      end
    end
  end

  // write pointer and its copies
  // write_end is the pointer past the records of the input register, kept a cycle ahead, so that the
  // read pointer is one subtraction of registers.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      write_end_next[t] = write_end[t] + 4'(arriving_next[t]);
      read_pointer[t] = write_end[t] - available[t][3:0];
      for (int b = 0; b < SLOTS; b++) begin
        write_position_next[t][b] = write_end[t][2:0] == 3'(b);
        bank_source_next[t][2*b +: 2] = 2'(3'(b) - write_end[t][2:0]);
      end
    end
  end

  assign any_available = available[0] != 0 || available[1] != 0 || available[2] != 0 || available[3] != 0 || available[4] != 0 || available[5] != 0 || available[6] != 0 || available[7] != 0;

  // empty slots of the row
  // The row is filled from slot 0 up to the saturated sum of all available counts, so the empty flags need
  // no priority order and leave the packing with a register instead of an eight-tile OR.
  always_comb begin
    logic [3:0] term [TILES];
    logic [3:0] pair [TILES/2];
    logic [3:0] quad [TILES/4];
    for (int t = 0; t < TILES; t++) begin
      term[t] = {available_full[t], available[t][2:0]};
    end
    for (int i = 0; i < TILES / 2; i++) begin
      pair[i] = saturating_add(term[2*i], term[2*i+1]);
    end
    for (int i = 0; i < TILES / 4; i++) begin
      quad[i] = saturating_add(pair[2*i], pair[2*i+1]);
    end
    total_available = saturating_add(quad[0], quad[1]);
    for (int s = 0; s < SLOTS; s++) begin
      empty_next[s] = !(row_ready && (total_available[3] || s < int'(total_available[2:0])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      empty_q <= '1;
      for (int t = 0; t < TILES; t++) begin
        available[t] <= '0;
        write_half[t] <= 1'b0;
        write_end[t] <= '0;
        write_position[t] <= 8'd1;
        for (int b = 0; b < SLOTS; b++) begin
          bank_source[t][2*b +: 2] <= 2'(b);
        end
        take_q[t] <= '0;
        owner_q[t] <= '0;
      end
    end else begin
      row_pending <= row_ready && any_available;
      empty_q <= empty_next;
      for (int t = 0; t < TILES; t++) begin
        available[t] <= available_next[t];
        write_half[t] <= write_end[t][3];
        write_end[t] <= write_end_next[t];
        write_position[t] <= write_position_next[t];
        bank_source[t] <= bank_source_next[t];
        take_q[t] <= take[t];
        owner_q[t] <= owner_next[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      rotate_q[t] <= read_pointer[t][2:0] - exclusive[t];
      for (int b = 0; b < SLOTS; b++) begin
        oldest_half_q[t][b] <= read_pointer[t][3] ^ (3'(b) < read_pointer[t][2:0]);
      end
    end
  end

  // queues
  for (genvar t = 0; t < TILES; t++) begin : gen_queue
    vcu_merge_queue u_queue (
      .clk            (clk),
      .scan_en        (scan_en),
      .in_valid       (in_valid[t*TILE_RECORDS +: TILE_RECORDS]),
      .in_data        (in_data[t*TILE_RECORDS*RECORD_BITS +: TILE_RECORDS*RECORD_BITS]),
      .write_half     (write_half[t]),
      .write_position (write_position[t]),
      .bank_source    (bank_source[t]),
      .oldest_half    (oldest_half_q[t]),
      .rotate         (rotate_q[t]),
      .window         (window[t])
    );
  end

  // selection, second stage
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [RECORD_BITS-1:0] slot;
      slot = '0;
      for (int t = 0; t < TILES; t++) begin
        if (owner_q[t][s]) begin
          slot = slot | window[t][s*RECORD_BITS +: RECORD_BITS];
        end
      end
      packed_row[s*RECORD_BITS +: RECORD_BITS] = empty_q[s] ? RECORD_EMPTY : slot;
    end
  end

  // row register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_pending;
    end
  end

  // the row data loads only for a row that row_valid will carry
  logic row_clk;

  vcu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_pending),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= packed_row;
  end

  // credits, one per record taken
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      srv_credit[t*4 +: 4] = take_q[t];
    end
  end

endmodule
