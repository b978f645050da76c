module reset_x_branch_tb;
  timeunit 1ns;
  timeprecision 10ps;

  logic        clk = 0;
  logic        rst_n = 1'bx;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 'x;
  logic        in_valid = 1'bx;
  logic [23:0] in_data = 'x;
  logic        in_symbol_start = 1'bx;
  logic        in_mode = 1'bx;
  logic        in_restart = 1'bx;
  logic        in_pilot_sign = 1'bx;
  logic [1:0]  in_pilot_phase = 'x;
  logic        in_time_filter = 1'bx;
  logic [1:0]  in_echo_delay = 'x;
  logic [2:0]  in_noise_shift = 'x;
  wire         out_valid;
  wire  [47:0] out_data;
  wire  [1:0]  scan_out;

  always #5 clk = ~clk;

  che_branch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_symbol_start (in_symbol_start),
    .in_mode         (in_mode),
    .in_restart      (in_restart),
    .in_pilot_sign   (in_pilot_sign),
    .in_pilot_phase  (in_pilot_phase),
    .in_time_filter  (in_time_filter),
    .in_echo_delay   (in_echo_delay),
    .in_noise_shift  (in_noise_shift),
    .out_valid       (out_valid),
    .out_data        (out_data)
  );

  // CHECK
  int checked = 0;
  int unknown = 0;
  int carriers = 0;
  int data_unknown = 0;                // reported, not judged
  bit watching = 0;

  function automatic void sample();
    checked++;
    data_unknown += $isunknown({out_data, scan_out});
    carriers += (out_valid === 1'b1);
    if ($isunknown(out_valid)) begin
      if (unknown < 10) $display("%.1f ns: out_valid %b", $realtime, out_valid);
      unknown++;
    end
  endfunction

  always @(negedge clk) begin
    if (watching) sample();
  end

  // STIMULUS
  // Every flip-flop and every input but scan_en starts unknown, and the reset is asserted at
  // once. It is held for two rising edges, then a short 8K burst with its settings follows.
  initial begin
    // The reset falls from unknown and acts at once, ahead of the first rising edge.
    #0.5 rst_n = 1'b0;
    #1.5 sample();
    watching = 1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    scan_in = '0;
    in_valid = 1'b0;
    in_symbol_start = 1'b0;
    in_data = '0;
    in_mode = 1'b1;
    in_restart = 1'b0;
    in_pilot_sign = 1'b0;
    in_pilot_phase = 2'd0;
    in_time_filter = 1'b0;
    in_echo_delay = 2'd0;
    in_noise_shift = 3'd2;
    repeat (40) @(negedge clk);

    for (int k = 0; k < 60; k++) begin
      in_symbol_start = (k == 0);
      in_valid = 1'b1;
      in_data = {12'(k * 37), 12'(k * 11)};
      in_pilot_sign = k[0];
      @(negedge clk);
    end
    in_symbol_start = 1'b0;
    in_valid = 1'b0;
    repeat (100) @(negedge clk);
    if (carriers != 60) begin
      $display("out_valid high in %0d cycles, 60 expected", carriers);
      unknown++;
    end

    $display("RESET %0d cycles of out_valid checked, %0d unknown (data unknown in %0d) %s", checked, unknown,
             data_unknown, unknown ? "FAIL" : "PASS");
    $finish;
  end
endmodule
