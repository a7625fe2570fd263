module vcu_tile import vcu_pkg::*; (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                bc_valid,
  input  logic                                bc_first,
  input  logic [BLOCK_BITS-1:0]               bc_block,
  input  logic [VERTEX_BITS*LANES-1:0]        bc_vertex,
  // the tile index and the zero field of the ray record are not used here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RAY_BITS-1:0]                 ray_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                bc_credit,
  output logic [TILE_RECORDS-1:0]             srv_valid,
  output logic [TILE_RECORDS*RECORD_BITS-1:0] srv_data,
  input  logic [3:0]                          srv_credit,
  input  logic                                scan_en,
  // scan chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS_PER_LEVEL-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS_PER_LEVEL-1:0]         scan_out
);

  localparam int SLOT_BITS = $clog2(TILE_SLOTS);
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int DIGITS = SHEAR_BITS / 2;

  logic                         reset_n;
  logic                         in_valid;
  logic                         in_first;
  logic [BLOCK_BITS-1:0]        in_block;
  logic [VERTEX_BITS*LANES-1:0] in_vertex;
  logic [ORIGIN_BITS-1:0]       in_origin [3];
  logic [SHEAR_BITS-1:0]        in_shear_x;
  logic [SHEAR_BITS-1:0]        in_shear_y;
  logic [2:0]                   in_permutation;
  logic [RAY_ID_BITS-1:0]       in_ray_id;
  logic [3:0]                   in_credit;
  logic                         beat_clk;
  logic                         header_clk;

  logic                         ray_load;
  logic                         ray_clk;
  logic [2:0]                   first_select_x;
  logic [2:0]                   first_select_y;
  logic [2:0]                   first_select_z;
  logic [ORIGIN_BITS-1:0]       first_origin_x;
  logic [ORIGIN_BITS-1:0]       first_origin_y;
  logic [ORIGIN_BITS-1:0]       first_origin_z;
  logic [2:0]                   held_select_x;
  logic [2:0]                   held_select_y;
  logic [2:0]                   held_select_z;
  logic [ORIGIN_BITS-1:0]       held_origin_x;
  logic [ORIGIN_BITS-1:0]       held_origin_y;
  logic [ORIGIN_BITS-1:0]       held_origin_z;
  logic [DIGITS-1:0]            next_one_x;
  logic [DIGITS-1:0]            next_two_x;
  logic [DIGITS-1:0]            next_negative_x;
  logic [DIGITS-1:0]            next_one_y;
  logic [DIGITS-1:0]            next_two_y;
  logic [DIGITS-1:0]            next_negative_y;
  logic [DIGITS-1:0]            one_x;
  logic [DIGITS-1:0]            two_x;
  logic [DIGITS-1:0]            negative_x;
  logic [DIGITS-1:0]            one_y;
  logic [DIGITS-1:0]            two_y;
  logic [DIGITS-1:0]            negative_y;

  logic [2:0]                   select_x;
  logic [2:0]                   select_y;
  logic [2:0]                   select_z;
  logic [ORIGIN_BITS-1:0]       origin_x;
  logic [ORIGIN_BITS-1:0]       origin_y;
  logic [ORIGIN_BITS-1:0]       origin_z;
  logic                         last_negative_x;
  logic                         last_negative_y;

  logic                         s1_valid;
  logic [SLOT_BITS-1:0]         s1_slot;
  logic [BEAT_BITS-1:0]         s1_beat;
  logic [SLOT_BITS-1:0]         header_slot;
  logic                         s2_valid;
  logic [SLOT_BITS-1:0]         s2_slot;
  logic [BEAT_BITS-1:0]         s2_beat;
  logic                         s2_last;
  logic                         stage1_clk;
  logic                         stage2_clk;
  logic [4*LANES-1:0]           lane_outcode;

  logic                         take;
  logic                         block_ready;
  logic [4*VERTICES-1:0]        block_outcode;
  logic [RAY_ID_BITS-1:0]       block_ray_id;
  logic [BLOCK_BITS-1:0]        block_index;
  logic [TRIANGLES-1:0]         survivor;
  logic                         queue_full;
  logic                         queue_nonempty;
  logic                         queue_pop;
  logic [TRIANGLES-1:0]         queue_mask;
  logic [RAY_ID_BITS-1:0]       queue_ray_id;
  logic [BLOCK_BITS-1:0]        queue_block;

  // input registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_credit <= '0;
    end else begin
      in_valid <= bc_valid;
      in_credit <= srv_credit;
    end
  end

  // Beat data loads with a valid beat. The block index and the ray are read only at a first beat, so they
  // load only then and otherwise hold.
  vcu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  vcu_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (bc_valid & bc_first),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_first <= bc_first;
    in_vertex <= bc_vertex;
  end

  always_ff @(posedge header_clk) begin
    in_block <= bc_block;
    in_origin[0] <= ray_data[RAY_OX_LSB +: ORIGIN_BITS];
    in_origin[1] <= ray_data[RAY_OY_LSB +: ORIGIN_BITS];
    in_origin[2] <= ray_data[RAY_OZ_LSB +: ORIGIN_BITS];
    in_shear_x <= ray_data[RAY_SX_LSB +: SHEAR_BITS];
    in_shear_y <= ray_data[RAY_SY_LSB +: SHEAR_BITS];
    in_permutation <= ray_data[RAY_PERM_LSB +: 3];
    in_ray_id <= ray_data[RAY_ID_LSB +: RAY_ID_BITS];
  end

  // axis selects and permuted origin of a first beat, permutation 3 taken as kz = 2
  always_comb begin
    first_select_z[0] = in_permutation[1:0] == 2'd0;
    first_select_z[1] = in_permutation[1:0] == 2'd1;
    first_select_z[2] = in_permutation[1];
    if (in_permutation[2]) begin
      first_select_x = {first_select_z[0], first_select_z[2], first_select_z[1]};
      first_select_y = {first_select_z[1], first_select_z[0], first_select_z[2]};
    end else begin
      first_select_x = {first_select_z[1], first_select_z[0], first_select_z[2]};
      first_select_y = {first_select_z[0], first_select_z[2], first_select_z[1]};
    end
    first_origin_x = '0;
    first_origin_y = '0;
    first_origin_z = '0;
    for (int axis = 0; axis < 3; axis++) begin
      first_origin_x = first_origin_x | ({ORIGIN_BITS{first_select_x[axis]}} & in_origin[axis]);
      first_origin_y = first_origin_y | ({ORIGIN_BITS{first_select_y[axis]}} & in_origin[axis]);
      first_origin_z = first_origin_z | ({ORIGIN_BITS{first_select_z[axis]}} & in_origin[axis]);
    end
  end

  vcu_booth_recode u_recode_x (
    .shear    (in_shear_x),
    .one      (next_one_x),
    .two      (next_two_x),
    .negative (next_negative_x)
  );

  vcu_booth_recode u_recode_y (
    .shear    (in_shear_y),
    .one      (next_one_y),
    .two      (next_two_y),
    .negative (next_negative_y)
  );

  // ray held for the rest of the block, already permuted
  assign ray_load = in_valid & in_first;

  vcu_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (ray_load),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    held_select_x <= first_select_x;
    held_select_y <= first_select_y;
    held_select_z <= first_select_z;
    held_origin_x <= first_origin_x;
    held_origin_y <= first_origin_y;
    held_origin_z <= first_origin_z;
    one_x <= next_one_x;
    two_x <= next_two_x;
    negative_x <= next_negative_x;
    one_y <= next_one_y;
    two_y <= next_two_y;
    negative_y <= next_negative_y;
  end

  // The ray is valid at the ports with the first beat only. The first beat
  // reads it in the input register and later beats read the held copy.
  always_comb begin
    if (in_first) begin
      select_x = first_select_x;
      select_y = first_select_y;
      select_z = first_select_z;
      origin_x = first_origin_x;
      origin_y = first_origin_y;
      origin_z = first_origin_z;
      last_negative_x = next_negative_x[DIGITS-1];
      last_negative_y = next_negative_y[DIGITS-1];
    end else begin
      select_x = held_select_x;
      select_y = held_select_y;
      select_z = held_select_z;
      origin_x = held_origin_x;
      origin_y = held_origin_y;
      origin_z = held_origin_z;
      last_negative_x = negative_x[DIGITS-1];
      last_negative_y = negative_y[DIGITS-1];
    end
  end

  // beat and slot of each lane stage
  assign header_slot = (s1_slot == SLOT_BITS'(TILE_SLOTS - 1)) ? '0 : s1_slot + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_slot <= SLOT_BITS'(TILE_SLOTS - 1);
      s1_beat <= '0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      if (in_valid && in_first) begin
        s1_slot <= header_slot;
        s1_beat <= '0;
      end else if (in_valid) begin
        s1_beat <= s1_beat + 1'b1;
      end
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    s2_slot <= s1_slot;
    s2_beat <= s1_beat;
    s2_last <= s1_beat == BEAT_BITS'(BEATS - 1);
  end

  // lanes
  vcu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  vcu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vcu_lane u_lane (
      .stage1_clk       (stage1_clk),
      .stage2_clk       (stage2_clk),
      .vertex           (in_vertex[VERTEX_BITS*k +: VERTEX_BITS]),
      .select_x         (select_x),
      .select_y         (select_y),
      .select_z         (select_z),
      .origin_x         (origin_x),
      .origin_y         (origin_y),
      .origin_z         (origin_z),
      .last_negative_x  (last_negative_x),
      .last_negative_y  (last_negative_y),
      .one_x            (one_x),
      .two_x            (two_x),
      .negative_x       (negative_x),
      .one_y            (one_y),
      .two_y            (two_y),
      .negative_y       (negative_y),
      .outcode          (lane_outcode[4*k +: 4])
    );
  end

  // outcode slots
  vcu_outcode_buffer u_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .header_valid  (ray_load),
    .header_slot   (header_slot),
    .header_ray_id (in_ray_id),
    .header_block  (in_block),
    .write_valid   (s2_valid),
    .write_slot    (s2_slot),
    .write_beat    (s2_beat),
    .write_last    (s2_last),
    .write_outcode (lane_outcode),
    .take          (take),
    .ready         (block_ready),
    .read_outcode  (block_outcode),
    .read_ray_id   (block_ray_id),
    .read_block    (block_index)
  );

  // cull
  vcu_cull_tree u_cull (
    .outcode  (block_outcode),
    .survivor (survivor)
  );

  assign take = block_ready & ~queue_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_credit <= 1'b0;
    end else begin
      bc_credit <= take;
    end
  end

  vcu_mask_queue u_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (take),
    .push_mask   (survivor),
    .push_ray_id (block_ray_id),
    .push_block  (block_index),
    .pop         (queue_pop),
    .full        (queue_full),
    .nonempty    (queue_nonempty),
    .head_mask   (queue_mask),
    .head_ray_id (queue_ray_id),
    .head_block  (queue_block)
  );

  // compaction
  vcu_compaction u_compaction (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .queue_valid     (queue_nonempty),
    .queue_mask      (queue_mask),
    .queue_ray_id    (queue_ray_id),
    .queue_block     (queue_block),
    .pop             (queue_pop),
    .returned_credit (in_credit),
    .record_valid    (srv_valid),
    .record_data     (srv_data)
  );

  assign scan_out = '0;

endmodule
