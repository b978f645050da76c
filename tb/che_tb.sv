module che_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import che_model_pkg::*;

  typedef int lanes_t [4];

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [15:0] data;
    int          hold;                 // cycles that reg_req stays high after reg_ack is seen
    int          not_before;           // first edge that may sample the request
  } access_t;

  // PINS
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;
  logic [23:0] fft0_data;
  logic [23:0] fft1_data;
  logic [23:0] fft2_data;
  logic [23:0] fft3_data;
  logic        fft0_valid;
  logic        fft1_valid;
  logic        fft2_valid;
  logic        fft3_valid;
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
    .fft0_data        (fft0_data),
    .fft1_data        (fft1_data),
    .fft2_data        (fft2_data),
    .fft3_data        (fft3_data),
    .fft0_valid       (fft0_valid),
    .fft1_valid       (fft1_valid),
    .fft2_valid       (fft2_valid),
    .fft3_valid       (fft3_valid),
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

  // RUN STATE
  che_model     model;
  che_inputs_t  drive;
  che_outputs_t expected;
  string        test;
  int           seed;
  real          period_ns;
  realtime      edge_time;
  int           edge_count;
  bit           checking;
  int           errors;
  int           checks;
  int           reported;
  bit           junk;                  // random values on every pin that is not in use

  // combined carriers per symbol, matched against the model
  int      symbol_first [int];
  int      symbol_last [int];
  int      symbol_matched [int];
  realtime symbol_first_time [int];
  int      first_valid_edge;
  int      last_valid_edge;
  int      saturated;                  // combined carriers at the denominator limit

  // read data of the previous compared cycle
  logic        ack_before;
  logic [15:0] rdata_before;

  // CLOCK AND WATCHDOG
  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 10.0;
    return value;
  endfunction

  initial begin
    clk = 1'b0;
    period_ns = clock_period();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 150000;
    #(limit * clock_period());
    $display("ERROR watchdog: the run did not end within %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

  // CHANNEL
  real gain_i [4];
  real gain_q [4];
  real drift_cos [4];
  real drift_sin [4];
  real sigma [4];
  real amplitude;
  bit  [3:0] wild;                    // full-scale random carriers instead of a channel
  bit  pattern;                       // pilots set position by position, see run_noise
  int  pattern_symbol;
  int  pattern_phase;                 // pilot phase of the symbol that saturates

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real gauss();
    return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
  endfunction

  function automatic logic [11:0] quantize(real value);
    int rounded = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    return 12'(sat(rounded, 12));
  endfunction

  function automatic void set_channel(bit [3:0] full_scale, real noise0, real noise1, real noise2, real noise3);
    real angle;
    wild = full_scale;
    amplitude = 300.0;
    sigma = '{noise0, noise1, noise2, noise3};
    for (int b = 0; b < 4; b++) begin
      angle = 6.2831853 * uniform();
      gain_i[b] = (0.6 + 0.3 * b) * $cos(angle);
      gain_q[b] = (0.6 + 0.3 * b) * $sin(angle);
      angle = 0.03 * (uniform() - 0.5);
      drift_cos[b] = $cos(angle);
      drift_sin[b] = $sin(angle);
    end
  endfunction

  function automatic void drift();
    real next_i;
    for (int b = 0; b < 4; b++) begin
      next_i = gain_i[b] * drift_cos[b] - gain_q[b] * drift_sin[b];
      gain_q[b] = gain_i[b] * drift_sin[b] + gain_q[b] * drift_cos[b];
      gain_i[b] = next_i;
    end
  endfunction

  // Full-scale pilots that extract to -256 or +255 on I and Q, random data elsewhere
  function automatic logic [23:0] pattern_carrier(int k, bit pilot);
    int position_class = ((k / 3 - pattern_phase) % 4 + 4) % 4;
    bit negative = (position_class == 0) || (position_class == 1 && pattern_symbol >= 4);
    logic [11:0] value = (negative ^ model.pilot_sign(k)) ? 12'h800 : 12'h7FF;
    if (!pilot) return 24'($urandom);
    return {value, value};
  endfunction

  function automatic logic [23:0] carrier(int b, int k, int phase);
    real x_i;
    real x_q;
    bit pilot = (k % 3 == 0) && ((k / 3) % 4 == phase);
    if (pattern) return pattern_carrier(k, pilot);
    if (wild[b]) return 24'($urandom);
    if (pilot && k < CARRIERS_8K) begin
      x_i = model.pilot_sign(k) ? -4.0 / 3.0 : 4.0 / 3.0;
      x_q = 0.0;
    end else begin
      x_i = ($urandom % 2) ? 0.7071 : -0.7071;
      x_q = ($urandom % 2) ? 0.7071 : -0.7071;
    end
    return {quantize(amplitude * (gain_i[b] * x_i - gain_q[b] * x_q) + sigma[b] * gauss()),
            quantize(amplitude * (gain_i[b] * x_q + gain_q[b] * x_i) + sigma[b] * gauss())};
  endfunction

  // CHECKS
  function automatic string fields(logic [55:0] value);
    return $sformatf("num_i %0d num_q %0d den %0d rel %0d", $signed(value[55:38]), $signed(value[37:20]),
                     value[19:6], value[5:0]);
  endfunction

  function automatic void mismatch(string field, string detail);
    errors++;
    if (reported < 30) begin
      $display("MISMATCH edge %0d (%0t) %s: %s", edge_count, edge_time, field, detail);
      reported++;
    end
  endfunction

  function automatic void check();
    if (!checking) return;
    checks++;
    if (cmb_valid !== expected.cmb_valid)
      mismatch("cmb_valid", $sformatf("expected %b got %b (symbol %0d carrier %0d branches %b enable %b)",
               expected.cmb_valid, cmb_valid, model.out_serial, model.out_carrier, model.out_branches,
               model.out_enable));
    else if (cmb_data !== expected.cmb_data)
      mismatch("cmb_data", $sformatf("expected %s got %s (symbol %0d carrier %0d branches %b enable %b)",
               fields(expected.cmb_data), fields(cmb_data), model.out_serial, model.out_carrier,
               model.out_branches, model.out_enable));
    if (reg_ack !== expected.reg_ack)
      mismatch("reg_ack", $sformatf("expected %b got %b", expected.reg_ack, reg_ack));
    if (reg_rdata !== expected.reg_rdata)
      mismatch("reg_rdata", $sformatf("expected %h got %h", expected.reg_rdata, reg_rdata));
    if (reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== rdata_before)
      mismatch("reg_rdata", $sformatf("changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    ack_before = reg_ack;
    rdata_before = reg_rdata;

    if (expected.cmb_valid && expected.cmb_data[19:6] == 14'h3FFF) saturated++;

    // symbol spans for the throughput figure
    if (cmb_valid === 1'b1) begin
      if (first_valid_edge < 0) first_valid_edge = edge_count;
      last_valid_edge = edge_count;
    end
    if (expected.cmb_valid && model.out_serial > 0 && cmb_valid === 1'b1 && cmb_data === expected.cmb_data) begin
      if (!symbol_first.exists(model.out_serial)) begin
        symbol_first[model.out_serial] = edge_count;
        symbol_first_time[model.out_serial] = edge_time;
        symbol_matched[model.out_serial] = 0;
      end
      symbol_last[model.out_serial] = edge_count;
      symbol_matched[model.out_serial]++;
    end
  endfunction

  // REGISTER PROCESSOR
  access_t accesses [$];
  access_t current;
  int      processor_state;            // 0 idle, 1 request, 2 hold, 3 wait for reg_ack low
  int      hold_left;
  bit      write_acked [int];          // edges at which reg_ack rose for a write
  logic [15:0] read_acked [int];       // reg_rdata at the edges at which reg_ack rose for a read
  int      last_read_edge;

  function automatic void bus_junk();
    if (!junk) return;
    drive.reg_write = 1'($urandom);
    drive.reg_addr = 8'($urandom);
    drive.reg_wdata = 16'($urandom);
  endfunction

  function automatic void drop_request();
    drive.reg_req = 1'b0;
    bus_junk();
    processor_state = 3;
  endfunction

  function automatic void processor_step();
    case (processor_state)
      1: begin
        if (reg_ack === 1'b1) begin
          if (current.write) begin
            write_acked[edge_count] = 1'b1;
          end else begin
            read_acked[edge_count] = reg_rdata;
            last_read_edge = edge_count;
          end
          if (current.hold == 0) begin
            drop_request();
          end else begin
            hold_left = current.hold;
            processor_state = 2;
            bus_junk();
          end
        end
      end
      2: begin
        hold_left--;
        if (hold_left == 0) drop_request();
      end
      3: if (reg_ack === 1'b0) processor_state = 0;
      default: ;
    endcase
    if (processor_state == 0) begin
      if (accesses.size() > 0 && edge_count + 1 >= accesses[0].not_before && reg_ack === 1'b0) begin
        current = accesses.pop_front();
        drive.reg_req = 1'b1;
        drive.reg_write = current.write;
        drive.reg_addr = current.address;
        drive.reg_wdata = current.data;
        processor_state = 1;
      end else begin
        bus_junk();
      end
    end
  endfunction

  // A request lost to reset is raised again once reg_ack has been seen low.
  function automatic void processor_reset();
    if (processor_state == 1) accesses.push_front(current);
    if (processor_state == 1 || processor_state == 2) drop_request();
  endfunction

  function automatic void access(bit write, logic [7:0] address, logic [15:0] data, int hold = 0,
                                 int not_before = 0);
    access_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.hold = hold;
    item.not_before = not_before;
    accesses.push_back(item);
  endfunction

  function automatic void write_register(logic [7:0] address, logic [15:0] data, int hold = 0, int not_before = 0);
    access(1'b1, address, data, hold, not_before);
  endfunction

  function automatic void read_register(logic [7:0] address, int hold = 0, int not_before = 0);
    access(1'b0, address, 16'($urandom), hold, not_before);
  endfunction

  // CYCLES
  task automatic cycle();
    fft0_data = drive.data[0];
    fft1_data = drive.data[1];
    fft2_data = drive.data[2];
    fft3_data = drive.data[3];
    {fft3_valid, fft2_valid, fft1_valid, fft0_valid} = drive.valid;
    fft_symbol_start = drive.symbol_start;
    fft_mode = drive.mode;
    rst_n = drive.rst_n;
    reg_req = drive.reg_req;
    reg_write = drive.reg_write;
    reg_addr = drive.reg_addr;
    reg_wdata = drive.reg_wdata;
    @(posedge clk);
    edge_count++;
    edge_time = $realtime;
    expected = model.step(drive);
    @(negedge clk);
    check();
    processor_step();
  endtask

  function automatic void quiet_stream();
    drive.symbol_start = 1'b0;
    drive.valid = '0;
    if (junk) begin
      drive.mode = 1'($urandom);
      for (int b = 0; b < 4; b++) drive.data[b] = 24'($urandom);
    end
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) begin
      quiet_stream();
      cycle();
    end
  endtask

  task automatic wait_registers();
    int spent = 0;
    while ((accesses.size() > 0 || processor_state != 0) && spent < 2000) begin
      idle(1);
      spent++;
    end
    if (spent == 2000) mismatch("reg_ack", "register processor did not finish its accesses");
  endtask

  task automatic reset_block(int low_edges);
    drive.rst_n = 1'b0;
    processor_reset();
    repeat (low_edges) begin
      cycle();
      checking = 1'b1;
    end
    drive.rst_n = 1'b1;
  endtask

  function automatic lanes_t lanes(int value);
    return '{value, value, value, value};
  endfunction

  function automatic int carriers_of(bit mode);
    return mode ? CARRIERS_8K : CARRIERS_2K;
  endfunction

  // One symbol of the given length in cycles. Branch b is valid from carrier start[b] up to stop[b].
  // Several runs end with one branch alone for 100 carriers at m >= 3: the clock gates must stay open
  // on that branch's valid alone, which a symbol with m <= 2 cannot show because its output is zero.
  task automatic symbol(bit mode, int cycles, lanes_t start, lanes_t stop);
    int phase = model.next_phase();
    for (int k = 0; k < cycles; k++) begin
      quiet_stream();
      drive.symbol_start = (k == 0);
      if (k == 0) drive.mode = mode;
      for (int b = 0; b < 4; b++) begin
        drive.valid[b] = (k >= start[b]) && (k < stop[b]);
        if (drive.valid[b]) drive.data[b] = carrier(b, k, phase);
      end
      cycle();
      if (k == 0) phase = model.last_phase;
    end
    drift();
    if (pattern) pattern_symbol++;
  endtask

  task automatic full(bit mode);
    symbol(mode, carriers_of(mode), lanes(0), lanes(carriers_of(mode)));
  endtask

  // All branches valid for length carriers, then low up to the end of the cycles.
  task automatic cut(bit mode, int length, int cycles);
    symbol(mode, cycles, lanes(0), lanes(length));
  endtask

  // Carriers k0 onward of the current symbol, with no symbol start.
  task automatic carriers(int k0, int count, logic [3:0] valid);
    for (int k = k0; k < k0 + count; k++) begin
      quiet_stream();
      drive.valid = valid;
      for (int b = 0; b < 4; b++) drive.data[b] = carrier(b, k, model.last_phase);
      cycle();
    end
  endtask

  task automatic idle_until(int sample_edge);
    while (edge_count + 1 < sample_edge) idle(1);
  endtask

  // RUNS
  task automatic run_workload();
    int span;
    int longest = 0;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    set_channel(0, 4.0, 25.0, 80.0, 220.0);
    for (int s = 0; s < 5; s++) begin
      full(1);
      if (s == 4) load_end = edge_time;
    end
    idle(100);
    idle_start = edge_time;
    idle(2000);
    for (int serial = 1; serial <= 5; serial++) begin
      if (!symbol_first.exists(serial)) begin
        mismatch("symbol_cycles", $sformatf("no combined carrier of symbol %0d matched", serial));
      end else begin
        span = symbol_last[serial] - symbol_first[serial] + 1;
        if (symbol_matched[serial] != CARRIERS_8K)
          mismatch("symbol_cycles", $sformatf("symbol %0d gave %0d matching carriers in %0d cycles", serial,
                   symbol_matched[serial], span));
        if (span > longest) longest = span;
      end
    end
    load_start = symbol_first.exists(4) ? symbol_first_time[4] : 0;
    $display("FIGURE symbol_cycles %0d", longest);
    $display("FIGURE load_start_ns %0d", $rtoi(load_start));
    $display("FIGURE load_end_ns %0d", $rtoi(load_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(edge_time));
  endtask

  task automatic run_latency();
    int sample_edge;
    int first_latency [5];
    int last_latency [5];
    int longest = 0;
    set_channel(0, 4.0, 25.0, 80.0, 220.0);
    for (int b = 0; b < 5; b++) begin
      lanes_t stop = lanes(0);
      if (b < 4) stop[b] = 40;
      else stop = lanes(40);
      first_valid_edge = -1;
      last_valid_edge = -1;
      sample_edge = edge_count + 1;
      symbol(0, 40, lanes(0), stop);
      idle(40);
      first_latency[b] = first_valid_edge + 1 - sample_edge;
      last_latency[b] = last_valid_edge + 1 - (sample_edge + 39);
      $display("latency %s: first carrier %0d cycles, last carrier %0d cycles",
               (b < 4) ? $sformatf("branch %0d", b) : "all branches", first_latency[b], last_latency[b]);
      if (first_valid_edge < 0 || first_latency[b] != 25 || last_latency[b] != 25)
        mismatch("latency", $sformatf("branch set %0d: %0d and %0d cycles, 25 specified", b, first_latency[b],
                 last_latency[b]));
      if (first_latency[b] > longest) longest = first_latency[b];
      if (last_latency[b] > longest) longest = last_latency[b];
    end
    $display("FIGURE latency_cycles %0d", longest);
  endtask

  // Every gap from 0 to 8 cycles meets the bank rotation at a different point. A gap of 4 after
  // symbols of phase 0 and 3 makes a noise write wait behind the first reads. Every branch is noisy, so
  // a lost noise write changes the weight of its position.
  task automatic run_gaps();
    int gaps [10] = '{1, 2, 3, 5, 4, 0, 6, 4, 7, 8};
    set_channel(0, 90.0, 120.0, 150.0, 220.0);
    junk = 1'b1;
    for (int s = 0; s < 10; s++) begin
      if (s == 2) write_register(ADDR_CONFIG, 16'h0010);
      if (s == 5) write_register(ADDR_CONFIG, 16'hFFC7);
      full(0);
      idle(gaps[s]);
    end
    symbol(0, 100, lanes(0), '{1, 100, 1, 1});
  endtask

  task automatic run_mode();
    set_channel(0, 10.0, 40.0, 3.0, 120.0);
    junk = 1'b1;
    write_register(ADDR_CONFIG, 16'h0004);
    for (int s = 0; s < 4; s++) full(0);
    write_register(ADDR_COMMAND, 16'h0001, 3, edge_count + 3000);
    full(1);
    read_register(ADDR_SYMBOL, 0, edge_count + 20);
    for (int s = 0; s < 3; s++) full(0);
    cut(1, 40, 40);
    cut(0, 30, 30);
  endtask

  task automatic run_restart();
    set_channel(0, 6.0, 30.0, 90.0, 200.0);
    write_register(ADDR_PILOT_PHASE, 16'h0001);
    for (int s = 0; s < 5; s++) begin
      if (s == 4) begin
        write_register(ADDR_COMMAND, 16'h0001, 0, edge_count + 800);
        read_register(ADDR_COMMAND);
        read_register(ADDR_SYMBOL);
      end
      full(0);
    end
    read_register(ADDR_COMMAND, 0, edge_count + 10);
    full(0);
    full(0);
    full(0);
    write_register(ADDR_PILOT_PHASE, 16'h0002, 0, edge_count + 500);
    write_register(ADDR_COMMAND, 16'h0002);
    read_register(ADDR_COMMAND);
    full(0);
    read_register(ADDR_SYMBOL, 0, edge_count + 10);
    write_register(ADDR_PILOT_PHASE, 16'h0003, 0, edge_count + 30);
    write_register(ADDR_COMMAND, 16'h0003);
    write_register(ADDR_COMMAND, 16'h0000);
    read_register(ADDR_COMMAND);
    cut(0, 120, 120);
    read_register(ADDR_SYMBOL, 0, edge_count + 10);
    cut(0, 60, 60);
  endtask

  task automatic run_early();
    set_channel(0, 5.0, 35.0, 70.0, 160.0);
    write_register(ADDR_COMMAND, 16'h0002);
    wait_registers();

    // phase 0 at m = 4, cut while noise writes are still in flight; m >= 3 shows the edge sets at the cut
    for (int s = 0; s < 4; s++) full(0);
    symbol(0, 13, lanes(0), '{1, 5, 9, 13});

    // every cut length, next symbol at once
    for (int length = 1; length <= 24; length++) cut(0, length, length);
    junk = 1'b1;
    set_channel(4'b1111, 0.0, 0.0, 0.0, 0.0);
    for (int length = 1; length <= 24; length++) begin
      lanes_t stop;
      for (int b = 0; b < 4; b++) stop[b] = (length > b) ? length - b : 1;
      symbol(0, length, lanes(0), stop);
    end

    // one-carrier bursts, back to back and with a gap
    for (int s = 0; s < 40; s++) cut(0, 1, 1);
    for (int s = 0; s < 20; s++) cut(0, 1, 2);
    for (int s = 0; s < 10; s++) symbol(1, 1, lanes(0), '{1, 0, 1, 0});

    // recovery, then more cut lengths at m = 3
    junk = 1'b0;
    set_channel(0, 5.0, 35.0, 70.0, 160.0);
    for (int s = 0; s < 3; s++) full(0);
    symbol(0, 100, lanes(0), '{3, 7, 17, 100});
    cut(0, 2, 2);
  endtask

  task automatic run_branch_late();
    set_channel(0, 8.0, 20.0, 60.0, 180.0);
    cut(0, 100, 150);
    for (int s = 0; s < 4; s++) full(0);
    cut(0, 600, 650);
    symbol(0, CARRIERS_2K, '{0, 0, 0, 7}, lanes(CARRIERS_2K));
    for (int s = 0; s < 3; s++) full(0);
    symbol(0, 100, lanes(0), '{1, 1, 100, 1});
  endtask

  // A flag cause sampled at edge t, with a STATUS access acknowledged at edge t + offset. OUTSIDE and
  // EARLY_END are set at t + 1 and DISAGREE at t + 24, so a clear acknowledged at the setting edge
  // must leave the flag set and a read acknowledged there must not see it yet.
  task automatic flag_edge(int flag, bit write, int offset);
    int cause_edge;
    int delay = (flag == STATUS_DISAGREE) ? LATENCY : 1;
    int status_bit = (flag == STATUS_DISAGREE) ? flag : flag + 2;   // branch 2 for the per-branch flags
    bit expected_flag = write ? (offset <= delay) : (offset > delay);
    write_register(ADDR_STATUS, 16'h01FF);
    wait_registers();
    idle(4);
    cause_edge = edge_count + 10;
    if (write) write_register(ADDR_STATUS, 16'h01FF, 0, cause_edge + offset - 1);
    else read_register(ADDR_STATUS, 0, cause_edge + offset - 1);
    case (flag)
      STATUS_OUTSIDE: begin
        idle_until(cause_edge);
        quiet_stream();
        drive.valid = 4'b0100;
        drive.data[2] = 24'($urandom);
        cycle();
      end
      STATUS_EARLY_END: begin
        idle_until(cause_edge - 3);
        cut(0, 3, 4);
      end
      default: begin
        idle_until(cause_edge);
        symbol(0, 1, lanes(0), '{1, 1, 1, 0});
      end
    endcase
    while (edge_count < cause_edge + offset + 1) idle(1);
    if (write && model.status_value[status_bit] != expected_flag)
      mismatch("flag_edge", $sformatf("clear at cause + %0d left STATUS bit %0d at %b", offset, status_bit,
               !expected_flag));
    if (!write && model.rdata[status_bit] != expected_flag)
      mismatch("flag_edge", $sformatf("read at cause + %0d saw STATUS bit %0d at %b", offset, status_bit,
               !expected_flag));
    idle(30);
    read_register(ADDR_STATUS);
    wait_registers();
  endtask

  task automatic run_outside();
    lanes_t start;
    lanes_t stop;
    set_channel(0, 8.0, 20.0, 60.0, 180.0);
    junk = 1'b1;

    // valid before the first symbol start
    for (int k = 0; k < 20; k++) begin
      quiet_stream();
      drive.valid = 4'b0101;
      cycle();
    end
    idle(40);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 16'h0001);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 16'hFFFF);
    read_register(ADDR_STATUS);
    wait_registers();

    // valid after a complete burst
    start = lanes(0);
    stop = '{CARRIERS_2K, CARRIERS_2K + 30, CARRIERS_2K, CARRIERS_2K};
    symbol(0, CARRIERS_2K + 30, start, stop);
    idle(50);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 16'h0002);
    read_register(ADDR_STATUS);
    wait_registers();

    // early end then valid again, and a branch without a burst
    start = '{0, 0, 0, 10};
    stop = '{500, CARRIERS_2K, CARRIERS_2K, 1000};
    symbol(0, 500, start, stop);
    quiet_stream();
    drive.valid = 4'b1110;
    for (int k = 0; k < 3; k++) drive.data[k + 1] = 24'($urandom);
    for (int k = 500; k < 510; k++) begin
      drive.valid = 4'b1110;
      cycle();
    end
    read_register(ADDR_STATUS);
    for (int k = 510; k < CARRIERS_2K; k++) begin
      quiet_stream();
      drive.valid = {k < 1000, 3'b111};
      for (int b = 0; b < 4; b++) drive.data[b] = carrier(b, k, model.last_phase);
      if (k > 800) drive.valid[0] = 1'b0;
      cycle();
    end
    idle(60);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 16'h0100);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 16'h00F0);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 16'h000F);
    read_register(ADDR_STATUS);
    wait_registers();

    // recovery, with a clear and reads while flags are in flight
    write_register(ADDR_STATUS, 16'h01FF, 0, edge_count + 40);
    read_register(ADDR_STATUS, 2);
    full(0);
    idle(60);
    read_register(ADDR_STATUS);
    wait_registers();

    // clears and reads at the edges around the setting edge of each flag
    for (int offset = 0; offset <= 2; offset++) begin
      flag_edge(STATUS_OUTSIDE, 1'b1, offset);
      flag_edge(STATUS_EARLY_END, 1'b1, offset);
      flag_edge(STATUS_DISAGREE, 1'b1, LATENCY - 1 + offset);
    end
    for (int offset = 1; offset <= 2; offset++) begin
      flag_edge(STATUS_OUTSIDE, 1'b0, offset);
      flag_edge(STATUS_EARLY_END, 1'b0, offset);
      flag_edge(STATUS_DISAGREE, 1'b0, LATENCY - 1 + offset);
    end
  endtask

  task automatic run_registers();
    int start_edge;
    junk = 1'b1;
    set_channel(0, 8.0, 20.0, 60.0, 180.0);

    // every address, reads and writes
    for (int address = 0; address < 8; address++) read_register(8'(address));
    read_register(8'h80);
    read_register(8'hFF);
    for (int i = 0; i < 6; i++) read_register(8'($urandom));
    write_register(ADDR_CONFIG, 16'hFFFF);
    write_register(ADDR_PILOT_PHASE, 16'hFFFF);
    write_register(ADDR_ID, 16'h0000);
    write_register(ADDR_SYMBOL, 16'hFFFF);
    write_register(8'h06, 16'hFFFF);
    write_register(8'hFF, 16'hFFFF);
    for (int address = 0; address < 8; address++) read_register(8'(address), address);
    write_register(ADDR_CONFIG, 16'h5A5A, 60);
    read_register(ADDR_CONFIG, 45);
    write_register(ADDR_PILOT_PHASE, 16'h0002, 1);
    write_register(ADDR_COMMAND, 16'h0002);
    read_register(ADDR_COMMAND);
    write_register(ADDR_COMMAND, 16'h0000);
    read_register(ADDR_COMMAND);
    write_register(ADDR_STATUS, 16'hFFFF);
    read_register(ADDR_STATUS);
    wait_registers();

    // requests held across a symbol start get exactly one access
    start_edge = edge_count + 40;
    write_register(ADDR_COMMAND, 16'h0001, 80, start_edge - 20);
    read_register(ADDR_COMMAND);
    idle_until(start_edge);
    cut(0, 10, 30);
    wait_registers();
    start_edge = edge_count + 40;
    read_register(ADDR_SYMBOL, 80, start_edge - 20);
    idle_until(start_edge);
    cut(1, 10, 30);
    wait_registers();

    // pilot-phase load, SYMBOL and COMMAND around the symbol start
    write_register(ADDR_PILOT_PHASE, 16'h0001);
    wait_registers();
    start_edge = edge_count + 40;
    write_register(ADDR_COMMAND, 16'h0002, 0, start_edge - 1);
    idle_until(start_edge);
    cut(0, 100, 120);
    write_register(ADDR_PILOT_PHASE, 16'h0003);
    read_register(ADDR_SYMBOL);
    wait_registers();
    start_edge = edge_count + 40;
    write_register(ADDR_COMMAND, 16'h0002, 0, start_edge);
    idle_until(start_edge);
    cut(0, 100, 120);
    read_register(ADDR_SYMBOL);
    cut(0, 100, 120);
    wait_registers();
    start_edge = edge_count + 40;
    read_register(ADDR_SYMBOL, 0, start_edge);
    idle_until(start_edge);
    cut(1, 10, 10);
    cut(0, 10, 30);
    wait_registers();
    start_edge = edge_count + 40;
    read_register(ADDR_SYMBOL, 0, start_edge + 1);
    idle_until(start_edge);
    cut(1, 10, 30);
    wait_registers();
    start_edge = edge_count + 40;
    write_register(ADDR_COMMAND, 16'h0001);
    read_register(ADDR_COMMAND, 0, start_edge + 1);
    read_register(ADDR_COMMAND);
    idle_until(start_edge);
    cut(0, 10, 30);
    wait_registers();

    // COMMAND read at the edge that samples a symbol start and at the edge after it, where the taken
    // bits still read as 1
    for (int offset = 0; offset <= 1; offset++) begin
      write_register(ADDR_COMMAND, 16'h0003);
      wait_registers();
      start_edge = edge_count + 40;
      read_register(ADDR_COMMAND, 0, start_edge + offset - 1);
      idle_until(start_edge);
      cut(0, 2, 2);
      if (model.rdata != 16'h0003)
        mismatch("command_edge", $sformatf("read at symbol start + %0d returned %h in the model", offset,
                 model.rdata));
      read_register(ADDR_COMMAND);
      cut(0, 10, 30);
      wait_registers();
    end

    // settings need m >= 3 to reach the combined carrier
    write_register(ADDR_CONFIG, 16'h0001);
    for (int s = 0; s < 3; s++) full(0);
    write_register(ADDR_CONFIG, 16'h0016, 0, edge_count + 900);
    full(0);

    // acknowledged at the edge that samples a symbol start, and at the edge after one
    start_edge = edge_count + 1 + CARRIERS_2K;
    write_register(ADDR_CONFIG, 16'h0000, 0, start_edge - 1);
    write_register(ADDR_CONFIG, 16'h002D, 0, start_edge + CARRIERS_2K);
    write_register(ADDR_COMMAND, 16'h0001, 0, start_edge + 2 * CARRIERS_2K);
    read_register(ADDR_COMMAND);
    for (int s = 0; s < 4; s++) full(0);
    read_register(ADDR_COMMAND, 0, edge_count + 10);
    cut(0, 300, 300);
  endtask

  task automatic run_reset();
    set_channel(0, 8.0, 20.0, 60.0, 180.0);
    write_register(ADDR_CONFIG, 16'h0015);
    for (int s = 0; s < 3; s++) full(0);

    // minimum reset in mid-burst at m = 3, with every branch adding to the combined carrier and a
    // write in flight, the stream running on
    write_register(ADDR_PILOT_PHASE, 16'h0003, 30, edge_count + 690);
    symbol(0, 700, lanes(0), lanes(CARRIERS_2K));
    reset_block(2);
    carriers(700, 60, 4'b1111);
    wait_registers();
    full(0);

    // a symbol start, carriers and a request at both ignored edges and at the first edge taken
    symbol(0, 400, lanes(0), lanes(CARRIERS_2K));
    read_register(ADDR_CONFIG, 4, edge_count + 3);
    write_register(ADDR_CONFIG, 16'h0003);
    reset_block(2);
    for (int k = 0; k < 3; k++) begin
      quiet_stream();
      drive.symbol_start = 1'b1;
      drive.mode = 1'b0;
      drive.valid = 4'b1111;
      for (int b = 0; b < 4; b++) drive.data[b] = carrier(b, 0, 0);
      cycle();
    end
    carriers(1, 200, 4'b1111);
    wait_registers();

    // a long reset while a read is held, then a request at the first edge taken
    read_register(ADDR_ID, 40);
    idle(10);
    reset_block(10);
    read_register(ADDR_CONFIG, 0, edge_count + 3);
    idle(2);
    quiet_stream();
    drive.symbol_start = 1'b1;
    drive.mode = 1'b0;
    drive.valid = 4'b0011;
    for (int b = 0; b < 4; b++) drive.data[b] = carrier(b, 0, 0);
    cycle();
    carriers(1, 100, 4'b0011);
    wait_registers();
    for (int s = 0; s < 4; s++) full(0);

    // test_mode with rst_n high resets nothing, so CONFIG keeps its value and m goes on to 4
    write_register(ADDR_CONFIG, 16'h002A);
    wait_registers();
    idle(40);
    test_mode = 1'b1;
    idle(20);
    test_mode = 1'b0;
    read_register(ADDR_CONFIG);
    wait_registers();
    full(0);

    // A reset asserted in test_mode clears the block at once. test_mode falls while rst_n is still
    // low, because the release in test_mode is a scan case with no functional outcome.
    test_mode = 1'b1;
    drive.rst_n = 1'b0;
    processor_reset();
    repeat (2) cycle();
    test_mode = 1'b0;
    cycle();
    drive.rst_n = 1'b1;
    read_register(ADDR_CONFIG, 0, edge_count + 3);
    wait_registers();
    full(0);
  endtask

  // Branch 3 is full-scale noise, and the linear filter from m = 8 on extrapolates it past the 10-bit range.
  task automatic run_noise();
    set_channel(4'b1000, 15.0, 40.0, 70.0, 0.0);
    write_register(ADDR_CONFIG, 16'h003B);
    for (int s = 0; s < 13; s++) begin
      if (s == 7) write_register(ADDR_CONFIG, 16'h003E, 0, edge_count + 700);
      if (s == 10) write_register(ADDR_CONFIG, 16'h0006, 0, edge_count + 700);
      if (s == 11) write_register(ADDR_CONFIG, 16'h0019, 0, edge_count + 700);
      read_register(ADDR_STATUS, s, edge_count + 100);
      read_register(ADDR_SYMBOL, 0, edge_count + 200);
      full(0);
    end
    symbol(0, 100, lanes(0), '{100, 1, 1, 1});

    // The denominator saturates only when all four estimates are -512-512j at shift 0. After the
    // restart, positions q = L (mod 4), L being the phase of the eighth symbol, see -256 at every
    // pilot, so their noise stays 0. Position q + 1 sees +255 and then -256, which the linear filter
    // extrapolates past -512, and with echo delay 3 carrier 3q + 2 leaves the 10-bit range.
    write_register(ADDR_CONFIG, 16'h0006);
    wait_registers();
    pattern = 1'b1;
    pattern_symbol = 0;
    pattern_phase = (model.next_phase() + 7) % 4;
    for (int s = 0; s < 8; s++) full(0);
    pattern = 1'b0;
    $display("%0d combined carriers at the denominator limit", saturated);
    if (saturated == 0) mismatch("saturation", "no combined carrier reached the denominator limit");
  endtask

  // ENABLE RUN
  function automatic bit agrees(logic [3:0] valid, logic [3:0] enable);
    return ((valid & enable) == 4'b0000) || ((valid & enable) == enable);
  endfunction

  // Valids for a one-carrier symbol that agree with its own enable and, where possible, not with the
  // neighbouring symbol's, so that an enable taken one cycle early or late sets DISAGREE.
  function automatic logic [3:0] one_carrier_valids(logic [3:0] enable, logic [3:0] neighbour);
    logic [3:0] candidates [$];
    for (int v = 1; v < 16; v++)
      if (agrees(4'(v), enable) && !agrees(4'(v), neighbour)) candidates.push_back(4'(v));
    if (candidates.size() == 0)
      for (int v = 1; v < 16; v++)
        if (agrees(4'(v), enable)) candidates.push_back(4'(v));
    return candidates[$urandom % candidates.size()];
  endfunction

  function automatic lanes_t valid_lanes(logic [3:0] valid, int length);
    lanes_t stop;
    for (int b = 0; b < 4; b++) stop[b] = valid[b] ? length : 0;
    return stop;
  endfunction

  // The model follows whatever edge a write lands on, so the planned enable of each symbol is checked
  // against it to catch a write that missed its edge.
  function automatic void expect_symbol_enable(logic [3:0] value);
    if (model.symbol_enable !== value)
      mismatch("enable_edge", $sformatf("symbol %0d took enable %h in the model, %h planned", model.symbol_serial,
               model.symbol_enable, value));
  endfunction

  function automatic void expect_write_edge(int planned);
    if (!write_acked.exists(planned))
      mismatch("write_edge", $sformatf("no write acknowledged at edge %0d", planned));
  endfunction

  function automatic void expect_disagree(string stage, bit value);
    if (model.status_value[STATUS_DISAGREE] != value)
      mismatch("disagree", $sformatf("model has DISAGREE at %b after %s", !value, stage));
  endfunction

  task automatic status_read_clear(string stage, bit disagree);
    idle(30);
    expect_disagree(stage, disagree);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 16'h01FF);
    wait_registers();
  endtask

  task automatic run_enable();
    int start_edge;
    logic [3:0] burst_enable [12] = '{4'h3, 4'hC, 4'h0, 4'h5, 4'hA, 4'h6, 4'h0, 4'h9, 4'hE, 4'h1, 4'h7, 4'hF};
    logic [3:0] spaced_enable [16];
    set_channel(0, 6.0, 30.0, 90.0, 200.0);
    junk = 1'b1;

    // reset value and read-back
    read_register(ADDR_BRANCH_ENABLE);
    write_register(ADDR_BRANCH_ENABLE, 16'hFFF0);
    read_register(ADDR_BRANCH_ENABLE);
    write_register(ADDR_BRANCH_ENABLE, 16'hA5A5, 1);
    read_register(ADDR_BRANCH_ENABLE, 2);
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_BRANCH_ENABLE, 16'($urandom));
      read_register(ADDR_BRANCH_ENABLE);
    end
    write_register(ADDR_BRANCH_ENABLE, 16'hFFFB);
    read_register(ADDR_BRANCH_ENABLE);
    wait_registers();

    // branch 2 disabled and silent for two symbols, then enabled with bursts
    $display("enable: branch 2 silent from edge %0d", edge_count + 1);
    read_register(ADDR_BRANCH_ENABLE, 0, edge_count + 300);
    symbol(0, CARRIERS_2K, lanes(0), '{CARRIERS_2K, CARRIERS_2K, 0, CARRIERS_2K});
    write_register(ADDR_BRANCH_ENABLE, 16'h000F, 0, edge_count + 900);
    symbol(0, CARRIERS_2K, lanes(0), '{CARRIERS_2K, CARRIERS_2K, 0, CARRIERS_2K});
    expect_symbol_enable(4'hB);
    read_register(ADDR_STATUS, 0, edge_count + 100);
    write_register(ADDR_BRANCH_ENABLE, 16'h000E, 0, edge_count + 900);
    full(0);
    expect_disagree("the silent symbols", 1'b0);

    // Branches 0, 1 and 3 reach m = 3 at the fourth symbol and branch 2 at the sixth, so every branch
    // is disabled once between two symbols that it adds to. The writes are acknowledged at the edge that
    // samples the fifth symbol start, one edge before the sixth and one edge after the seventh.
    $display("enable: branches disabled in turn from edge %0d", edge_count + 1);
    start_edge = edge_count + 1;
    write_register(ADDR_BRANCH_ENABLE, 16'h000D, 0, start_edge + CARRIERS_2K - 1);
    read_register(ADDR_BRANCH_ENABLE);
    full(0);
    expect_symbol_enable(4'hE);
    start_edge = edge_count + 1;
    write_register(ADDR_BRANCH_ENABLE, 16'h0007, 0, start_edge + CARRIERS_2K - 2);
    full(0);
    expect_write_edge(start_edge);
    expect_write_edge(edge_count);
    expect_symbol_enable(4'hD);
    full(0);
    expect_symbol_enable(4'h7);

    // The seventh symbol follows 60 idle cycles, long enough for the clock gates to close.
    write_register(ADDR_BRANCH_ENABLE, 16'h000B, 0, edge_count + 30);
    start_edge = edge_count + 61;
    write_register(ADDR_BRANCH_ENABLE, 16'h000F, 0, start_edge);
    idle_until(start_edge);
    full(0);
    expect_write_edge(start_edge + 1);
    expect_symbol_enable(4'hB);
    write_register(ADDR_BRANCH_ENABLE, 16'h0000, 0, edge_count + 900);
    full(0);
    expect_symbol_enable(4'hF);

    // every branch disabled for 40 carriers at m >= 3
    $display("enable: every branch disabled from edge %0d", edge_count + 1);
    start_edge = edge_count + 1 + 40;
    write_register(ADDR_BRANCH_ENABLE, 16'(burst_enable[0]), 0, start_edge - 1);
    for (int j = 1; j < 12; j++) write_register(ADDR_BRANCH_ENABLE, 16'(burst_enable[j]));
    symbol(0, 40, lanes(0), lanes(CARRIERS_2K));
    expect_symbol_enable(4'h0);

    // One-carrier bursts follow at once, the enable written back to back. It changes every fourth
    // symbol, between two symbol starts one cycle apart.
    $display("enable: one-carrier bursts from edge %0d", edge_count + 1);
    for (int n = 0; n < 48; n++) begin
      int j = n / 4;
      logic [3:0] neighbour = burst_enable[j];
      logic [3:0] valid;
      if (n % 4 == 0) neighbour = (j > 0) ? burst_enable[j - 1] : 4'h0;
      if (n % 4 == 3 && j < 11) neighbour = burst_enable[j + 1];
      valid = one_carrier_valids(burst_enable[j], neighbour);
      symbol(0, 1, lanes(0), valid_lanes(valid, 1));
      expect_symbol_enable(burst_enable[j]);
    end
    status_read_clear("the one-carrier bursts", 1'b0);

    // one-carrier bursts four cycles apart, a new enable for every symbol
    for (int j = 0; j < 16; j++) begin
      do spaced_enable[j] = 4'($urandom);
      while (j > 0 && spaced_enable[j] == spaced_enable[j - 1]);
    end
    start_edge = edge_count + 10;
    $display("enable: spaced one-carrier bursts from edge %0d", start_edge);
    write_register(ADDR_BRANCH_ENABLE, 16'(spaced_enable[0]), 0, start_edge - 1);
    for (int j = 1; j < 16; j++) write_register(ADDR_BRANCH_ENABLE, 16'(spaced_enable[j]));
    idle_until(start_edge);
    for (int j = 0; j < 16; j++) begin
      logic [3:0] valid = one_carrier_valids(spaced_enable[j], spaced_enable[(j > 0) ? j - 1 : 0]);
      symbol(0, 4, lanes(0), valid_lanes(valid, 1));
      expect_symbol_enable(spaced_enable[j]);
    end
    status_read_clear("the spaced one-carrier bursts", 1'b0);

    // Reset in mid-symbol with branches 1 and 3 disabled. Branch 3 then ends early in the next symbol,
    // which sets DISAGREE under the reset value 0xF but would not under 0x5.
    $display("enable: reset from edge %0d", edge_count + 1);
    write_register(ADDR_BRANCH_ENABLE, 16'h0005);
    wait_registers();
    symbol(0, 300, lanes(0), lanes(CARRIERS_2K));
    reset_block(2);
    read_register(ADDR_BRANCH_ENABLE, 0, edge_count + 3);
    carriers(300, 40, 4'b1111);
    wait_registers();
    symbol(0, 20, lanes(0), '{20, 20, 20, 10});
    expect_symbol_enable(4'hF);
    status_read_clear("the symbol after reset", 1'b1);
    read_register(ADDR_BRANCH_ENABLE);
  endtask

  // COUNT RUN
  function automatic void expect_count(int ack_edge, int value, string stage);
    logic [1:0] planned = 2'(value);
    if (!read_acked.exists(ack_edge))
      mismatch("count", $sformatf("%s: no read acknowledged at edge %0d", stage, ack_edge));
    else if (read_acked[ack_edge][4:3] !== planned)
      mismatch("count", $sformatf("%s: COUNT read as %0d at edge %0d, %0d planned", stage, read_acked[ack_edge][4:3],
               ack_edge, planned));
  endfunction

  task automatic read_count(int value, string stage);
    read_register(ADDR_SYMBOL);
    wait_registers();
    expect_count(last_read_edge, value, stage);
  endtask

  task automatic run_count();
    int start_edge;
    int release_edge;
    int starts = 0;                    // symbol starts taken since the last reset
    set_channel(0, 6.0, 30.0, 90.0, 200.0);
    junk = 1'b1;

    // reset value, write ignored
    read_count(starts, "reset value");
    write_register(ADDR_SYMBOL, 16'hFFFF);
    read_count(starts, "write to SYMBOL");

    // early end
    cut(0, 40, 60);
    starts++;
    read_count(starts, "early end");

    // restart pending long before the symbol start
    write_register(ADDR_COMMAND, 16'h0001);
    read_register(ADDR_COMMAND);
    wait_registers();
    cut(0, 80, 80);
    starts++;
    read_count(starts, "restart");

    // pilot-phase load acknowledged at the edge that samples the symbol start
    write_register(ADDR_PILOT_PHASE, 16'h0002);
    wait_registers();
    start_edge = edge_count + 20;
    write_register(ADDR_COMMAND, 16'h0002, 0, start_edge - 1);
    idle_until(start_edge);
    cut(0, 80, 90);
    expect_write_edge(start_edge);
    starts++;
    read_count(starts, "pilot-phase load");

    // 8K with branches 1 and 3 disabled and silent, then their valids outside a burst
    write_register(ADDR_BRANCH_ENABLE, 16'h0005);
    wait_registers();
    symbol(1, 30, lanes(0), '{30, 0, 30, 0});
    starts++;
    carriers(30, 10, 4'b1010);
    read_count(starts, "two branches silent");

    // no valid at the symbol start
    write_register(ADDR_CONFIG, 16'h0015);
    wait_registers();
    symbol(0, 20, lanes(0), lanes(0));
    starts++;
    read_count(starts, "no burst");

    // every branch disabled, four burst lengths
    write_register(ADDR_BRANCH_ENABLE, 16'h0000);
    wait_registers();
    symbol(1, 100, lanes(0), '{100, 70, 40, 10});
    starts++;
    read_count(starts, "four burst lengths");

    // symbol starts at two edges in a row, read between the two steps
    write_register(ADDR_BRANCH_ENABLE, 16'h000F);
    wait_registers();
    start_edge = edge_count + 20;
    read_register(ADDR_SYMBOL, 0, start_edge + 1);
    idle_until(start_edge);
    cut(0, 1, 1);
    cut(1, 25, 40);
    expect_count(start_edge + 2, starts + 1, "between two steps");
    starts += 2;
    read_count(starts, "two symbol starts in a row");

    // reads acknowledged at the step edge and one edge later
    for (int offset = 0; offset <= 1; offset++) begin
      start_edge = edge_count + 20;
      read_register(ADDR_SYMBOL, 0, start_edge + offset);
      idle_until(start_edge);
      cut(1'(offset), 50, 60);
      expect_count(start_edge + 1 + offset, starts + offset, $sformatf("read at the step edge + %0d", offset));
      starts++;
    end
    read_count(starts, "after the step edge");

    // Two steps while a read of SYMBOL is held. The bus pins stay as they are, so the address stays 0x05
    // and a count term that bypasses the read data register shows.
    junk = 1'b0;
    start_edge = edge_count + 20;
    read_register(ADDR_SYMBOL, 12, start_edge - 1);
    idle_until(start_edge + 1);
    cut(0, 1, 1);
    cut(0, 30, 30);
    wait_registers();
    expect_count(start_edge, starts, "held read");
    junk = 1'b1;
    starts += 2;
    read_count(starts, "after the held read");

    // Reset in mid-burst with a read in flight, which the processor raises again during reset. Symbol
    // starts come at both ignored edges and at the first edge taken, where the read is taken too.
    read_register(ADDR_SYMBOL, 0, edge_count + 300);
    symbol(0, 300, lanes(0), lanes(CARRIERS_2K));
    starts++;
    reset_block(2);
    release_edge = edge_count;
    for (int k = 0; k < 3; k++) begin
      quiet_stream();
      drive.symbol_start = 1'b1;
      drive.mode = 1'b0;
      drive.valid = 4'b1111;
      for (int b = 0; b < 4; b++) drive.data[b] = carrier(b, 0, 0);
      cycle();
    end
    carriers(1, 100, 4'b1111);
    wait_registers();
    expect_count(release_edge + 4, 0, "read taken at the first edge after reset");
    starts = 1;
    read_count(starts, "after reset");

    // enable change, an 8K one-carrier burst, then events without a symbol start
    write_register(ADDR_BRANCH_ENABLE, 16'h000A);
    wait_registers();
    symbol(0, 200, lanes(0), '{200, 150, 200, 60});
    starts++;
    read_count(starts, "enable 0xA");
    symbol(1, 1, lanes(0), '{1, 0, 0, 0});
    starts++;
    carriers(1, 20, 4'b1111);
    write_register(ADDR_STATUS, 16'h01FF);
    write_register(ADDR_COMMAND, 16'h0000);
    read_count(starts, "one-carrier burst");
    idle(40);
    read_count(starts, "no symbol start");
    cut(0, 60, 60);
    starts++;
    read_count(starts, "last wrap");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    drive = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    junk = 1'b0;
    pattern = 1'b0;
    saturated = 0;
    ack_before = 1'b0;
    rdata_before = '0;
    last_read_edge = -1;
    first_valid_edge = -1;
    last_valid_edge = -1;
    $display("test %s seed %0d period %0.3f ns", test, seed, clock_period());

    reset_block(3);
    idle(3);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "gaps": run_gaps();
      "mode": run_mode();
      "restart": run_restart();
      "early": run_early();
      "late": run_branch_late();
      "outside": run_outside();
      // Sign-off takes at most twelve runs, so the count run follows the registers run after a reset.
      "registers": begin
        run_registers();
        wait_registers();
        reset_block(2);
        run_count();
      end
      "reset": run_reset();
      "noise": run_noise();
      "enable": run_enable();
      "count": run_count();
      default: mismatch("test", $sformatf("unknown test %s", test));
    endcase
    wait_registers();
    idle(40);

    if (model.faults() != 0)
      mismatch("model", $sformatf("%0d uses of a field that the validity rule excludes", model.faults()));
    $display("%0d edges, %0d checked, %0d mismatches", edge_count, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
