module vcu_survivor_list import vcu_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // rows from the merge network
  input  logic                row_valid,
  input  logic [ROW_BITS-1:0] row_data,
  output logic                row_ready,

  // east read port
  output logic                srv_rd_valid,
  input  logic                srv_rd_ready,
  output logic [ROW_BITS-1:0] srv_rd_data,
  output logic                srv_rd_last
);

  localparam int LIST_ROWS = 256;
  localparam int HALF_BITS = ROW_BITS / 2;

  // Three rows can be on their way from the merge network when row_ready falls, one in each of its two
  // selection stages and one decided in the same cycle.
  localparam int ROWS_IN_FLIGHT = 3;

  // Four rows of space cover the round trip from a read to the output register at one row a cycle.
  localparam int READ_SPACE = 4;
  localparam int BUFFER_DEPTH = READ_SPACE - 1;

  logic       write_list;
  logic [8:0] write_count;
  logic [8:0] read_count;
  logic [8:0] read_issued;
  logic [8:0] write_count_next;
  logic       drained;
  logic       swap;
  logic       issue;
  logic       issue_last;

  logic [1:0]          sram_ce;
  logic [1:0]          sram_we;
  // packed, because each list's address loads on a clock of its own and an unpacked array reads as a memory
  logic [1:0][7:0]     sram_addr;
  logic [ROW_BITS-1:0] sram_wdata;
  logic [ROW_BITS-1:0] sram_rdata [2];

  logic       read_valid_1;
  logic       read_list_1;
  logic       read_last_1;
  logic       read_valid_2;
  logic       read_list_2;
  logic       read_last_2;
  logic [ROW_BITS-1:0] read_data;

  logic [2:0] reserved;
  logic       consume;
  logic       output_load;
  logic       output_clk;

  logic [ROW_BITS-1:0] buffer_data [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_last;
  logic [1:0] buffer_head;
  logic [ROW_BITS-1:0] head_data;
  logic head_last;
  logic [1:0] buffer_tail;
  logic [1:0] buffer_fill;
  logic       buffer_empty;
  logic       buffer_push;
  logic       buffer_pop;

  // list state
  // The lists swap in the cycle in which the read list's last read issues, or later once the write list
  // holds a row, so that the new read list's first read can follow in the next cycle. A row that arrives
  // in the cycle of a swap joins the list that becomes the read list. Its write reaches the SRAM one cycle
  // before the first read of that list can.
  assign drained = read_issued == read_count;
  assign issue = !drained && reserved < 3'(READ_SPACE);
  assign issue_last = read_issued + 1'b1 == read_count;
  assign swap = (drained || (issue && issue_last)) && (write_count != 0 || row_valid);
  assign write_count_next = swap ? 9'd0 : write_count + 9'(row_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_list <= 1'b0;
      write_count <= '0;
      read_count <= '0;
      read_issued <= '0;
      row_ready <= 1'b0;
    end else begin
      write_count <= write_count_next;
      row_ready <= write_count_next <= 9'(LIST_ROWS - ROWS_IN_FLIGHT);
      if (swap) begin
        write_list <= !write_list;
        read_count <= write_count + 9'(row_valid);
        read_issued <= '0;
      end else begin
        read_issued <= read_issued + 9'(issue);
      end
    end
  end

  // SRAM pin registers
  // The write list takes only writes and the read list only reads, so each pair sees one access a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (1'(l) == write_list) begin
          sram_ce[l] <= row_valid;
          sram_we[l] <= row_valid;
        end else begin
          sram_ce[l] <= issue;
          sram_we[l] <= 1'b0;
        end
      end
    end
  end

  // The address of each list loads with its chip enable and the write data with a row, because the
  // SRAM samples them only then.
  for (genvar l = 0; l < 2; l++) begin : gen_address
    logic address_clk;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (1'(l) == write_list ? row_valid : issue),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (1'(l) == write_list) begin
        sram_addr[l] <= write_count[7:0];
      end else begin
        sram_addr[l] <= read_issued[7:0];
      end
    end
  end

  logic wdata_clk;

  vcu_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= row_data;
  end

  // SRAMs
  vcu_sram u_list0_low (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[HALF_BITS-1:0]),
    .rdata (sram_rdata[0][HALF_BITS-1:0])
  );

  vcu_sram u_list0_high (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[ROW_BITS-1:HALF_BITS]),
    .rdata (sram_rdata[0][ROW_BITS-1:HALF_BITS])
  );

  vcu_sram u_list1_low (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[HALF_BITS-1:0]),
    .rdata (sram_rdata[1][HALF_BITS-1:0])
  );

  vcu_sram u_list1_high (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[ROW_BITS-1:HALF_BITS]),
    .rdata (sram_rdata[1][ROW_BITS-1:HALF_BITS])
  );

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_last_1 <= 1'b0;
      read_last_2 <= 1'b0;
    end else begin
      read_valid_1 <= issue;
      read_valid_2 <= read_valid_1;
      read_last_1 <= issue_last;
      read_last_2 <= read_last_1;
    end
  end

  always_ff @(posedge clk) begin
    read_list_1 <= !write_list;
    read_list_2 <= read_list_1;
  end

  assign read_data = read_list_2 ? sram_rdata[1] : sram_rdata[0];

  // prefetch buffer and output register
  // Returning data is always written at the tail and the tail moves on only when the output register
  // does not take it directly. srv_rd_ready reaches the wide registers only as a clock gate enable.
  assign consume = srv_rd_valid && srv_rd_ready;
  assign output_load = !srv_rd_valid || srv_rd_ready;
  assign buffer_empty = buffer_fill == 0;
  assign buffer_pop = output_load && !buffer_empty;
  assign buffer_push = read_valid_2 && !(output_load && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_fill <= '0;
      srv_rd_valid <= 1'b0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(consume);
      if (buffer_push) begin
        buffer_tail <= buffer_tail == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_tail + 1'b1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_head + 1'b1;
      end
      buffer_fill <= buffer_fill + 2'(buffer_push) - 2'(buffer_pop);
      if (output_load) begin
        srv_rd_valid <= !buffer_empty || read_valid_2;
      end
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : gen_buffer
    logic                entry_enable;
    logic                entry_clk;
    logic [ROW_BITS-1:0] stored_data;
    logic                stored_last;

    assign entry_enable = read_valid_2 && buffer_tail == 2'(e);

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= read_data;
      stored_last <= read_last_2;
    end

    assign buffer_data[e] = stored_data;
    assign buffer_last[e] = stored_last;
  end

  vcu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // head entry
  always_comb begin
    head_data = buffer_data[0];
    head_last = buffer_last[0];
    for (int e = 1; e < BUFFER_DEPTH; e++) begin
      if (buffer_head == 2'(e)) begin
        head_data = buffer_data[e];
        head_last = buffer_last[e];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (!buffer_empty) begin
      srv_rd_data <= head_data;
    end else begin
      srv_rd_data <= read_data;
    end
  end

  // srv_rd_last is a control output, so it is reset and kept off the gated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srv_rd_last <= 1'b0;
    end else if (output_load) begin
      srv_rd_last <= buffer_empty ? read_last_2 : head_last;
    end
  end

endmodule
