module reset_x_top_tb;
  timeunit 1ns;
  timeprecision 10ps;

  logic        clk = 0;
  logic        rst_n = 1'bx;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = 'x;
  logic [23:0] fft_data [4] = '{default: 'x};
  logic [3:0]  fft_valid = 'x;
  logic        fft_symbol_start = 1'bx;
  logic        fft_mode = 1'bx;
  logic        reg_req = 1'bx;
  logic        reg_write = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [15:0] reg_wdata = 'x;
  wire  [11:0] scan_out;
  wire  [55:0] cmb_data;
  wire         cmb_valid;
  wire         reg_ack;
  wire  [15:0] reg_rdata;

  always #5 clk = ~clk;

  che_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fft0_data        (fft_data[0]),
    .fft1_data        (fft_data[1]),
    .fft2_data        (fft_data[2]),
    .fft3_data        (fft_data[3]),
    .fft0_valid       (fft_valid[0]),
    .fft1_valid       (fft_valid[1]),
    .fft2_valid       (fft_valid[2]),
    .fft3_valid       (fft_valid[3]),
    .fft_symbol_start (fft_symbol_start),
    .fft_mode         (fft_mode),
    .cmb_data         (cmb_data),
    .cmb_valid        (cmb_valid),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // CHECK
  int checked = 0;
  int unknown = 0;
  int carriers = 0;
  int data_unknown = 0;                // reported, not judged
  bit watching = 0;
  logic [15:0] symbol_value;

  function automatic void sample();
    checked++;
    data_unknown += $isunknown({cmb_data, reg_rdata, scan_out});
    carriers += (cmb_valid === 1'b1);
    if ($isunknown({cmb_valid, reg_ack})) begin
      if (unknown < 10) $display("%.1f ns: cmb_valid %b reg_ack %b", $realtime, cmb_valid, reg_ack);
      unknown++;
    end
  endfunction

  always @(negedge clk) begin
    if (watching) sample();
  end

  // STIMULUS
  // Every flip-flop and every input but the test pins starts unknown, and the reset is asserted
  // at once. It is held for its minimum of two rising edges, then a register read and a short 8K
  // burst on all four branches follow.
  initial begin
    automatic int waited = 0;
    // The reset falls from unknown and acts at once, ahead of the first rising edge.
    #0.5 rst_n = 1'b0;
    #1.5 sample();
    watching = 1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    scan_in = '0;
    fft_valid = '0;
    fft_symbol_start = 1'b0;
    reg_req = 1'b0;
    fft_data = '{default: '0};
    fft_mode = 1'b1;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (40) @(negedge clk);

    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("no reg_ack within 40 cycles of a read request");
      unknown++;
    end
    repeat (10) @(negedge clk);

    for (int k = 0; k < 60; k++) begin
      fft_symbol_start = (k == 0);
      fft_valid = '1;
      for (int b = 0; b < 4; b++) fft_data[b] = {12'(k * 37 + b), 12'(k * 11 - b)};
      @(negedge clk);
    end
    fft_symbol_start = 1'b0;
    fft_valid = '0;
    repeat (100) @(negedge clk);
    if (carriers != 60) begin
      $display("cmb_valid high in %0d cycles, 60 expected", carriers);
      unknown++;
    end

    // SYMBOL after the symbol start, whose every bit must be known (from release 1.3 the count too)
    reg_addr = 8'h05;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b1 || $isunknown(reg_rdata)) begin
      $display("read of SYMBOL: reg_ack %b, reg_rdata %h", reg_ack, reg_rdata);
      unknown++;
    end
    symbol_value = reg_rdata;
    reg_req = 1'b0;
    repeat (4) @(negedge clk);

    $display("RESET %0d cycles of cmb_valid and reg_ack checked, %0d unknown (data unknown in %0d), SYMBOL read %h %s",
             checked, unknown, data_unknown, symbol_value, unknown ? "FAIL" : "PASS");
    $finish;
  end
endmodule
