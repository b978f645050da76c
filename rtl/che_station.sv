// Bus station: one register stage of a long bus in the top strip.
module che_station #(
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_bus,
  output logic [WIDTH-1:0] out_bus
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bus <= '0;
    end else begin
      out_bus <= in_bus;
    end
  end

endmodule
