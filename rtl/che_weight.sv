// Reliability weight of each carrier as a right shift.
module che_weight (
  input  logic       clk,
  input  logic       rst_n,

  // carrier in cycle 8
  input  logic       stage8_phase_zero,
  input  logic       stage8_update,
  input  logic       stage8_noise_valid,
  input  logic       stage8_zero_weight,
  input  logic [9:0] new_noise,
  input  logic [9:0] stored_noise,

  // carrier in cycle 15
  output logic [3:0] shift
);

  localparam logic [3:0] ZERO_WEIGHT = 4'd15;
  localparam logic [3:0] DEFAULT_SHIFT = 4'd6;

  function automatic logic [3:0] log2_floor(input logic [9:0] noise);
    log2_floor = 4'd0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (noise[bit_index]) begin
        log2_floor = 4'(bit_index);
      end
    end
  endfunction

  // CYCLE 8
  // The new noise comes straight from the tracker, because its bank write
  // is still pending when the position's carriers are weighted.
  logic [3:0] position_shift;
  logic [3:0] held_shift;
  logic [3:0] carrier_shift;

  always_comb begin
    if (stage8_zero_weight) begin
      position_shift = ZERO_WEIGHT;
    end else if (stage8_update) begin
      position_shift = log2_floor(new_noise);
    end else if (stage8_noise_valid) begin
      position_shift = log2_floor(stored_noise);
    end else begin
      position_shift = DEFAULT_SHIFT;
    end
    carrier_shift = stage8_phase_zero ? position_shift : held_shift;
  end

  // carriers 3q + 1 and 3q + 2 reuse the shift of carrier 3q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_shift <= 4'd0;
    end else if (stage8_phase_zero) begin
      held_shift <= position_shift;
    end
  end

  // CYCLES 9 TO 15
  logic [3:0] delay [9:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 9; stage <= 15; stage++) begin
        delay[stage] <= 4'd0;
      end
    end else begin
      delay[9] <= carrier_shift;
      for (int stage = 10; stage <= 15; stage++) begin
        delay[stage] <= delay[stage - 1];
      end
    end
  end

  assign shift = delay[15];

endmodule
