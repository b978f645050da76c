// Random traffic, register accesses and resets for the lockstep of the two RTL copies.
module lockstep_random_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int CARRIERS_2K = 1705;
  localparam int CARRIERS_8K = 6817;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_PILOT_PHASE = 8'h02;
  localparam logic [7:0] ADDR_COMMAND = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SYMBOL = 8'h05;
  localparam logic [7:0] ADDR_BRANCH_ENABLE = 8'h06;

  // PINS
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;
  logic [23:0] fft_data [4];
  logic [3:0]  fft_valid;
  logic        fft_symbol_start;
  logic        fft_mode;
  wire  [55:0] cmb_data;
  wire         cmb_valid;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  wire         reg_ack;
  wire  [15:0] reg_rdata;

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

  int seed;
  int traffic_cycles;
  int edges;
  bit done;

  // counts for the result line
  int symbols, short_symbols, symbols_8k, full_bursts, early_ends, one_carrier, absent, cut_by_start, outside_cycles;
  int back_to_back, long_idles, resets, writes, reads, enables_written, commands_written;

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial edges = 0;
  always @(posedge clk) edges <= edges + 1;

  initial begin
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 400000;
    #(limit * PERIOD_NS);
    $display("RANDOM seed %0d: watchdog, the run did not end within %0d cycles FAIL", seed, limit);
    $fatal(1, "watchdog");
  end

  // WEST PORT
  function automatic logic [23:0] carrier();
    case ($urandom_range(3))
      0: return $urandom();                                   // full scale
      1: return {{4{1'($urandom_range(1))}}, 8'($urandom()), {4{1'($urandom_range(1))}}, 8'($urandom())};
      2: return {12'($urandom_range(40)) - 12'd20, 12'($urandom_range(40)) - 12'd20};
      default: return {$urandom_range(1) ? 12'h7ff : 12'h800, $urandom_range(1) ? 12'h7ff : 12'h800};
    endcase
  endfunction

  // one cycle of the west port, driven at the falling edge
  task automatic west(logic start, logic [3:0] valid, logic mode);
    @(negedge clk);
    fft_symbol_start = start;
    fft_valid = valid;
    fft_mode = $urandom_range(7) == 0 ? 1'($urandom()) : mode;  // sampled only with a symbol start
    if (start) fft_mode = mode;
    for (int b = 0; b < 4; b++) fft_data[b] = carrier();
  endtask

  task automatic idle(int cycles, bit outside);
    for (int c = 0; c < cycles; c++) begin
      logic [3:0] valid;
      valid = outside && $urandom_range(9) == 0 ? 4'($urandom()) : 4'b0000;
      if (valid != 0) outside_cycles++;
      west(1'b0, valid, 1'($urandom()));
    end
  endtask

  // One symbol: each branch's burst length (0 for none), the cycles to the next symbol start
  // (shorter than a burst cuts it), and valids after an early end (outside a burst).
  task automatic symbol();
    logic mode;
    int carriers, span, longest;
    bit short_symbol;
    int length [4];
    bit after [4];
    mode = $urandom_range(5) == 0;
    carriers = mode ? CARRIERS_8K : CARRIERS_2K;
    symbols++;
    if (mode) symbols_8k++;
    longest = 0;
    short_symbol = $urandom_range(2) == 0;
    if (short_symbol) short_symbols++;
    for (int b = 0; b < 4; b++) begin
      int kind;
      kind = $urandom_range(15);
      if (short_symbol) begin                                         // a few carriers per branch
        length[b] = $urandom_range(3) == 0 ? $urandom_range(2) : $urandom_range(60);
        after[b] = $urandom_range(1);
        case (length[b])
          0: absent++;
          1: one_carrier++;
          default: early_ends++;
        endcase
        if (length[b] > longest) longest = length[b];
        continue;
      end
      after[b] = 0;
      if (mode && kind < 9) kind = 9 + $urandom_range(6);           // 8K: mostly cut, to keep runs short
      case (kind)
        0, 1, 2, 3, 4, 5, 6, 7: begin length[b] = carriers; full_bursts++; end
        8: begin length[b] = 0; absent++; after[b] = $urandom_range(1); end
        9: begin length[b] = 1; one_carrier++; end
        10, 11, 12: begin length[b] = 1 + $urandom_range(carriers - 2); early_ends++; end
        13: begin length[b] = 1 + $urandom_range(24); early_ends++; after[b] = 1; end
        default: begin length[b] = 1 + $urandom_range(carriers - 2); early_ends++; after[b] = 1; end
      endcase
      if (length[b] > longest) longest = length[b];
    end
    case ($urandom_range(9))
      0: begin span = 1 + $urandom_range(longest > 1 ? longest - 1 : 1); cut_by_start++; end   // next start in mid-burst
      1: begin span = 1; back_to_back++; end
      default: span = longest + $urandom_range(3) * $urandom_range(4);
    endcase
    if (span < 1) span = 1;
    for (int c = 0; c < span; c++) begin
      logic [3:0] valid;
      for (int b = 0; b < 4; b++) begin
        valid[b] = c < length[b];
        if (!valid[b] && after[b] && $urandom_range(15) == 0) begin
          valid[b] = 1'b1;
          outside_cycles++;
        end
      end
      west(c == 0, valid, mode);
    end
  endtask

  // REGISTER PORT: four-phase handshake, bounded waits (a reset may drop reg_ack)
  task automatic access(bit write, logic [7:0] address, logic [15:0] data);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (write) writes++;
    else reads++;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    repeat ($urandom_range(3)) @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom());
    reg_addr = 8'($urandom());
    reg_wdata = 16'($urandom());
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
  endtask

  initial begin : registers
    wait (rst_n === 1'b1);
    while (!done) begin
      int kind;
      repeat ($urandom_range(3) == 0 ? $urandom_range(2000) : $urandom_range(40)) @(negedge clk);
      if (done) break;
      kind = $urandom_range(15);
      case (kind)
        0, 1: access(1, ADDR_CONFIG, 16'($urandom()));
        2: access(1, ADDR_PILOT_PHASE, 16'($urandom()));
        3, 4: begin access(1, ADDR_COMMAND, 16'($urandom_range(3))); commands_written++; end
        5: access(1, ADDR_STATUS, 16'($urandom()));
        6, 7: begin
          access(1, ADDR_BRANCH_ENABLE, $urandom_range(2) == 0 ? 16'h000f : 16'($urandom()));
          enables_written++;
        end
        8: access(1, 8'($urandom_range(255, 7)), 16'($urandom()));
        9: access(0, ADDR_STATUS, 16'($urandom()));
        10: access(0, ADDR_SYMBOL, 16'($urandom()));
        11: access(0, ADDR_COMMAND, 16'($urandom()));
        12: access(0, ADDR_BRANCH_ENABLE, 16'($urandom()));
        13: access(0, $urandom_range(1) ? ADDR_ID : ADDR_CONFIG, 16'($urandom()));
        14: access(0, ADDR_PILOT_PHASE, 16'($urandom()));
        default: access(0, 8'($urandom()), 16'($urandom()));
      endcase
    end
  end

  // RESETS in mid-traffic: low for 2 to 6 rising edges, driven at a falling edge
  initial begin : reset_driver
    wait (rst_n === 1'b1);
    while (!done) begin
      repeat (2000 + $urandom_range(30000)) begin
        @(negedge clk);
        if (done) break;
      end
      if (done) break;
      rst_n = 1'b0;
      resets++;
      repeat (2 + ($urandom_range(3) == 0 ? $urandom_range(4) : 0)) @(negedge clk);
      rst_n = 1'b1;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", traffic_cycles)) traffic_cycles = 150000;
    void'($urandom(seed));
    done = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 12'($urandom());
    fft_valid = '0;
    fft_symbol_start = 1'b0;
    fft_mode = 1'b0;
    for (int b = 0; b < 4; b++) fft_data[b] = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    $display("RANDOM seed %0d, %0d cycles of traffic", seed, traffic_cycles);

    repeat (2 + $urandom_range(2)) @(negedge clk);
    rst_n = 1'b1;
    idle($urandom_range(8), 1);
    while (edges < traffic_cycles) begin
      case ($urandom_range(11))
        0: begin idle(33 + $urandom_range(100), 1); long_idles++; end   // the clock gates close
        1, 2: idle($urandom_range(8), 1);
        default: ;
      endcase
      symbol();
    end
    done = 1;
    idle(60, 0);
    repeat (4) @(negedge clk);

    $display("RANDOM stimulus: %0d symbols (%0d short, %0d 8K, %0d one cycle after the last), %0d full bursts, %0d early ends, %0d one-carrier bursts, %0d absent, %0d cut by a start, %0d outside-burst cycles, %0d long idles",
             symbols, short_symbols, symbols_8k, back_to_back, full_bursts, early_ends, one_carrier, absent, cut_by_start, outside_cycles, long_idles);
    $display("RANDOM registers: %0d writes (%0d BRANCH_ENABLE, %0d COMMAND), %0d reads; %0d resets",
             writes, enables_written, commands_written, reads, resets);
    if (dut.mismatches == 0 && dut.samples > 0) begin
      $display("RANDOM seed %0d: %0d cycles, %0d samples compared, 0 mismatches PASS", seed, edges, dut.samples);
      $finish;
    end else begin
      $display("RANDOM seed %0d: %0d cycles, %0d samples compared, %0d mismatches FAIL", seed, edges, dut.samples, dut.mismatches);
      $fatal(1, "lockstep mismatches");
    end
  end

endmodule
