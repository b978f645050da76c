// Port registers of one pilot buffer bank with its two-entry write queue.
module che_write_queue (
  input  logic        clk,
  input  logic        rst_n,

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

  logic        queue_busy;
  logic        issue_queue;
  logic        issue_history;
  logic        issue_noise;
  logic        hold_history;
  logic        hold_noise;
  logic        selected_noise;
  logic [9:0]  selected_address;
  logic [53:0] selected_data;

  // reads win the port, then the oldest write
  always_comb begin
    queue_busy = entry_count != 2'd0;
    issue_queue = ~read_request & queue_busy;
    issue_history = ~read_request & ~queue_busy & history_request;
    issue_noise = ~read_request & ~queue_busy & ~history_request & noise_request;
    hold_history = history_request & ~issue_history;
    hold_noise = noise_request & ~issue_noise;
    if (queue_busy) begin
      selected_noise = entry_noise[0];
      selected_address = entry_address[0];
      selected_data = entry_data[0];
    end else if (history_request) begin
      selected_noise = 1'b0;
      selected_address = history_address;
      selected_data = history_data;
    end else begin
      selected_noise = 1'b1;
      selected_address = noise_address;
      selected_data = {44'd0, noise_data};
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= 10'd0;
      port_write_data <= 64'd0;
      port_write_mask <= 64'd0;
    end else begin
      port_enable <= read_request | queue_busy | history_request | noise_request;
      port_write <= ~read_request;
      port_address <= read_request ? read_address : selected_address;
      port_write_data <= {selected_data[9:0], selected_data};
      port_write_mask <= selected_noise ? NOISE_MASK : HISTORY_MASK;
    end
  end

  // queue after this cycle
  logic        next_noise [4];
  logic [9:0]  next_address [4];
  logic [53:0] next_data [4];
  logic [1:0]  kept_count;
  logic [2:0]  next_count;

  always_comb begin
    kept_count = entry_count - {1'b0, issue_queue};
    next_noise[0] = issue_queue ? entry_noise[1] : entry_noise[0];
    next_address[0] = issue_queue ? entry_address[1] : entry_address[0];
    next_data[0] = issue_queue ? entry_data[1] : entry_data[0];
    next_noise[1] = entry_noise[1];
    next_address[1] = entry_address[1];
    next_data[1] = entry_data[1];
    for (int index = 2; index < 4; index++) begin
      next_noise[index] = 1'b0;
      next_address[index] = 10'd0;
      next_data[index] = 54'd0;
    end
    next_count = {1'b0, kept_count};
    if (hold_history) begin
      next_noise[next_count[1:0]] = 1'b0;
      next_address[next_count[1:0]] = history_address;
      next_data[next_count[1:0]] = history_data;
      next_count = next_count + 3'd1;
    end
    if (hold_noise) begin
      next_noise[next_count[1:0]] = 1'b1;
      next_address[next_count[1:0]] = noise_address;
      next_data[next_count[1:0]] = {44'd0, noise_data};
      next_count = next_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      for (int index = 0; index < 2; index++) begin
        entry_noise[index] <= 1'b0;
        entry_address[index] <= 10'd0;
        entry_data[index] <= 54'd0;
      end
    end else begin
      entry_count <= next_count[1:0];
      for (int index = 0; index < 2; index++) begin
        entry_noise[index] <= next_noise[index];
        entry_address[index] <= next_address[index];
        entry_data[index] <= next_data[index];
      end
    end
  end

  // CHECKS
  // A read never meets a pending write to its own address: a position is
  // read again only in a later symbol, and an early end forces a restart.
  logic read_meets_write;

  assign read_meets_write = read_request & (
      (entry_count > 2'd0 && entry_address[0] == read_address)
    | (entry_count > 2'd1 && entry_address[1] == read_address)
    | (port_enable && port_write && port_address == read_address)
    | (history_request && history_address == read_address)
    | (noise_request && noise_address == read_address));

  assert property (@(posedge clk) disable iff (!rst_n) !read_meets_write);
  assert property (@(posedge clk) disable iff (!rst_n) next_count <= 3'd2);

endmodule
