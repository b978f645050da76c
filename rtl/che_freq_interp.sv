// Polyphase interpolation of the channel estimate across frequency.
module che_freq_interp #(
  parameter int FREQ_TAPS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // carrier in cycle 3
  input  logic              stage3_valid,
  input  logic [1:0]        stage3_phase,
  input  logic              stage3_successor,
  input  logic [1:0]        stage3_echo_delay,

  // time-filtered value of the carrier in cycle 5
  input  logic signed [9:0] filtered_i,
  input  logic signed [9:0] filtered_q,

  // carrier in cycle 15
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

  // Position q + 2 - i sits at line entry 3i when carrier 3q is in cycle 11
  localparam int DEPTH = 3 * (FREQ_TAPS - 1) + 1;

  // CARRIER PIPELINE, cycles 4 to 11
  logic       pipe_valid [4:11];
  logic [1:0] pipe_phase [4:11];
  logic [1:0] pipe_echo [4:11];
  logic       pipe_successor [4:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 4; stage <= 11; stage++) begin
        pipe_valid[stage] <= 1'b0;
        pipe_phase[stage] <= 2'd0;
        pipe_echo[stage] <= 2'd0;
      end
      pipe_successor[4] <= 1'b0;
      pipe_successor[5] <= 1'b0;
    end else begin
      pipe_valid[4] <= stage3_valid;
      pipe_phase[4] <= stage3_phase;
      pipe_echo[4] <= stage3_echo_delay;
      for (int stage = 5; stage <= 11; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage - 1];
        pipe_phase[stage] <= pipe_phase[stage - 1];
        pipe_echo[stage] <= pipe_echo[stage - 1];
      end
      pipe_successor[4] <= stage3_successor;
      pipe_successor[5] <= pipe_successor[4];
    end
  end

  // TIME-FILTERED LINE
  // One entry a cycle, so that a burst cut short and the next burst never
  // mix: the successor flag tells whether an entry continues the burst.
  logic [19:0] line_value [DEPTH];
  logic        line_successor [DEPTH];

  assign line_value[0] = {filtered_i, filtered_q};
  assign line_successor[0] = pipe_successor[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 1; entry < DEPTH; entry++) begin
        line_value[entry] <= 20'd0;
        line_successor[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 1; entry < DEPTH; entry++) begin
        line_value[entry] <= line_value[entry - 1];
        line_successor[entry] <= line_successor[entry - 1];
      end
    end
  end

  // CYCLE 11
  // Taps beyond the burst take its edge position. They are loaded at
  // phase 0 and held for the position's other two carriers.
  logic [19:0]       clamped [FREQ_TAPS];
  logic [19:0]       tap_value [FREQ_TAPS];
  logic signed [7:0] coefficient [FREQ_TAPS];
  logic              load_taps;

  assign load_taps = pipe_valid[11] & (pipe_phase[11] == 2'd0);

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
        coefficient[tap] <= 8'(FREQUENCY[FREQ_TAPS - 3][pipe_echo[11]][pipe_phase[11]][tap]);
      end
    end
  end

  // CYCLE 12
  logic signed [17:0] product_i [FREQ_TAPS];
  logic signed [17:0] product_q [FREQ_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < FREQ_TAPS; tap++) begin
        product_i[tap] <= 18'sd0;
        product_q[tap] <= 18'sd0;
      end
    end else begin
      for (int tap = 0; tap < FREQ_TAPS; tap++) begin
        product_i[tap] <= coefficient[tap] * signed'(tap_value[tap][19:10]);
        product_q[tap] <= coefficient[tap] * signed'(tap_value[tap][9:0]);
      end
    end
  end

  // CYCLE 13
  function automatic logic signed [9:0] scale(input logic signed [17:0] products [FREQ_TAPS]);
    logic signed [20:0] sum;
    logic signed [14:0] rounded;
    sum = 21'sd32;
    for (int tap = 0; tap < FREQ_TAPS; tap++) begin
      sum = sum + 21'(products[tap]);
    end
    rounded = 15'(sum >>> 6);
    if (rounded > 15'sd511) begin
      scale = 10'sd511;
    end else if (rounded < -15'sd512) begin
      scale = -10'sd512;
    end else begin
      scale = rounded[9:0];
    end
  endfunction

  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 10'sd0;
      sum_q <= 10'sd0;
      estimate_i <= 10'sd0;
      estimate_q <= 10'sd0;
    end else begin
      sum_i <= scale(product_i);
      sum_q <= scale(product_q);
      estimate_i <= sum_i;
      estimate_q <= sum_q;
    end
  end

endmodule
