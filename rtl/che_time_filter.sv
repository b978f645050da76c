// Time filter of a pilot position over this symbol's pilot and three stored ones.
module che_time_filter (
  input  logic              clk,
  input  logic              rst_n,

  // carrier in cycle 2
  input  logic              stage2_wiener,
  input  logic [1:0]        stage2_age,
  input  logic [1:0]        stage2_history_count,

  // carrier in cycle 3, I 17:9 and Q 8:0
  input  logic [17:0]       observation,
  input  logic [17:0]       history1,
  input  logic [17:0]       history2,
  input  logic [17:0]       history3,

  // carrier in cycle 5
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

  // CYCLE 2
  logic signed [7:0] coefficient [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        coefficient[tap] <= 8'sd0;
      end
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        if (stage2_wiener) begin
          coefficient[tap] <= 8'(WIENER[stage2_age][stage2_history_count][tap]);
        end else begin
          coefficient[tap] <= 8'(LINEAR[stage2_age][stage2_history_count][tap]);
        end
      end
    end
  end

  // CYCLE 3
  logic signed [8:0]  sample_i [4];
  logic signed [8:0]  sample_q [4];
  logic signed [16:0] product_i [4];
  logic signed [16:0] product_q [4];

  assign sample_i[0] = observation[17:9];
  assign sample_q[0] = observation[8:0];
  assign sample_i[1] = history1[17:9];
  assign sample_q[1] = history1[8:0];
  assign sample_i[2] = history2[17:9];
  assign sample_q[2] = history2[8:0];
  assign sample_i[3] = history3[17:9];
  assign sample_q[3] = history3[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        product_i[tap] <= 17'sd0;
        product_q[tap] <= 17'sd0;
      end
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        product_i[tap] <= coefficient[tap] * sample_i[tap];
        product_q[tap] <= coefficient[tap] * sample_q[tap];
      end
    end
  end

  // CYCLE 4
  function automatic logic signed [9:0] scale(input logic signed [16:0] products [4]);
    logic signed [19:0] sum;
    logic signed [13:0] rounded;
    sum = 20'sd32;
    for (int tap = 0; tap < 4; tap++) begin
      sum = sum + 20'(products[tap]);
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
      filtered_i <= scale(product_i);
      filtered_q <= scale(product_q);
    end
  end

endmodule
