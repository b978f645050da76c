// Four-way sum of the branch contributions into the combined carrier.
module che_combiner (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         product_valid,
  input  logic [3:0]         enable,          // branches enabled for the carrier's symbol
  input  logic [3:0][3:0]    reliability,
  input  logic [3:0][22:0]   numerator_i,
  input  logic [3:0][22:0]   numerator_q,
  input  logic [3:0][19:0]   denominator,

  output logic               combined_valid,
  output logic [55:0]        combined_data,   // numerator I 55:38, Q 37:20, denominator 19:6, reliability 5:0
  output logic               disagree         // some but not all enabled branches valid
);

  // FOUR-WAY SUM
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic [21:0]        sum_power;
  logic [5:0]         sum_reliability;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    sum_power = '0;
    sum_reliability = '0;
    for (int b = 0; b < 4; b++) begin
      sum_i = sum_i + 25'(signed'(numerator_i[b]));
      sum_q = sum_q + 25'(signed'(numerator_q[b]));
      sum_power = sum_power + 22'(denominator[b]);
      sum_reliability = sum_reliability + 6'(reliability[b]);
    end
  end

  // SCALE
  // The numerator sums stay within 25 bits and the reliability sum within 60,
  // so only the denominator can reach its limit.
  logic [13:0] scaled_power;

  assign scaled_power = sum_power[21] ? 14'h3fff : sum_power[20:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
      combined_data <= '0;
      disagree <= 1'b0;
    end else begin
      combined_valid <= |product_valid;
      combined_data <= {sum_i[24:7], sum_q[24:7], scaled_power, sum_reliability};
      disagree <= |(product_valid & enable) & ~&(product_valid | ~enable);
    end
  end

endmodule
