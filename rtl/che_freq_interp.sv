// Polyphase interpolation of the channel estimate across frequency.
module che_freq_interp #(
  parameter int FREQ_TAPS = 5
) (
  input  logic              clk,
  input  logic              rst_n,

  // carrier in cycle 3
  input  logic              stage3_valid,
  input  logic [1:0]        stage3_phase,
  input  logic              stage3_successor,
  input  logic [1:0]        stage3_echo_delay,

  // time-filtered value of the carrier in cycle 6
  input  logic signed [9:0] filtered_i,
  input  logic signed [9:0] filtered_q,

  // carrier in cycle 15, to the output register
  output logic signed [9:0] estimate_i,
  output logic signed [9:0] estimate_q
);

  // COEFFICIENT SETS, by tap count, echo delay, phase and tap
  localparam int FREQUENCY [3][4][4][5] = '{
    '{
      '{'{50, 14, 0, 0, 0}, '{38, 26, 0, 0, 0}, '{24, 37, 3, 0, 0}, '{0, 0, 0, 0, 0}},
      '{'{54, 10, 0, 0, 0}, '{40, 24, 0, 0, 0}, '{24, 39, 1, 0, 0}, '{0, 0, 0, 0, 0}},
      '{'{59, 5, 0, 0, 0}, '{43, 22, -1, 0, 0}, '{22, 44, -2, 0, 0}, '{0, 0, 0, 0, 0}},
      '{'{64, 0, 0, 0, 0}, '{46, 19, -1, 0, 0}, '{19, 48, -3, 0, 0}, '{0, 0, 0, 0, 0}}
    },
    '{
      '{'{14, 36, 14, 0, 0}, '{5, 34, 24, 1, 0}, '{1, 24, 34, 5, 0}, '{0, 0, 0, 0, 0}},
      '{'{11, 43, 11, -1, 0}, '{1, 40, 25, -2, 0}, '{-2, 25, 40, 1, 0}, '{0, 0, 0, 0, 0}},
      '{'{6, 53, 6, -1, 0}, '{-3, 45, 25, -3, 0}, '{-3, 25, 45, -3, 0}, '{0, 0, 0, 0, 0}},
      '{'{0, 64, 0, 0, 0}, '{-6, 51, 22, -3, 0}, '{-3, 22, 51, -6, 0}, '{0, 0, 0, 0, 0}}
    },
    '{
      '{'{-1, 15, 36, 15, -1}, '{-1, 7, 32, 25, 1}, '{0, 1, 24, 32, 7}, '{0, 0, 0, 0, 0}},
      '{'{-2, 12, 44, 12, -2}, '{-1, 2, 39, 26, -2}, '{0, -2, 26, 38, 2}, '{0, 0, 0, 0, 0}},
      '{'{-2, 7, 54, 7, -2}, '{0, -4, 47, 26, -5}, '{0, -5, 26, 47, -4}, '{0, 0, 0, 0, 0}},
      '{'{0, 0, 64, 0, 0}, '{1, -8, 51, 24, -4}, '{0, -4, 24, 52, -8}, '{0, 0, 0, 0, 0}}
    }
  };

  // Position q + 2 - i sits at line entry 3i when carrier 3q is in cycle 12
  localparam int DEPTH = 3 * (FREQ_TAPS - 1) + 1;

  // CARRIER PIPELINE, cycles 4 to 12
  logic       pipe_valid [4:12];
  logic [1:0] pipe_phase [4:12];
  logic [1:0] pipe_echo [4:12];
  logic       pipe_successor [4:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 4; stage <= 12; stage++) begin
        pipe_valid[stage] <= 1'b0;
        pipe_phase[stage] <= 2'd0;
        pipe_echo[stage] <= 2'd0;
      end
      for (int stage = 4; stage <= 6; stage++) begin
        pipe_successor[stage] <= 1'b0;
      end
    end else begin
      pipe_valid[4] <= stage3_valid;
      pipe_phase[4] <= stage3_phase;
      pipe_echo[4] <= stage3_echo_delay;
      for (int stage = 5; stage <= 12; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage - 1];
        pipe_phase[stage] <= pipe_phase[stage - 1];
        pipe_echo[stage] <= pipe_echo[stage - 1];
      end
      pipe_successor[4] <= stage3_successor;
      pipe_successor[5] <= pipe_successor[4];
      pipe_successor[6] <= pipe_successor[5];
    end
  end

  // TIME-FILTERED LINE
  // One entry a cycle, so that a burst cut short and the next burst never
  // mix: the successor flag tells whether an entry continues the burst.
  logic [19:0] delayed_value [1:DEPTH-1];
  logic        delayed_successor [1:DEPTH-1];
  logic [19:0] line_value [DEPTH];
  logic        line_successor [DEPTH];

  always_comb begin
    line_value[0] = {filtered_i, filtered_q};
    line_successor[0] = pipe_successor[6];
    for (int entry = 1; entry < DEPTH; entry++) begin
      line_value[entry] = delayed_value[entry];
      line_successor[entry] = delayed_successor[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 1; entry < DEPTH; entry++) begin
        delayed_value[entry] <= 20'd0;
        delayed_successor[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 1; entry < DEPTH; entry++) begin
        delayed_value[entry] <= line_value[entry - 1];
        delayed_successor[entry] <= line_successor[entry - 1];
      end
    end
  end

  // CYCLE 12
  // Taps beyond the burst take its edge position. They are loaded at
  // phase 0 and held for the position's other two carriers.
  logic [19:0]       clamped [FREQ_TAPS];
  logic [19:0]       tap_value [FREQ_TAPS];
  logic signed [7:0] coefficient [FREQ_TAPS];
  logic              load_taps;

  assign load_taps = pipe_valid[12] & (pipe_phase[12] == 2'd0);

  for (genvar tap = 0; tap < FREQ_TAPS; tap++) begin : gen_clamp
    localparam int OFFSET = tap - (FREQ_TAPS - 3);
    if (OFFSET == 2) begin : gen_above2
      assign clamped[tap] = line_successor[3] ? (line_successor[0] ? line_value[0] : line_value[3]) : line_value[6];
    end else if (OFFSET == 1) begin : gen_above1
      assign clamped[tap] = line_successor[3] ? line_value[3] : line_value[6];
    end else if (OFFSET == 0) begin : gen_centre
      assign clamped[tap] = line_value[6];
    end else if (OFFSET == -1) begin : gen_below1
      assign clamped[tap] = line_successor[6] ? line_value[9] : line_value[6];
    end else begin : gen_below2
      assign clamped[tap] = line_successor[6] ? (line_successor[9] ? line_value[12] : line_value[9]) : line_value[6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < FREQ_TAPS; tap++) begin
        tap_value[tap] <= 20'd0;
        coefficient[tap] <= 8'sd0;
      end
    end else begin
      for (int tap = 0; tap < FREQ_TAPS; tap++) begin
        if (load_taps) begin
          tap_value[tap] <= clamped[tap];
        end
        coefficient[tap] <= 8'(FREQUENCY[FREQ_TAPS - 3][pipe_echo[12]][pipe_phase[12]][tap]);
      end
    end
  end

  // CYCLE 13
  // Partial products on the high and low bits of each tap, added in the
  // next cycle, because a full 10 by 8 product does not fit one cycle.
  logic signed [12:0] low_i [FREQ_TAPS];
  logic signed [12:0] low_q [FREQ_TAPS];
  logic signed [12:0] high_i [FREQ_TAPS];
  logic signed [12:0] high_q [FREQ_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < FREQ_TAPS; tap++) begin
        low_i[tap] <= 13'sd0;
        low_q[tap] <= 13'sd0;
        high_i[tap] <= 13'sd0;
        high_q[tap] <= 13'sd0;
      end
    end else begin
      for (int tap = 0; tap < FREQ_TAPS; tap++) begin
        low_i[tap] <= coefficient[tap] * signed'({1'b0, tap_value[tap][14:10]});
        low_q[tap] <= coefficient[tap] * signed'({1'b0, tap_value[tap][4:0]});
        high_i[tap] <= coefficient[tap] * signed'(tap_value[tap][19:15]);
        high_q[tap] <= coefficient[tap] * signed'(tap_value[tap][9:5]);
      end
    end
  end

  // CYCLE 14
  function automatic logic signed [14:0] accumulate(input logic signed [12:0] high [FREQ_TAPS], input logic signed [12:0] low [FREQ_TAPS]);
    logic signed [20:0] sum;
    sum = 21'sd32;
    for (int tap = 0; tap < FREQ_TAPS; tap++) begin
      sum = sum + 21'(high[tap]) * 21'sd32 + 21'(low[tap]);
    end
    accumulate = 15'(sum >>> 6);
  endfunction

  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= 15'sd0;
      rounded_q <= 15'sd0;
    end else begin
      rounded_i <= accumulate(high_i, low_i);
      rounded_q <= accumulate(high_q, low_q);
    end
  end

  // CYCLE 15
  // Saturation feeds the partition's output register, which keeps the ten
  // rows of the five-tap sum alone in cycle 14.
  function automatic logic signed [9:0] saturate(input logic signed [14:0] rounded);
    if (rounded > 15'sd511) begin
      saturate = 10'sd511;
    end else if (rounded < -15'sd512) begin
      saturate = -10'sd512;
    end else begin
      saturate = rounded[9:0];
    end
  endfunction

  assign estimate_i = saturate(rounded_i);
  assign estimate_q = saturate(rounded_q);

endmodule
