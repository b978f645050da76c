package che_model_pkg;

  // SIZES
  localparam int FREQ_TAPS = 5;
  localparam int CARRIERS_2K = 1705;
  localparam int CARRIERS_8K = 6817;
  localparam int POSITIONS = 2273;
  localparam int LATENCY = 24;          // edges from the west port sample to cmb_data
  localparam int RING = 64;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_PILOT_PHASE = 8'h02;
  localparam logic [7:0] ADDR_COMMAND = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SYMBOL = 8'h05;
  localparam logic [7:0] ADDR_BRANCH_ENABLE = 8'h06;
  localparam logic [15:0] ID_VALUE = 16'hC4E1;
  localparam logic [5:0] CONFIG_RESET = 6'h23;
  localparam logic [3:0] BRANCH_ENABLE_RESET = 4'hF;

  // STATUS BITS
  localparam int STATUS_OUTSIDE = 0;
  localparam int STATUS_EARLY_END = 4;
  localparam int STATUS_DISAGREE = 8;

  typedef struct packed {
    logic             rst_n;
    logic [3:0]       valid;
    logic [3:0][23:0] data;
    logic             symbol_start;
    logic             mode;
    logic             reg_req;
    logic             reg_write;
    logic [7:0]       reg_addr;
    logic [15:0]      reg_wdata;
  } che_inputs_t;

  typedef struct packed {
    logic        cmb_valid;
    logic [55:0] cmb_data;
    logic        reg_ack;
    logic [15:0] reg_rdata;
  } che_outputs_t;

  // TIME FILTER SETS, c0 to c3
  // linear: [a][n = 0, 1, 2 or 3]
  localparam int LINEAR_SETS [4][3][4] = '{
    '{'{64, 0, 0, 0}, '{64, 0, 0, 0}, '{64, 0, 0, 0}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 80, -16, 0}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 96, -32, 0}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 112, -48, 0}}
  };

  // Wiener: [a][n]
  localparam int WIENER_SETS [4][4][4] = '{
    '{'{64, 0, 0, 0}, '{44, 20, 0, 0}, '{40, 18, 6, 0}, '{38, 16, 8, 2}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 72, -8, 0}, '{0, 70, -4, -2}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 80, -16, 0}, '{0, 78, -10, -4}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 88, -24, 0}, '{0, 86, -16, -6}}
  };

  // FREQUENCY INTERPOLATOR SETS, [e][p][t]
  localparam int INTERP_SETS_3 [4][3][3] = '{
    '{'{50, 14, 0}, '{38, 26, 0}, '{24, 37, 3}},
    '{'{54, 10, 0}, '{40, 24, 0}, '{24, 39, 1}},
    '{'{59, 5, 0}, '{43, 22, -1}, '{22, 44, -2}},
    '{'{64, 0, 0}, '{46, 19, -1}, '{19, 48, -3}}
  };

  localparam int INTERP_SETS_4 [4][3][4] = '{
    '{'{14, 36, 14, 0}, '{5, 34, 24, 1}, '{1, 24, 34, 5}},
    '{'{11, 43, 11, -1}, '{1, 40, 25, -2}, '{-2, 25, 40, 1}},
    '{'{6, 53, 6, -1}, '{-3, 45, 25, -3}, '{-3, 25, 45, -3}},
    '{'{0, 64, 0, 0}, '{-6, 51, 22, -3}, '{-3, 22, 51, -6}}
  };

  localparam int INTERP_SETS_5 [4][3][5] = '{
    '{'{-1, 15, 36, 15, -1}, '{-1, 7, 32, 25, 1}, '{0, 1, 24, 32, 7}},
    '{'{-2, 12, 44, 12, -2}, '{-1, 2, 39, 26, -2}, '{0, -2, 26, 38, 2}},
    '{'{-2, 7, 54, 7, -2}, '{0, -4, 47, 26, -5}, '{0, -5, 26, 47, -4}},
    '{'{0, 0, 64, 0, 0}, '{1, -8, 51, 24, -4}, '{0, -4, 24, 52, -8}}
  };

  // ARITHMETIC
  function automatic int sat(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int usat(int value, int bits);
    int high = (1 << bits) - 1;
    if (value > high) return high;
    if (value < 0) return 0;
    return value;
  endfunction

  // floor(value / 2^shift)
  function automatic int floor_shift(int value, int shift);
    return value >>> shift;
  endfunction

  function automatic int interp_coefficient(int taps, int echo, int phase, int tap);
    case (taps)
      3: return INTERP_SETS_3[echo][phase][tap];
      5: return INTERP_SETS_5[echo][phase][tap];
      default: return INTERP_SETS_4[echo][phase][tap];
    endcase
  endfunction

  function automatic int log2_shift(int noise);
    int shift = 0;
    if (noise <= 1) return 0;
    while ((noise >> (shift + 1)) != 0) shift++;
    return shift;
  endfunction

  // ONE BRANCH
  class che_branch_model;

    // pilot buffer, invalid fields are tracked by the restart epoch that wrote them
    int obs_i [POSITIONS][3];
    int obs_q [POSITIONS][3];
    int obs_epoch [POSITIONS][3];
    int noise [POSITIONS];
    int noise_epoch [POSITIONS];
    bit [14:0] dither;
    int epoch;
    int rule_faults;                    // a field used that the validity rule should have excluded

    // symbol state
    bit seen_symbol;
    bit previous_mode;
    bit symbol_complete;
    int m;
    int phase;
    bit time_filter;
    int echo;
    int noise_shift;
    int carriers;
    int serial;

    // burst state
    bit open;
    int taken;
    int first_cycle;
    int positions_done;
    int finalized;
    int last_position;

    // current symbol
    int y_i [CARRIERS_8K];
    int y_q [CARRIERS_8K];
    int t_i [POSITIONS];
    int t_q [POSITIONS];
    int weight [POSITIONS];

    // branch outputs by input cycle
    bit ring_valid [RING];
    bit ring_final [RING];
    logic [47:0] ring_word [RING];
    int ring_serial [RING];
    int ring_carrier [RING];

    function new();
      epoch = 0;
      rule_faults = 0;
      for (int q = 0; q < POSITIONS; q++) begin
        for (int f = 0; f < 3; f++) obs_epoch[q][f] = -1;
        noise_epoch[q] = -1;
      end
      reset();
    endfunction

    function void reset();
      dither = '1;
      seen_symbol = 0;
      previous_mode = 0;
      symbol_complete = 0;
      m = 0;
      open = 0;
      taken = 0;
      for (int i = 0; i < RING; i++) begin
        ring_valid[i] = 0;
        ring_final[i] = 0;
      end
    endfunction

    function void clear_slot(int cycle);
      ring_valid[cycle % RING] = 0;
      ring_final[cycle % RING] = 0;
    endfunction

    // Returns 1 when the symbol start cuts an open burst.
    function bit symbol_start(bit restart_command, bit mode, int symbol_phase, bit filter, int echo_delay,
                              int shift, bit valid, int cycle, int symbol_serial);
      bit early_end = open;
      bit restart;
      if (open) close_burst();
      restart = !seen_symbol || restart_command || (mode != previous_mode) || !symbol_complete;
      seen_symbol = 1;
      previous_mode = mode;
      symbol_complete = 0;
      if (restart) begin
        m = 0;
        epoch++;
      end else if (m < 15) begin
        m++;
      end
      phase = symbol_phase;
      time_filter = filter;
      echo = echo_delay;
      noise_shift = shift;
      carriers = mode ? CARRIERS_8K : CARRIERS_2K;
      serial = symbol_serial;
      taken = 0;
      positions_done = 0;
      finalized = 0;
      last_position = -1;
      open = valid;
      first_cycle = cycle;
      return early_end;
    endfunction

    // A valid carrier while a burst is open.
    function void take(logic [23:0] data, bit sign);
      int k = taken;
      int slot = (first_cycle + k) % RING;
      y_i[k] = int'($signed(data[23:12]));
      y_q[k] = int'($signed(data[11:0]));
      ring_valid[slot] = 1;
      ring_final[slot] = 0;
      ring_serial[slot] = serial;
      ring_carrier[slot] = k;
      taken++;
      if (k % 3 == 0) process_position(k / 3, sign);
      if (taken == carriers) begin
        symbol_complete = 1;
        close_burst();
      end else begin
        finalize_ready();
      end
    endfunction

    // Valid low in an open burst.
    function void cut();
      close_burst();
    endfunction

    function void close_burst();
      open = 0;
      last_position = (taken - 1) / 3;
      finalize_ready();
    endfunction

    function void process_position(int q, bit sign);
      int age = ((phase - q) % 4 + 4) % 4;
      int age_stored = (age == 0) ? 4 : age;
      int count;
      bit noise_valid = (m - age_stored) >= 4;
      bit pilot = (age == 0);
      bit update = pilot && (m >= 4);
      int x_i [4];
      int x_q [4];
      int c [4];
      int stored_noise;
      int new_noise;
      int acc_i;
      int acc_q;
      int k = 3 * q;

      // stored fields, invalid ones forced to zero
      if (m < age_stored) count = 0;
      else count = ((m - age_stored) / 4 + 1 < 3) ? (m - age_stored) / 4 + 1 : 3;
      for (int f = 0; f < 3; f++) begin
        if (f < count) begin
          if (obs_epoch[q][f] != epoch) rule_faults++;
          x_i[f + 1] = obs_i[q][f];
          x_q[f + 1] = obs_q[q][f];
        end else begin
          x_i[f + 1] = 0;
          x_q[f + 1] = 0;
        end
      end
      stored_noise = 0;
      if (noise_valid) begin
        if (noise_epoch[q] != epoch) rule_faults++;
        stored_noise = noise[q];
      end

      // pilot extraction
      x_i[0] = 0;
      x_q[0] = 0;
      if (pilot) begin
        int s = sign ? -1 : 1;
        x_i[0] = sat(floor_shift(3 * s * y_i[k] + 8, 4), 9);
        x_q[0] = sat(floor_shift(3 * s * y_q[k] + 8, 4), 9);
      end

      // time filter
      for (int t = 0; t < 4; t++) begin
        if (time_filter) c[t] = WIENER_SETS[age][count][t];
        else c[t] = LINEAR_SETS[age][(count < 2) ? count : 2][t];
      end
      acc_i = 32;
      acc_q = 32;
      for (int t = 0; t < 4; t++) begin
        acc_i += c[t] * x_i[t];
        acc_q += c[t] * x_q[t];
      end
      t_i[q] = sat(floor_shift(acc_i, 6), 10);
      t_q[q] = sat(floor_shift(acc_q, 6), 10);

      // noise tracker
      new_noise = 0;
      if (update) begin
        int r_i = x_i[0] - x_i[1];
        int r_q = x_q[0] - x_q[1];
        int power = usat(floor_shift(r_i * r_i + r_q * r_q, 5), 10);
        if (!noise_valid) begin
          new_noise = power;
        end else begin
          int d = (noise_shift == 0) ? 0 : int'(dither) & ((1 << noise_shift) - 1);
          new_noise = stored_noise + floor_shift(power - stored_noise + d, noise_shift);
        end
        dither = {dither[13:0], dither[14] ^ dither[13]};
        noise[q] = new_noise;
        noise_epoch[q] = epoch;
      end

      // history write, in every symbol
      if (pilot) begin
        obs_i[q][2] = obs_i[q][1];
        obs_q[q][2] = obs_q[q][1];
        obs_epoch[q][2] = obs_epoch[q][1];
        obs_i[q][1] = obs_i[q][0];
        obs_q[q][1] = obs_q[q][0];
        obs_epoch[q][1] = obs_epoch[q][0];
        obs_i[q][0] = x_i[0];
        obs_q[q][0] = x_q[0];
        obs_epoch[q][0] = epoch;
      end

      // weight
      if (m <= 2) weight[q] = 15;
      else if (update) weight[q] = log2_shift(new_noise);
      else if (noise_valid) weight[q] = log2_shift(stored_noise);
      else weight[q] = 6;

      positions_done = q + 1;
    endfunction

    // Estimates every carrier whose interpolator window is known.
    function void finalize_ready();
      while (finalized < taken) begin
        int k = finalized;
        int q = k / 3;
        int p = k % 3;
        int acc_i = 32;
        int acc_q = 32;
        int h_i;
        int h_q;
        int slot;
        if (open && positions_done <= q + 2) break;
        for (int t = 0; t < FREQ_TAPS; t++) begin
          int j = q + t - (FREQ_TAPS - 3);
          int f = interp_coefficient(FREQ_TAPS, echo, p, t);
          if (j < 0) j = 0;
          if (!open && j > last_position) j = last_position;
          acc_i += f * t_i[j];
          acc_q += f * t_q[j];
        end
        h_i = sat(floor_shift(acc_i, 6), 10);
        h_q = sat(floor_shift(acc_q, 6), 10);
        slot = (first_cycle + k) % RING;
        ring_word[slot] = {y_i[k][11:0], y_q[k][11:0], h_i[9:0], h_q[9:0], weight[q][3:0]};
        ring_final[slot] = 1;
        finalized++;
      end
    endfunction

  endclass

  // THE BLOCK
  class che_model;

    che_branch_model branch [4];
    bit pilot_sign_table [CARRIERS_8K];
    int rule_faults;

    // reset and edges
    int edge_number;
    int edges_out_of_reset;

    // registers
    logic [5:0] config_reg;
    logic [1:0] phase_reg;
    logic [1:0] command;
    logic [1:0] command_taken;
    logic [3:0] branch_enable;
    logic [2:0] symbol_reg;
    logic [2:0] symbol_next;
    logic [1:0] symbol_count;
    bit symbol_update;

    // branch enable sampled at the last symbol start, and by input cycle
    logic [3:0] symbol_enable;
    logic [3:0] enable_ring [RING];

    // status, and the flags that later edges set
    bit [8:0] status_value;
    bit [8:0] status_due [RING];

    // handshake
    bit request_sampled;
    bit write_sampled;
    logic [7:0] address_sampled;
    logic [15:0] wdata_sampled;
    bit ack;
    logic [15:0] rdata;

    // symbols
    logic [1:0] phase_counter;
    int symbol_serial;
    int symbol_start_edge;
    int last_phase;

    // tag of the combined carrier of the last step, -1 when none
    int out_serial;
    int out_carrier;
    bit [3:0] out_branches;
    logic [3:0] out_enable;

    function new();
      for (int k = 0; k < CARRIERS_8K; k++) begin
        if (k < 11) pilot_sign_table[k] = 1;
        else pilot_sign_table[k] = pilot_sign_table[k - 11] ^ pilot_sign_table[k - 9];
      end
      for (int b = 0; b < 4; b++) branch[b] = new();
      rule_faults = 0;
      edge_number = 0;
      symbol_serial = 0;
      reset_all();
    endfunction

    function bit pilot_sign(int k);
      return pilot_sign_table[k];
    endfunction

    function void reset_all();
      for (int b = 0; b < 4; b++) branch[b].reset();
      edges_out_of_reset = 0;
      config_reg = CONFIG_RESET;
      phase_reg = 0;
      command = 0;
      command_taken = 0;
      branch_enable = BRANCH_ENABLE_RESET;
      symbol_enable = BRANCH_ENABLE_RESET;
      symbol_reg = 0;
      symbol_count = 0;
      symbol_update = 0;
      status_value = 0;
      for (int i = 0; i < RING; i++) begin
        status_due[i] = 0;
        enable_ring[i] = BRANCH_ENABLE_RESET;
      end
      request_sampled = 0;
      write_sampled = 0;
      address_sampled = 0;
      wdata_sampled = 0;
      ack = 0;
      rdata = 0;
      phase_counter = 0;
      out_serial = -1;
      out_carrier = -1;
      out_branches = 0;
      out_enable = BRANCH_ENABLE_RESET;
    endfunction

    // Phase that a symbol start at the next edge takes, unless a write acknowledged at that edge changes it.
    function int next_phase();
      bit load = command[1] && !(symbol_update && command_taken[1]);
      return load ? int'(phase_reg) : int'(phase_counter);
    endfunction

    // STATUS
    // A flag is set delay edges after the edge that samples its cause.
    function void status_event(int i, int delay);
      status_due[(edge_number + delay) % RING][i] = 1;
    endfunction

    // A clear and a set at the same edge leave the flag set.
    function void status_update();
      status_value = status_value | status_due[edge_number % RING];
      status_due[edge_number % RING] = 0;
    endfunction

    // REGISTERS
    function void register_read(logic [7:0] address);
      case (address)
        ADDR_ID: rdata = ID_VALUE;
        ADDR_CONFIG: rdata = {10'd0, config_reg};
        ADDR_PILOT_PHASE: rdata = {14'd0, phase_reg};
        ADDR_COMMAND: rdata = {14'd0, command};
        ADDR_STATUS: rdata = {7'd0, status_value};
        ADDR_SYMBOL: rdata = {11'd0, symbol_count, symbol_reg};
        ADDR_BRANCH_ENABLE: rdata = {12'd0, branch_enable};
        default: rdata = 0;
      endcase
    endfunction

    function void register_write(logic [7:0] address, logic [15:0] data);
      case (address)
        ADDR_CONFIG: config_reg = data[5:0];
        ADDR_PILOT_PHASE: phase_reg = data[1:0];
        ADDR_COMMAND: command = command | data[1:0];
        ADDR_STATUS: status_value = status_value & ~data[8:0];
        ADDR_BRANCH_ENABLE: branch_enable = data[3:0];
        default: ;
      endcase
    endfunction

    // One rising edge: the inputs sampled at it, and the outputs presented after it.
    function che_outputs_t step(che_inputs_t in);
      che_outputs_t out;
      bit [3:0] taken;
      int count;
      int enabled;
      int slot;
      edge_number++;
      out = '0;

      // reset
      if (!in.rst_n) begin
        reset_all();
        return out;
      end
      if (edges_out_of_reset < 3) edges_out_of_reset++;
      if (edges_out_of_reset < 3) begin
        in.valid = 0;
        in.symbol_start = 0;
        in.reg_req = 0;
      end
      for (int b = 0; b < 4; b++) branch[b].clear_slot(edge_number);

      // register access on the port registers of the previous edge
      if (request_sampled && !ack) begin
        if (write_sampled) begin
          rdata = 0;
        end else begin
          register_read(address_sampled);
        end
      end else if (!request_sampled) begin
        rdata = 0;
      end

      // the previous symbol start updates SYMBOL and takes the pending commands
      if (symbol_update) begin
        symbol_reg = symbol_next;
        symbol_count = symbol_count + 2'd1;
        command = command & ~command_taken;
        command_taken = 0;
        symbol_update = 0;
      end
      if (request_sampled && !ack && write_sampled) register_write(address_sampled, wdata_sampled);
      status_update();
      ack = request_sampled;
      request_sampled = in.reg_req;
      write_sampled = in.reg_write;
      address_sampled = in.reg_addr;
      wdata_sampled = in.reg_wdata;

      // symbol start
      if (in.symbol_start) begin
        bit load = command[1];
        bit restart = |command;
        logic [1:0] symbol_phase = load ? phase_reg : phase_counter;
        phase_counter = symbol_phase + 2'd1;
        command_taken = command;
        symbol_next = {in.mode, symbol_phase};
        symbol_update = 1;
        symbol_serial++;
        symbol_start_edge = edge_number;
        last_phase = symbol_phase;
        symbol_enable = branch_enable;
        for (int b = 0; b < 4; b++) begin
          if (branch[b].symbol_start(restart, in.mode, int'(symbol_phase), config_reg[0], int'(config_reg[2:1]),
                                     int'(config_reg[5:3]), in.valid[b], edge_number, symbol_serial))
            status_event(STATUS_EARLY_END + b, 1);
        end
      end

      // carriers
      taken = 0;
      for (int b = 0; b < 4; b++) begin
        if (in.valid[b]) begin
          if (branch[b].open) begin
            branch[b].take(in.data[b], pilot_sign_table[edge_number - symbol_start_edge]);
            taken[b] = 1;
          end else begin
            status_event(STATUS_OUTSIDE + b, 1);
          end
        end else if (branch[b].open) begin
          branch[b].cut();
          status_event(STATUS_EARLY_END + b, 1);
        end
      end
      enable_ring[edge_number % RING] = symbol_enable;

      // DISAGREE over the branches enabled for this cycle's symbol
      count = 0;
      enabled = 0;
      for (int b = 0; b < 4; b++) begin
        count += taken[b] && symbol_enable[b];
        enabled += symbol_enable[b];
      end
      if (count > 0 && count < enabled) status_event(STATUS_DISAGREE, LATENCY);

      // combined carrier of the cycle LATENCY edges back
      out_serial = -1;
      out_carrier = -1;
      out_branches = 0;
      if (edge_number > LATENCY) begin
        int sum_a = 0;
        int sum_b = 0;
        int sum_e = 0;
        int reliability = 0;
        slot = (edge_number - LATENCY) % RING;
        out_enable = enable_ring[slot];
        for (int b = 0; b < 4; b++) begin
          if (branch[b].ring_valid[slot]) begin
            logic [47:0] word = branch[b].ring_word[slot];
            int y_i = int'($signed(word[47:36]));
            int y_q = int'($signed(word[35:24]));
            int h_i = int'($signed(word[23:14]));
            int h_q = int'($signed(word[13:4]));
            int shift = int'(word[3:0]);
            if (!branch[b].ring_final[slot]) rule_faults++;
            out_branches[b] = 1;
            out_serial = branch[b].ring_serial[slot];
            out_carrier = branch[b].ring_carrier[slot];
            if (shift != 15 && out_enable[b]) begin
              sum_a += floor_shift(h_i * y_i + h_q * y_q, shift);
              sum_b += floor_shift(h_i * y_q - h_q * y_i, shift);
              sum_e += floor_shift(h_i * h_i + h_q * h_q, shift);
              reliability += 15 - shift;
            end
          end
        end
        if (out_branches != 0) begin
          int numerator_i = sat(floor_shift(sum_a, 7), 18);
          int numerator_q = sat(floor_shift(sum_b, 7), 18);
          int denominator = usat(floor_shift(sum_e, 7), 14);
          int reliability_code = usat(reliability, 6);
          out.cmb_valid = 1;
          out.cmb_data = {numerator_i[17:0], numerator_q[17:0], denominator[13:0], reliability_code[5:0]};
        end
      end

      out.reg_ack = ack;
      out.reg_rdata = rdata;
      return out;
    endfunction

    function int faults();
      int total = rule_faults;
      for (int b = 0; b < 4; b++) total += branch[b].rule_faults;
      return total;
    endfunction

  endclass

endpackage
