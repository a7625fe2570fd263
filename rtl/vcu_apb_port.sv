module vcu_apb_port (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // no register has more than eight writable bits, and addresses are word addresses
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the core end
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [7:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic request_start;
  logic request_clk;
  logic response_clk;

  // The synchronizer leaves reset high, so that a new request waits until the core end is seen to
  // have dropped the acknowledge of a request cut short by the APB reset.
  vcu_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // four-phase handshake
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (request) begin
      if (acknowledge_sync) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
      end
    end else if (request_start) begin
      request <= 1'b1;
    end
  end

  // Loaded only as the request rises, so the core end never sees them move under a request level,
  // not even one cut short by the APB reset.
  assign request_start = apb_rst_n && !request && !apb_pready && apb_psel && apb_penable && !acknowledge_sync;

  vcu_clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr[11:2];
    request_data <= apb_pwdata[7:0];
  end

  // held by the core end while the acknowledge is high
  vcu_clock_gate u_response_gate (
    .clk         (apb_clk),
    .enable      (request && acknowledge_sync),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= response_data;
  end

endmodule
