// One antenna branch: pilot extraction, time and frequency filtering, noise and weight.
module che_branch #(
  parameter int FREQ_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // input bus from the top strip
  input  logic        in_valid,
  input  logic [23:0] in_data,            // I 23:12, Q 11:0
  input  logic        in_symbol_start,
  input  logic        in_mode,            // 1 for 8K
  input  logic        in_restart,
  input  logic        in_pilot_sign,      // w_k of this carrier
  input  logic [1:0]  in_pilot_phase,
  input  logic        in_time_filter,     // 1 for Wiener
  input  logic [1:0]  in_echo_delay,
  input  logic [2:0]  in_noise_shift,

  // output bus to the top strip
  output logic        out_valid,
  output logic [47:0] out_data,           // data I 47:36, Q 35:24, estimate I 23:14, Q 13:4, shift 3:0

  // scan, stitched after placement
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  assign scan_out = 2'b00;

endmodule
