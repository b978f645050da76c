// Port registers of one pilot buffer bank with its two-entry write queue.
module che_write_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // requests for the next cycle
  input  logic        read_request,
  input  logic [9:0]  read_address,
  input  logic        history_request,
  input  logic [9:0]  history_address,
  input  logic [53:0] history_data,
  input  logic        noise_request,
  input  logic [9:0]  noise_address,
  input  logic [9:0]  noise_data,

  // bank pins
  output logic        port_enable,
  output logic        port_write,
  output logic [9:0]  port_address,
  output logic [63:0] port_write_data,
  output logic [63:0] port_write_mask
);

  localparam logic [63:0] HISTORY_MASK = {10'd0, {54{1'b1}}};
  localparam logic [63:0] NOISE_MASK = {{10{1'b1}}, 54'd0};

  // QUEUE
  // A noise entry keeps its value in data bits 9:0. Those bits also drive
  // write data 63:54, so one data path serves both kinds under their masks.
  logic        entry_noise [2];
  logic [9:0]  entry_address [2];
  logic [53:0] entry_data [2];
  logic [1:0]  entry_count;

  // Queued writes and this cycle's writes in one list, oldest first. The
  // read only steers the last mux level, which keeps the read request path
  // from the input register short.
  logic        list_noise [4];
  logic [9:0]  list_address [4];
  logic [53:0] list_data [4];
  logic [2:0]  list_count;
  logic [2:0]  new_position;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      list_noise[index] = 1'b0;
      list_address[index] = 10'd0;
      list_data[index] = 54'd0;
    end
    for (int index = 0; index < 2; index++) begin
      if (entry_count > 2'(index)) begin
        list_noise[index] = entry_noise[index];
        list_address[index] = entry_address[index];
        list_data[index] = entry_data[index];
      end
    end
    new_position = {1'b0, entry_count};
    if (history_request) begin
      list_noise[new_position[1:0]] = 1'b0;
      list_address[new_position[1:0]] = history_address;
      list_data[new_position[1:0]] = history_data;
      new_position = new_position + 3'd1;
    end
    if (noise_request) begin
      list_noise[new_position[1:0]] = 1'b1;
      list_address[new_position[1:0]] = noise_address;
      list_data[new_position[1:0]] = {44'd0, noise_data};
      new_position = new_position + 3'd1;
    end
    list_count = new_position;
  end

  // PORT REGISTERS
  // reads win the port, then the oldest write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= 10'd0;
      port_write_data <= 64'd0;
      port_write_mask <= 64'd0;
    end else begin
      port_enable <= read_request | (list_count != 3'd0);
      port_write <= ~read_request;
      port_address <= read_request ? read_address : list_address[0];
      port_write_data <= {list_data[0][9:0], list_data[0]};
      port_write_mask <= list_noise[0] ? NOISE_MASK : HISTORY_MASK;
    end
  end

  // queue after this cycle
  logic [2:0] next_count;

  assign next_count = read_request ? list_count : list_count - {2'd0, list_count != 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
    end else begin
      entry_count <= next_count[1:0];
    end
  end

  // Entries are read only below entry_count, so their gate opens only
  // when a write is left waiting.
  logic entry_clk;

  che_clock_gate u_gate_entry (
    .clk       (clk),
    .enable    ((next_count != 3'd0) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        entry_noise[index] <= 1'b0;
        entry_address[index] <= 10'd0;
        entry_data[index] <= 54'd0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        entry_noise[index] <= read_request ? list_noise[index] : list_noise[index + 1];
        entry_address[index] <= read_request ? list_address[index] : list_address[index + 1];
        entry_data[index] <= read_request ? list_data[index] : list_data[index + 1];
      end
    end
  end

  // CHECKS
  // A read never meets a pending write to its own address: a position is
  // read again only in a later symbol, and an early end forces a restart.
  logic read_meets_write;

  assign read_meets_write = read_request & (
      (list_count > 3'd0 && list_address[0] == read_address)
    | (list_count > 3'd1 && list_address[1] == read_address)
    | (list_count > 3'd2 && list_address[2] == read_address)
    | (list_count > 3'd3 && list_address[3] == read_address)
    | (port_enable && port_write && port_address == read_address));

  assert property (@(posedge clk) disable iff (!rst_n) !read_meets_write);
  assert property (@(posedge clk) disable iff (!rst_n) next_count <= 3'd2);

  // one waiting entry at most, a noise write
  assert property (@(posedge clk) disable iff (!rst_n) entry_count <= 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n) entry_count == 2'd1 |-> entry_noise[0]);

endmodule
