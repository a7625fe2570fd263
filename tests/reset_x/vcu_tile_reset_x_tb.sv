`timescale 1ns/1ps

module vcu_tile_reset_x_tb;
  import vcu_pkg::*;

  // the same allowance as the top's ready outputs after rst_n is first sampled low
  localparam int SETTLE = 4;

  int reset_cycles = 1;
  int idle_cycles = 300;
  int blocks = 6;
  int seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bc_valid = 1'b0;
  logic bc_first = 1'b0;
  logic [BLOCK_BITS-1:0] bc_block = '0;
  logic [VERTEX_BITS*LANES-1:0] bc_vertex = '0;
  logic [RAY_BITS-1:0] ray_data = '0;
  logic bc_credit;
  logic [TILE_RECORDS-1:0] srv_valid;
  logic [TILE_RECORDS*RECORD_BITS-1:0] srv_data;
  logic [3:0] srv_credit = '0;
  logic [CHAINS_PER_LEVEL-1:0] scan_out;

  always #0.5 clk = ~clk;

  vcu_tile dut (
    .clk, .rst_n, .bc_valid, .bc_first, .bc_block, .bc_vertex, .ray_data,
    .bc_credit, .srv_valid, .srv_data, .srv_credit,
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  // checks
  int edges;
  int check_from = -1;
  string names [2] = '{"bc_credit", "srv_valid"};
  int unknown [2];
  int first_unknown [2] = '{default: -1};
  int samples [2];
  int credits_back;
  int records;

  function automatic void sample(int index, logic [3:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = edges;
      unknown[index]++;
    end
  endfunction

  always @(posedge clk) begin
    edges++;
    if (!rst_n && check_from < 0) check_from = edges + SETTLE;
  end

  always @(negedge clk) begin
    if (check_from >= 0 && edges >= check_from) begin
      sample(0, 4'(bc_credit));
      sample(1, srv_valid);
    end
  end

  // every record is drained at once, so the merge credits come straight back
  always @(posedge clk) begin
    int arrived;
    arrived = 0;
    if (rst_n && edges > SETTLE) begin
      for (int slot = 0; slot < TILE_RECORDS; slot++) arrived += srv_valid[slot] === 1'b1;
      if (bc_credit === 1'b1) credits_back++;
    end
    records += arrived;
    srv_credit <= 4'(arrived);
  end

  // a ray along z through (8, 8), inside the small blocks below, so that some triangles survive
  function automatic logic [RAY_BITS-1:0] centred_ray(int id);
    logic [RAY_BITS-1:0] value;
    value = '0;
    value[RAY_OX_LSB +: ORIGIN_BITS] = ORIGIN_BITS'(8 << 4);
    value[RAY_OY_LSB +: ORIGIN_BITS] = ORIGIN_BITS'(8 << 4);
    value[RAY_ID_LSB +: RAY_ID_BITS] = RAY_ID_BITS'(id);
    return value;
  endfunction

  // one block is BEATS beats back to back, the ray and block index with the first
  task automatic broadcast(int block);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk);
      bc_valid <= 1'b1;
      bc_first <= beat == 0;
      bc_block <= BLOCK_BITS'(block);
      ray_data <= centred_ray(block);
      for (int lane = 0; lane < LANES; lane++) bc_vertex[VERTEX_BITS*lane +: VERTEX_BITS] <= 48'($urandom & 32'h000f_000f);
    end
    @(posedge clk);
    bc_valid <= 1'b0;
    bc_first <= 1'b0;
  endtask

  initial begin
    int failed;
    int held;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (reset_cycles) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);

    held = TILE_SLOTS;
    for (int block = 0; block < blocks; block++) begin
      while (held == 0) begin
        @(posedge clk);
        held = TILE_SLOTS - block + credits_back;
      end
      broadcast(block);
      held = TILE_SLOTS - block - 1 + credits_back;
    end

    repeat (idle_cycles) @(posedge clk);

    failed = 0;
    for (int index = 0; index < 2; index++) begin
      $display("RESETX %s samples %6d unknown %6d first at %0d", names[index], samples[index],
               unknown[index], first_unknown[index]);
      if (unknown[index] != 0 || samples[index] == 0) failed++;
    end
    $display("RESETX reset %0d cycles, checked from clk edge %0d to %0d, %0d blocks, %0d credits and %0d records back",
             reset_cycles, check_from, edges, blocks, credits_back, records);
    if (failed == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL");
      $error("%0d control outputs unknown after reset", failed);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("RESETX FAIL");
    $error("time-out");
    $finish;
  end
endmodule
