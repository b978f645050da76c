// Pilot sign sequence and symbol phase counter shared by the branches.
module che_pilot_sign (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       symbol_start,   // west port register
  input  logic       load_phase,     // pending phase load
  input  logic [1:0] loaded_phase,
  output logic       pilot_sign,     // w_k of the carrier in the port register
  output logic [1:0] start_phase     // phase of a symbol start in the port register
);

  // SIGN SEQUENCE
  // Bit i holds w_(k+i) while carrier k sits in the port register.
  // A symbol start forces w_0 to 1 and loads w_1 to w_11.
  logic [10:0] sequence_bits;

  assign pilot_sign = symbol_start | sequence_bits[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_bits <= '1;
    end else if (symbol_start) begin
      sequence_bits <= {1'b0, 10'h3ff};
    end else begin
      sequence_bits <= {sequence_bits[0] ^ sequence_bits[2], sequence_bits[10:1]};
    end
  end

  // PHASE COUNTER
  logic [1:0] phase_count;

  assign start_phase = load_phase ? loaded_phase : phase_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count <= '0;
    end else if (symbol_start) begin
      phase_count <= start_phase + 2'd1;
    end
  end

endmodule
