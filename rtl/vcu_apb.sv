module vcu_apb import vcu_pkg::*; (
  input  logic               apb_clk,
  input  logic               apb_rst_n,
  input  logic               scan_en,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               clk,
  input  logic               core_reset_n,
  output logic [TILES-1:0]   tile_enable,
  input  logic               err_block_index,
  input  logic               err_block_length,
  input  logic               err_permutation,
  input  logic               err_ray_order,
  input  logic [TILES*4-1:0] record_count
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [7:0]  request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  vcu_apb_port u_port (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  vcu_apb_regs u_regs (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .apb_rst_n        (apb_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .tile_enable      (tile_enable),
    .err_block_index  (err_block_index),
    .err_block_length (err_block_length),
    .err_permutation  (err_permutation),
    .err_ray_order    (err_ray_order),
    .record_count     (record_count)
  );

endmodule
