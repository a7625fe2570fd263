`timescale 1ns/1ps

module vcu_tb;

  import vcu_pkg::*;
  import vcu_check_pkg::*;

  // Offsets between the edges that the workload measures at the ports and the ends of the latency budget. The
  // ninth row is written a cycle after it is accepted, the block's first read follows a cycle later and its
  // last read, of row 8, floor(40/L) cycles after that. The first survivor row is written, the lists swap,
  // the row is read and srv_rd_valid rises from the output register three cycles after the write.
  localparam int ROW_TO_LAST_READ = 2 + 40 / LANES;
  localparam int WRITE_TO_READ_VALID = 3;
  localparam int LATENCY_LIMIT = 22;

  // core reset at the ports
  localparam int RESET_FALL_LIMIT = 5;
  localparam int RESET_LOW_MIN = 16;
  localparam int RESET_RISE_LIMIT = 20;

  // apb
  localparam real APB_PERIOD_NS = 5.0;
  localparam int APB_READY_LIMIT = 10;
  localparam int APB_READY_LIMIT_AFTER_RESET = 40;
  localparam logic [11:0] ADDR_ENABLE = 12'h000;
  localparam logic [11:0] ADDR_ERROR = 12'h004;
  localparam logic [11:0] ADDR_COUNT_ALL = 12'h008;
  localparam logic [11:0] ADDR_COUNT_TILE = 12'h010;

  // ray_ready can be low while two ray sets wait, and rises within two cycles of the next block start.
  localparam int RAY_READY_LOW_LIMIT = BEATS + 2;

  localparam int LIST_ROWS = 256;
  localparam string CASE_FILE = "tests/cases/cull_cases.hex";
  localparam string STREAM_FILE = "tests/cases/error_stream.hex";
  localparam int CASE_WORDS = 1 + ROWS_PER_BLOCK + 1 + VERTICES;
  localparam int CASE_LIMIT = 128;
  localparam int STREAM_LIMIT = 1024;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int ERROR_PRINT_LIMIT = 30;

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  real period_ns = 0.709;
  real high_ns;
  real low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0) apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // dut
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic vtx_wr_valid = 1'b0;
  logic vtx_wr_ready;
  logic [ROW_BITS-1:0] vtx_wr_data = '0;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [RAY_BITS-1:0] ray_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic srv_rd_valid;
  logic srv_rd_ready = 1'b0;
  logic [255:0] srv_rd_data;
  logic srv_rd_last;
  logic [TEX_BITS-1:0] tex_in = '0;
  logic [TEX_BITS-1:0] tex_out;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vcu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .vtx_wr_valid (vtx_wr_valid),
    .vtx_wr_ready (vtx_wr_ready),
    .vtx_wr_data  (vtx_wr_data),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .srv_rd_valid (srv_rd_valid),
    .srv_rd_ready (srv_rd_ready),
    .srv_rd_data  (srv_rd_data),
    .srv_rd_last  (srv_rd_last),
    .tex_in       (tex_in),
    .tex_out      (tex_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // expected survivors of one block
  class retired_block;
    logic [BLOCK_BITS-1:0] index;
    logic [RAY_BITS-1:0] rays [TILES];
    logic [TRIANGLES-1:0] mask [TILES];
    int total [TILES];
    int consumed [TILES];
    longint inputs_done;
    longint first_output;

    function new(logic [BLOCK_BITS-1:0] block_index);
      index = block_index;
      first_output = -1;
    endfunction

    function int tile_of(logic [RAY_ID_BITS-1:0] ray_id);
      for (int t = 0; t < TILES; t++) begin
        if (ray_id_of(rays[t]) == ray_id) begin
          return t;
        end
      end
      return -1;
    endfunction

    function int nth_triangle(int tile, int n);
      int seen;
      seen = 0;
      for (int t = 0; t < TRIANGLES; t++) begin
        if (mask[tile][t]) begin
          if (seen == n) begin
            return t;
          end
          seen++;
        end
      end
      return -1;
    endfunction
  endclass

  // transaction model of the top
  class scoreboard;
    int errors;
    int print_limit;

    bit block_open;
    int open_rows;
    logic [BLOCK_BITS-1:0] open_index;
    bit open_bad;
    block_vertices_t open_vertices;
    longint open_last;

    logic [BLOCK_BITS-1:0] framed_index [$];
    block_vertices_t framed_vertices [$];
    bit framed_bad [$];
    longint framed_last [$];

    logic [RAY_BITS-1:0] ray_queue [TILES][$];
    longint ray_cycle [TILES][$];
    logic [TILES-1:0] ray_set;

    logic [3:0] flags;
    int retired_count;
    retired_block retired [$];
    retired_block by_index [int];
    retired_block stream [TILES][$];
    bit dead [int];
    longint count_all;
    longint count_tile [TILES];
    int records_read;
    int skipped_pairs;

    // enable history
    logic [TILES-1:0] enable_value [$];
    longint enable_begin [$];
    longint enable_end [$];
    bit enable_sure [$];

    function new();
      errors = 0;
      print_limit = ERROR_PRINT_LIMIT;
      wipe(-1);
    endfunction

    function void error(longint cycle, string message);
      errors++;
      if (errors <= print_limit) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    // A core reset drops everything, and the block indices from before it must never come back.
    function void wipe(longint cycle);
      foreach (by_index[index]) begin
        dead[index] = 1'b1;
      end
      for (int k = 0; k < framed_index.size(); k++) begin
        dead[int'(framed_index[k])] = 1'b1;
      end
      if (block_open) begin
        dead[int'(open_index)] = 1'b1;
      end
      block_open = 1'b0;
      open_rows = 0;
      framed_index.delete();
      framed_vertices.delete();
      framed_bad.delete();
      framed_last.delete();
      for (int t = 0; t < TILES; t++) begin
        ray_queue[t].delete();
        ray_cycle[t].delete();
        stream[t].delete();
        count_tile[t] = 0;
      end
      ray_set = '0;
      flags = '0;
      retired.delete();
      by_index.delete();
      count_all = 0;
      enable_value.delete();
      enable_begin.delete();
      enable_end.delete();
      enable_sure.delete();
      enable_value.push_back(8'hff);
      enable_begin.push_back(cycle);
      enable_end.push_back(cycle);
      enable_sure.push_back(1'b1);
    endfunction

    function void mark_dead(logic [BLOCK_BITS-1:0] index);
      dead[int'(index)] = 1'b1;
    endfunction

    function void row(logic [ROW_BITS-1:0] data, longint cycle);
      if (data[ROW_FIRST_BIT]) begin
        if (block_open) begin
          flags[1] = 1'b1;
          close_block(1'b1);
        end
        block_open = 1'b1;
        open_rows = 0;
        open_index = data[ROW_BLOCK_LSB +: BLOCK_BITS];
        open_bad = open_index == BLOCK_RESERVED;
        if (open_bad) begin
          flags[0] = 1'b1;
        end
      end else if (!block_open) begin
        flags[1] = 1'b1;
        return;
      end
      for (int k = 0; k < 5; k++) begin
        open_vertices[VERTEX_BITS*(5*open_rows + k) +: VERTEX_BITS] = data[VERTEX_BITS*k +: VERTEX_BITS];
      end
      open_rows++;
      open_last = cycle;
      if (open_rows == ROWS_PER_BLOCK) begin
        close_block(open_bad);
      end
      retire();
    endfunction

    function void close_block(bit bad);
      framed_index.push_back(open_index);
      framed_vertices.push_back(open_vertices);
      framed_bad.push_back(bad);
      framed_last.push_back(open_last);
      block_open = 1'b0;
    endfunction

    function void ray(logic [RAY_BITS-1:0] data, longint cycle);
      int tile;
      if (data[RAY_PERM_LSB +: 2] == 2'd3) begin
        flags[2] = 1'b1;
      end
      tile = int'(data[RAY_TILE_LSB +: 3]);
      if (ray_set[tile]) begin
        flags[3] = 1'b1;
        ray_set = '0;
      end
      ray_set[tile] = 1'b1;
      if (ray_set == '1) begin
        ray_set = '0;
      end
      ray_queue[tile].push_back(data);
      ray_cycle[tile].push_back(cycle);
      retire();
    endfunction

    function bit rays_waiting();
      for (int t = 0; t < TILES; t++) begin
        if (ray_queue[t].size() == 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void retire();
      retired_block block;
      block_vertices_t vertices;
      bit bad;
      longint inputs_done;
      while (framed_index.size() > 0 && rays_waiting()) begin
        block = new(framed_index.pop_front());
        vertices = framed_vertices.pop_front();
        bad = framed_bad.pop_front();
        inputs_done = framed_last.pop_front();
        for (int t = 0; t < TILES; t++) begin
          block.rays[t] = ray_queue[t].pop_front();
          if (ray_cycle[t][0] > inputs_done) begin
            inputs_done = ray_cycle[t][0];
          end
          void'(ray_cycle[t].pop_front());
        end
        retired_count++;
        if (bad) begin
          mark_dead(block.index);
          continue;
        end
        block.inputs_done = inputs_done;
        for (int t = 0; t < TILES; t++) begin
          block.mask[t] = survivor_mask(vertices, block.rays[t]);
          block.total[t] = $countones(block.mask[t]);
          block.consumed[t] = 0;
          if (block.total[t] > 0) begin
            stream[t].push_back(block);
          end
        end
        if (by_index.exists(int'(block.index))) begin
          error(inputs_done, $sformatf("bench reused block index %h", block.index));
        end
        by_index[int'(block.index)] = block;
        retired.push_back(block);
      end
    endfunction

    function void record(logic [RECORD_BITS-1:0] data, longint cycle);
      retired_block block;
      retired_block head;
      int tile;
      int triangle;
      logic [BLOCK_BITS-1:0] index;
      index = data[6 +: BLOCK_BITS];
      records_read++;
      if (!by_index.exists(int'(index))) begin
        if (dead.exists(int'(index))) begin
          error(cycle, $sformatf("record %h of a block from before a reset or of a dropped block", data));
        end else begin
          error(cycle, $sformatf("record %h of no block that was sent", data));
        end
        return;
      end
      block = by_index[int'(index)];
      tile = block.tile_of(data[20 +: RAY_ID_BITS]);
      if (tile < 0) begin
        error(cycle, $sformatf("record %h carries a ray ID that block %h was not paired with", data, index));
        return;
      end
      count_all++;
      count_tile[tile]++;
      if (block.first_output < 0) begin
        block.first_output = cycle;
      end
      while (stream[tile].size() > 0 && stream[tile][0] != block) begin
        head = stream[tile][0];
        if (head.consumed[tile] > 0) begin
          error(cycle, $sformatf("tile %0d left block %h after %0d of %0d records", tile, head.index,
                                 head.consumed[tile], head.total[tile]));
        end
        void'(stream[tile].pop_front());
      end
      if (stream[tile].size() == 0) begin
        error(cycle, $sformatf("record %h of tile %0d out of order or repeated", data, tile));
        return;
      end
      triangle = block.nth_triangle(tile, block.consumed[tile]);
      if (data !== make_record(ray_id_of(block.rays[tile]), index, triangle)) begin
        error(cycle, $sformatf("tile %0d record %h, expected %h", tile, data,
                               make_record(ray_id_of(block.rays[tile]), index, triangle)));
      end
      block.consumed[tile]++;
      if (block.consumed[tile] == block.total[tile]) begin
        void'(stream[tile].pop_front());
      end
    endfunction

    function void enable_write(logic [TILES-1:0] value, longint begin_cycle, longint end_cycle, bit sure);
      enable_value.push_back(value);
      enable_begin.push_back(begin_cycle);
      enable_end.push_back(end_cycle);
      enable_sure.push_back(sure);
    endfunction

    function logic [TILES-1:0] enable_now();
      return enable_value[enable_value.size() - 1];
    endfunction

    // earliest enable entry a block can use
    function int enable_floor(longint inputs_done);
      int floor_entry;
      floor_entry = 0;
      for (int k = 1; k < enable_value.size(); k++) begin
        if (enable_sure[k] && enable_end[k] < inputs_done) begin
          floor_entry = k;
        end
      end
      return floor_entry;
    endfunction

    // records owed for certain
    function int records_owed();
      int owed;
      int floor_entry;
      logic [TILES-1:0] certain;
      owed = 0;
      for (int t = 0; t < TILES; t++) begin
        for (int n = 0; n < stream[t].size(); n++) begin
          floor_entry = enable_floor(stream[t][n].inputs_done);
          certain = '1;
          for (int k = floor_entry; k < enable_value.size(); k++) begin
            certain &= enable_value[k];
          end
          if (certain[t]) begin
            owed += stream[t][n].total[t] - stream[t][n].consumed[t];
          end
        end
      end
      return owed;
    endfunction

    // one mask per block, in history order
    function void check_enables(longint cycle);
      longint latest_start;
      longint start_bound [$];
      int entry;
      int floor_entry;
      int found;
      logic [TILES-1:0] produced;
      logic [TILES-1:0] observed;
      retired_block block;

      start_bound.delete();
      skipped_pairs = 0;
      latest_start = -1;
      for (int n = retired.size() - 1; n >= 0; n--) begin
        if (retired[n].first_output >= 0 && (latest_start < 0 || retired[n].first_output < latest_start)) begin
          latest_start = retired[n].first_output;
        end
        start_bound.push_front(latest_start);
      end

      entry = 0;
      for (int n = 0; n < retired.size(); n++) begin
        block = retired[n];
        produced = '0;
        observed = '0;
        for (int t = 0; t < TILES; t++) begin
          if (block.total[t] > 0) begin
            observed[t] = 1'b1;
            produced[t] = block.consumed[t] == block.total[t];
            if (block.consumed[t] != 0 && block.consumed[t] != block.total[t]) begin
              error(cycle, $sformatf("tile %0d gave %0d of %0d records of block %h", t, block.consumed[t],
                                     block.total[t], block.index));
            end
          end
        end
        if (observed == '0) begin
          continue;
        end
        skipped_pairs += $countones(observed & ~produced);
        floor_entry = enable_floor(block.inputs_done);
        if (floor_entry > entry) begin
          entry = floor_entry;
        end
        found = -1;
        for (int k = entry; k < enable_value.size(); k++) begin
          if (start_bound[n] >= 0 && enable_begin[k] > start_bound[n] && k > 0) begin
            break;
          end
          if ((enable_value[k] & observed) == produced) begin
            found = k;
            break;
          end
        end
        if (found < 0) begin
          error(cycle, $sformatf("block %h answered by tiles %b, which no enable value in force then allows (from %b)",
                                 block.index, produced, enable_value[entry]));
        end else begin
          entry = found;
        end
      end
    endfunction
  endclass

  // One random source per process, so that a seed repeats in every simulator.
  bundle_source bundles;
  random_source test_noise;
  random_source vertex_noise;
  random_source ray_noise;
  random_source read_noise;
  random_source tex_noise;
  scoreboard board;

  // errors
  int errors = 0;
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // texture pass-through
  logic [TEX_BITS-1:0] tex_one_back;
  logic [TEX_BITS-1:0] tex_two_back;

  always @(posedge clk) begin
    logic [TEX_BITS-1:0] next_tex;
    if (cycle >= 2 && tex_out !== tex_two_back) begin
      fail($sformatf("tex_out differs from tex_in of two cycles before in %0d bits", $countones(tex_out ^ tex_two_back)));
    end
    tex_two_back = tex_one_back;
    tex_one_back = tex_in;
    for (int k = 0; k < TEX_BITS / 32; k++) begin
      next_tex[32*k +: 32] = tex_noise.next();
    end
    tex_in <= next_tex;
  end

  // traffic
  logic [ROW_BITS-1:0] vertex_queue [$];
  logic [RAY_BITS-1:0] ray_queue [$];
  int vertex_gap_percent = 0;
  int ray_gap_percent = 0;
  int vertex_pause = 0;
  bit ray_hold = 1'b0;
  int read_mode = 0;
  int read_percent = 100;
  longint reset_switch_cycle = -1;
  longint last_row_cycle = -1;
  longint first_valid_cycle = -1;
  longint ray_set_cycle [$];
  int rays_accepted = 0;
  int rows_accepted = 0;
  int rows_read = 0;
  int rows_in_list = 0;
  int largest_list = 0;
  bit last_row_seen_last = 1'b1;
  bit traffic_on = 1'b0;

  localparam int READ_ALWAYS = 0;
  localparam int READ_RANDOM = 1;
  localparam int READ_HOLD = 2;

  task automatic check_row(logic [255:0] data, logic last);
    logic [RECORD_BITS-1:0] slot;
    bit empty_seen;
    int records;
    empty_seen = 1'b0;
    records = 0;
    if ($isunknown(data) || $isunknown(last)) begin
      fail($sformatf("survivor row with unknown bits: %h last %b", data, last));
      return;
    end
    for (int s = 0; s < RECORDS_PER_ROW; s++) begin
      slot = data[RECORD_BITS*s +: RECORD_BITS];
      if (slot == RECORD_EMPTY) begin
        empty_seen = 1'b1;
      end else if (empty_seen) begin
        fail($sformatf("record %h in slot %0d after an empty slot", slot, s));
      end else begin
        records++;
        board.record(slot, cycle);
      end
    end
    if (records == 0) begin
      fail("survivor row without a record");
    end
    rows_read++;
    rows_in_list++;
    if (rows_in_list > LIST_ROWS) begin
      fail($sformatf("%0d rows read without srv_rd_last", rows_in_list));
    end
    if (last) begin
      if (rows_in_list > largest_list) begin
        largest_list = rows_in_list;
      end
      rows_in_list = 0;
    end
    last_row_seen_last = last;
  endtask

  always @(posedge clk) begin
    // transfers at this edge
    if (vtx_wr_valid && vtx_wr_ready === 1'b1) begin
      board.row(vtx_wr_data, cycle);
      void'(vertex_queue.pop_front());
      rows_accepted++;
      last_row_cycle = cycle;
    end
    if (ray_valid && ray_ready === 1'b1) begin
      board.ray(ray_data, cycle);
      void'(ray_queue.pop_front());
      rays_accepted++;
      if (rays_accepted % TILES == 0) begin
        ray_set_cycle.push_back(cycle);
      end
    end
    if (traffic_on && srv_rd_ready && srv_rd_valid === 1'b1) begin
      check_row(srv_rd_data, srv_rd_last);
    end
    if (traffic_on && srv_rd_valid === 1'b1 && first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end

    // A transfer after this edge belongs to the traffic after the reset.
    if (cycle == reset_switch_cycle) begin
      board.wipe(cycle);
      vertex_queue.delete();
      ray_queue.delete();
      rows_in_list = 0;
      last_row_seen_last = 1'b1;
      rays_accepted = 0;
    end

    // senders hold until taken
    if (vertex_pause > 0) begin
      vertex_pause--;
    end
    if (vtx_wr_valid && vtx_wr_ready !== 1'b1 && cycle != reset_switch_cycle) begin
      vtx_wr_valid <= 1'b1;
    end else if (vertex_queue.size() > 0 && vertex_pause == 0 && vertex_noise.below(100) >= vertex_gap_percent) begin
      vtx_wr_valid <= 1'b1;
      vtx_wr_data <= vertex_queue[0];
    end else begin
      vtx_wr_valid <= 1'b0;
      vtx_wr_data[127:0] <= vertex_noise.bits128();
      vtx_wr_data[255:128] <= vertex_noise.bits128();
    end

    if (ray_valid && ray_ready !== 1'b1 && cycle != reset_switch_cycle) begin
      ray_valid <= 1'b1;
    end else if (ray_queue.size() > 0 && !ray_hold && ray_noise.below(100) >= ray_gap_percent) begin
      ray_valid <= 1'b1;
      ray_data <= ray_queue[0];
    end else begin
      ray_valid <= 1'b0;
      ray_data <= ray_noise.bits128();
    end

    if (!traffic_on) begin
      srv_rd_ready <= 1'b0;
    end else begin
      case (read_mode)
        READ_ALWAYS: srv_rd_ready <= 1'b1;
        READ_RANDOM: srv_rd_ready <= read_noise.below(100) < read_percent;
        default: srv_rd_ready <= 1'b0;
      endcase
    end
  end

  // ports around a core reset
  longint reset_start = -1;
  longint reset_last_low = -1;
  longint fall_cycle [3];
  longint rise_cycle [3];
  bit reset_watch = 1'b0;
  logic [255:0] held_data;
  logic held_last;
  bit held = 1'b0;
  longint ray_ready_low = 0;
  bit ray_ready_watch = 1'b0;
  int ray_ready_longest = 0;

  always @(posedge clk) begin
    logic [2:0] level;
    level = {srv_rd_valid === 1'b1, ray_ready === 1'b1, vtx_wr_ready === 1'b1};

    if (traffic_on) begin
      if ($isunknown({vtx_wr_ready, ray_ready, srv_rd_valid})) begin
        fail($sformatf("unknown handshake output: vtx_wr_ready %b ray_ready %b srv_rd_valid %b", vtx_wr_ready,
                       ray_ready, srv_rd_valid));
      end
    end

    // The readies may fall in any of the first cycles of the reset, and must then stay low.
    if (reset_watch) begin
      for (int k = 0; k < 3; k++) begin
        if (level[k] && cycle >= reset_start + 2 && cycle <= reset_start + 1 + RESET_FALL_LIMIT + 1) begin
          fall_cycle[k] = cycle + 1;
        end
        if (level[k] && cycle > reset_start + 1 + RESET_FALL_LIMIT + 1 && rise_cycle[k] < 0) begin
          rise_cycle[k] = cycle;
        end
        if (level[k] && cycle >= reset_start + 1 + RESET_FALL_LIMIT + 1
            && (cycle <= reset_start + RESET_LOW_MIN + 1 || cycle <= reset_last_low + 1)) begin
          fail($sformatf("%s high during the core reset", k == 0 ? "vtx_wr_ready" : k == 1 ? "ray_ready" :
                         "srv_rd_valid"));
        end
      end
      if (cycle == reset_last_low + RESET_RISE_LIMIT + 1) begin
        for (int k = 0; k < 2; k++) begin
          if (rise_cycle[k] < 0) begin
            fail($sformatf("%s still low %0d cycles after rst_n was last low", k ? "ray_ready" : "vtx_wr_ready",
                           RESET_RISE_LIMIT));
          end else if (rise_cycle[k] - fall_cycle[k] < RESET_LOW_MIN) begin
            fail($sformatf("%s low for %0d cycles in a core reset", k ? "ray_ready" : "vtx_wr_ready",
                           rise_cycle[k] - fall_cycle[k]));
          end
        end
        reset_watch = 1'b0;
      end
    end

    // survivor row holds until taken
    if (traffic_on && held && (reset_start < 0 || cycle > reset_last_low + RESET_RISE_LIMIT + 1
                               || cycle < reset_start + 1)) begin
      if (srv_rd_valid !== 1'b1 || srv_rd_data !== held_data || srv_rd_last !== held_last) begin
        fail("srv_rd_valid, srv_rd_data or srv_rd_last changed before the transfer");
      end
    end
    held = srv_rd_valid === 1'b1 && srv_rd_ready !== 1'b1;
    held_data = srv_rd_data;
    held_last = srv_rd_last;

    if (ray_ready_watch && ray_ready !== 1'b1) begin
      ray_ready_low++;
      if (ray_ready_low > ray_ready_longest) begin
        ray_ready_longest = int'(ray_ready_low);
      end
      if (ray_ready_low == RAY_READY_LOW_LIMIT + 1) begin
        fail($sformatf("ray_ready low for more than %0d cycles", RAY_READY_LOW_LIMIT));
      end
    end else begin
      ray_ready_low = 0;
    end
  end

  // apb outputs around apb_rst_n
  logic apb_reset_before = 1'b1;

  always @(posedge apb_clk) begin
    if (traffic_on && $isunknown(apb_pready)) begin
      fail($sformatf("apb_pready is %b", apb_pready));
    end
    if (traffic_on && !apb_reset_before && apb_pready !== 1'b0) begin
      fail("apb_pready high during an APB reset");
    end
    apb_reset_before = apb_rst_n;
  end

  // core reset pulse
  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    reset_start = cycle;
    reset_last_low = cycle + length;
    reset_switch_cycle = cycle + 1 + RESET_FALL_LIMIT;
    for (int k = 0; k < 3; k++) begin
      fall_cycle[k] = cycle + 2;
      rise_cycle[k] = -1;
    end
    reset_watch = 1'b1;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_reset_switch();
    while (cycle <= reset_switch_cycle) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_reset_end();
    int waited;
    waited = 0;
    while ((reset_watch || vtx_wr_ready !== 1'b1 || ray_ready !== 1'b1) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // apb master
  bit apb_busy = 1'b0;
  int apb_limit = APB_READY_LIMIT;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error, output bit aborted, output longint begin_cycle, output longint end_cycle);
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    begin_cycle = cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      aborted = 1'b1;
    end
    apb_penable <= 1'b1;
    waited = 0;
    while (!aborted) begin
      @(posedge apb_clk);
      waited++;
      if (!apb_rst_n) begin
        aborted = 1'b1;
      end else if (apb_pready === 1'b1) begin
        if (waited == 1) begin
          fail("apb_pready high in the first cycle of the access phase");
        end
        break;
      end else if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b", apb_pready));
      end
      if (waited > apb_limit) begin
        fail($sformatf("apb_pready not high %0d apb_clk cycles into the access to %h", apb_limit, address));
        aborted = 1'b1;
      end
    end
    end_cycle = cycle;
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
        fail($sformatf("apb_pslverr %b apb_prdata %h at the end of the access", apb_pslverr, apb_prdata));
      end
      if (error && !write && rdata !== '0) begin
        fail($sformatf("read data %h with apb_pslverr", rdata));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    longint begin_cycle;
    longint end_cycle;
    apb(1'b0, address, '0, rdata, error, aborted, begin_cycle, end_cycle);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit aborted;
    longint begin_cycle;
    longint end_cycle;
    apb(1'b1, address, wdata, rdata, error, aborted, begin_cycle, end_cycle);
    if (!error && !aborted && address == ADDR_ENABLE) begin
      board.enable_write(wdata[TILES-1:0], begin_cycle, end_cycle, 1'b1);
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error || rdata !== expected) begin
      fail($sformatf("%s reads %h (apb_pslverr %b), expected %h", name, rdata, error, expected));
    end
  endtask

  // registers against the model
  task automatic check_registers();
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    @(posedge apb_clk);
    expect_read(ADDR_ENABLE, {24'd0, board.enable_now()}, "ENABLE");
    expect_read(ADDR_ERROR, {28'd0, board.flags}, "ERROR");
    expect_read(ADDR_COUNT_ALL, 32'(board.count_all), "COUNT_ALL");
    for (int t = 0; t < TILES; t++) begin
      expect_read(ADDR_COUNT_TILE + 12'(4 * t), 32'(board.count_tile[t]), $sformatf("COUNT_TILE[%0d]", t));
    end
    expect_read(12'h00c, '0, "unmapped 0x00c");
  endtask

  // Unmapped addresses read 0 and ignore writes. Each register address is also tried with every word
  // address bit above the map set, so that a decoder dropping one of those bits reads or writes the register.
  task automatic check_unmapped();
    logic [11:0] holes [$];
    logic [11:0] mapped [5];
    logic [11:0] address;
    bit error;

    if (board.flags == '0) begin
      fail("no error flag is set, so a write landing on ERROR would go unseen");
    end
    holes = '{12'h00c, 12'h030, 12'h034, 12'h03c, 12'hffc};
    mapped = '{ADDR_ENABLE, ADDR_ERROR, ADDR_COUNT_ALL, ADDR_COUNT_TILE, ADDR_COUNT_TILE + 12'h01c};
    for (int b = 6; b < 12; b++) begin
      foreach (mapped[m]) begin
        holes.push_back(mapped[m] | 12'(1 << b));
      end
    end

    @(posedge apb_clk);
    apb_write(ADDR_ENABLE, 32'h0000_00a5, error);
    if (error) begin
      fail("ENABLE write failed");
    end
    foreach (holes[n]) begin
      address = holes[n];
      expect_read(address, '0, $sformatf("unmapped %h", address));
      apb_write(address, 32'hffff_ff5f, error);
      if (error) begin
        fail($sformatf("apb_pslverr on a write to unmapped %h", address));
      end
      expect_read(ADDR_ENABLE, {24'd0, board.enable_now()}, $sformatf("ENABLE after a write to %h", address));
      expect_read(ADDR_ERROR, {28'd0, board.flags}, $sformatf("ERROR after a write to %h", address));
      expect_read(address, '0, $sformatf("unmapped %h after a write", address));
    end

    // address bits [1:0] are ignored
    for (int low = 1; low < 4; low++) begin
      expect_read(ADDR_ENABLE | 12'(low), {24'd0, board.enable_now()}, $sformatf("ENABLE at %h", 12'(low)));
      expect_read(ADDR_ERROR | 12'(low), {28'd0, board.flags}, $sformatf("ERROR at %h", ADDR_ERROR | 12'(low)));
    end
    check_registers();
    apb_write(ADDR_ENABLE, 32'h0000_00ff, error);
  endtask

  // traffic generation
  int next_index;

  function automatic logic [BLOCK_BITS-1:0] new_index();
    next_index = (next_index + 1) % 16383;
    return BLOCK_BITS'(next_index);
  endfunction

  task automatic send_bundle(bundle_t bundle);
    logic [BLOCK_BITS-1:0] index;
    logic [RAY_BITS-1:0] ray;
    int ray_base;
    int order [TILES];
    int pick;
    int swap;
    index = new_index();
    ray_base = bundles.below(4095);
    for (int t = 0; t < TILES; t++) begin
      order[t] = t;
    end
    for (int t = TILES - 1; t > 0; t--) begin
      pick = bundles.below(t + 1);
      swap = order[t];
      order[t] = order[pick];
      order[pick] = swap;
    end
    for (int n = 0; n < TILES; n++) begin
      ray = bundle.rays[RAY_BITS*order[n] +: RAY_BITS];
      ray[RAY_ID_LSB +: RAY_ID_BITS] = RAY_ID_BITS'((ray_base + 37 * order[n]) % 4095);
      ray[RAY_TILE_LSB +: 3] = 3'(order[n]);
      ray_queue.push_back(ray);
    end
    for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
      vertex_queue.push_back(make_row(bundle.vertices, r, index) | {1'b0, 1'b0, 14'd0, 240'd0});
    end
  endtask

  // Every tile gets a survivor, so that the tiles a block reached can be seen.
  function automatic bit every_tile_survives(bundle_t bundle);
    for (int t = 0; t < TILES; t++) begin
      if (survivor_mask(bundle.vertices, bundle.rays[RAY_BITS*t +: RAY_BITS]) == '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bundle_t visible_bundle();
    bundle_t bundle;
    for (int attempt = 0; attempt < 400; attempt++) begin
      bundle = bundles.light_bundle();
      if (every_tile_survives(bundle)) begin
        return bundle;
      end
    end
    return bundles.burst_bundle(TRIANGLES);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((vertex_queue.size() > 0 || ray_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("ports stopped taking traffic: %0d rows and %0d ray records left", vertex_queue.size(),
                     ray_queue.size()));
    end
  endtask

  // quiet ports, no record owed
  task automatic wait_quiet(int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 64 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (vertex_queue.size() > 0 || ray_queue.size() > 0 || vtx_wr_valid || ray_valid || srv_rd_valid === 1'b1
          || board.records_owed() > 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("no quiet after %0d cycles: %0d records owed, %0d rows and %0d ray records left", limit,
                     board.records_owed(), vertex_queue.size(), ray_queue.size()));
    end
  endtask

  task automatic check_quiet();
    if (!last_row_seen_last) begin
      fail("the last survivor row read did not carry srv_rd_last");
    end
    board.check_enables(cycle);
    check_registers();
  endtask

  // cases of the reference model
  logic [255:0] case_words [1 + CASE_LIMIT*CASE_WORDS];

  task automatic check_cases();
    int count;
    int base;
    logic [RAY_BITS-1:0] ray;
    block_vertices_t vertices;
    logic [255:0] result;
    longint x_prime;
    longint y_prime;

    $readmemh(CASE_FILE, case_words);
    count = int'(case_words[0]);
    if ($isunknown(case_words[0]) || count < 1 || count > CASE_LIMIT) begin
      fail($sformatf("%s holds no usable cases", CASE_FILE));
      return;
    end
    for (int c = 0; c < count; c++) begin
      base = 1 + c * CASE_WORDS;
      ray = case_words[base][RAY_BITS-1:0];
      for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
        for (int k = 0; k < 5; k++) begin
          vertices[VERTEX_BITS*(5*r + k) +: VERTEX_BITS] = case_words[base + 1 + r][VERTEX_BITS*k +: VERTEX_BITS];
        end
      end
      for (int v = 0; v < VERTICES; v++) begin
        result = case_words[base + 2 + ROWS_PER_BLOCK + v];
        transform(vertices[VERTEX_BITS*v +: VERTEX_BITS], ray, x_prime, y_prime);
        if (x_prime != longint'(signed'(result[39:0])) || y_prime != longint'(signed'(result[79:40]))) begin
          fail($sformatf("case %0d vertex %0d: x' %0d y' %0d against the model's %h %h", c, v, x_prime, y_prime,
                         result[39:0], result[79:40]));
        end
      end
      if (survivor_mask(vertices, ray) !== case_words[base + 1 + ROWS_PER_BLOCK][63:0]) begin
        fail($sformatf("case %0d: survivors %h against the model's %h", c, survivor_mask(vertices, ray),
                       case_words[base + 1 + ROWS_PER_BLOCK][63:0]));
      end
    end
    $display("checked the reference against %0d cases of the model", count);
  endtask

  // No tile gets more than four block periods of survivors in any four blocks, which is the promised pattern.
  int recent [TILES][$];

  function automatic bundle_t promised_bundle();
    bundle_t bundle;
    int count [TILES];
    bit fits;
    for (int attempt = 0; attempt < 100; attempt++) begin
      bundle = attempt < 50 ? bundles.mixed_bundle() : bundles.light_bundle();
      fits = 1'b1;
      for (int t = 0; t < TILES; t++) begin
        count[t] = $countones(survivor_mask(bundle.vertices, bundle.rays[RAY_BITS*t +: RAY_BITS]));
        if (count[t] + recent[t].sum() > 4 * BEATS) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        break;
      end
    end
    for (int t = 0; t < TILES; t++) begin
      recent[t].push_back(fits ? count[t] : 0);
      if (recent[t].size() > 3) begin
        void'(recent[t].pop_front());
      end
    end
    return fits ? bundle : bundles.burst_bundle(0);
  endfunction

  // latency and sustained throughput
  task automatic test_workload();
    bundle_t bundle;
    longint raw;
    int window;
    real block_cycles;

    check_cases();
    read_mode = READ_ALWAYS;
    do begin
      bundle = bundles.light_bundle();
    end while (survivor_mask(bundle.vertices, bundle.rays[0 +: RAY_BITS]) == '0);
    send_bundle(bundle);
    vertex_pause = 1000000;
    wait_cycles(10);
    while (ray_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(30);
    first_valid_cycle = -1;
    vertex_pause = 0;
    wait_quiet(4000);
    raw = first_valid_cycle - 1 - last_row_cycle;
    $display("FIGURE latency_port_cycles %0d", raw);
    $display("FIGURE latency_cycles %0d", raw - ROW_TO_LAST_READ - WRITE_TO_READ_VALID);
    if (raw - ROW_TO_LAST_READ - WRITE_TO_READ_VALID > LATENCY_LIMIT) begin
      fail($sformatf("latency of %0d cycles against %0d", raw - ROW_TO_LAST_READ - WRITE_TO_READ_VALID,
                     LATENCY_LIMIT));
    end

    ray_set_cycle.delete();
    for (int n = 0; n < 400; n++) begin
      send_bundle(promised_bundle());
    end
    wait_sent(20000);
    wait_quiet(20000);
    window = ray_set_cycle.size() - 40;
    block_cycles = real'(ray_set_cycle[ray_set_cycle.size() - 20] - ray_set_cycle[20]) / real'(window);
    $display("FIGURE block_cycles %0.2f", block_cycles);
    if (block_cycles > real'(BEATS) + 0.05) begin
      fail($sformatf("a block every %0.2f cycles against %0d", block_cycles, BEATS));
    end
    check_quiet();

    // with the vertex buffers full
    ray_hold = 1'b1;
    for (int n = 0; n < 160; n++) begin
      send_bundle(promised_bundle());
    end
    wait_cycles(60 * ROWS_PER_BLOCK);
    ray_set_cycle.delete();
    ray_hold = 1'b0;
    wait_sent(20000);
    wait_quiet(20000);
    window = ray_set_cycle.size() - 40;
    block_cycles = real'(ray_set_cycle[ray_set_cycle.size() - 20] - ray_set_cycle[20]) / real'(window);
    $display("FIGURE buffered_block_cycles %0.2f", block_cycles);
    if (block_cycles > real'(BEATS) + 0.05) begin
      fail($sformatf("a block every %0.2f cycles with full vertex buffers, against %0d", block_cycles, BEATS));
    end
    check_quiet();
  endtask

  // survivor port stalls
  task automatic test_backpressure();
    read_mode = READ_HOLD;
    for (int n = 0; n < 100; n++) begin
      send_bundle(bundles.below(4) == 0 ? bundles.light_bundle() : bundles.heavy_bundle());
    end
    wait_cycles(3000);
    if (vtx_wr_ready !== 1'b0 || ray_ready !== 1'b0) begin
      fail($sformatf("full lists did not stop the ports: vtx_wr_ready %b ray_ready %b", vtx_wr_ready, ray_ready));
    end
    read_mode = READ_ALWAYS;
    wait_sent(40000);
    wait_quiet(40000);
    if (largest_list != LIST_ROWS) begin
      fail($sformatf("largest list read was %0d rows, full lists hold %0d", largest_list, LIST_ROWS));
    end

    for (int phase = 0; phase < 12; phase++) begin
      for (int n = 0; n < 20; n++) begin
        send_bundle(bundles.mixed_bundle());
        if (bundles.below(3) == 0) begin
          send_bundle(bundles.heavy_bundle());
        end
      end
      read_mode = phase % 3 == 2 ? READ_HOLD : READ_RANDOM;
      read_percent = test_noise.between(5, 95);
      wait_cycles(test_noise.between(50, 800));
      read_mode = READ_RANDOM;
      read_percent = test_noise.between(20, 100);
      wait_cycles(test_noise.between(50, 400));
    end
    read_mode = READ_ALWAYS;
    wait_sent(40000);
    wait_quiet(40000);
    check_quiet();
  endtask

  // core reset in mid-traffic
  task automatic apb_after_core_reset();
    logic [31:0] rdata;
    bit error;
    apb_busy = 1'b1;
    while (reset_watch || vtx_wr_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge apb_clk);
    apb_read(ADDR_ENABLE, rdata, error);
    if (error || rdata !== 32'h0000_00ff) begin
      fail($sformatf("ENABLE reads %h (apb_pslverr %b) in the first access after a core reset", rdata, error));
    end
    apb_busy = 1'b0;
  endtask

  task automatic test_core_reset();
    int lengths [3];
    longint reference;
    int offset;
    read_mode = READ_RANDOM;
    read_percent = 70;
    lengths = '{1, 2, 0};
    for (int trial = 0; trial < 2 * BEATS + 6; trial++) begin
      for (int n = 0; n < 14; n++) begin
        send_bundle(bundles.below(5) == 0 ? bundles.heavy_bundle() : bundles.light_bundle());
      end
      wait_cycles(test_noise.between(60, 200));
      offset = trial % BEATS;
      reference = ray_set_cycle.size() > 0 ? ray_set_cycle[ray_set_cycle.size() - 1] : cycle;
      while ((cycle - reference) % BEATS != offset) begin
        @(posedge clk);
      end
      if (trial < 2 * BEATS) begin
        core_reset(lengths[trial / BEATS]);
      end else begin
        core_reset(test_noise.between(3, 40));
      end
      wait_reset_switch();
      for (int n = 0; n < 6; n++) begin
        send_bundle(bundles.light_bundle());
      end
      fork
        apb_after_core_reset();
      join_none
      wait_reset_end();
      wait_sent(20000);
      wait_quiet(20000);
      check_quiet();
    end
  endtask

  // apb reset in mid-traffic
  task automatic apb_reset_pulse(int length);
    apb_rst_n <= 1'b0;
    repeat (length) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint begin_cycle;
    longint end_cycle;
    longint cut_begin;
    logic [TILES-1:0] cut_value;
    logic [TILES-1:0] value;
    int where;

    read_mode = READ_ALWAYS;
    @(posedge apb_clk);
    apb_write(ADDR_ENABLE, 32'h0000_005a, error);
    for (int trial = 0; trial < 16; trial++) begin
      for (int n = 0; n < 8; n++) begin
        send_bundle(visible_bundle());
      end
      wait_cycles(test_noise.between(20, 120));
      @(posedge apb_clk);
      where = (trial / 2) % 4;
      if (trial % 2 == 0) begin
        // idle pulse, then an access
        apb_reset_pulse(1 + test_noise.below(3));
        apb_limit = APB_READY_LIMIT_AFTER_RESET;
        apb_read(ADDR_ENABLE, rdata, error);
        apb_limit = APB_READY_LIMIT;
        if (error || rdata[TILES-1:0] !== board.enable_now()) begin
          fail($sformatf("ENABLE reads %h (apb_pslverr %b) after an APB reset, expected %h", rdata, error,
                         board.enable_now()));
        end
      end else begin
        // pulse inside an ENABLE write
        cut_value = 8'(test_noise.next());
        cut_begin = cycle;
        fork
          begin
            apb(1'b1, ADDR_ENABLE, {24'd0, cut_value}, rdata, error, aborted, begin_cycle, end_cycle);
          end
          begin
            repeat (where) @(posedge apb_clk);
            apb_reset_pulse(1);
          end
        join
        if (!aborted) begin
          board.enable_write(cut_value, begin_cycle, end_cycle, 1'b1);
        end
        value = 8'(test_noise.next());
        apb_limit = APB_READY_LIMIT_AFTER_RESET;
        apb(1'b1, ADDR_ENABLE, {24'd0, value}, rdata, error, aborted, begin_cycle, end_cycle);
        apb_limit = APB_READY_LIMIT;
        if (error || aborted) begin
          fail("ENABLE write in the first cycle after an APB reset failed");
        end else begin
          if (cut_value != board.enable_now()) begin
            board.enable_write(cut_value, cut_begin, begin_cycle, 1'b0);
          end
          board.enable_write(value, begin_cycle, end_cycle, 1'b1);
        end
        repeat (3) @(posedge apb_clk);
        expect_read(ADDR_ENABLE, {24'd0, value}, "ENABLE after a write cut by an APB reset");
      end
    end
    wait_sent(20000);
    wait_quiet(20000);
    check_quiet();
  endtask

  // apb accesses across core resets
  task automatic test_apb_core_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint begin_cycle;
    longint end_cycle;
    logic [TILES-1:0] previous;
    logic [TILES-1:0] value;
    bit write;
    int length;
    int phase;
    logic [11:0] address;
    longint fall;
    longint rise;
    bit may_err;
    bit must_err;
    bit late;
    bit early;
    logic [RAY_BITS-1:0] ray;
    longint access_first;
    longint access_last;
    int error_count = 0;
    int inside_count = 0;
    int outside_count = 0;

    read_mode = READ_ALWAYS;
    for (int trial = 0; trial < 160; trial++) begin
      length = 1 + trial % 40;
      phase = (trial / 40) * 17 - 30 + test_noise.below(17);

      // known register state
      previous = 8'(test_noise.next());
      @(posedge apb_clk);
      apb_write(ADDR_ENABLE, {24'd0, previous}, error);
      ray = make_ray(0, 0, 0, 0, 0, 3, test_noise.below(4095), test_noise.below(TILES));
      ray_queue.push_back(ray);
      wait_sent(200);
      wait_cycles(4);

      write = test_noise.below(2);
      address = write ? ADDR_ENABLE : (test_noise.below(2) ? ADDR_ENABLE : ADDR_ERROR);
      value = 8'(test_noise.next());
      @(posedge apb_clk);
      fork
        begin
          if (phase < 0) begin
            wait_cycles(-phase);
            @(posedge apb_clk);
          end
          apb(write, address, {24'd0, value}, rdata, error, aborted, begin_cycle, end_cycle);
        end
        begin
          if (phase > 0) begin
            wait_cycles(phase);
          end
          core_reset(length);
        end
      join
      wait_reset_end();
      fall = fall_cycle[0];
      rise = rise_cycle[0];

      // The request needs two clk edges to reach the core and the acknowledge two apb_clk edges to come back,
      // and the readies follow the internal reset by one to four cycles.
      access_first = begin_cycle + 2;
      access_last = end_cycle - longint'($floor(2.0 * APB_PERIOD_NS / period_ns));
      may_err = access_last >= fall - RESET_FALL_LIMIT && access_first <= rise - 1;
      must_err = access_first >= fall - 1 && access_last <= rise - RESET_FALL_LIMIT;
      late = access_first > rise - 1;
      early = access_last < fall - RESET_FALL_LIMIT;
      if (error && !may_err) begin
        fail($sformatf("apb_pslverr on an access at cycles %0d to %0d, core reset seen from %0d to %0d", begin_cycle,
                       end_cycle, fall, rise));
      end
      if (!error && must_err) begin
        fail($sformatf("no apb_pslverr on an access at cycles %0d to %0d inside a core reset seen from %0d to %0d",
                       begin_cycle, end_cycle, fall, rise));
      end
      error_count += int'(error);
      inside_count += int'(must_err);
      outside_count += int'(!may_err);
      if (!write && !error) begin
        if (address == ADDR_ENABLE && !(rdata === {24'd0, previous} && !late || rdata === 32'hff && !early)) begin
          fail($sformatf("ENABLE read %h around a core reset, %h before it and ff after", rdata, previous));
        end
        if (address == ADDR_ERROR && !(rdata === 32'h4 && !late || rdata === 32'h0 && !early)) begin
          fail($sformatf("ERROR read %h around a core reset, 4 before it and 0 after", rdata));
        end
      end

      @(posedge apb_clk);
      apb_read(ADDR_ENABLE, rdata, error);
      if (error) begin
        fail("apb_pslverr after the core reset ended");
      end else if (write && !error && late) begin
        if (rdata !== {24'd0, value}) begin
          fail($sformatf("ENABLE reads %h after a write of %h that followed a core reset", rdata, value));
        end
      end else if (write && !error && !early) begin
        if (rdata !== {24'd0, value} && rdata !== 32'hff) begin
          fail($sformatf("ENABLE reads %h after a write of %h across a core reset", rdata, value));
        end
      end else if (rdata !== 32'hff) begin
        fail($sformatf("ENABLE reads %h after a core reset, expected ff", rdata));
      end
      if (write && !error && rdata === {24'd0, value}) begin
        board.enable_write(value, cycle, cycle, 1'b1);
      end
      expect_read(ADDR_ERROR, '0, "ERROR after a core reset");
      apb_write(ADDR_ENABLE, 32'hff, error);
    end

    $display("%0d accesses erred, %0d lay inside a core reset, %0d outside", error_count, inside_count,
             outside_count);
    if (error_count == 0 || inside_count == 0 || outside_count == 0) begin
      fail("the sweep missed accesses inside or outside a core reset");
    end
    for (int n = 0; n < 8; n++) begin
      send_bundle(bundles.light_bundle());
    end
    wait_sent(20000);
    wait_quiet(20000);
    check_quiet();
  endtask

  // enable writes in mid-traffic
  task automatic test_enables();
    bit error;
    logic [TILES-1:0] value;
    longint reference;
    int offset;

    read_mode = READ_ALWAYS;
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < 3 * BEATS; n++) begin
        offset = n % BEATS;
        if (phase == 0) begin
          for (int k = 0; k < 4; k++) begin
            send_bundle(visible_bundle());
          end
          if (n == 2) begin
            ray_ready_watch = 1'b1;
          end
          wait_cycles(test_noise.between(BEATS, 3 * BEATS));
        end else begin
          for (int k = 0; k < 3; k++) begin
            send_bundle(visible_bundle());
            wait_sent(2000);
          end
        end
        reference = ray_set_cycle.size() > 0 ? ray_set_cycle[ray_set_cycle.size() - 1] : cycle;
        while ((cycle - reference) % BEATS != offset) begin
          @(posedge clk);
        end
        case (test_noise.below(6))
          0: value = '0;
          1: value = '1;
          default: value = board.enable_now() ^ 8'(1 << test_noise.below(TILES)) ^ 8'(test_noise.next() & 8'h11);
        endcase
        @(posedge apb_clk);
        apb_write(ADDR_ENABLE, {24'd0, value}, error);
        if (error) begin
          fail("ENABLE write failed");
        end
      end
      ray_ready_watch = 1'b0;
      wait_sent(20000);
      wait_quiet(20000);
      check_quiet();
    end
    $display("longest ray_ready low stretch %0d cycles, %0d block and tile pairs disabled", ray_ready_longest,
             board.skipped_pairs);
    if (board.skipped_pairs == 0) begin
      fail("no block reached a disabled tile");
    end
  endtask

  // framing and ray errors
  logic [255:0] stream_words [1 + STREAM_LIMIT];

  task automatic test_errors();
    int rows;
    int rays;
    int records;
    int position [TILES];
    logic [3:0] flags;
    int tile;
    bit error;
    bundle_t bundle;

    read_mode = READ_RANDOM;
    read_percent = 60;
    $readmemh(STREAM_FILE, stream_words);
    if ($isunknown(stream_words[0])) begin
      fail($sformatf("%s could not be read", STREAM_FILE));
      return;
    end
    rows = int'(stream_words[0][31:0]);
    rays = int'(stream_words[0][63:32]);
    records = int'(stream_words[0][95:64]);
    flags = stream_words[0][99:96];
    for (int r = 0; r < rows; r++) begin
      vertex_queue.push_back(stream_words[1 + r]);
    end
    for (int r = 0; r < rays; r++) begin
      ray_queue.push_back(stream_words[1 + rows + r][RAY_BITS-1:0]);
    end
    vertex_gap_percent = 30;
    ray_gap_percent = 30;
    wait_sent(20000);
    wait_quiet(20000);

    // against the reference model
    if (board.flags !== flags) begin
      fail($sformatf("error flags %b, the model's %b", board.flags, flags));
    end
    for (int t = 0; t < TILES; t++) begin
      position[t] = 0;
    end
    for (int r = 0; r < records; r++) begin
      tile = int'(stream_words[1 + rows + rays + r][34:32]);
      position[tile]++;
    end
    for (int t = 0; t < TILES; t++) begin
      if (position[t] != int'(board.count_tile[t])) begin
        fail($sformatf("tile %0d: %0d records read, the model gives %0d", t, board.count_tile[t], position[t]));
      end
    end
    check_stream_records(rows, rays, records);
    check_quiet();
    check_unmapped();

    // recovery by core reset
    core_reset(RESET_STRETCH);
    wait_reset_switch();
    wait_reset_end();
    expect_read(ADDR_ERROR, '0, "ERROR after the core reset");
    vertex_gap_percent = 10;
    ray_gap_percent = 10;

    // random framing errors
    for (int trial = 0; trial < 24; trial++) begin
      send_bundle(bundles.light_bundle());
      case (trial % 6)
        0: begin
          bundle = bundles.light_bundle();
          send_bundle(bundle);
          for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
            vertex_queue[vertex_queue.size() - ROWS_PER_BLOCK + r][ROW_BLOCK_LSB +: BLOCK_BITS] = BLOCK_RESERVED;
          end
          for (int k = 0; k < TILES; k++) begin
            ray_queue[ray_queue.size() - TILES + k][RAY_ID_LSB +: RAY_ID_BITS] = '1;
          end
        end
        1: begin
          send_bundle(bundles.light_bundle());
          for (int r = 0; r < 1 + test_noise.below(7); r++) begin
            board.mark_dead(vertex_queue[vertex_queue.size() - 1][ROW_BLOCK_LSB +: BLOCK_BITS]);
            void'(vertex_queue.pop_back());
          end
        end
        2: begin
          send_bundle(bundles.light_bundle());
          for (int r = 0; r < 1 + test_noise.below(3); r++) begin
            vertex_queue.push_back(vertex_queue[vertex_queue.size() - ROWS_PER_BLOCK + 1 + r]);
          end
        end
        3: begin
          send_bundle(bundles.light_bundle());
          ray_queue[ray_queue.size() - 1 - test_noise.below(TILES)][RAY_PERM_LSB +: 2] = 2'd3;
        end
        4: begin
          send_bundle(bundles.light_bundle());
          vertex_queue.push_back(vertex_queue[vertex_queue.size() - 2] & ~(256'd1 << ROW_FIRST_BIT));
        end
        default: begin
          send_bundle(bundles.mixed_bundle());
        end
      endcase
      if (trial % 6 == 5) begin
        wait_sent(20000);
        wait_quiet(20000);
        check_quiet();
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          @(posedge apb_clk);
          apb_write(ADDR_ERROR, 32'h0, error);
          expect_read(ADDR_ERROR, {28'd0, board.flags}, "ERROR after writing 0");
          apb_write(ADDR_ERROR, 32'(1 << bit_index), error);
          if (!error) begin
            board.flags[bit_index] = 1'b0;
          end
          expect_read(ADDR_ERROR, {28'd0, board.flags}, "ERROR after a clear");
        end
      end
    end
    wait_sent(20000);
    wait_quiet(20000);
    check_quiet();

    // Rows lead in the first pass, so that blocks close behind the feeder's head. In the second each block's
    // rays come first and its rows a block period later, so that the feeder waits with its rays on a slot
    // that it read on an earlier lap.
    ray_hold = 1'b1;
    sweep_slots(1'b0);
    while (vtx_wr_ready === 1'b1 && vertex_queue.size() > 0) begin
      @(posedge clk);
    end
    ray_hold = 1'b0;
    vertex_gap_percent = 0;
    ray_gap_percent = 40;
    wait_sent(40000);
    wait_quiet(20000);
    check_quiet();

    // a stalled first pass would leave the second waiting until the watchdog
    if (errors + board.errors != 0) begin
      return;
    end
    vertex_gap_percent = 10;
    ray_gap_percent = 0;
    sweep_slots(1'b1);
    wait_sent(40000);
    wait_quiet(20000);
    check_quiet();
  endtask

  // Blocks take the slots of both rings in turn, malformed ones included, so a kind that repeats every
  // SWEEP_KINDS blocks meets every slot once in SWEEP_KINDS laps of both rings.
  localparam int RING_SLOTS = 28;
  localparam int SWEEP_KINDS = 5;

  task automatic sweep_slots(bit paced);
    logic [ROW_BITS-1:0] stray;
    int extra;
    for (int n = 0; n < SWEEP_KINDS * 2 * RING_SLOTS; n++) begin
      if (paced) begin
        wait_sent(4000);
        if (vertex_queue.size() > 0 || ray_queue.size() > 0) begin
          return;
        end
        vertex_pause = 1000000;
      end
      send_bundle(bundles.light_bundle());
      case (n % SWEEP_KINDS)
        // short block
        1: begin
          for (int r = 0; r < 1 + test_noise.below(ROWS_PER_BLOCK - 1); r++) begin
            void'(vertex_queue.pop_back());
          end
        end
        // long block, then orphan rows
        2, 3: begin
          extra = n % SWEEP_KINDS == 2 ? 1 : 2 + test_noise.below(3);
          for (int r = 0; r < extra; r++) begin
            stray = {test_noise.bits128(), test_noise.bits128()};
            stray[ROW_FIRST_BIT] = 1'b0;
            vertex_queue.push_back(stray);
          end
        end
        // block 3FFF
        4: begin
          for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
            vertex_queue[vertex_queue.size() - ROWS_PER_BLOCK + r][ROW_BLOCK_LSB +: BLOCK_BITS] = BLOCK_RESERVED;
          end
          for (int k = 0; k < TILES; k++) begin
            ray_queue[ray_queue.size() - TILES + k][RAY_ID_LSB +: RAY_ID_BITS] = '1;
          end
        end
        default: ;
      endcase
      // After a short block the port takes only part of the next set until the block closes, so the
      // rows go ahead once the port has stopped.
      if (paced) begin
        while (ray_queue.size() > 0 && ray_ready !== 1'b0) begin
          @(posedge clk);
        end
        wait_cycles(test_noise.between(BEATS + 2, 2 * BEATS));
        vertex_pause = 0;
      end
    end
    send_bundle(bundles.light_bundle());
  endtask

  // records of the error stream
  task automatic check_stream_records(int rows, int rays, int records);
    int next [TILES];
    int tile;
    retired_block block;
    int triangle;
    logic [RECORD_BITS-1:0] expected;
    int base;
    int mismatches;
    base = 1 + rows + rays;
    mismatches = 0;
    for (int t = 0; t < TILES; t++) begin
      next[t] = base;
      while (next[t] < base + records && int'(stream_words[next[t]][34:32]) != t) begin
        next[t]++;
      end
    end
    for (int n = 0; n < board.retired.size(); n++) begin
      block = board.retired[n];
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < block.total[t]; k++) begin
          triangle = block.nth_triangle(t, k);
          expected = make_record(ray_id_of(block.rays[t]), block.index, triangle);
          if (next[t] >= base + records || stream_words[next[t]][31:0] !== expected) begin
            mismatches++;
          end
          next[t]++;
          while (next[t] < base + records && int'(stream_words[next[t]][34:32]) != t) begin
            next[t]++;
          end
        end
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (next[t] < base + records) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("the bench's model and the reference model disagree on %0d records of the error stream",
                     mismatches));
    end
  endtask

  // rays ahead of rows
  task automatic test_rays_early();
    bundle_t bundle;
    int target;
    read_mode = READ_ALWAYS;
    for (int n = 0; n < 60; n++) begin
      while (vertex_queue.size() > 0) begin
        @(posedge clk);
      end
      bundle = bundles.mixed_bundle();
      send_bundle(bundle);
      target = rays_accepted + TILES;
      vertex_pause = 1000000;
      while (rays_accepted < target && ray_queue.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(test_noise.between(20, 40));
      vertex_pause = 0;
      if (n % 3 == 1) begin
        wait_cycles(test_noise.between(1, 8));
        vertex_pause = 30;
      end
      if (n % 5 == 4) begin
        wait_sent(2000);
        wait_quiet(4000);
      end
    end
    wait_sent(20000);
    wait_quiet(20000);
    check_quiet();

    for (int n = 0; n < 120; n++) begin
      send_bundle(bundles.light_bundle());
      if (n % 10 == 5) begin
        wait_cycles(test_noise.between(1, 60));
        vertex_pause = 30;
      end
    end
    wait_sent(20000);
    wait_quiet(20000);
    check_quiet();
  endtask

  // burst patterns
  // The drain of one record a tile a cycle bounds a pattern of b, 0, 0, 0 survivors at b / 4 cycles a block.
  task automatic run_burst(input int burst, input string figure);
    int window;
    int bound;
    real block_cycles;
    bundle_t bundle;
    bound = burst > 4 * BEATS ? (burst + 3) / 4 : BEATS;

    // The vertex buffers fill first, so that only the survivor queues can hold the feeder back.
    ray_hold = 1'b1;
    for (int n = 0; n < 240; n++) begin
      bundle = bundles.burst_bundle(n % 4 == 0 ? burst : 0);
      if ($countones(survivor_mask(bundle.vertices, bundle.rays[0 +: RAY_BITS])) != (n % 4 == 0 ? burst : 0)) begin
        fail($sformatf("burst pattern does not give %0d, 0, 0, 0", burst));
      end
      send_bundle(bundle);
    end
    wait_cycles(60 * ROWS_PER_BLOCK);
    ray_set_cycle.delete();
    ray_hold = 1'b0;
    wait_sent(40000);
    wait_quiet(40000);
    window = ray_set_cycle.size() - 40;
    block_cycles = real'(ray_set_cycle[ray_set_cycle.size() - 20] - ray_set_cycle[20]) / real'(window);
    $display("FIGURE %s %0.2f", figure, block_cycles);
    if (block_cycles > real'(bound) + 0.05) begin
      fail($sformatf("a block of the %0d, 0, 0, 0 pattern every %0.2f cycles against %0d", burst, block_cycles,
                     bound));
    end
    check_quiet();
  endtask

  // largest promised burst, then the 48, 0, 0, 0 pattern
  task automatic test_burst();
    read_mode = READ_ALWAYS;
    run_burst(4 * BEATS < TRIANGLES ? 4 * BEATS : TRIANGLES, "burst_block_cycles");
    run_burst(48, "burst48_block_cycles");
  endtask

  // vertex port depth
  // With no ray record sent the feeder reads nothing, so the port must take the 2 x 28 whole blocks that the
  // buffers hold before vtx_wr_ready falls; rows of the next block may then wait in the write queue.
  localparam int BUFFERED_ROWS = 2 * RING_SLOTS * ROWS_PER_BLOCK;
  localparam int DEPTH_BLOCKS = 2 * RING_SLOTS + 4;

  bit depth_watch = 1'b0;
  int depth_rows = 0;
  int depth_refused_at = -1;

  // rows taken while the watch is on, and the count of rows taken when the port first refused one
  always @(posedge clk) begin
    if (depth_watch && vtx_wr_valid) begin
      if (vtx_wr_ready === 1'b1) begin
        depth_rows++;
      end else if (depth_refused_at < 0) begin
        depth_refused_at = depth_rows;
      end
    end
  end

  // Every third block of the second pass carries the reserved index, which takes a slot like any other.
  task automatic run_vertex_depth(bit malformed, string figure);
    read_mode = READ_ALWAYS;
    while (vtx_wr_valid || vertex_queue.size() > 0) begin
      @(posedge clk);
    end
    depth_rows = 0;
    depth_refused_at = -1;
    depth_watch = 1'b1;
    ray_hold = 1'b1;
    for (int n = 0; n < DEPTH_BLOCKS; n++) begin
      send_bundle(bundles.light_bundle());
      if (malformed && n % 3 == 2) begin
        for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
          vertex_queue[vertex_queue.size() - ROWS_PER_BLOCK + r][ROW_BLOCK_LSB +: BLOCK_BITS] = BLOCK_RESERVED;
        end
        for (int k = 0; k < TILES; k++) begin
          ray_queue[ray_queue.size() - TILES + k][RAY_ID_LSB +: RAY_ID_BITS] = '1;
        end
      end
    end
    wait_cycles(DEPTH_BLOCKS * ROWS_PER_BLOCK + 100);
    $display("FIGURE %s %0d", figure, depth_refused_at);
    if (depth_refused_at < 0 || vtx_wr_ready !== 1'b0) begin
      fail($sformatf("vtx_wr_ready still high after %0d rows with no ray record sent", depth_rows));
    end else if (depth_refused_at < BUFFERED_ROWS) begin
      fail($sformatf("vtx_wr_ready fell after %0d rows with no ray record sent, against the %0d rows of %0d blocks",
                     depth_refused_at, BUFFERED_ROWS, 2 * RING_SLOTS));
    end
    depth_watch = 1'b0;
    ray_hold = 1'b0;
    wait_sent(40000);
    wait_quiet(40000);
    check_quiet();
  endtask

  task automatic test_vertex_depth();
    run_vertex_depth(1'b0, "vertex_rows_before_stop");
    run_vertex_depth(1'b1, "malformed_rows_before_stop");
  endtask

  // survivor port rate
  // The block period is measured where records leave the east port, with srv_rd_ready high, so that a cycle
  // lost at the port shows before the lists fill.
  localparam int RATE_BLOCKS = 240;
  localparam int RATE_SKIP = 40;

  bit rate_watch = 1'b0;
  int rate_records = 0;
  longint rate_record_cycle [$];

  // the cycle at which each record is read, in order
  always @(posedge clk) begin
    if (rate_watch && srv_rd_valid === 1'b1 && srv_rd_ready) begin
      for (int s = 0; s < RECORDS_PER_ROW; s++) begin
        if (srv_rd_data[RECORD_BITS*s +: RECORD_BITS] != RECORD_EMPTY) begin
          rate_record_cycle.push_back(cycle);
          rate_records++;
        end
      end
    end
  end

  // Blocks 0, 4, 8 ... give every tile `first` survivors and the others `rest`.
  task automatic run_port_rate(input int first, input int rest, input string figure);
    int group_records;
    int bound;
    int from;
    int to;
    real block_cycles;
    bundle_t bundle;
    group_records = TILES * (first + 3 * rest);
    bound = (first + 3 * rest + 3) / 4 > BEATS ? (first + 3 * rest + 3) / 4 : BEATS;
    read_mode = READ_ALWAYS;
    rate_record_cycle.delete();
    rate_records = 0;
    rate_watch = 1'b1;

    // The vertex buffers fill first, so that the feeder runs at its full rate from the start.
    ray_hold = 1'b1;
    for (int n = 0; n < RATE_BLOCKS; n++) begin
      bundle = bundles.burst_bundle(n % 4 == 0 ? first : rest);
      if ($countones(survivor_mask(bundle.vertices, bundle.rays[0 +: RAY_BITS])) != (n % 4 == 0 ? first : rest)) begin
        fail($sformatf("the pattern does not give %0d, %0d, %0d, %0d", first, rest, rest, rest));
      end
      send_bundle(bundle);
    end
    wait_cycles(60 * ROWS_PER_BLOCK);
    ray_hold = 1'b0;
    wait_sent(40000);
    wait_quiet(40000);
    rate_watch = 1'b0;

    if (rate_records != group_records * RATE_BLOCKS / 4) begin
      fail($sformatf("%0d records read at the port against %0d", rate_records, group_records * RATE_BLOCKS / 4));
    end else begin
      from = group_records * RATE_SKIP / 4;
      to = group_records * (RATE_BLOCKS - RATE_SKIP) / 4;
      block_cycles = real'(rate_record_cycle[to] - rate_record_cycle[from]) / real'(RATE_BLOCKS - 2 * RATE_SKIP);
      $display("FIGURE %s %0.2f", figure, block_cycles);
      if (block_cycles > real'(bound) + 0.05) begin
        fail($sformatf("at the survivor port a block of the %0d, %0d, %0d, %0d pattern every %0.2f cycles against %0d",
                       first, rest, rest, rest, block_cycles, bound));
      end
    end
    check_quiet();
  endtask

  // one record a tile a cycle, the largest promised burst, and the 48, 0, 0, 0 pattern
  task automatic test_port_rate();
    run_port_rate(BEATS, BEATS, "port_block_cycles");
    run_port_rate(4 * BEATS < TRIANGLES ? 4 * BEATS : TRIANGLES, 0, "port_burst_block_cycles");
    run_port_rate(48, 0, "port_burst48_block_cycles");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bundles = new(seed, 1);
    test_noise = new(seed, 2);
    vertex_noise = new(seed, 3);
    ray_noise = new(seed, 4);
    read_noise = new(seed, 5);
    tex_noise = new(seed, 6);
    board = new();
    next_index = bundles.below(8000);
    $display("vcu_tb: test %s seed %0d lanes %0d period %0.3f ns", test_name, seed, LANES, period_ns);

    repeat (3) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (RESET_STRETCH + 4) @(posedge clk);
    rst_n <= 1'b1;
    board.wipe(cycle);
    traffic_on = 1'b1;
    while (vtx_wr_ready !== 1'b1 || ray_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > 200) begin
        fail("ports not ready after the first reset");
        break;
      end
    end

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb_core_reset": test_apb_core_reset();
      "enables": test_enables();
      "errors": test_errors();
      "rays_early": test_rays_early();
      "burst": test_burst();
      "vertex_depth": test_vertex_depth();
      "port_rate": test_port_rate();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_cycles(20);
    errors += board.errors;
    $display("%0d rows, %0d ray records, %0d survivor rows, %0d records, %0d cycles", rows_accepted, rays_accepted,
             rows_read, board.records_read, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("vcu_tb failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(0.709 * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $error("vcu_tb watchdog");
    $finish;
  end

endmodule
