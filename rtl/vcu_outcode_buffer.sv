module vcu_outcode_buffer import vcu_pkg::*; #(
  parameter int SLOT_BITS = $clog2(TILE_SLOTS),
  parameter int BEAT_BITS = $clog2(BEATS)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   header_valid,
  input  logic [SLOT_BITS-1:0]   header_slot,
  input  logic [RAY_ID_BITS-1:0] header_ray_id,
  input  logic [BLOCK_BITS-1:0]  header_block,
  input  logic                   write_valid,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [BEAT_BITS-1:0]   write_beat,
  input  logic                   write_last,
  input  logic [4*LANES-1:0]     write_outcode,
  input  logic                   take,
  output logic                   ready,
  output logic [4*VERTICES-1:0]  read_outcode,
  output logic [RAY_ID_BITS-1:0] read_ray_id,
  output logic [BLOCK_BITS-1:0]  read_block
);

  logic [4*VERTICES-1:0]  slot_outcode [TILE_SLOTS];
  logic [RAY_ID_BITS-1:0] slot_ray_id [TILE_SLOTS];
  logic [BLOCK_BITS-1:0]  slot_block [TILE_SLOTS];
  logic [TILE_SLOTS-1:0]  filled;
  logic [SLOT_BITS-1:0]   read_slot;

  // Each beat of each slot has its own clock gate, which is its write enable.
  // The beat's lanes past vertex 44 are not stored.
  for (genvar s = 0; s < TILE_SLOTS; s++) begin : g_slot
    logic                   header_enable;
    logic                   header_clk;
    logic [RAY_ID_BITS-1:0] ray_id;
    logic [BLOCK_BITS-1:0]  block;

    assign header_enable = header_valid & (header_slot == SLOT_BITS'(s));

    vcu_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_enable),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      ray_id <= header_ray_id;
      block <= header_block;
    end

    assign slot_ray_id[s] = ray_id;
    assign slot_block[s] = block;

    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      localparam int FIRST = b * LANES;
      localparam int COUNT = (VERTICES - FIRST < LANES) ? VERTICES - FIRST : LANES;

      logic               beat_enable;
      logic               beat_clk;
      logic [4*COUNT-1:0] stored;

      assign beat_enable = write_valid & (write_slot == SLOT_BITS'(s)) & (write_beat == BEAT_BITS'(b));

      vcu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        stored <= write_outcode[4*COUNT-1:0];
      end

      assign slot_outcode[s][4*FIRST +: 4*COUNT] = stored;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
      read_slot <= '0;
    end else begin
      for (int s = 0; s < TILE_SLOTS; s++) begin
        if (write_valid && write_last && write_slot == SLOT_BITS'(s)) begin
          filled[s] <= 1'b1;
        end else if (take && read_slot == SLOT_BITS'(s)) begin
          filled[s] <= 1'b0;
        end
      end
      if (take) begin
        read_slot <= (read_slot == SLOT_BITS'(TILE_SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
    end
  end

  // oldest slot
  always_comb begin
    ready = 1'b0;
    read_outcode = '0;
    read_ray_id = '0;
    read_block = '0;
    for (int s = 0; s < TILE_SLOTS; s++) begin
      if (read_slot == SLOT_BITS'(s)) begin
        ready = filled[s];
        read_outcode = slot_outcode[s];
        read_ray_id = slot_ray_id[s];
        read_block = slot_block[s];
      end
    end
  end

endmodule
