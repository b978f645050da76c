module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 12;
  localparam real PERIOD = 40.0;       // shift clock, 25 MHz

  logic        clk = 0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Every functional input is held low and the reset stays released, so only the chains move.
  che_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fft0_data        (24'd0),
    .fft1_data        (24'd0),
    .fft2_data        (24'd0),
    .fft3_data        (24'd0),
    .fft0_valid       (1'b0),
    .fft1_valid       (1'b0),
    .fft2_valid       (1'b0),
    .fft3_valid       (1'b0),
    .fft_symbol_start (1'b0),
    .fft_mode         (1'b0),
    .cmb_data         (),
    .cmb_valid        (),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (16'd0),
    .reg_ack          (),
    .reg_rdata        ()
  );

  `include "scan_shift_body.svh"
endmodule
