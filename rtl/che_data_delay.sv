// Delay of the received carrier and its valid to meet the estimate.
module che_data_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // carrier in cycle 1
  input  logic        stage1_valid,
  input  logic [23:0] stage1_data,

  // carrier in cycle 15
  output logic        stage15_valid,
  output logic [23:0] stage15_data
);

  // VALID LINE
  logic valid [2:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 15; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[2] <= stage1_valid;
      for (int stage = 3; stage <= 15; stage++) begin
        valid[stage] <= valid[stage - 1];
      end
    end
  end

  assign stage15_valid = valid[15];

  // DATA BUFFER
  // An addressed buffer of 13 words and an output register in place of a
  // 14-stage shift register. Each edge writes one word and reads the word
  // written 13 edges before, so only one word is clocked and the delay
  // stays exactly 14 cycles.
  localparam int WORDS = 13;

  logic [3:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end else if (slot == 4'(WORDS - 1)) begin
      slot <= 4'd0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // Each word has a clock gate of its own. The reset opens every gate, so
  // a word also clears when the reset is already low at the first edge.
  logic [23:0] word_data [WORDS];

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic word_clk;

    che_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot == 4'(word) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_data[word] <= 24'd0;
      end else begin
        word_data[word] <= stage1_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage15_data <= 24'd0;
    end else begin
      stage15_data <= word_data[slot];
    end
  end

endmodule
