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

  logic [2:0] arriving [TILES];
  logic [4:0] queued [TILES];
  logic [4:0] available [TILES];
  logic [7:0] inclusive [TILES];
  logic [7:0] exclusive [TILES];
  logic [4:0] keep [TILES];
  logic [3:0] take [TILES];
  logic       any_available;

  logic [3:0] write_pointer [TILES];
  logic [3:0] write_pointer_next [TILES];
  logic [7:0] write_position [TILES];
  logic [7:0] write_position_next [TILES];
  logic [3:0] read_pointer [TILES];

  logic [3:0] take_q [TILES];
  logic [2:0] offset_q [TILES];
  logic [2:0] rotate_q [TILES];
  logic [7:0] oldest_half_q [TILES];
  logic       row_pending;

  logic [SLOTS*RECORD_BITS-1:0] window [TILES];
  logic [SLOTS-1:0]             owner [TILES];
  logic [SLOTS*RECORD_BITS-1:0] packed_row;

  // input register
  always_ff @(posedge clk) begin
    in_valid <= srv_valid;
    in_data <= srv_data;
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
  // Records of the input register are written to the queue at the end of this cycle and can be taken
  // in the same cycle, so the queue adds no latency of its own.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      // valid slots are contiguous from slot 0
      arriving[t][2] = in_valid[t*TILE_RECORDS+3];
      arriving[t][1] = in_valid[t*TILE_RECORDS+1] && !in_valid[t*TILE_RECORDS+3];
      arriving[t][0] = (in_valid[t*TILE_RECORDS] && !in_valid[t*TILE_RECORDS+1]) || (in_valid[t*TILE_RECORDS+2] && !in_valid[t*TILE_RECORDS+3]);
      available[t] = queued[t] + 5'(arriving[t]);
    end
  end

  // Uncapped sums are enough here, because a tile that would need a capped term is behind a full row.
  // Both sums are formed in full, so that each test below is against a constant.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      inclusive[t] = '0;
      exclusive[t] = '0;
      for (int s = 0; s < TILES; s++) begin
        if (priority_order[t][s]) begin
          inclusive[t] = inclusive[t] + 8'(queued[s]) + 8'(arriving[s]);
        end
        if (priority_order[t][s] && s != t) begin
          exclusive[t] = exclusive[t] + 8'(queued[s]) + 8'(arriving[s]);
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      if (!row_ready || exclusive[t] >= 8'(SLOTS)) begin
        keep[t] = available[t];
        take[t] = '0;
      end else if (inclusive[t] <= 8'(SLOTS)) begin
        keep[t] = '0;
        take[t] = 4'(available[t]);
      end else begin
        keep[t] = 5'(inclusive[t] - 8'(SLOTS));
        take[t] = 4'(8'(SLOTS) - exclusive[t]);
      end
      read_pointer[t] = write_pointer[t] - queued[t][3:0];
    end
  end

  // one-hot copy of the write pointer
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      write_pointer_next[t] = write_pointer[t] + 4'(arriving[t]);
      for (int b = 0; b < SLOTS; b++) begin
        write_position_next[t][b] = write_pointer_next[t][2:0] == 3'(b);
      end
    end
  end

  assign any_available = available[0] != 0 || available[1] != 0 || available[2] != 0 || available[3] != 0 || available[4] != 0 || available[5] != 0 || available[6] != 0 || available[7] != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      for (int t = 0; t < TILES; t++) begin
        queued[t] <= '0;
        write_pointer[t] <= '0;
        write_position[t] <= 8'd1;
        take_q[t] <= '0;
      end
    end else begin
      row_pending <= row_ready && any_available;
      for (int t = 0; t < TILES; t++) begin
        queued[t] <= keep[t];
        write_pointer[t] <= write_pointer_next[t];
        write_position[t] <= write_position_next[t];
        take_q[t] <= take[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      offset_q[t] <= exclusive[t][2:0];
      rotate_q[t] <= read_pointer[t][2:0] - exclusive[t][2:0];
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
      .write_pointer  (write_pointer[t]),
      .write_position (write_position[t]),
      .oldest_half    (oldest_half_q[t]),
      .rotate         (rotate_q[t]),
      .window         (window[t])
    );
  end

  // selection, second stage
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        owner[t][s] = 4'(3'(s) - offset_q[t]) < take_q[t];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [RECORD_BITS-1:0] slot;
      logic                   empty;
      slot = '0;
      empty = 1'b1;
      for (int t = 0; t < TILES; t++) begin
        if (owner[t][s]) begin
          slot = slot | window[t][s*RECORD_BITS +: RECORD_BITS];
          empty = 1'b0;
        end
      end
      packed_row[s*RECORD_BITS +: RECORD_BITS] = empty ? RECORD_EMPTY : slot;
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

  always_ff @(posedge clk) begin
    row_data <= packed_row;
  end

  // credits, one per record taken
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      srv_credit[t*4 +: 4] = take_q[t];
    end
  end

endmodule
