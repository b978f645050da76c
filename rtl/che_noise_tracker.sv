// Noise power of each pilot position, smoothed over the symbols.
module che_noise_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // carrier in cycle 3
  input  logic        stage3_phase_zero,
  input  logic        stage3_update,
  input  logic        stage3_noise_valid,
  input  logic        stage3_zero_weight,
  input  logic [2:0]  stage3_noise_shift,
  input  logic [1:0]  stage3_bank,
  input  logic [9:0]  stage3_address,

  // carrier in cycle 4
  input  logic [17:0] observation,         // I 17:9, Q 8:0
  input  logic [17:0] history1,
  input  logic [9:0]  stored_noise,

  // carrier in cycle 8
  output logic        noise_enable,
  output logic [1:0]  noise_bank,
  output logic [9:0]  noise_address,
  output logic [9:0]  noise_value,
  output logic        stage8_phase_zero,
  output logic        stage8_noise_valid,
  output logic        stage8_zero_weight,
  output logic [9:0]  stage8_stored_noise
);

  // CARRIER PIPELINE, cycles 4 to 7
  logic       pipe_phase_zero [4:7];
  logic       pipe_update [4:7];
  logic       pipe_noise_valid [4:7];
  logic       pipe_zero_weight [4:7];
  logic [2:0] pipe_shift [4:7];
  logic [1:0] pipe_bank [4:7];
  logic [9:0] pipe_address [4:7];
  logic [9:0] pipe_noise [5:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 4; stage <= 7; stage++) begin
        pipe_phase_zero[stage] <= 1'b0;
        pipe_update[stage] <= 1'b0;
        pipe_noise_valid[stage] <= 1'b0;
        pipe_zero_weight[stage] <= 1'b0;
        pipe_shift[stage] <= 3'd0;
        pipe_bank[stage] <= 2'd0;
        pipe_address[stage] <= 10'd0;
      end
      for (int stage = 5; stage <= 7; stage++) begin
        pipe_noise[stage] <= 10'd0;
      end
    end else begin
      pipe_phase_zero[4] <= stage3_phase_zero;
      pipe_update[4] <= stage3_update;
      pipe_noise_valid[4] <= stage3_noise_valid;
      pipe_zero_weight[4] <= stage3_zero_weight;
      pipe_shift[4] <= stage3_noise_shift;
      pipe_bank[4] <= stage3_bank;
      pipe_address[4] <= stage3_address;
      pipe_noise[5] <= stored_noise;
      for (int stage = 5; stage <= 7; stage++) begin
        pipe_phase_zero[stage] <= pipe_phase_zero[stage - 1];
        pipe_update[stage] <= pipe_update[stage - 1];
        pipe_noise_valid[stage] <= pipe_noise_valid[stage - 1];
        pipe_zero_weight[stage] <= pipe_zero_weight[stage - 1];
        pipe_shift[stage] <= pipe_shift[stage - 1];
        pipe_bank[stage] <= pipe_bank[stage - 1];
        pipe_address[stage] <= pipe_address[stage - 1];
      end
      pipe_noise[6] <= pipe_noise[5];
      pipe_noise[7] <= pipe_noise[6];
    end
  end

  // CYCLE 4, residual against the newest stored pilot
  logic signed [9:0] residual_i;
  logic signed [9:0] residual_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= 10'sd0;
      residual_q <= 10'sd0;
    end else begin
      residual_i <= 10'(signed'(observation[17:9])) - 10'(signed'(history1[17:9]));
      residual_q <= 10'(signed'(observation[8:0])) - 10'(signed'(history1[8:0]));
    end
  end

  // CYCLE 5, power
  logic [17:0] square_i;
  logic [17:0] square_q;
  logic [13:0] power_sum;
  logic [9:0]  power;

  assign square_i = 18'(residual_i * residual_i);
  assign square_q = 18'(residual_q * residual_q);
  assign power_sum = 14'(({1'b0, square_i} + {1'b0, square_q}) >> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 10'd0;
    end else begin
      power <= (power_sum[13:10] != 4'd0) ? 10'd1023 : power_sum[9:0];
    end
  end

  // CYCLE 6, difference with dither
  // Without a valid stored noise the shift is taken as 0, so the update
  // stores the power itself (the stored field is already forced to zero).
  logic [14:0]        dither;
  logic [2:0]         shift6;
  logic [6:0]         dither_value;
  logic signed [11:0] difference;

  assign shift6 = pipe_noise_valid[6] ? pipe_shift[6] : 3'd0;
  assign dither_value = dither[6:0] & 7'((8'd1 << shift6) - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= {15{1'b1}};
      difference <= 12'sd0;
    end else begin
      if (pipe_update[6]) begin
        dither <= {dither[13:0], dither[14] ^ dither[13]};
      end
      difference <= $signed({2'b00, power}) - $signed({2'b00, pipe_noise[6]}) + $signed({5'd0, dither_value});
    end
  end

  // CYCLE 7, smoothing
  logic [2:0]         shift7;
  logic [9:0]         step;
  logic [9:0]         smoothed;

  assign shift7 = pipe_noise_valid[7] ? pipe_shift[7] : 3'd0;
  assign step = 10'(difference >>> shift7);
  assign smoothed = pipe_noise[7] + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_enable <= 1'b0;
      noise_bank <= 2'd0;
      noise_address <= 10'd0;
      noise_value <= 10'd0;
      stage8_phase_zero <= 1'b0;
      stage8_noise_valid <= 1'b0;
      stage8_zero_weight <= 1'b0;
      stage8_stored_noise <= 10'd0;
    end else begin
      noise_enable <= pipe_update[7];
      noise_bank <= pipe_bank[7];
      noise_address <= pipe_address[7];
      noise_value <= smoothed;
      stage8_phase_zero <= pipe_phase_zero[7];
      stage8_noise_valid <= pipe_noise_valid[7];
      stage8_zero_weight <= pipe_zero_weight[7];
      stage8_stored_noise <= pipe_noise[7];
    end
  end

endmodule
