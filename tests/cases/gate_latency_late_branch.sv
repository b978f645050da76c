module gate_latency_late_branch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_symbol_start,
  input  logic        in_mode,
  input  logic        in_restart,
  input  logic        in_pilot_sign,
  input  logic [1:0]  in_pilot_phase,
  input  logic        in_time_filter,
  input  logic [1:0]  in_echo_delay,
  input  logic [2:0]  in_noise_shift,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);
  timeunit 1ns;
  timeprecision 10ps;

  logic        branch_valid;
  logic [47:0] branch_data;

  che_branch u_branch (
    .out_valid (branch_valid),
    .out_data  (branch_data),
    .*
  );

  // One output station too many. It switches 1 ns after the edge, like every flip-flop under
  // clock_to_q.sdf, to avoid a race with the top's flip-flops behind later clock buffers.
  always @(posedge clk) {out_valid, out_data} <= #1 {branch_valid, branch_data};
endmodule
