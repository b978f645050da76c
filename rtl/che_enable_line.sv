// Branch enable of each symbol, delayed to meet that symbol's carriers.
module che_enable_line (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       symbol_start,     // west port register
  input  logic [3:0] branch_enable,

  output logic [3:0] product_enable,   // branch b at its product stage input
  output logic [3:0] combine_enable    // all branches at the combiner input
);

  // A carrier leaves the partition 17 cycles after the west port, plus the in-bus stations
  // ahead of it (branch b has b of them), and meets the combiner 22 cycles after the port.
  localparam int PRODUCT_DELAY = 17;
  localparam int COMBINE_DELAY = 22;

  // ENABLE OF THE SYMBOL
  logic [3:0] symbol_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_enable <= '0;
    end else if (symbol_start) begin
      symbol_enable <= branch_enable;
    end
  end

  // DELAY LINE
  // Stage k holds the enable of the carrier that was in the west port k + 2 cycles earlier.
  logic [COMBINE_DELAY-2:0][3:0] line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[COMBINE_DELAY-3:0], symbol_enable};
    end
  end

  // TAPS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      product_enable[b] = line[PRODUCT_DELAY + b - 2][b];
    end
  end

  assign combine_enable = line[COMBINE_DELAY - 2];

endmodule
