// Four-branch pilot channel estimator and maximal-ratio combiner.
module che_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  // west edge, FFT streams
  input  logic [23:0] fft0_data,          // I 23:12, Q 11:0
  input  logic [23:0] fft1_data,
  input  logic [23:0] fft2_data,
  input  logic [23:0] fft3_data,
  input  logic        fft0_valid,
  input  logic        fft1_valid,
  input  logic        fft2_valid,
  input  logic        fft3_valid,
  input  logic        fft_symbol_start,
  input  logic        fft_mode,           // 1 for 8K

  // east edge, demapper
  output logic [55:0] cmb_data,           // numerator I 55:38, Q 37:20, denominator 19:6, reliability 5:0
  output logic        cmb_valid,

  // north edge, register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

endmodule
