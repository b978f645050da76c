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

  // Formed from the port registers in the same cycle, so the first gated
  // register behind the port gets the very next edge. The gates also open
  // during reset, because a simulation from a random state can start with
  // the reset already low, and a gated register then takes it only on a
  // clock edge.
  assign enable = active | (idle_count != '0) | ~rst_n;

endmodule
