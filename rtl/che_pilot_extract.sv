// Burst tracking, carrier count and pilot observation of one branch.
module che_pilot_extract (
  input  logic        clk,
  input  logic        rst_n,

  // input register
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

  // bank read, formed in cycle 0
  output logic        read_enable,
  output logic [1:0]  read_bank,
  output logic [9:0]  read_address,

  // carrier in cycle 1
  output logic        stage1_valid,
  output logic [23:0] stage1_data,

  // carrier in cycle 3
  output logic        stage3_wiener,
  output logic [1:0]  stage3_age,
  output logic [1:0]  stage3_history_count,
  output logic        stage3_valid,
  output logic [1:0]  stage3_phase,
  output logic        stage3_successor,    // phase 0 and not the first position
  output logic        stage3_pilot,
  output logic        stage3_update,       // noise update at this pilot
  output logic        stage3_noise_valid,  // stored noise usable
  output logic        stage3_zero_weight,
  output logic [2:0]  stage3_history_valid,
  output logic [1:0]  stage3_echo_delay,
  output logic [2:0]  stage3_noise_shift,
  output logic [1:0]  stage3_bank,
  output logic [9:0]  stage3_address,
  output logic [17:0] stage3_observation,  // I 17:9, Q 8:0

  // carrier in cycle 4
  output logic [17:0] stage4_observation
);

  localparam logic [12:0] LAST_CARRIER_2K = 13'd1704;
  localparam logic [12:0] LAST_CARRIER_8K = 13'd6816;

  // SYMBOL STATE
  // Reset clears previous_complete, so the first symbol start after reset
  // restarts the branch as well.
  logic        burst_open;
  logic        previous_complete;
  logic        symbol_mode;
  logic [3:0]  symbol_count;
  logic [1:0]  symbol_phase;
  logic        symbol_filter;
  logic [1:0]  symbol_echo;
  logic [2:0]  symbol_shift;

  // NEXT CARRIER OF THE OPEN BURST
  logic [12:0] next_carrier;
  logic [1:0]  next_phase;
  logic [1:0]  next_position_low;
  logic        next_position_nonzero;
  logic [1:0]  next_bank;
  logic [9:0]  next_address;

  // CYCLE 0
  logic        restart;
  logic        accept;
  logic        last;
  logic        mode_now;
  logic [3:0]  count_now;
  logic        reading_now;
  logic [1:0]  pilot_phase_now;
  logic        filter_now;
  logic [1:0]  echo_now;
  logic [2:0]  shift_now;
  logic [12:0] carrier_now;
  logic [1:0]  phase_now;
  logic [1:0]  position_low_now;
  logic        position_nonzero_now;
  logic [1:0]  bank_now;
  logic [9:0]  address_now;

  always_comb begin
    restart = in_restart | (in_mode != symbol_mode) | ~previous_complete;
    if (in_symbol_start) begin
      accept = in_valid;
      mode_now = in_mode;
      count_now = restart ? 4'd0 : symbol_count + {3'd0, symbol_count != 4'd15};
      reading_now = ~restart;
      pilot_phase_now = in_pilot_phase;
      filter_now = in_time_filter;
      echo_now = in_echo_delay;
      shift_now = in_noise_shift;
      carrier_now = 13'd0;
      phase_now = 2'd0;
      position_low_now = 2'd0;
      position_nonzero_now = 1'b0;
      bank_now = 2'd0;
      address_now = 10'd0;
    end else begin
      accept = in_valid & burst_open;
      mode_now = symbol_mode;
      count_now = symbol_count;
      reading_now = symbol_count != 4'd0;
      pilot_phase_now = symbol_phase;
      filter_now = symbol_filter;
      echo_now = symbol_echo;
      shift_now = symbol_shift;
      carrier_now = next_carrier;
      phase_now = next_phase;
      position_low_now = next_position_low;
      position_nonzero_now = next_position_nonzero;
      bank_now = next_bank;
      address_now = next_address;
    end
    last = carrier_now == (mode_now ? LAST_CARRIER_8K : LAST_CARRIER_2K);
  end

  // A symbol with count 0 marks nothing valid, so it reads nothing
  assign read_enable = accept & (phase_now == 2'd0) & reading_now;
  assign read_bank = bank_now;
  assign read_address = address_now;

  // SYMBOL AND BURST STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      previous_complete <= 1'b0;
      symbol_mode <= 1'b0;
      symbol_count <= 4'd0;
      symbol_phase <= 2'd0;
      symbol_filter <= 1'b0;
      symbol_echo <= 2'd0;
      symbol_shift <= 3'd0;
    end else begin
      burst_open <= accept & ~last;
      if (in_symbol_start) begin
        previous_complete <= 1'b0;
        symbol_mode <= mode_now;
        symbol_count <= count_now;
        symbol_phase <= pilot_phase_now;
        symbol_filter <= filter_now;
        symbol_echo <= echo_now;
        symbol_shift <= shift_now;
      end else if (accept & last) begin
        previous_complete <= 1'b1;
      end
    end
  end

  // CARRIER COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_carrier <= 13'd0;
      next_phase <= 2'd0;
      next_position_low <= 2'd0;
      next_position_nonzero <= 1'b0;
      next_bank <= 2'd0;
      next_address <= 10'd0;
    end else if (accept) begin
      next_carrier <= carrier_now + 13'd1;
      if (phase_now == 2'd2) begin
        next_phase <= 2'd0;
        next_position_low <= position_low_now + 2'd1;
        next_position_nonzero <= 1'b1;
        next_bank <= (bank_now == 2'd2) ? 2'd0 : bank_now + 2'd1;
        next_address <= address_now + {9'd0, bank_now == 2'd2};
      end else begin
        next_phase <= phase_now + 2'd1;
        next_position_low <= position_low_now;
        next_position_nonzero <= position_nonzero_now;
        next_bank <= bank_now;
        next_address <= address_now;
      end
    end
  end

  // CYCLE 1
  logic        stage1_sign;
  logic [3:0]  stage1_count;
  logic [1:0]  stage1_pilot_phase;
  logic        stage1_filter;
  logic [1:0]  stage1_echo;
  logic [2:0]  stage1_shift;
  logic [1:0]  stage1_phase;
  logic [1:0]  stage1_position_low;
  logic        stage1_position_nonzero;
  logic [1:0]  stage1_bank;
  logic [9:0]  stage1_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_data <= 24'd0;
      stage1_sign <= 1'b0;
      stage1_count <= 4'd0;
      stage1_pilot_phase <= 2'd0;
      stage1_filter <= 1'b0;
      stage1_echo <= 2'd0;
      stage1_shift <= 3'd0;
      stage1_phase <= 2'd0;
      stage1_position_low <= 2'd0;
      stage1_position_nonzero <= 1'b0;
      stage1_bank <= 2'd0;
      stage1_address <= 10'd0;
    end else begin
      stage1_valid <= accept;
      stage1_data <= in_data;
      stage1_sign <= in_pilot_sign;
      stage1_count <= count_now;
      stage1_pilot_phase <= pilot_phase_now;
      stage1_filter <= filter_now;
      stage1_echo <= echo_now;
      stage1_shift <= shift_now;
      stage1_phase <= phase_now;
      stage1_position_low <= position_low_now;
      stage1_position_nonzero <= position_nonzero_now;
      stage1_bank <= bank_now;
      stage1_address <= address_now;
    end
  end

  // age and validity of the stored fields
  logic [1:0]        age;
  logic [2:0]        age_since_pilot;
  logic signed [5:0] count_margin;
  logic [1:0]        history_count;
  logic              phase_zero;
  logic              pilot;

  always_comb begin
    age = stage1_pilot_phase - stage1_position_low;
    age_since_pilot = (age == 2'd0) ? 3'd4 : {1'b0, age};
    count_margin = $signed({2'b00, stage1_count}) - $signed({3'b000, age_since_pilot});
    if (count_margin < 6'sd0) begin
      history_count = 2'd0;
    end else if (count_margin < 6'sd4) begin
      history_count = 2'd1;
    end else if (count_margin < 6'sd8) begin
      history_count = 2'd2;
    end else begin
      history_count = 2'd3;
    end
    phase_zero = stage1_valid & (stage1_phase == 2'd0);
    pilot = phase_zero & (age == 2'd0);
  end

  // three times the received carrier
  logic signed [13:0] tripled_i;
  logic signed [13:0] tripled_q;

  assign tripled_i = 14'(signed'(stage1_data[23:12])) + 14'(signed'({stage1_data[23:12], 1'b0}));
  assign tripled_q = 14'(signed'(stage1_data[11:0])) + 14'(signed'({stage1_data[11:0], 1'b0}));

  // CYCLE 2
  logic               stage2_valid;
  logic [1:0]         stage2_phase;
  logic               stage2_successor;
  logic               stage2_pilot;
  logic               stage2_update;
  logic               stage2_noise_valid;
  logic               stage2_zero_weight;
  logic [2:0]         stage2_history_valid;
  logic [1:0]         stage2_echo;
  logic [2:0]         stage2_shift;
  logic [1:0]         stage2_bank;
  logic [9:0]         stage2_address;
  logic               stage2_sign;
  logic signed [13:0] stage2_tripled_i;
  logic signed [13:0] stage2_tripled_q;
  logic               stage2_wiener;
  logic [1:0]         stage2_age;
  logic [1:0]         stage2_history_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_phase <= 2'd0;
      stage2_successor <= 1'b0;
      stage2_pilot <= 1'b0;
      stage2_update <= 1'b0;
      stage2_noise_valid <= 1'b0;
      stage2_zero_weight <= 1'b0;
      stage2_history_valid <= 3'd0;
      stage2_echo <= 2'd0;
      stage2_shift <= 3'd0;
      stage2_bank <= 2'd0;
      stage2_address <= 10'd0;
      stage2_sign <= 1'b0;
      stage2_tripled_i <= 14'sd0;
      stage2_tripled_q <= 14'sd0;
      stage2_wiener <= 1'b0;
      stage2_age <= 2'd0;
      stage2_history_count <= 2'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_phase <= stage1_phase;
      stage2_successor <= phase_zero & stage1_position_nonzero;
      stage2_pilot <= pilot;
      stage2_update <= pilot & (stage1_count >= 4'd4);
      stage2_noise_valid <= phase_zero & (count_margin >= 6'sd4);
      stage2_zero_weight <= (stage1_count <= 4'd2);
      stage2_history_valid[0] <= phase_zero & (history_count > 2'd0);
      stage2_history_valid[1] <= phase_zero & (history_count > 2'd1);
      stage2_history_valid[2] <= phase_zero & (history_count > 2'd2);
      stage2_echo <= stage1_echo;
      stage2_shift <= stage1_shift;
      stage2_bank <= stage1_bank;
      stage2_address <= stage1_address;
      stage2_sign <= stage1_sign;
      stage2_tripled_i <= tripled_i;
      stage2_tripled_q <= tripled_q;
      stage2_wiener <= stage1_filter;
      stage2_age <= age;
      stage2_history_count <= history_count;
    end
  end

  // sign removal, rounding and saturation to 9 bits
  function automatic logic [8:0] observe(input logic signed [13:0] tripled, input logic sign);
    logic signed [13:0] signed_value;
    logic signed [9:0]  rounded;
    signed_value = sign ? -tripled : tripled;
    rounded = 10'((signed_value + 14'sd8) >>> 4);
    if (rounded > 10'sd255) begin
      observe = 9'h0ff;
    end else if (rounded < -10'sd256) begin
      observe = 9'h100;
    end else begin
      observe = rounded[8:0];
    end
  endfunction

  // CYCLES 3 AND 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_phase <= 2'd0;
      stage3_successor <= 1'b0;
      stage3_pilot <= 1'b0;
      stage3_update <= 1'b0;
      stage3_noise_valid <= 1'b0;
      stage3_zero_weight <= 1'b0;
      stage3_history_valid <= 3'd0;
      stage3_echo_delay <= 2'd0;
      stage3_noise_shift <= 3'd0;
      stage3_bank <= 2'd0;
      stage3_address <= 10'd0;
      stage3_observation <= 18'd0;
      stage3_wiener <= 1'b0;
      stage3_age <= 2'd0;
      stage3_history_count <= 2'd0;
      stage4_observation <= 18'd0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_phase <= stage2_phase;
      stage3_successor <= stage2_successor;
      stage3_pilot <= stage2_pilot;
      stage3_update <= stage2_update;
      stage3_noise_valid <= stage2_noise_valid;
      stage3_zero_weight <= stage2_zero_weight;
      stage3_history_valid <= stage2_history_valid;
      stage3_echo_delay <= stage2_echo;
      stage3_noise_shift <= stage2_shift;
      stage3_bank <= stage2_bank;
      stage3_address <= stage2_address;
      stage3_observation <= stage2_pilot ? {observe(stage2_tripled_i, stage2_sign), observe(stage2_tripled_q, stage2_sign)} : 18'd0;
      stage3_wiener <= stage2_wiener;
      stage3_age <= stage2_age;
      stage3_history_count <= stage2_history_count;
      stage4_observation <= stage3_observation;
    end
  end

endmodule
