module write_queue_overfill_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic        read_request;
  logic [9:0]  read_address;
  logic        history_request;
  logic [9:0]  history_address;
  logic [53:0] history_data;
  logic        noise_request;
  logic [9:0]  noise_address;
  logic [9:0]  noise_data;
  wire         port_enable;
  wire         port_write;
  wire  [9:0]  port_address;
  wire  [63:0] port_write_data;
  wire  [63:0] port_write_mask;

  che_write_queue dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_request    (read_request),
    .read_address    (read_address),
    .history_request (history_request),
    .history_address (history_address),
    .history_data    (history_data),
    .noise_request   (noise_request),
    .noise_address   (noise_address),
    .noise_data      (noise_data),
    .port_enable     (port_enable),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_write_mask (port_write_mask)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Requests change at the falling edge, and every address differs, so only the queue depth
  // and the kind of the waiting entry can trip an assertion.
  task automatic request(bit read, bit history, bit noise, int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      read_request = read;
      read_address = read_address + 10'd1;
      history_request = history;
      history_address = 10'd200 + read_address;
      history_data = 54'({$urandom, $urandom});
      noise_request = noise;
      noise_address = 10'd400 + read_address;
      noise_data = 10'($urandom);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    read_request = 1'b0;
    read_address = 10'd0;
    history_request = 1'b0;
    history_address = 10'd0;
    history_data = 54'd0;
    noise_request = 1'b0;
    noise_address = 10'd0;
    noise_data = 10'd0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    request(0, 0, 0, 2);

    // OVERFILL
    // A read with both writes queues two entries, and the reads after it keep them there.
    request(1, 1, 1);
    request(1, 0, 0, 3);
    request(0, 0, 0, 4);

    // HISTORY WAITING
    request(1, 1, 0);
    request(0, 0, 0, 4);

    $display("overfill and a waiting history write driven");
    $finish;
  end

endmodule
