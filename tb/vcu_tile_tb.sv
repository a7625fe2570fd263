`timescale 1ns/1ps

module vcu_tile_tb;

  import vcu_pkg::*;
  import vcu_check_pkg::*;

  localparam string CASE_FILE = "tests/cases/cull_cases.hex";
  localparam int CASE_WORDS = 1 + ROWS_PER_BLOCK + 1 + VERTICES;
  localparam int CASE_LIMIT = 128;

  // last beat at bc_ to first survivor at srv_
  localparam int TILE_LATENCY = 8;

  // A reset reaches the tile's logic through its input register, so the outputs can still change for two edges.
  localparam int RESET_GRACE = 2;
  // The top's feeder leaves reset with the tile's logic, and its first beat needs the column register.
  localparam int RESET_FIRST_BEAT = 3;

  localparam int WATCHDOG_CYCLES = 1000000;
  localparam int ERROR_PRINT_LIMIT = 20;

  // clock
  logic clk = 1'b0;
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

  // dut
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
  logic scan_en = 1'b0;
  logic [CHAINS_PER_LEVEL-1:0] scan_in = '0;
  logic [CHAINS_PER_LEVEL-1:0] scan_out;

  vcu_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_block   (bc_block),
    .bc_vertex  (bc_vertex),
    .ray_data   (ray_data),
    .bc_credit  (bc_credit),
    .srv_valid  (srv_valid),
    .srv_data   (srv_data),
    .srv_credit (srv_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  block_source source;
  random_source noise;
  random_source drain_noise;

  // errors
  int errors = 0;
  int cycle = 0;
  string test_name = "random";
  int seed = 1;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // feeder and expected records
  block_t pending [$];
  logic [RECORD_BITS-1:0] expected [$];
  int feeder_credits = TILE_SLOTS;
  int feeder_beat = -1;
  block_t feeder_block;
  int feeder_gap = 0;
  int gap_max = 0;
  int blocks_started = 0;
  int first_beat_cycle [$];
  int last_beat_cycle = 0;
  bit feeder_hold = 1'b1;
  int reset_release_cycle = 0;

  // merge queue model
  int queue_used = 0;
  int drain_mode = 0;
  int records_seen = 0;
  int first_record_cycle = -1;
  int reset_cycle = -1;
  bit in_reset = 1'b1;

  localparam int DRAIN_FULL = 0;
  localparam int DRAIN_ONE = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_WITHHOLD = 3;
  localparam int DRAIN_BURST = 4;

  function automatic logic [VERTEX_BITS*LANES-1:0] beat_lanes(block_vertices_t vertices, int beat);
    logic [VERTEX_BITS*LANES-1:0] lanes;
    lanes = '0;
    for (int k = 0; k < LANES; k++) begin
      if (beat * LANES + k < VERTICES) begin
        lanes[VERTEX_BITS*k +: VERTEX_BITS] = vertices[VERTEX_BITS*(beat*LANES + k) +: VERTEX_BITS];
      end
    end
    return lanes;
  endfunction

  task automatic queue_expected(block_t block);
    logic [TRIANGLES-1:0] mask;
    mask = survivor_mask(block.vertices, block.ray);
    for (int t = 0; t < TRIANGLES; t++) begin
      if (mask[t]) begin
        expected.push_back(make_record(ray_id_of(block.ray), block.index, t));
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // credits back from the tile
    if (!in_reset && cycle > reset_cycle + RESET_GRACE && bc_credit === 1'b1) begin
      feeder_credits++;
      if (feeder_credits > TILE_SLOTS) begin
        fail($sformatf("tile returned a block credit it was never given (%0d held)", feeder_credits));
      end
    end

    if (in_reset) begin
      feeder_beat = -1;
      bc_valid <= 1'b0;
      bc_first <= 1'(noise.next());
      bc_block <= 14'(noise.next());
      bc_vertex <= {LANES{48'(noise.bits128())}};
      ray_data <= noise.bits128();
    end else begin
      if (feeder_beat < 0 && feeder_gap > 0) begin
        feeder_gap--;
      end
      if (feeder_beat < 0 && feeder_gap == 0 && !feeder_hold && pending.size() > 0 && feeder_credits > 0
          && cycle >= reset_release_cycle + RESET_FIRST_BEAT) begin
        feeder_block = pending.pop_front();
        feeder_credits--;
        feeder_beat = 0;
        blocks_started++;
        first_beat_cycle.push_back(cycle);
        queue_expected(feeder_block);
      end
      if (feeder_beat >= 0) begin
        bc_valid <= 1'b1;
        bc_first <= feeder_beat == 0;
        bc_vertex <= beat_lanes(feeder_block.vertices, feeder_beat);
        bc_block <= feeder_beat == 0 ? feeder_block.index : 14'(noise.next());
        ray_data <= feeder_beat == 0 ? feeder_block.ray : noise.bits128();
        if (feeder_beat == BEATS - 1) begin
          last_beat_cycle = cycle;
          feeder_beat = -1;
          feeder_gap = gap_max > 0 ? noise.below(gap_max + 1) : 0;
        end else begin
          feeder_beat++;
        end
      end else begin
        bc_valid <= 1'b0;
        bc_first <= 1'(noise.next());
        bc_block <= 14'(noise.next());
        bc_vertex <= {LANES{48'(noise.bits128())}};
        ray_data <= noise.bits128();
      end
    end
  end

  // merge queue with credits
  always @(posedge clk) begin
    int drained;
    int arrived;
    logic [RECORD_BITS-1:0] record;

    arrived = 0;
    if (cycle > RESET_GRACE + 1 && (!in_reset || cycle > reset_cycle + RESET_GRACE)) begin
      if ($isunknown(srv_valid) || $isunknown(bc_credit)) begin
        fail($sformatf("unknown control output: srv_valid %b bc_credit %b", srv_valid, bc_credit));
      end
    end

    if (!$isunknown(srv_valid) && srv_valid != '0 && (!in_reset || cycle <= reset_cycle + RESET_GRACE)
        && cycle > RESET_GRACE + 1) begin
      if (!(srv_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("srv_valid %b is not filled from slot 0", srv_valid));
      end
      for (int s = 0; s < TILE_RECORDS; s++) begin
        if (srv_valid[s]) begin
          record = srv_data[RECORD_BITS*s +: RECORD_BITS];
          arrived++;
          records_seen++;
          if (first_record_cycle < 0) begin
            first_record_cycle = cycle;
          end
          if (expected.size() == 0) begin
            fail($sformatf("record %h in slot %0d, none expected", record, s));
          end else if (expected[0] !== record) begin
            fail($sformatf("record %h in slot %0d, expected %h", record, s, expected[0]));
            void'(expected.pop_front());
          end else begin
            void'(expected.pop_front());
          end
        end
      end
    end else if (in_reset && srv_valid !== '0 && cycle > reset_cycle + RESET_GRACE && cycle > RESET_GRACE + 1) begin
      fail($sformatf("srv_valid %b during reset", srv_valid));
    end

    if (in_reset) begin
      queue_used = 0;
      srv_credit <= '0;
    end else begin
      queue_used += arrived;
      if (queue_used > MERGE_QUEUE_DEPTH) begin
        fail($sformatf("tile sent past its merge credits: %0d records queued of %0d", queue_used,
                       MERGE_QUEUE_DEPTH));
      end
      case (drain_mode)
        DRAIN_FULL: drained = 8;
        DRAIN_ONE: drained = 1;
        DRAIN_RANDOM: drained = drain_noise.below(3) == 0 ? 0 : drain_noise.between(1, 8);
        DRAIN_WITHHOLD: drained = 0;
        default: drained = drain_noise.below(4) == 0 ? 8 : 0;
      endcase
      if (drained > queue_used) begin
        drained = queue_used;
      end
      queue_used -= drained;
      srv_credit <= 4'(drained);
    end
  end

  // reset in mid-traffic
  task automatic tile_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    in_reset = 1'b1;
    reset_cycle = cycle;
    repeat (RESET_GRACE + 1) @(posedge clk);
    expected.delete();
    feeder_credits = TILE_SLOTS;
    repeat (cycles - RESET_GRACE - 1) @(posedge clk);
    rst_n <= 1'b1;
    in_reset = 1'b0;
    reset_release_cycle = cycle;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || feeder_beat >= 0 || expected.size() > 0 || feeder_credits != TILE_SLOTS)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("tile did not go idle: %0d blocks waiting, %0d records expected, %0d credits held",
                     pending.size(), expected.size(), feeder_credits));
    end
  endtask

  // cases of the reference model
  logic [255:0] case_words [1 + CASE_LIMIT*CASE_WORDS];
  int case_count = 0;

  task automatic read_cases();
    logic [255:0] summary;
    logic [255:0] result;
    longint x_prime;
    longint y_prime;
    logic [TRIANGLES-1:0] mask;
    block_t block;
    int base;

    $readmemh(CASE_FILE, case_words);
    case_count = int'(case_words[0]);
    if ($isunknown(case_words[0]) || case_count < 1 || case_count > CASE_LIMIT) begin
      fail($sformatf("%s holds no usable cases", CASE_FILE));
      case_count = 0;
    end
    for (int c = 0; c < case_count; c++) begin
      base = 1 + c * CASE_WORDS;
      block.ray = case_words[base][RAY_BITS-1:0];
      block.index = case_words[base + 1][ROW_BLOCK_LSB +: BLOCK_BITS];
      for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
        for (int k = 0; k < 5; k++) begin
          block.vertices[VERTEX_BITS*(5*r + k) +: VERTEX_BITS] = case_words[base + 1 + r][VERTEX_BITS*k +: VERTEX_BITS];
        end
      end
      for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
        if (make_row(block.vertices, r, block.index) !== case_words[base + 1 + r]) begin
          fail($sformatf("case %0d row %0d packs differently from the model", c, r));
        end
      end
      summary = case_words[base + 1 + ROWS_PER_BLOCK];
      for (int v = 0; v < VERTICES; v++) begin
        result = case_words[base + 2 + ROWS_PER_BLOCK + v];
        transform(block.vertices[VERTEX_BITS*v +: VERTEX_BITS], block.ray, x_prime, y_prime);
        if (x_prime[39:0] !== result[39:0] || y_prime[39:0] !== result[79:40]
            || x_prime != longint'(signed'(result[39:0])) || y_prime != longint'(signed'(result[79:40]))) begin
          fail($sformatf("case %0d vertex %0d: reference x' %0d y' %0d, model %h %h", c, v, x_prime, y_prime,
                         result[39:0], result[79:40]));
        end
        if (outcode(x_prime, y_prime) !== summary[64 + 4*v +: 4]) begin
          fail($sformatf("case %0d vertex %0d: outcode %b, model %b", c, v, outcode(x_prime, y_prime),
                         summary[64 + 4*v +: 4]));
        end
      end
      mask = survivor_mask(block.vertices, block.ray);
      if (mask !== summary[63:0]) begin
        fail($sformatf("case %0d: survivor mask %h, model %h", c, mask, summary[63:0]));
      end
    end
    $display("checked the reference against %0d cases of the model", case_count);
  endtask

  function automatic block_t model_case(int c);
    block_t block;
    int base;
    base = 1 + c * CASE_WORDS;
    block.ray = case_words[base][RAY_BITS-1:0];
    block.index = case_words[base + 1][ROW_BLOCK_LSB +: BLOCK_BITS];
    for (int r = 0; r < ROWS_PER_BLOCK; r++) begin
      for (int k = 0; k < 5; k++) begin
        block.vertices[VERTEX_BITS*(5*r + k) +: VERTEX_BITS] = case_words[base + 1 + r][VERTEX_BITS*k +: VERTEX_BITS];
      end
    end
    return block;
  endfunction

  // tests
  task automatic test_edges();
    read_cases();
    drain_mode = DRAIN_FULL;
    gap_max = 20;
    for (int c = 0; c < case_count; c++) begin
      pending.push_back(model_case(c));
    end
    wait_idle(20000);
    gap_max = 0;
    drain_mode = DRAIN_RANDOM;
    for (int c = 0; c < case_count; c++) begin
      pending.push_back(model_case(case_count - 1 - c));
    end
    for (int n = 0; n < 900; n++) begin
      case (n % 3)
        0: pending.push_back(source.zero_block(n % 8));
        1: pending.push_back(source.extreme_block());
        default: pending.push_back(source.lattice_block());
      endcase
    end
    wait_idle(40000);
  endtask

  task automatic test_survive();
    drain_mode = DRAIN_FULL;
    for (int n = 0; n < 300; n++) begin
      pending.push_back(n % 4 == 3 ? source.none_survive_block() : source.all_survive_block());
    end
    wait_idle(100000);
    drain_mode = DRAIN_RANDOM;
    gap_max = 30;
    for (int n = 0; n < 300; n++) begin
      pending.push_back(source.below(2) ? source.none_survive_block() : source.all_survive_block());
    end
    wait_idle(100000);
  endtask

  task automatic test_groups();
    drain_mode = DRAIN_FULL;
    for (int n = 0; n < 2400; n++) begin
      pending.push_back(source.group_block(n % 3));
    end
    wait_idle(200000);
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 12; phase++) begin
      drain_mode = source.below(3);
      gap_max = source.below(2) ? 0 : source.between(1, 40);
      for (int n = 0; n < 250; n++) begin
        pending.push_back(source.random_block());
      end
      wait_idle(60000);
    end
  endtask

  // merge credits withheld
  task automatic test_credit();
    for (int phase = 0; phase < 12; phase++) begin
      for (int n = 0; n < 40; n++) begin
        pending.push_back(source.below(2) ? source.scattered_block() : source.all_survive_block());
      end
      drain_mode = DRAIN_WITHHOLD;
      wait_cycles(source.between(100, 600));
      if (queue_used < MERGE_QUEUE_DEPTH - TILE_RECORDS + 1) begin
        fail($sformatf("tile stopped at %0d of %0d merge credits", queue_used, MERGE_QUEUE_DEPTH));
      end
      drain_mode = phase % 2 ? DRAIN_ONE : DRAIN_BURST;
      wait_cycles(source.between(50, 300));
      drain_mode = DRAIN_WITHHOLD;
      wait_cycles(source.between(50, 300));
      drain_mode = DRAIN_RANDOM;
      wait_idle(60000);
    end
  endtask

  // resets in mid-traffic
  task automatic test_reset();
    for (int offset = 0; offset < 3 * BEATS; offset++) begin
      drain_mode = source.below(3);
      gap_max = source.below(2) ? 0 : 6;
      for (int n = 0; n < 6; n++) begin
        pending.push_back(source.below(2) ? source.lattice_block() : source.scattered_block());
      end
      wait_cycles(2 * BEATS + offset);
      pending.delete();
      tile_reset(RESET_STRETCH + source.below(8));
      for (int n = 0; n < 4; n++) begin
        pending.push_back(source.random_block());
      end
      wait_idle(20000);
    end
  endtask

  // latency and block rate
  task automatic test_throughput();
    block_t block;
    int spacing;
    drain_mode = DRAIN_FULL;
    do begin
      block = source.lattice_block();
    end while (survivor_mask(block.vertices, block.ray) == '0);
    first_record_cycle = -1;
    pending.push_back(block);
    wait_idle(2000);
    $display("FIGURE tile_latency_cycles %0d", first_record_cycle - last_beat_cycle - 1);
    if (first_record_cycle - last_beat_cycle - 1 > TILE_LATENCY) begin
      fail($sformatf("first survivor %0d cycles after the last beat, against %0d", first_record_cycle - last_beat_cycle - 1,
                     TILE_LATENCY));
    end

    first_beat_cycle.delete();
    for (int n = 0; n < 200; n++) begin
      do begin
        block = source.lattice_block();
      end while ($countones(survivor_mask(block.vertices, block.ray)) > BEATS);
      pending.push_back(block);
    end
    wait_idle(40000);
    spacing = first_beat_cycle[190] - first_beat_cycle[10];
    $display("FIGURE tile_block_cycles %0.2f", real'(spacing) / 180.0);
    if (spacing != 180 * BEATS) begin
      fail($sformatf("blocks started every %0.2f cycles, against %0d", real'(spacing) / 180.0, BEATS));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(seed, 1);
    noise = new(seed, 2);
    drain_noise = new(seed, 3);
    $display("vcu_tile_tb: test %s seed %0d lanes %0d period %0.3f ns", test_name, seed, LANES, period_ns);

    repeat (RESET_STRETCH + 4) @(posedge clk);
    rst_n <= 1'b1;
    in_reset = 1'b0;
    reset_release_cycle = cycle;
    feeder_hold = 1'b0;

    case (test_name)
      "edges": test_edges();
      "survive": test_survive();
      "groups": test_groups();
      "random": test_random();
      "credit": test_credit();
      "reset": test_reset();
      "throughput": test_throughput();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_cycles(50);
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never came", expected.size()));
    end
    $display("%0d blocks, %0d records, %0d cycles", blocks_started, records_seen, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("vcu_tile_tb failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $error("vcu_tile_tb watchdog");
    $finish;
  end

endmodule
