// Time filter of a pilot position over this symbol's pilot and three stored ones.
module che_time_filter (
  input  logic              clk,
  input  logic              rst_n,

  // carrier in cycle 3
  input  logic              stage3_wiener,
  input  logic [1:0]        stage3_age,
  input  logic [1:0]        stage3_history_count,

  // carrier in cycle 4, I 17:9 and Q 8:0
  input  logic [17:0]       observation,
  input  logic [17:0]       history1,
  input  logic [17:0]       history2,
  input  logic [17:0]       history3,

  // carrier in cycle 6
  output logic signed [9:0] filtered_i,
  output logic signed [9:0] filtered_q
);

  // COEFFICIENT SETS, by age, stored count and tap
  localparam int LINEAR [4][4][4] = '{
    '{'{64, 0, 0, 0}, '{64, 0, 0, 0}, '{64, 0, 0, 0}, '{64, 0, 0, 0}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 80, -16, 0}, '{0, 80, -16, 0}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 96, -32, 0}, '{0, 96, -32, 0}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 112, -48, 0}, '{0, 112, -48, 0}}
  };

  localparam int WIENER [4][4][4] = '{
    '{'{64, 0, 0, 0}, '{44, 20, 0, 0}, '{40, 18, 6, 0}, '{38, 16, 8, 2}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 72, -8, 0}, '{0, 70, -4, -2}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 80, -16, 0}, '{0, 78, -10, -4}},
    '{'{0, 0, 0, 0}, '{0, 64, 0, 0}, '{0, 88, -24, 0}, '{0, 86, -16, -6}}
  };

  // CYCLE 3
  logic signed [7:0] coefficient [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        coefficient[tap] <= 8'sd0;
      end
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        if (stage3_wiener) begin
          coefficient[tap] <= 8'(WIENER[stage3_age][stage3_history_count][tap]);
        end else begin
          coefficient[tap] <= 8'(LINEAR[stage3_age][stage3_history_count][tap]);
        end
      end
    end
  end

  // CYCLE 4
  // Each product is formed as two partial products on the high and low bits
  // of the sample, and the next cycle adds them with the other taps, because
  // a full 9 by 8 product does not fit one cycle.
  logic [17:0]        sample [4];
  logic signed [12:0] low_i [4];
  logic signed [12:0] low_q [4];
  logic signed [11:0] high_i [4];
  logic signed [11:0] high_q [4];

  assign sample[0] = observation;
  assign sample[1] = history1;
  assign sample[2] = history2;
  assign sample[3] = history3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        low_i[tap] <= 13'sd0;
        low_q[tap] <= 13'sd0;
        high_i[tap] <= 12'sd0;
        high_q[tap] <= 12'sd0;
      end
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        low_i[tap] <= coefficient[tap] * signed'({1'b0, sample[tap][13:9]});
        low_q[tap] <= coefficient[tap] * signed'({1'b0, sample[tap][4:0]});
        high_i[tap] <= coefficient[tap] * signed'(sample[tap][17:14]);
        high_q[tap] <= coefficient[tap] * signed'(sample[tap][8:5]);
      end
    end
  end

  // CYCLE 5
  function automatic logic signed [9:0] scale(input logic signed [11:0] high [4], input logic signed [12:0] low [4]);
    logic signed [19:0] sum;
    logic signed [13:0] rounded;
    sum = 20'sd32;
    for (int tap = 0; tap < 4; tap++) begin
      sum = sum + 20'(high[tap]) * 20'sd32 + 20'(low[tap]);
    end
    rounded = 14'(sum >>> 6);
    if (rounded > 14'sd511) begin
      scale = 10'sd511;
    end else if (rounded < -14'sd512) begin
      scale = -10'sd512;
    end else begin
      scale = rounded[9:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_i <= 10'sd0;
      filtered_q <= 10'sd0;
    end else begin
      filtered_i <= scale(high_i, low_i);
      filtered_q <= scale(high_q, low_q);
    end
  end

endmodule
