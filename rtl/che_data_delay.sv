// Delay of the received carrier and its valid to meet the estimate.
module che_data_delay (
  input  logic        clk,
  input  logic        rst_n,

  // carrier in cycle 1
  input  logic        stage1_valid,
  input  logic [23:0] stage1_data,

  // carrier in cycle 15
  output logic        stage15_valid,
  output logic [23:0] stage15_data
);

  logic        valid [2:15];
  logic [23:0] data [2:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 15; stage++) begin
        valid[stage] <= 1'b0;
        data[stage] <= 24'd0;
      end
    end else begin
      valid[2] <= stage1_valid;
      data[2] <= stage1_data;
      for (int stage = 3; stage <= 15; stage++) begin
        valid[stage] <= valid[stage - 1];
        data[stage] <= data[stage - 1];
      end
    end
  end

  assign stage15_valid = valid[15];
  assign stage15_data = data[15];

endmodule
