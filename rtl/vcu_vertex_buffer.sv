module vcu_vertex_buffer
  import vcu_pkg::*;
#(
  parameter int SLOTS = 28
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic                row_valid,
  input  logic [ROW_BITS-2:0] row_data,
  output logic                row_pop,

  input  logic [1:0]                               read_valid,
  input  logic [1:0]                               read_busy,
  input  logic [7:0]                               read_address,
  output logic [1:0][VERTEX_BITS*VERTICES/ROWS_PER_BLOCK-1:0] read_data,
  input  logic [1:0]                               take,
  input  logic [1:0]                               release_read,
  input  logic [1:0]                               release_skip,
  output logic [1:0]                               head_complete,
  output logic [1:0]                               head_bad,
  output logic [1:0][BLOCK_BITS-1:0]               head_block,
  output logic [1:0][7:0]                          head_base,

  output logic err_block_index,
  output logic err_block_length
);

  localparam int DATA_BITS = VERTEX_BITS * VERTICES / ROWS_PER_BLOCK;
  localparam int HALF_BITS = 128;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(SLOTS);
  localparam logic [7:0] SLOT_ROWS = 8'(ROWS_PER_BLOCK);
  localparam logic [7:0] LAST_BASE = 8'(ROWS_PER_BLOCK * (SLOTS - 1));
  localparam logic [3:0] LAST_ROW = 4'(ROWS_PER_BLOCK - 1);

  // row fields
  logic                  row_first;
  logic [BLOCK_BITS-1:0] row_block;
  logic                  row_reserved;

  assign row_first = row_data[ROW_FIRST_BIT];
  assign row_block = row_data[ROW_BLOCK_LSB +: BLOCK_BITS];
  assign row_reserved = row_block == BLOCK_RESERVED;

  // open block and ring state
  logic                 open_q;
  logic                 open_buffer_q;
  logic [SLOT_BITS-1:0] open_slot_q;
  logic [3:0]           open_rows_q;
  logic [7:0]           open_address_q;
  logic                 parity_q;

  logic [SLOT_BITS-1:0]  write_slot_q [2];
  logic [7:0]            write_base_q [2];
  logic [SLOT_BITS-1:0]  read_slot_q [2];
  logic [SLOTS-1:0]      read_select_q [2];
  logic [7:0]            read_base_q [2];
  logic [COUNT_BITS-1:0] count_q [2];
  logic [1:0]            full_q;
  logic [1:0]            full_next;

  logic [SLOTS-1:0]      complete_q [2];
  logic [SLOTS-1:0]      bad_q [2];
  // packed, because its slots load on clocks of their own and an unpacked array reads as a memory
  logic [1:0][SLOTS-1:0][BLOCK_BITS-1:0] block_q;

  // write stage
  logic [1:0]           stage_valid_q;
  logic [7:0]           stage_address_q;
  logic [SLOT_BITS-1:0] stage_slot_q;
  logic                 stage_last_q;
  logic [DATA_BITS-1:0] stage_data_q;
  logic [1:0]           stage_fire;
  logic                 stage_free;

  assign stage_fire = stage_valid_q & ~read_busy;
  assign stage_free = (stage_valid_q & read_busy) == 2'b00;

  // row decode
  logic close_short;
  logic open_block;
  logic append_row;
  logic drop_row;
  logic stage_load;

  assign close_short = row_valid && row_first && open_q;
  assign open_block = row_valid && row_first && !open_q && !full_q[parity_q] && stage_free;
  assign append_row = row_valid && !row_first && open_q && stage_free;
  assign drop_row = row_valid && !row_first && !open_q;
  assign stage_load = open_block || append_row;
  assign row_pop = stage_load || drop_row;

  // slot accounting
  logic [1:0] allocate;

  assign allocate[0] = open_block && !parity_q;
  assign allocate[1] = open_block && parity_q;

  for (genvar b = 0; b < 2; b++) begin : g_count
    logic [COUNT_BITS-1:0] count_next;
    logic                  almost_full;

    always_comb begin
      count_next = count_q[b] + COUNT_BITS'(allocate[b]);
      count_next = count_next - COUNT_BITS'(release_read[b]) - COUNT_BITS'(release_skip[b]);
    end

    // full from the registered count, so that the late releases meet only the last gate
    assign almost_full = count_q[b] == FULL - 1'b1;
    assign full_next[b] = (full_q[b] || (almost_full && allocate[b])) && !release_read[b] && !release_skip[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[b] <= '0;
        full_q[b] <= 1'b0;
      end else begin
        count_q[b] <= count_next;
        full_q[b] <= full_next[b];
      end
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_buffer_q <= 1'b0;
      open_slot_q <= '0;
      open_rows_q <= '0;
      open_address_q <= '0;
      parity_q <= 1'b0;
      stage_valid_q <= 2'b00;
      stage_address_q <= '0;
      stage_slot_q <= '0;
      stage_last_q <= 1'b0;
    end else begin
      if (close_short) begin
        open_q <= 1'b0;
      end else if (open_block) begin
        open_q <= 1'b1;
        open_buffer_q <= parity_q;
        open_slot_q <= write_slot_q[parity_q];
        open_rows_q <= 4'd1;
        open_address_q <= write_base_q[parity_q] + 8'd1;
        parity_q <= !parity_q;
      end else if (append_row) begin
        open_q <= open_rows_q != LAST_ROW;
        open_rows_q <= open_rows_q + 4'd1;
        open_address_q <= open_address_q + 8'd1;
      end

      if (open_block) begin
        stage_valid_q <= parity_q ? 2'b10 : 2'b01;
        stage_address_q <= write_base_q[parity_q];
        stage_slot_q <= write_slot_q[parity_q];
        stage_last_q <= 1'b0;
      end else if (append_row) begin
        stage_valid_q <= open_buffer_q ? 2'b10 : 2'b01;
        stage_address_q <= open_address_q;
        stage_slot_q <= open_slot_q;
        stage_last_q <= open_rows_q == LAST_ROW;
      end else if (stage_fire != 2'b00) begin
        stage_valid_q <= 2'b00;
      end
    end
  end

  // write stage data
  logic stage_clk;

  vcu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= row_data[DATA_BITS-1:0];
  end

  // ring pointers and slot flags
  for (genvar b = 0; b < 2; b++) begin : g_ring
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot_q[b] <= '0;
        write_base_q[b] <= '0;
        read_slot_q[b] <= '0;
        read_select_q[b] <= SLOTS'(1);
        read_base_q[b] <= '0;
      end else begin
        if (allocate[b]) begin
          write_slot_q[b] <= (write_slot_q[b] == LAST_SLOT) ? '0 : write_slot_q[b] + 1'b1;
          write_base_q[b] <= (write_base_q[b] == LAST_BASE) ? '0 : write_base_q[b] + SLOT_ROWS;
        end
        if (take[b]) begin
          read_slot_q[b] <= (read_slot_q[b] == LAST_SLOT) ? '0 : read_slot_q[b] + 1'b1;
          read_select_q[b] <= {read_select_q[b][SLOTS-2:0], read_select_q[b][SLOTS-1]};
          read_base_q[b] <= (read_base_q[b] == LAST_BASE) ? '0 : read_base_q[b] + SLOT_ROWS;
        end
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic opened;
      logic closed_short;
      logic written_last;
      logic taken;
      logic block_clk;

      assign opened = allocate[b] && write_slot_q[b] == SLOT_BITS'(s);
      assign closed_short = close_short && open_buffer_q == 1'(b) && open_slot_q == SLOT_BITS'(s);
      assign written_last = stage_fire[b] && stage_last_q && stage_slot_q == SLOT_BITS'(s);
      assign taken = take[b] && read_select_q[b][s];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          complete_q[b][s] <= 1'b0;
          bad_q[b][s] <= 1'b0;
        end else begin
          if (opened || taken) begin
            complete_q[b][s] <= 1'b0;
          end else if (closed_short || written_last) begin
            complete_q[b][s] <= 1'b1;
          end
          if (opened) begin
            bad_q[b][s] <= row_reserved;
          end else if (closed_short) begin
            bad_q[b][s] <= 1'b1;
          end
        end
      end

      // The gate opens for a slot that the next row could open, and the load stays on opened, because
      // opened comes too late in the cycle for a gate enable.
      vcu_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (row_valid && parity_q == 1'(b) && write_slot_q[b] == SLOT_BITS'(s)),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
      );

      always_ff @(posedge block_clk) begin
        if (opened) begin
          block_q[b][s] <= row_block;
        end
      end
    end

    // head slot, registered to keep the slot lookup off the feeder's start decision
    // The lookup uses a one-hot copy of the read slot, which keeps it to one level of AND-OR.
    logic                  slot_complete;
    logic                  slot_bad;
    logic [BLOCK_BITS-1:0] slot_block;
    logic                  head_complete_q;
    logic                  head_bad_q;
    logic [BLOCK_BITS-1:0] head_block_q;

    always_comb begin
      slot_complete = 1'b0;
      slot_bad = 1'b0;
      slot_block = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_complete |= complete_q[b][s] & read_select_q[b][s];
        slot_bad |= bad_q[b][s] & read_select_q[b][s];
        slot_block |= block_q[b][s] & {BLOCK_BITS{read_select_q[b][s]}};
      end
    end

    // a block that closes in the head slot is passed straight to the head flags
    logic head_written_last;
    logic head_closed_short;

    assign head_written_last = stage_fire[b] && stage_last_q && stage_slot_q == read_slot_q[b];
    assign head_closed_short = close_short && open_buffer_q == 1'(b) && open_slot_q == read_slot_q[b];

    // the head shows empty for one cycle after a take while the next slot is looked up,
    // which costs nothing because consecutive takes alternate between the buffers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_complete_q <= 1'b0;
        head_bad_q <= 1'b0;
      end else begin
        head_complete_q <= (slot_complete || head_written_last || head_closed_short) && !take[b];
        head_bad_q <= slot_bad || head_closed_short;
      end
    end

    // staged row that closes the head slot, registered to keep the slot compare off the start decision
    // and held off for a cycle after a take, as the head is
    logic stage_closing_next;
    logic stage_head_q;

    assign stage_closing_next = append_row ? open_rows_q == LAST_ROW && open_buffer_q == 1'(b)
                                           : !open_block && stage_last_q && stage_valid_q[b] && !stage_fire[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_head_q <= 1'b0;
      end else begin
        stage_head_q <= stage_closing_next && (append_row ? open_slot_q : stage_slot_q) == read_slot_q[b]
                        && !take[b];
      end
    end

    always_ff @(posedge clk) begin
      head_block_q <= slot_block;
    end

    // a ninth row counts in the cycle of its write, because at L = 5 the writes have no cycle to spare,
    // and the block's first read still comes a cycle after it
    assign head_complete[b] = head_complete_q || (stage_head_q && !read_busy[b]);
    assign head_bad[b] = head_bad_q;
    assign head_block[b] = head_block_q;
    assign head_base[b] = read_base_q[b];
  end

  // memories, the feeder's read wins the port
  for (genvar b = 0; b < 2; b++) begin : g_memory
    logic                 enable;
    logic [7:0]           address;
    logic [HALF_BITS-1:0] high_write;

    // the top 16 bits of the high word are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [HALF_BITS-1:0] high_read;
    /* verilator lint_on UNUSEDSIGNAL */

    assign enable = read_valid[b] || stage_fire[b];
    assign address = read_valid[b] ? read_address : stage_address_q;
    assign high_write = HALF_BITS'(stage_data_q[DATA_BITS-1:HALF_BITS]);

    vcu_sram u_low (
      .clk   (clk),
      .ce    (enable),
      .we    (stage_fire[b]),
      .addr  (address),
      .wdata (stage_data_q[HALF_BITS-1:0]),
      .rdata (read_data[b][HALF_BITS-1:0])
    );

    vcu_sram u_high (
      .clk   (clk),
      .ce    (enable),
      .we    (stage_fire[b]),
      .addr  (address),
      .wdata (high_write),
      .rdata (high_read)
    );

    assign read_data[b][DATA_BITS-1:HALF_BITS] = high_read[DATA_BITS-HALF_BITS-1:0];
  end

  // error pulses
  logic err_block_index_q;
  logic err_block_length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_block_index_q <= 1'b0;
      err_block_length_q <= 1'b0;
    end else begin
      err_block_index_q <= open_block && row_reserved;
      err_block_length_q <= close_short || drop_row;
    end
  end

  assign err_block_index = err_block_index_q;
  assign err_block_length = err_block_length_q;

endmodule
