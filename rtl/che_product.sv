// Branch product stage: conj(H) * Y and |H|^2, scaled by the branch shift.
module che_product (
  input  logic               clk,
  input  logic               rst_n,

  // partition output bus
  input  logic               branch_valid,
  input  logic [47:0]        branch_data,     // data I 47:36, Q 35:24, estimate I 23:14, Q 13:4, shift 3:0
  input  logic               enable,          // branch enabled for the carrier's symbol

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

  // PARTIAL PRODUCTS
  // Each product is split at bit 6 of the received value and added up in the next cycle, so that
  // the wire from the partition pin and the multiplier fit one cycle at the slow corner.
  logic signed [6:0]  data_i_low;
  logic signed [6:0]  data_q_low;
  logic signed [5:0]  data_i_high;
  logic signed [5:0]  data_q_high;

  assign data_i_low = {1'b0, data_i[5:0]};
  assign data_q_low = {1'b0, data_q[5:0]};
  assign data_i_high = data_i[11:6];
  assign data_q_high = data_q[11:6];

  logic signed [16:0] low_ii;
  logic signed [16:0] low_qq;
  logic signed [16:0] low_iq;
  logic signed [16:0] low_qi;
  logic signed [15:0] high_ii;
  logic signed [15:0] high_qq;
  logic signed [15:0] high_iq;
  logic signed [15:0] high_qi;
  logic [18:0]        square_i;
  logic [18:0]        square_q;
  logic               first_valid;
  logic [3:0]         first_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_ii <= '0;
      low_qq <= '0;
      low_iq <= '0;
      low_qi <= '0;
      high_ii <= '0;
      high_qq <= '0;
      high_iq <= '0;
      high_qi <= '0;
      square_i <= '0;
      square_q <= '0;
      first_valid <= 1'b0;
      first_shift <= ZERO_WEIGHT;
    end else begin
      low_ii <= estimate_i * data_i_low;
      low_qq <= estimate_q * data_q_low;
      low_iq <= estimate_i * data_q_low;
      low_qi <= estimate_q * data_i_low;
      high_ii <= estimate_i * data_i_high;
      high_qq <= estimate_q * data_q_high;
      high_iq <= estimate_i * data_q_high;
      high_qi <= estimate_q * data_i_high;
      square_i <= estimate_i * estimate_i;
      square_q <= estimate_q * estimate_q;
      first_valid <= branch_valid;
      first_shift <= enable ? branch_data[3:0] : ZERO_WEIGHT;
    end
  end

  // SUM AND SCALE
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic [19:0]        sum_power;
  logic               contributes;

  assign sum_i = (23'(high_ii) <<< 6) + 23'(low_ii) + (23'(high_qq) <<< 6) + 23'(low_qq);
  assign sum_q = (23'(high_iq) <<< 6) + 23'(low_iq) - (23'(high_qi) <<< 6) - 23'(low_qi);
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
