// Single-port 1024x64 pilot buffer bank with bit mask.
module che_sram_1024x64 (
  input  logic        clk,
  input  logic        enable,        // access this cycle
  input  logic        write,         // 1 write, 0 read
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,    // 1 writes the bit
  output logic [63:0] read_data      // valid after the edge that took the read
);

  // BIST port unused; A_DLY tied high as the datasheet recommends
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_BM        (write_mask),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
