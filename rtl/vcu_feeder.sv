module vcu_feeder
  import vcu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0]                          head_complete,
  input  logic [1:0]                          head_bad,
  input  logic [1:0][BLOCK_BITS-1:0]          head_block,
  input  logic [1:0][7:0]                     head_base,
  output logic [1:0]                          take,
  output logic [1:0]                          release_read,
  output logic [1:0]                          release_skip,
  output logic [1:0]                          read_valid,
  output logic [1:0]                          read_busy,
  output logic [7:0]                          read_address,
  input  logic [1:0][VERTEX_BITS*VERTICES/ROWS_PER_BLOCK-1:0] read_data,

  input  logic                                rays_present,
  input  logic [TILES-1:0][RAY_TILE_LSB-1:0]  ray_head,
  output logic                                ray_pop,

  input  logic [TILES-1:0]             tile_enable,
  input  logic [TILES-1:0]             tile_credit,
  output logic [TILES-1:0]             beat_valid,
  output logic                         beat_first,
  output logic [BLOCK_BITS-1:0]        beat_block,
  output logic [VERTEX_BITS*LANES-1:0] beat_vertex,
  output logic [TILES*RAY_BITS-1:0]    beat_ray
);

  localparam int ROW_VERTICES = VERTICES / ROWS_PER_BLOCK;
  localparam int DATA_BITS = VERTEX_BITS * ROW_VERTICES;
  localparam int LAST_ROW = ROWS_PER_BLOCK - 1;
  localparam int TAIL = LANES - 1;
  localparam int PICKS = ROW_VERTICES + TAIL;
  localparam int SOURCES = 2 * ROW_VERTICES + TAIL;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int CREDIT_BITS = $clog2(TILE_SLOTS + 1);
  localparam int TILE_BITS = $clog2(TILES);
  localparam int TABLE_BEATS = 2 ** BEAT_BITS;
  localparam int SELECT_COPIES = VERTEX_BITS / COORD_BITS;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // newest row that a beat touches
  function automatic int newest_row(int beat);
    int row;
    row = (beat * LANES + LANES - 1) / ROW_VERTICES;
    if (row > LAST_ROW) begin
      row = LAST_ROW;
    end
    return row;
  endfunction

  // beats after which the next beat reads a new row, or the last row
  function automatic logic [TABLE_BEATS-1:0] read_table(bit last_only);
    logic [TABLE_BEATS-1:0] result;
    result = '0;
    for (int beat = 0; beat < BEATS - 1; beat++) begin
      result[beat] = newest_row(beat + 1) != newest_row(beat) && (!last_only || newest_row(beat + 1) == LAST_ROW);
    end
    return result;
  endfunction

  // source of every lane, one-hot over the newest row's slots and the tail of the row before
  function automatic logic [TABLE_BEATS*LANES*PICKS-1:0] pick_table();
    logic [TABLE_BEATS*LANES*PICKS-1:0] result;
    int vertex;
    int slot;
    result = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        vertex = beat * LANES + lane;
        slot = vertex % ROW_VERTICES;
        if (vertex < VERTICES && vertex / ROW_VERTICES == newest_row(beat)) begin
          result[(beat * LANES + lane) * PICKS + slot] = 1'b1;
        end else if (vertex < VERTICES) begin
          result[(beat * LANES + lane) * PICKS + ROW_VERTICES + slot - (ROW_VERTICES - TAIL)] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  localparam logic [TABLE_BEATS-1:0] READ_TABLE = read_table(1'b0);
  localparam logic [TABLE_BEATS-1:0] LAST_READ_TABLE = read_table(1'b1);
  localparam logic [TABLE_BEATS*LANES*PICKS-1:0] PICK_TABLE = pick_table();

  // sequencer state, one beat a cycle
  logic                 active_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic                 buffer_q;
  logic [TILES-1:0]     mask_q;
  logic                 next_buffer_q;
  logic                 last_beat;
  logic                 read_after;
  logic                 last_read_after;

  assign last_beat = beat_q == LAST_BEAT;
  assign read_after = active_q && READ_TABLE[beat_q];
  assign last_read_after = active_q && LAST_READ_TABLE[beat_q];

  // credits
  logic [CREDIT_BITS-1:0] credit_q [TILES];
  logic [TILES-1:0]       credit_available;

  for (genvar t = 0; t < TILES; t++) begin : g_credit_flag
    assign credit_available[t] = credit_q[t] != '0;
  end

  // block start or retirement
  logic head_ready;
  logic skip;
  logic take_any;
  logic start;

  assign head_ready = head_complete[next_buffer_q] && rays_present;
  assign skip = head_bad[next_buffer_q] || tile_enable == '0;
  assign take_any = head_ready && (skip || ((&(credit_available | ~tile_enable)) && (!active_q || last_beat)));
  assign start = take_any && !skip;

  assign take = take_any ? (next_buffer_q ? 2'b10 : 2'b01) : 2'b00;
  assign release_skip = (take_any && skip) ? (next_buffer_q ? 2'b10 : 2'b01) : 2'b00;
  assign ray_pop = take_any;

  // a slot is released when its last row is read
  assign release_read[0] = last_read_after && !buffer_q;
  assign release_read[1] = last_read_after && buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      beat_q <= '0;
      buffer_q <= 1'b0;
      mask_q <= '0;
      next_buffer_q <= 1'b0;
    end else begin
      if (take_any) begin
        next_buffer_q <= !next_buffer_q;
      end
      if (start) begin
        active_q <= 1'b1;
        beat_q <= '0;
        buffer_q <= next_buffer_q;
        mask_q <= tile_enable;
      end else if (active_q) begin
        active_q <= !last_beat;
        beat_q <= beat_q + 1'b1;
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[t] <= CREDIT_BITS'(TILE_SLOTS);
      end else begin
        credit_q[t] <= credit_q[t] - CREDIT_BITS'(start && tile_enable[t]) + CREDIT_BITS'(tile_credit[t]);
      end
    end
  end

  // row reads, in order, so the address counts up from the slot base
  // The busy copy serves the buffer's write stage and slot flags, so the read enable drives only the SRAM
  // pins and the return register.
  logic [1:0] read_valid_q;
  logic [1:0] read_busy_q;
  logic [1:0] read_valid_next;
  logic [7:0] read_address_q;
  logic       address_clk;

  always_comb begin
    if (start) begin
      read_valid_next = next_buffer_q ? 2'b10 : 2'b01;
    end else if (read_after) begin
      read_valid_next = buffer_q ? 2'b10 : 2'b01;
    end else begin
      read_valid_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 2'b00;
      read_busy_q <= 2'b00;
    end else begin
      read_valid_q <= read_valid_next;
      read_busy_q <= read_valid_next;
    end
  end

  vcu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (start || read_after),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      read_address_q <= head_base[next_buffer_q];
    end else begin
      read_address_q <= read_address_q + 8'd1;
    end
  end

  assign read_valid = read_valid_q;
  assign read_busy = read_busy_q;
  assign read_address = read_address_q;

  // beat pipeline behind the read
  logic                 read_stage_valid_q;
  logic [BEAT_BITS-1:0] read_stage_beat_q;
  logic                 read_stage_buffer_q;
  logic [TILES-1:0]     read_stage_mask_q;
  logic [1:0]           return_q;
  logic                 data_stage_valid_q;
  logic                 data_stage_first_q;
  logic [TILES-1:0]     data_stage_mask_q;
  logic [SOURCES-1:0]   data_stage_select_q [LANES][SELECT_COPIES];
  logic                 read_stage_clk;
  logic                 data_stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid_q <= 1'b0;
      return_q <= 2'b00;
      data_stage_valid_q <= 1'b0;
    end else begin
      read_stage_valid_q <= active_q;
      return_q <= read_valid_q;
      data_stage_valid_q <= read_stage_valid_q;
    end
  end

  // each stage loads with the valid that it carries
  vcu_clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (active_q),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clk)
  );

  vcu_clock_gate u_data_stage_gate (
    .clk         (clk),
    .enable      (read_stage_valid_q),
    .test_enable (scan_en),
    .gated_clk   (data_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    read_stage_beat_q <= beat_q;
    read_stage_buffer_q <= buffer_q;
    read_stage_mask_q <= mask_q;
  end

  always_ff @(posedge data_stage_clk) begin
    data_stage_first_q <= read_stage_beat_q == '0;
    data_stage_mask_q <= read_stage_mask_q;
  end

  // The selects are kept once per lane and coordinate, and each copy drives only its own 16 bits of the
  // beat. A single copy per lane spreads its fan-out over the whole width of the SRAM channel.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [PICKS-1:0]   pick;
    logic [SOURCES-1:0] select;

    assign pick = PICK_TABLE[(32'(read_stage_beat_q) * LANES + lane) * PICKS +: PICKS];

    assign select = {
      pick[PICKS-1:ROW_VERTICES],
      pick[ROW_VERTICES-1:0] & {ROW_VERTICES{read_stage_buffer_q}},
      pick[ROW_VERTICES-1:0] & {ROW_VERTICES{!read_stage_buffer_q}}
    };

    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_copy
      always_ff @(posedge data_stage_clk) begin
        data_stage_select_q[lane][copy] <= select;
      end
    end
  end

  // read data lands on a register before any logic
  logic [DATA_BITS-1:0] data_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_data
    logic                 data_clk;
    logic [DATA_BITS-1:0] row_q;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_q[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      row_q <= read_data[b];
    end

    assign data_q[b] = row_q;
  end

  // tail of the row being replaced
  logic [TAIL*VERTEX_BITS-1:0] tail_q;
  logic                        tail_clk;

  vcu_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (return_q != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_q <= return_q[1] ? data_q[1][DATA_BITS-1 -: TAIL*VERTEX_BITS] : data_q[0][DATA_BITS-1 -: TAIL*VERTEX_BITS];
  end

  // realignment
  logic [VERTEX_BITS-1:0] aligned [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      aligned[lane] = '0;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        for (int slot = 0; slot < ROW_VERTICES; slot++) begin
          aligned[lane][copy*COORD_BITS +: COORD_BITS] |= data_q[0][slot*VERTEX_BITS+copy*COORD_BITS +: COORD_BITS]
                                                          & {COORD_BITS{data_stage_select_q[lane][copy][slot]}};
          aligned[lane][copy*COORD_BITS +: COORD_BITS] |= data_q[1][slot*VERTEX_BITS+copy*COORD_BITS +: COORD_BITS]
                                                          & {COORD_BITS{data_stage_select_q[lane][copy][ROW_VERTICES+slot]}};
        end
        for (int index = 0; index < TAIL; index++) begin
          aligned[lane][copy*COORD_BITS +: COORD_BITS] |= tail_q[index*VERTEX_BITS+copy*COORD_BITS +: COORD_BITS]
                                                          & {COORD_BITS{data_stage_select_q[lane][copy][2*ROW_VERTICES+index]}};
        end
      end
    end
  end

  // beat register
  logic [TILES-1:0]             beat_valid_q;
  logic                         beat_first_q;
  logic [VERTEX_BITS*LANES-1:0] beat_vertex_q;
  logic [BLOCK_BITS-1:0]        beat_block_q;
  logic                         vertex_clk;
  logic                         block_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= '0;
      beat_first_q <= 1'b0;
    end else begin
      beat_valid_q <= data_stage_mask_q & {TILES{data_stage_valid_q}};
      beat_first_q <= data_stage_valid_q && data_stage_first_q;
    end
  end

  vcu_clock_gate u_vertex_gate (
    .clk         (clk),
    .enable      (data_stage_valid_q),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge vertex_clk) begin
      beat_vertex_q[lane*VERTEX_BITS +: VERTEX_BITS] <= aligned[lane];
    end
  end

  // block index and records are held from the start until the next start
  vcu_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    beat_block_q <= head_block[next_buffer_q];
  end

  for (genvar t = 0; t < TILES; t++) begin : g_ray
    logic                    ray_clk;
    logic [RAY_TILE_LSB-1:0] ray_q;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (start && tile_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (ray_clk)
    );

    always_ff @(posedge ray_clk) begin
      ray_q <= ray_head[t];
    end

    assign beat_ray[t*RAY_BITS +: RAY_BITS] = {
      (RAY_BITS - RAY_TILE_LSB - TILE_BITS)'(0),
      TILE_BITS'(t),
      ray_q
    };
  end

  assign beat_valid = beat_valid_q;
  assign beat_first = beat_first_q;
  assign beat_vertex = beat_vertex_q;
  assign beat_block = beat_block_q;

endmodule
