// Pilot history and noise store in three single-port banks.
module che_pilot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read of the carrier in cycle 0
  input  logic        read_enable,
  input  logic [1:0]  read_bank,
  input  logic [9:0]  read_address,

  // carrier in cycle 3
  input  logic [1:0]  stage3_bank,
  input  logic [9:0]  stage3_address,
  input  logic        stage3_pilot,
  input  logic [2:0]  stage3_history_valid,
  input  logic        stage3_noise_valid,
  input  logic [17:0] stage3_observation,

  // noise write
  input  logic        noise_enable,
  input  logic [1:0]  noise_bank,
  input  logic [9:0]  noise_address,
  input  logic [9:0]  noise_value,

  // stored fields of the carrier in cycle 4, invalid ones forced to zero
  output logic [17:0] history1,
  output logic [17:0] history2,
  output logic [17:0] history3,
  output logic [9:0]  stored_noise
);

  // READ DATA REGISTERS, placed next to each bank
  // A bank's read data register loads only in the cycle after the bank
  // took a read, because a bank is read at most once in nine cycles.
  logic [63:0] bank_data [3];
  logic [63:0] read_data [3];
  logic        port_enable [3];
  logic        port_write [3];
  logic [2:0]  read_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 3'd0;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        read_taken[bank] <= port_enable[bank] & ~port_write[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_read
    logic read_clk;

    che_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_taken[bank] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[bank] <= 64'd0;
      end else begin
        read_data[bank] <= bank_data[bank];
      end
    end
  end

  // STORED FIELDS
  // The bank mux has a cycle of its own, because the read data registers
  // sit beside banks that are far from the filters.
  logic [63:0] word;

  always_comb begin
    case (stage3_bank)
      2'd1:    word = read_data[1];
      2'd2:    word = read_data[2];
      default: word = read_data[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1 <= 18'd0;
      history2 <= 18'd0;
      history3 <= 18'd0;
      stored_noise <= 10'd0;
    end else begin
      history1 <= word[17:0] & {18{stage3_history_valid[0]}};
      history2 <= word[35:18] & {18{stage3_history_valid[1]}};
      history3 <= word[53:36] & {18{stage3_history_valid[2]}};
      stored_noise <= word[63:54] & {10{stage3_noise_valid}};
    end
  end

  // history word of a pilot, newest first, formed beside each bank
  logic [53:0] history_data [3];

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      history_data[bank][53:36] = read_data[bank][35:18] & {18{stage3_history_valid[1]}};
      history_data[bank][35:18] = read_data[bank][17:0] & {18{stage3_history_valid[0]}};
      history_data[bank][17:0] = stage3_observation;
    end
  end

  // BANKS
  logic [9:0]  port_address [3];
  logic [63:0] port_write_data [3];
  logic [63:0] port_write_mask [3];

  che_write_queue u_queue0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_request    (read_enable && read_bank == 2'd0),
    .read_address    (read_address),
    .history_request (stage3_pilot && stage3_bank == 2'd0),
    .history_address (stage3_address),
    .history_data    (history_data[0]),
    .noise_request   (noise_enable && noise_bank == 2'd0),
    .noise_address   (noise_address),
    .noise_data      (noise_value),
    .port_enable     (port_enable[0]),
    .port_write      (port_write[0]),
    .port_address    (port_address[0]),
    .port_write_data (port_write_data[0]),
    .port_write_mask (port_write_mask[0])
  );

  che_write_queue u_queue1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_request    (read_enable && read_bank == 2'd1),
    .read_address    (read_address),
    .history_request (stage3_pilot && stage3_bank == 2'd1),
    .history_address (stage3_address),
    .history_data    (history_data[1]),
    .noise_request   (noise_enable && noise_bank == 2'd1),
    .noise_address   (noise_address),
    .noise_data      (noise_value),
    .port_enable     (port_enable[1]),
    .port_write      (port_write[1]),
    .port_address    (port_address[1]),
    .port_write_data (port_write_data[1]),
    .port_write_mask (port_write_mask[1])
  );

  che_write_queue u_queue2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_request    (read_enable && read_bank == 2'd2),
    .read_address    (read_address),
    .history_request (stage3_pilot && stage3_bank == 2'd2),
    .history_address (stage3_address),
    .history_data    (history_data[2]),
    .noise_request   (noise_enable && noise_bank == 2'd2),
    .noise_address   (noise_address),
    .noise_data      (noise_value),
    .port_enable     (port_enable[2]),
    .port_write      (port_write[2]),
    .port_address    (port_address[2]),
    .port_write_data (port_write_data[2]),
    .port_write_mask (port_write_mask[2])
  );

  che_sram_1024x64 u_bank0 (
    .clk        (clk),
    .enable     (port_enable[0]),
    .write      (port_write[0]),
    .address    (port_address[0]),
    .write_data (port_write_data[0]),
    .write_mask (port_write_mask[0]),
    .read_data  (bank_data[0])
  );

  che_sram_1024x64 u_bank1 (
    .clk        (clk),
    .enable     (port_enable[1]),
    .write      (port_write[1]),
    .address    (port_address[1]),
    .write_data (port_write_data[1]),
    .write_mask (port_write_mask[1]),
    .read_data  (bank_data[1])
  );

  che_sram_1024x64 u_bank2 (
    .clk        (clk),
    .enable     (port_enable[2]),
    .write      (port_write[2]),
    .address    (port_address[2]),
    .write_data (port_write_data[2]),
    .write_mask (port_write_mask[2]),
    .read_data  (bank_data[2])
  );

endmodule
