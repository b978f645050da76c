// Register port: four-phase handshake, settings, commands and sticky status.
module che_register_port (
  input  logic        clk,
  input  logic        rst_n,

  // north edge
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // symbol start in the west port register
  input  logic        symbol_start,
  input  logic        mode,
  input  logic [1:0]  start_phase,
  output logic        load_phase,
  output logic [1:0]  pilot_phase,

  // status events
  input  logic [3:0]  outside,
  input  logic [3:0]  early_end,
  input  logic        disagree,

  // branch enable, taken at each symbol start
  output logic [3:0]  branch_enable,

  // settings of the symbol, for the in buses
  output logic        bus_mode,
  output logic        bus_restart,
  output logic [1:0]  bus_phase,
  output logic        bus_time_filter,
  output logic [1:0]  bus_echo_delay,
  output logic [2:0]  bus_noise_shift
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_PILOT_PHASE = 8'h02;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_SYMBOL = 8'h05;
  localparam logic [7:0] ADDRESS_BRANCH_ENABLE = 8'h06;

  localparam logic [15:0] ID_VALUE = 16'hc4e1;
  localparam logic [5:0] CONFIG_RESET = 6'h23;
  localparam logic [3:0] BRANCH_ENABLE_RESET = 4'hf;

  // PORT REGISTERS
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [8:0]  write_data;       // bits 15:9 select nothing

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= reg_req;
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata[8:0];
    end
  end

  // HANDSHAKE
  // One access in the first cycle of a request; reg_ack follows the request one edge later.
  logic access;
  logic write_access;
  logic read_access;

  assign access = request & ~reg_ack;
  assign write_access = access & write;
  assign read_access = access & ~write;

  // REGISTERS
  logic [5:0] config_bits;     // noise shift 5:3, echo delay 2:1, time filter 0
  logic [1:0] pending;         // load phase 1, restart 0
  logic [8:0] status;          // disagree 8, early end 7:4, outside 3:0
  logic [1:0] symbol_phase;
  logic       symbol_mode;
  logic [1:0] symbol_count;    // symbol starts since reset, modulo 4

  logic       config_write;
  logic       phase_write;
  logic       command_write;
  logic       status_write;
  logic       enable_write;

  assign config_write = write_access & (address == ADDRESS_CONFIG);
  assign phase_write = write_access & (address == ADDRESS_PILOT_PHASE);
  assign command_write = write_access & (address == ADDRESS_COMMAND);
  assign status_write = write_access & (address == ADDRESS_STATUS);
  assign enable_write = write_access & (address == ADDRESS_BRANCH_ENABLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_bits <= CONFIG_RESET;
      pilot_phase <= '0;
      branch_enable <= BRANCH_ENABLE_RESET;
    end else begin
      if (config_write) begin
        config_bits <= write_data[5:0];
      end
      if (enable_write) begin
        branch_enable <= write_data[3:0];
      end
      if (phase_write) begin
        pilot_phase <= write_data[1:0];
      end
    end
  end

  // A write on the edge that takes a command still pends for the next symbol start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & {2{~symbol_start}}) | ({2{command_write}} & write_data[1:0]);
    end
  end

  // Sticky flags; a set on the clearing edge wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~({9{status_write}} & write_data[8:0])) | {disagree, early_end, outside};
    end
  end

  // LAST SYMBOL START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_phase <= '0;
      symbol_mode <= 1'b0;
    end else if (symbol_start) begin
      symbol_phase <= start_phase;
      symbol_mode <= mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (symbol_start) begin
      symbol_count <= symbol_count + 2'd1;
    end
  end

  // SYMBOL SETTINGS
  // The partitions take these only with a symbol start, so only the restart needs it here.
  assign load_phase = pending[1];
  assign bus_restart = symbol_start & (pending[0] | pending[1]);
  assign bus_mode = mode;
  assign bus_phase = start_phase;
  assign bus_time_filter = config_bits[0];
  assign bus_echo_delay = config_bits[2:1];
  assign bus_noise_shift = config_bits[5:3];

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CONFIG:      read_value = {10'd0, config_bits};
      ADDRESS_PILOT_PHASE: read_value = {14'd0, pilot_phase};
      ADDRESS_COMMAND:     read_value = {14'd0, pending};
      ADDRESS_STATUS:      read_value = {7'd0, status};
      ADDRESS_SYMBOL:      read_value = {11'd0, symbol_count, symbol_mode, symbol_phase};
      ADDRESS_BRANCH_ENABLE: read_value = {12'd0, branch_enable};
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request;
      if (!request) begin
        reg_rdata <= '0;
      end else if (read_access) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
