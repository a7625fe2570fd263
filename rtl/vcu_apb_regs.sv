module vcu_apb_regs import vcu_pkg::*; (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                apb_rst_n,
  input  logic                scan_en,

  // handshake with the APB end
  input  logic                request,
  input  logic                request_write,
  input  logic [9:0]          request_address,
  input  logic [7:0]          request_data,
  output logic                acknowledge,
  output logic [31:0]         response_data,
  output logic                response_error,

  // core registers
  output logic [TILES-1:0]    tile_enable,
  input  logic                err_block_index,
  input  logic                err_block_length,
  input  logic                err_permutation,
  input  logic                err_ray_order,
  input  logic [TILES*4-1:0]  record_count
);

  localparam logic [9:0] ADDRESS_ENABLE = 10'h000;
  localparam logic [9:0] ADDRESS_ERROR = 10'h001;
  localparam logic [9:0] ADDRESS_COUNT_ALL = 10'h002;
  localparam logic [9:0] ADDRESS_COUNT_TILE = 10'h004;
  localparam int PORT_STRETCH = 4;

  logic       apb_reset_sync;
  logic [1:0] port_stretch_count;
  logic       port_reset_n;
  logic       request_sync;
  logic       decode;
  logic       decoded;
  logic       access;
  logic       write_enable;
  logic       write_error;
  logic [31:0] read_value;
  logic        select_enable;
  logic        select_error;
  logic        select_count_all;
  logic [TILES-1:0] select_count_tile;

  logic [3:0]  error_flags;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;
  logic [TILES*4-1:0] record_count_q;
  logic [3:0]  record_total;
  logic [31:0] count_all;
  // packed, because each count loads on a clock of its own and an unpacked array reads as a memory
  logic [TILES-1:0][31:0] count_tile;
  logic        response_clk;
  logic        select_clk;
  logic        enable_clk;
  logic        count_all_clk;

  // APB reset into clk
  vcu_sync #(
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_reset_sync)
  );

  // The core end stays in reset a few cycles after the synchronized release, so that a request level
  // from before the APB reset has left the request synchronizer.
  always_ff @(posedge clk) begin
    if (!apb_reset_sync) begin
      port_stretch_count <= '0;
      port_reset_n <= 1'b0;
    end else if (port_stretch_count != 2'(PORT_STRETCH - 1)) begin
      port_stretch_count <= port_stretch_count + 1'b1;
      port_reset_n <= 1'b0;
    end else begin
      port_reset_n <= 1'b1;
    end
  end

  vcu_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (port_reset_n),
    .d     (request),
    .q     (request_sync)
  );

  // handshake
  // The first cycle of a request loads the address decode, and the access follows a cycle later.
  assign decode = request_sync && !acknowledge && !decoded;
  assign access = request_sync && !acknowledge && decoded;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      decoded <= 1'b0;
    end else if (decode) begin
      decoded <= 1'b1;
    end else if (access) begin
      decoded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // An access in a core reset answers with an error and has no effect.
  vcu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= !core_reset_n;
    response_data <= core_reset_n ? read_value : '0;
  end

  // address decode
  // The address crosses from apb_clk held stable, so it is sampled only under the synchronized request.
  vcu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_enable <= request_address == ADDRESS_ENABLE;
    select_error <= request_address == ADDRESS_ERROR;
    select_count_all <= request_address == ADDRESS_COUNT_ALL;
    for (int t = 0; t < TILES; t++) begin
      select_count_tile[t] <= request_address == ADDRESS_COUNT_TILE + 10'(t);
    end
  end

  // read, the selects are one-hot
  always_comb begin
    read_value = 32'(tile_enable & {TILES{select_enable}});
    read_value[3:0] |= error_flags & {4{select_error}};
    read_value |= count_all & {32{select_count_all}};
    for (int t = 0; t < TILES; t++) begin
      read_value |= count_tile[t] & {32{select_count_tile[t]}};
    end
  end

  // writes
  assign write_enable = access && core_reset_n && request_write && select_enable;
  assign write_error = access && core_reset_n && request_write && select_error;

  // the gates of the reset registers stay open while the core reset is low
  vcu_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (write_enable || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!core_reset_n) begin
      tile_enable <= '1;
    end else begin
      tile_enable <= request_data[TILES-1:0];
    end
  end

  // sticky errors, a new pulse wins over a clear in the same cycle
  assign error_set = {err_ray_order, err_permutation, err_block_length, err_block_index};
  assign error_clear = write_error ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // survivor counters
  always_ff @(posedge clk) begin
    record_count_q <= record_count;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      record_total <= '0;
    end else begin
      record_total <= record_count_q[3:0] + record_count_q[7:4] + record_count_q[11:8] + record_count_q[15:12] + record_count_q[19:16] + record_count_q[23:20] + record_count_q[27:24] + record_count_q[31:28];
    end
  end

  // a counter is clocked only when it adds something
  vcu_clock_gate u_count_all_gate (
    .clk         (clk),
    .enable      (record_total != '0 || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (count_all_clk)
  );

  always_ff @(posedge count_all_clk) begin
    if (!core_reset_n) begin
      count_all <= '0;
    end else begin
      count_all <= count_all + 32'(record_total);
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : gen_count
    logic count_clk;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_count_q[t*4 +: 4] != '0 || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_reset_n) begin
        count_tile[t] <= '0;
      end else begin
        count_tile[t] <= count_tile[t] + 32'(record_count_q[t*4 +: 4]);
      end
    end
  end

endmodule
