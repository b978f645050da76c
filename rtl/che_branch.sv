// One antenna branch: pilot extraction, time and frequency filtering, noise and weight.
module che_branch #(
  parameter int FREQ_TAPS = 5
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

  // INPUT REGISTER, cycle 0
  logic        input_valid;
  logic [23:0] input_data;
  logic        input_symbol_start;
  logic        input_mode;
  logic        input_restart;
  logic        input_pilot_sign;
  logic [1:0]  input_pilot_phase;
  logic        input_time_filter;
  logic [1:0]  input_echo_delay;
  logic [2:0]  input_noise_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data <= 24'd0;
      input_symbol_start <= 1'b0;
      input_mode <= 1'b0;
      input_restart <= 1'b0;
      input_pilot_sign <= 1'b0;
      input_pilot_phase <= 2'd0;
      input_time_filter <= 1'b0;
      input_echo_delay <= 2'd0;
      input_noise_shift <= 3'd0;
    end else begin
      input_valid <= in_valid;
      input_data <= in_data;
      input_symbol_start <= in_symbol_start;
      input_mode <= in_mode;
      input_restart <= in_restart;
      input_pilot_sign <= in_pilot_sign;
      input_pilot_phase <= in_pilot_phase;
      input_time_filter <= in_time_filter;
      input_echo_delay <= in_echo_delay;
      input_noise_shift <= in_noise_shift;
    end
  end

  // PILOT EXTRACTION, cycles 0 to 2
  logic        read_enable;
  logic [1:0]  read_bank;
  logic [9:0]  read_address;
  logic        stage1_valid;
  logic [23:0] stage1_data;
  logic        stage3_wiener;
  logic [1:0]  stage3_age;
  logic [1:0]  stage3_history_count;
  logic        stage3_valid;
  logic [1:0]  stage3_phase;
  logic        stage3_successor;
  logic        stage3_pilot;
  logic        stage3_update;
  logic        stage3_noise_valid;
  logic        stage3_zero_weight;
  logic [2:0]  stage3_history_valid;
  logic [1:0]  stage3_echo_delay;
  logic [2:0]  stage3_noise_shift;
  logic [1:0]  stage3_bank;
  logic [9:0]  stage3_address;
  logic [17:0] stage3_observation;
  logic [17:0] stage4_observation;

  che_pilot_extract u_pilot_extract (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (input_valid),
    .in_data              (input_data),
    .in_symbol_start      (input_symbol_start),
    .in_mode              (input_mode),
    .in_restart           (input_restart),
    .in_pilot_sign        (input_pilot_sign),
    .in_pilot_phase       (input_pilot_phase),
    .in_time_filter       (input_time_filter),
    .in_echo_delay        (input_echo_delay),
    .in_noise_shift       (input_noise_shift),
    .read_enable          (read_enable),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .stage1_valid         (stage1_valid),
    .stage1_data          (stage1_data),
    .stage3_wiener        (stage3_wiener),
    .stage3_age           (stage3_age),
    .stage3_history_count (stage3_history_count),
    .stage3_valid         (stage3_valid),
    .stage3_phase         (stage3_phase),
    .stage3_successor     (stage3_successor),
    .stage3_pilot         (stage3_pilot),
    .stage3_update        (stage3_update),
    .stage3_noise_valid   (stage3_noise_valid),
    .stage3_zero_weight   (stage3_zero_weight),
    .stage3_history_valid (stage3_history_valid),
    .stage3_echo_delay    (stage3_echo_delay),
    .stage3_noise_shift   (stage3_noise_shift),
    .stage3_bank          (stage3_bank),
    .stage3_address       (stage3_address),
    .stage3_observation   (stage3_observation),
    .stage4_observation   (stage4_observation)
  );

  // PILOT BUFFER, read in cycle 1, stored fields in cycle 4
  logic        noise_enable;
  logic [1:0]  noise_bank;
  logic [9:0]  noise_address;
  logic [9:0]  noise_value;
  logic [17:0] history1;
  logic [17:0] history2;
  logic [17:0] history3;
  logic [9:0]  stored_noise;

  che_pilot_buffer u_pilot_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .read_enable          (read_enable),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .stage3_bank          (stage3_bank),
    .stage3_address       (stage3_address),
    .stage3_pilot         (stage3_pilot),
    .stage3_history_valid (stage3_history_valid),
    .stage3_noise_valid   (stage3_noise_valid),
    .stage3_observation   (stage3_observation),
    .noise_enable         (noise_enable),
    .noise_bank           (noise_bank),
    .noise_address        (noise_address),
    .noise_value          (noise_value),
    .history1             (history1),
    .history2             (history2),
    .history3             (history3),
    .stored_noise         (stored_noise)
  );

  // TIME FILTER, cycles 3 to 5
  logic signed [9:0] filtered_i;
  logic signed [9:0] filtered_q;

  che_time_filter u_time_filter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stage3_wiener        (stage3_wiener),
    .stage3_age           (stage3_age),
    .stage3_history_count (stage3_history_count),
    .observation          (stage4_observation),
    .history1             (history1),
    .history2             (history2),
    .history3             (history3),
    .filtered_i           (filtered_i),
    .filtered_q           (filtered_q)
  );

  // FREQUENCY INTERPOLATION, cycles 12 to 15
  logic signed [9:0] estimate_i;
  logic signed [9:0] estimate_q;

  che_freq_interp #(
    .FREQ_TAPS (FREQ_TAPS)
  ) u_freq_interp (
    .clk               (clk),
    .rst_n             (rst_n),
    .stage3_valid      (stage3_valid),
    .stage3_phase      (stage3_phase),
    .stage3_successor  (stage3_successor),
    .stage3_echo_delay (stage3_echo_delay),
    .filtered_i        (filtered_i),
    .filtered_q        (filtered_q),
    .estimate_i        (estimate_i),
    .estimate_q        (estimate_q)
  );

  // NOISE TRACKER, cycles 4 to 7
  logic       stage8_phase_zero;
  logic       stage8_noise_valid;
  logic       stage8_zero_weight;
  logic [9:0] stage8_stored_noise;

  che_noise_tracker u_noise_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stage3_phase_zero   (stage3_valid && stage3_phase == 2'd0),
    .stage3_update       (stage3_update),
    .stage3_noise_valid  (stage3_noise_valid),
    .stage3_zero_weight  (stage3_zero_weight),
    .stage3_noise_shift  (stage3_noise_shift),
    .stage3_bank         (stage3_bank),
    .stage3_address      (stage3_address),
    .observation         (stage4_observation),
    .history1            (history1),
    .stored_noise        (stored_noise),
    .noise_enable        (noise_enable),
    .noise_bank          (noise_bank),
    .noise_address       (noise_address),
    .noise_value         (noise_value),
    .stage8_phase_zero   (stage8_phase_zero),
    .stage8_noise_valid  (stage8_noise_valid),
    .stage8_zero_weight  (stage8_zero_weight),
    .stage8_stored_noise (stage8_stored_noise)
  );

  // WEIGHT, cycle 8
  logic [3:0] shift;

  che_weight u_weight (
    .clk                (clk),
    .rst_n              (rst_n),
    .stage8_phase_zero  (stage8_phase_zero),
    .stage8_update      (noise_enable),
    .stage8_noise_valid (stage8_noise_valid),
    .stage8_zero_weight (stage8_zero_weight),
    .new_noise          (noise_value),
    .stored_noise       (stage8_stored_noise),
    .shift              (shift)
  );

  // DATA DELAY
  logic        stage15_valid;
  logic [23:0] stage15_data;

  che_data_delay u_data_delay (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage1_valid  (stage1_valid),
    .stage1_data   (stage1_data),
    .stage15_valid (stage15_valid),
    .stage15_data  (stage15_data)
  );

  // OUTPUT REGISTER, cycle 16
  // Cleared between carriers so that no stale or power-up value shows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 48'd0;
    end else begin
      out_valid <= stage15_valid;
      out_data <= stage15_valid ? {stage15_data, estimate_i, estimate_q, shift} : 48'd0;
    end
  end

  assign scan_out = 2'b00;

endmodule
