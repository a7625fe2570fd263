module vcu_compaction import vcu_pkg::*; (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                queue_valid,
  input  logic [TRIANGLES-1:0]                queue_mask,
  input  logic [RAY_ID_BITS-1:0]              queue_ray_id,
  input  logic [BLOCK_BITS-1:0]               queue_block,
  output logic                                pop,
  input  logic [3:0]                          returned_credit,
  output logic [TILE_RECORDS-1:0]             record_valid,
  output logic [TILE_RECORDS*RECORD_BITS-1:0] record_data
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = TRIANGLES / GROUP_SIZE;
  localparam int LOCAL_BITS = $clog2(GROUP_SIZE);
  localparam int TOTAL_BITS = LOCAL_BITS + 1;
  localparam int RANK_BITS = $clog2(TRIANGLES);
  localparam int COUNT_BITS = RANK_BITS + 1;
  localparam int SLOT_BITS = $clog2(TILE_RECORDS);
  localparam int CHUNK_BITS = RANK_BITS - SLOT_BITS;
  localparam int CREDIT_BITS = $clog2(MERGE_QUEUE_DEPTH + 1);
  localparam int INDEX_BITS = RECORD_BITS - RAY_ID_BITS - BLOCK_BITS;

  logic                   p1_valid;
  logic                   p1_load;
  logic                   p1_clk;
  logic [LOCAL_BITS-1:0]  next_local [TRIANGLES];
  logic [TOTAL_BITS-1:0]  next_total [GROUPS];
  logic [TRIANGLES-1:0]   p1_mask;
  logic [LOCAL_BITS-1:0]  p1_local [TRIANGLES];
  logic [TOTAL_BITS-1:0]  p1_total [GROUPS];
  logic [RAY_ID_BITS-1:0] p1_ray_id;
  logic [BLOCK_BITS-1:0]  p1_block;

  logic                   p2_valid;
  logic                   p2_load;
  logic                   p2_clk;
  logic [RANK_BITS-1:0]   group_offset [GROUPS];
  logic [RANK_BITS-1:0]   next_rank [TRIANGLES];
  logic [COUNT_BITS-1:0]  next_count;
  logic [TRIANGLES-1:0]   p2_mask;
  logic [RANK_BITS-1:0]   p2_rank [TRIANGLES];
  logic [RAY_ID_BITS-1:0] p2_ray_id;
  logic [BLOCK_BITS-1:0]  p2_block;

  logic [COUNT_BITS-1:0]  remaining;
  logic [CHUNK_BITS-1:0]  chunk;
  logic [CREDIT_BITS-1:0] credit;
  logic [2:0]             needed;
  logic                   last_chunk;
  logic                   send;
  logic                   p2_done;
  logic                   record_clk;
  logic [INDEX_BITS-1:0]  index [TILE_RECORDS];
  logic [RAY_ID_BITS-1:0] record_ray_id;
  logic [BLOCK_BITS-1:0]  record_block;
  logic [INDEX_BITS-1:0]  record_index [TILE_RECORDS];

  // drain control
  assign needed = (remaining >= COUNT_BITS'(TILE_RECORDS)) ? 3'(TILE_RECORDS) : remaining[2:0];
  assign last_chunk = remaining <= COUNT_BITS'(TILE_RECORDS);
  // A group of four leaves whole, once the merge queue has room for all of it.
  assign send = p2_valid & (credit >= CREDIT_BITS'(needed));
  assign p2_done = send & last_chunk;
  assign p2_load = p1_valid & (~p2_valid | p2_done);
  assign p1_load = queue_valid & (~p1_valid | p2_load);
  assign pop = p1_load;

  // prefix sum, first stage: ranks inside groups of sixteen, in log2(16) levels
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [TOTAL_BITS-1:0] inclusive [GROUP_SIZE];
      for (int i = 0; i < GROUP_SIZE; i++) begin
        inclusive[i] = TOTAL_BITS'(queue_mask[GROUP_SIZE*g+i]);
      end
      for (int span = 1; span < GROUP_SIZE; span = 2 * span) begin
        for (int i = 0; i < GROUP_SIZE; i++) begin
          if ((i & span) != 0) begin
            inclusive[i] = inclusive[i] + inclusive[(i & ~(span - 1)) - 1];
          end
        end
      end
      next_local[GROUP_SIZE*g] = '0;
      for (int i = 1; i < GROUP_SIZE; i++) begin
        next_local[GROUP_SIZE*g+i] = inclusive[i-1][LOCAL_BITS-1:0];
      end
      next_total[g] = inclusive[GROUP_SIZE-1];
    end
  end

  vcu_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_load),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_mask <= queue_mask;
    p1_total <= next_total;
    p1_ray_id <= queue_ray_id;
    p1_block <= queue_block;
  end

  // A rank inside a group is below the position, so each is stored in just
  // the bits it can use. The second of a group equals the mask bit before it.
  for (genvar t = 0; t < TRIANGLES; t++) begin : g_local
    localparam int POSITION = t % GROUP_SIZE;
    if (POSITION == 0) begin : g_zero
      assign p1_local[t] = '0;
    end else if (POSITION == 1) begin : g_mask
      assign p1_local[t] = LOCAL_BITS'(p1_mask[t-1]);
    end else begin : g_stored
      localparam int WIDTH = $clog2(POSITION + 1);
      logic [WIDTH-1:0] stored;
      always_ff @(posedge p1_clk) begin
        stored <= next_local[t][WIDTH-1:0];
      end
      assign p1_local[t] = LOCAL_BITS'(stored);
    end
  end

  // prefix sum, second stage: group offsets and ranks
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_offset[g] = '0;
      for (int k = 0; k < g; k++) begin
        group_offset[g] = group_offset[g] + RANK_BITS'(p1_total[k]);
      end
    end
    next_count = COUNT_BITS'(group_offset[GROUPS-1]) + COUNT_BITS'(p1_total[GROUPS-1]);
    for (int t = 0; t < TRIANGLES; t++) begin
      next_rank[t] = group_offset[t/GROUP_SIZE] + RANK_BITS'(p1_local[t]);
    end
  end

  vcu_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p2_load),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_mask <= p1_mask;
    p2_ray_id <= p1_ray_id;
    p2_block <= p1_block;
  end

  // ranks stored in the bits they can use, as in the first stage
  for (genvar t = 0; t < TRIANGLES; t++) begin : g_rank
    if (t == 0) begin : g_zero
      assign p2_rank[t] = '0;
    end else if (t == 1) begin : g_mask
      assign p2_rank[t] = RANK_BITS'(p2_mask[0]);
    end else begin : g_stored
      localparam int WIDTH = $clog2(t + 1);
      logic [WIDTH-1:0] stored;
      always_ff @(posedge p2_clk) begin
        stored <= next_rank[t][WIDTH-1:0];
      end
      assign p2_rank[t] = RANK_BITS'(stored);
    end
  end

  // selection of ranks 4c to 4c+3
  always_comb begin
    for (int j = 0; j < TILE_RECORDS; j++) begin
      index[j] = '0;
      for (int t = 0; t < TRIANGLES; t++) begin
        if (p2_mask[t] && p2_rank[t] == {chunk, SLOT_BITS'(j)}) begin
          index[j] = index[j] | INDEX_BITS'(t);
        end
      end
    end
  end

  vcu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // the ray ID and block index of the four records share one register
  always_ff @(posedge record_clk) begin
    record_ray_id <= p2_ray_id;
    record_block <= p2_block;
    record_index <= index;
  end

  always_comb begin
    for (int j = 0; j < TILE_RECORDS; j++) begin
      record_data[RECORD_BITS*j +: RECORD_BITS] = {record_ray_id, record_block, record_index[j]};
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      remaining <= '0;
      chunk <= '0;
      credit <= CREDIT_BITS'(MERGE_QUEUE_DEPTH);
      record_valid <= '0;
    end else begin
      p1_valid <= p1_load | (p1_valid & ~p2_load);
      p2_valid <= p2_load | (p2_valid & ~p2_done);
      if (p2_load) begin
        remaining <= next_count;
        chunk <= '0;
      end else if (send) begin
        remaining <= remaining - COUNT_BITS'(TILE_RECORDS);
        chunk <= chunk + 1'b1;
      end
      credit <= credit + CREDIT_BITS'(returned_credit) - (send ? CREDIT_BITS'(needed) : '0);
      for (int j = 0; j < TILE_RECORDS; j++) begin
        record_valid[j] <= send & (remaining > COUNT_BITS'(j));
      end
    end
  end

endmodule
