// Clock gate enable: open on port activity, close 32 cycles after the last.
module che_wake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] valid,          // west port registers
  input  logic       symbol_start,
  output logic       enable
);

  localparam int HOLD_CYCLES = 32;

  logic       active;
  logic [5:0] idle_count;

  assign active = |valid | symbol_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (active) begin
      idle_count <= 6'(HOLD_CYCLES);
    end else if (idle_count != '0) begin
      idle_count <= idle_count - 6'd1;
    end
  end

  // Combinational from the port registers, so the first gated
  // register behind the port gets the very next edge.
  assign enable = active | (idle_count != '0);

endmodule
