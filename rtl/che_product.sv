// Branch product stage: conj(H) * Y and |H|^2, scaled by the branch shift.
module che_product (
  input  logic               clk,
  input  logic               rst_n,

  // partition output bus
  input  logic               branch_valid,
  input  logic [47:0]        branch_data,     // data I 47:36, Q 35:24, estimate I 23:14, Q 13:4, shift 3:0

  // contribution to the combiner
  output logic               product_valid,
  output logic [3:0]         reliability,     // 15 - shift, 0 for no contribution
  output logic signed [22:0] numerator_i,
  output logic signed [22:0] numerator_q,
  output logic [19:0]        denominator
);

  localparam logic [3:0] ZERO_WEIGHT = 4'd15;

  logic signed [11:0] data_i;
  logic signed [11:0] data_q;
  logic signed [9:0]  estimate_i;
  logic signed [9:0]  estimate_q;

  assign data_i = branch_data[47:36];
  assign data_q = branch_data[35:24];
  assign estimate_i = branch_data[23:14];
  assign estimate_q = branch_data[13:4];

  // MULTIPLY
  logic signed [21:0] product_ii;
  logic signed [21:0] product_qq;
  logic signed [21:0] product_iq;
  logic signed [21:0] product_qi;
  logic [18:0]        square_i;
  logic [18:0]        square_q;
  logic               first_valid;
  logic [3:0]         first_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
      square_i <= '0;
      square_q <= '0;
      first_valid <= 1'b0;
      first_shift <= ZERO_WEIGHT;
    end else begin
      product_ii <= estimate_i * data_i;
      product_qq <= estimate_q * data_q;
      product_iq <= estimate_i * data_q;
      product_qi <= estimate_q * data_i;
      square_i <= estimate_i * estimate_i;
      square_q <= estimate_q * estimate_q;
      first_valid <= branch_valid;
      first_shift <= branch_data[3:0];
    end
  end

  // SUM AND SCALE
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic [19:0]        sum_power;
  logic               contributes;

  assign sum_i = 23'(product_ii) + 23'(product_qq);
  assign sum_q = 23'(product_iq) - 23'(product_qi);
  assign sum_power = 20'(square_i) + 20'(square_q);
  assign contributes = first_valid & (first_shift != ZERO_WEIGHT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      reliability <= '0;
      numerator_i <= '0;
      numerator_q <= '0;
      denominator <= '0;
    end else begin
      product_valid <= first_valid;
      if (contributes) begin
        reliability <= ZERO_WEIGHT - first_shift;
        numerator_i <= sum_i >>> first_shift;
        numerator_q <= sum_q >>> first_shift;
        denominator <= sum_power >> first_shift;
      end else begin
        reliability <= '0;
        numerator_i <= '0;
        numerator_q <= '0;
        denominator <= '0;
      end
    end
  end

endmodule
