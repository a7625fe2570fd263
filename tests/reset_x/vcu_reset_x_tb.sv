`timescale 1ns/1ps

module vcu_reset_x_tb;
  import vcu_pkg::*;

  // A core reset has acted 4 clk cycles after rst_n is first sampled low (Interface specification,
  // section Resets). The APB outputs are registers that apb_rst_n clears directly.
  localparam int CORE_SETTLE = 5;
  localparam int APB_SETTLE = 1;

  int core_reset_cycles = 1;
  int apb_reset_cycles = 1;
  int idle_cycles = 300;
  int blocks = 2;
  int seed = 1;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic         vtx_wr_valid = 1'b0;
  logic         vtx_wr_ready;
  logic [255:0] vtx_wr_data = '0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [127:0] ray_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         srv_rd_valid;
  logic         srv_rd_ready = 1'b0;
  logic [255:0] srv_rd_data;
  logic         srv_rd_last;
  logic [543:0] tex_in = '0;
  logic [543:0] tex_out;
  logic [CHAINS-1:0] scan_out;

  // apb_clk is not a multiple of clk, so the handshake sees every phase
  always #0.5 clk = ~clk;
  always #2.65 apb_clk = ~apb_clk;

  vcu dut (
    .clk, .rst_n, .apb_clk, .apb_rst_n,
    .vtx_wr_valid, .vtx_wr_ready, .vtx_wr_data,
    .ray_valid, .ray_ready, .ray_data,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
    .srv_rd_valid, .srv_rd_ready, .srv_rd_data, .srv_rd_last,
    .tex_in, .tex_out,
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  // checks
  int core_edges;
  int apb_edges;
  int core_from = -1;
  int apb_from = -1;
  int cycle;
  string names [7] = '{"vtx_wr_ready", "ray_ready", "srv_rd_valid", "srv_rd_last", "apb_pready",
                      "apb_pslverr", "apb_prdata"};
  int unknown [7];
  int first_unknown [7] = '{default: -1};
  int samples [7];

  function automatic void sample(int index, logic [31:0] value, int at);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = at;
      unknown[index]++;
    end
  endfunction

  always @(posedge clk) begin
    core_edges++;
    if (!rst_n && core_from < 0) core_from = core_edges + CORE_SETTLE;
  end

  always @(posedge apb_clk) begin
    apb_edges++;
    if (!apb_rst_n && apb_from < 0) apb_from = apb_edges + APB_SETTLE;
  end

  always @(negedge clk) begin
    cycle = core_edges;
    if (core_from >= 0 && core_edges >= core_from) begin
      sample(0, vtx_wr_ready, core_edges);
      sample(1, ray_ready, core_edges);
      sample(2, srv_rd_valid, core_edges);
      sample(3, srv_rd_last, core_edges);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_from >= 0 && apb_edges >= apb_from) begin
      sample(4, apb_pready, apb_edges);
      sample(5, apb_pslverr, apb_edges);
      if (apb_pready === 1'b1) sample(6, apb_prdata, apb_edges);
    end
  end

  // traffic
  task automatic write_row(logic [255:0] row);
    @(posedge clk);
    vtx_wr_valid <= 1'b1;
    vtx_wr_data <= row;
    do @(posedge clk); while (vtx_wr_ready !== 1'b1);
    vtx_wr_valid <= 1'b0;
  endtask

  task automatic send_ray(logic [127:0] record);
    @(posedge clk);
    ray_valid <= 1'b1;
    ray_data <= record;
    do @(posedge clk); while (ray_ready !== 1'b1);
    ray_valid <= 1'b0;
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // small vertices around a ray along z through (8, 8), so that some triangles survive
  function automatic logic [255:0] random_row(int block, int row);
    logic [255:0] value;
    value = '0;
    for (int vertex = 0; vertex < 5; vertex++) value[48*vertex +: 48] = 48'($urandom & 32'h000f_000f);
    value[254] = row == 0;
    value[253:240] = 14'(block);
    return value;
  endfunction

  function automatic logic [127:0] centred_ray(int tile, int id);
    logic [127:0] value;
    value = '0;
    value[RAY_OX_LSB +: ORIGIN_BITS] = ORIGIN_BITS'(8 << 4);
    value[RAY_OY_LSB +: ORIGIN_BITS] = ORIGIN_BITS'(8 << 4);
    value[RAY_ID_LSB +: RAY_ID_BITS] = RAY_ID_BITS'(id);
    value[RAY_TILE_LSB +: 3] = 3'(tile);
    return value;
  endfunction

  int rows_read;

  always @(posedge clk) begin
    if (srv_rd_valid === 1'b1 && srv_rd_ready === 1'b1) rows_read++;
    srv_rd_ready <= 1'($urandom);
  end

  initial begin
    int failed;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets from time 0, with every other input known
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (apb_reset_cycles) @(posedge apb_clk);
        #0.1 apb_rst_n = 1'b1;
      end
    join

    repeat (idle_cycles) @(posedge clk);

    fork
      for (int block = 0; block < blocks; block++) begin
        for (int row = 0; row < ROWS_PER_BLOCK; row++) write_row(random_row(block, row));
      end
      for (int block = 0; block < blocks; block++) begin
        for (int tile = 0; tile < TILES; tile++) send_ray(centred_ray(tile, 8 * block + tile));
      end
      begin
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b1, 12'h000, 32'h0000_00ff);
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b0, 12'h008, '0);
      end
    join

    repeat (idle_cycles) @(posedge clk);
    apb_access(1'b0, 12'h010, '0);
    repeat (20) @(posedge clk);

    failed = 0;
    for (int index = 0; index < 7; index++) begin
      $display("RESETX %s samples %6d unknown %6d first at %0d", names[index], samples[index],
               unknown[index], first_unknown[index]);
      if (unknown[index] != 0 || samples[index] == 0) failed++;
    end
    $display("RESETX core reset %0d cycles, checked from clk edge %0d to %0d, %0d blocks, %0d survivor rows read",
             core_reset_cycles, core_from, core_edges, blocks, rows_read);
    $display("RESETX APB reset %0d cycles, checked from apb_clk edge %0d to %0d", apb_reset_cycles, apb_from,
             apb_edges);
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
