module vcu_merge_queue import vcu_pkg::*; (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic [TILE_RECORDS-1:0]                 in_valid,
  input  logic [TILE_RECORDS*RECORD_BITS-1:0]     in_data,
  input  logic                                    write_half,
  input  logic [7:0]                              write_position,
  input  logic [15:0]                             bank_source,
  input  logic [7:0]                              oldest_half,
  input  logic [2:0]                              rotate,
  output logic [RECORDS_PER_ROW*RECORD_BITS-1:0]  window
);

  // Record number n is kept in bank n mod 8, half n / 8, so the eight oldest records always lie in
  // distinct banks and the window needs one 2:1 choice per bank and a rotation.
  localparam int BANKS = 8;
  localparam int HALVES = MERGE_QUEUE_DEPTH / BANKS;

  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0]       bank_half;
  logic [RECORD_BITS-1:0] bank_data [BANKS];
  logic [RECORD_BITS-1:0] entry [HALVES][BANKS];
  logic [RECORD_BITS-1:0] oldest [BANKS];
  logic [RECORD_BITS-1:0] rotate_by_1 [BANKS];
  logic [RECORD_BITS-1:0] rotate_by_2 [BANKS];
  logic [RECORD_BITS-1:0] rotate_by_4 [BANKS];

  // write routing
  // Slot j goes to bank (pointer + j) mod 8, in the other half for a bank below the pointer. The gate
  // enables use the one-hot copy of the pointer, which keeps them shallow, and each bank's data select
  // has its own registered copy, because the pointer alone would drive every data bit.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b] = in_data[bank_source[2*b +: 2]*RECORD_BITS +: RECORD_BITS];
      bank_write[b] = 1'b0;
      bank_half[b] = write_half;
      for (int j = 0; j < TILE_RECORDS; j++) begin
        bank_write[b] = bank_write[b] | (write_position[(b - j + BANKS) % BANKS] & in_valid[j]);
      end
      for (int p = b + 1; p < BANKS; p++) begin
        if (write_position[p]) begin
          bank_half[b] = !write_half;
        end
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar h = 0; h < HALVES; h++) begin : gen_half
    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      logic                   entry_enable;
      logic                   entry_clk;
      logic [RECORD_BITS-1:0] stored;

      assign entry_enable = bank_write[b] && (bank_half[b] == 1'(h));

      vcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= bank_data[b];
      end

      assign entry[h][b] = stored;
    end
  end

  // oldest eight records
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      oldest[b] = entry[oldest_half[b]][b];
    end
  end

  // rotation into row slot order
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      rotate_by_1[s] = rotate[0] ? oldest[(s + 1) % BANKS] : oldest[s];
    end
    for (int s = 0; s < BANKS; s++) begin
      rotate_by_2[s] = rotate[1] ? rotate_by_1[(s + 2) % BANKS] : rotate_by_1[s];
    end
    for (int s = 0; s < BANKS; s++) begin
      rotate_by_4[s] = rotate[2] ? rotate_by_2[(s + 4) % BANKS] : rotate_by_2[s];
    end
    for (int s = 0; s < BANKS; s++) begin
      window[s*RECORD_BITS +: RECORD_BITS] = rotate_by_4[s];
    end
  end

endmodule
