// West port registers for the four FFT streams.
module che_input_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] fft0_data,
  input  logic [23:0] fft1_data,
  input  logic [23:0] fft2_data,
  input  logic [23:0] fft3_data,
  input  logic        fft0_valid,
  input  logic        fft1_valid,
  input  logic        fft2_valid,
  input  logic        fft3_valid,
  input  logic        fft_symbol_start,
  input  logic        fft_mode,

  output logic [3:0][23:0] data,
  output logic [3:0]  valid,
  output logic        symbol_start,
  output logic        mode
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data[0] <= '0;
      data[1] <= '0;
      data[2] <= '0;
      data[3] <= '0;
      valid <= '0;
      symbol_start <= 1'b0;
      mode <= 1'b0;
    end else begin
      data[0] <= fft0_data;
      data[1] <= fft1_data;
      data[2] <= fft2_data;
      data[3] <= fft3_data;
      valid <= {fft3_valid, fft2_valid, fft1_valid, fft0_valid};
      symbol_start <= fft_symbol_start;
      mode <= fft_mode;
    end
  end

endmodule
