module scan_shift_branch_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 2;
  localparam real PERIOD = 40.0;       // shift clock, 25 MHz

  logic       clk = 0;
  logic [1:0] scan_in = '0;
  wire  [1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Every functional input is held low and the reset stays released, so only the chains move.
  che_branch dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (1'b0),
    .in_data         (24'd0),
    .in_symbol_start (1'b0),
    .in_mode         (1'b0),
    .in_restart      (1'b0),
    .in_pilot_sign   (1'b0),
    .in_pilot_phase  (2'd0),
    .in_time_filter  (1'b0),
    .in_echo_delay   (2'd0),
    .in_noise_shift  (3'd0),
    .out_valid       (),
    .out_data        ()
  );

  `include "scan_shift_body.svh"
endmodule
