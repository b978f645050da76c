// Burst tracking of one branch at the west port, for the status flags.
module che_burst_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,          // west port registers
  input  logic symbol_start,
  input  logic mode,           // 1 for 8K
  output logic outside,        // valid carrier with no burst open
  output logic early_end       // open burst cut short
);

  localparam logic [12:0] LAST_2K = 13'd1704;
  localparam logic [12:0] LAST_8K = 13'd6816;

  logic        open;
  logic [12:0] remaining;      // carriers still to come in the open burst

  assign outside = valid & ~symbol_start & ~open;
  assign early_end = open & (symbol_start | ~valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      remaining <= '0;
    end else if (symbol_start) begin
      open <= valid;
      remaining <= mode ? LAST_8K : LAST_2K;
    end else if (open) begin
      open <= valid & (remaining != 13'd1);
      remaining <= remaining - 13'd1;
    end
  end

endmodule
