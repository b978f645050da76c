// East port register for the combined carrier.
module che_output_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        combined_valid,
  input  logic [55:0] combined_data,
  output logic        cmb_valid,
  output logic [55:0] cmb_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmb_valid <= 1'b0;
      cmb_data <= '0;
    end else begin
      cmb_valid <= combined_valid;
      cmb_data <= combined_data;
    end
  end

endmodule
