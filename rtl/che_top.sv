// Four-branch pilot channel estimator and maximal-ratio combiner.
module che_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  // west edge, FFT streams
  input  logic [23:0] fft0_data,          // I 23:12, Q 11:0
  input  logic [23:0] fft1_data,
  input  logic [23:0] fft2_data,
  input  logic [23:0] fft3_data,
  input  logic        fft0_valid,
  input  logic        fft1_valid,
  input  logic        fft2_valid,
  input  logic        fft3_valid,
  input  logic        fft_symbol_start,
  input  logic        fft_mode,           // 1 for 8K

  // east edge, demapper
  output logic [55:0] cmb_data,           // numerator I 55:38, Q 37:20, denominator 19:6, reliability 5:0
  output logic        cmb_valid,

  // north edge, register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  localparam int IN_WIDTH = 37;
  localparam int OUT_WIDTH = 71;

  // RESET
  logic sync_rst_n;

  che_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // WEST PORT
  logic [3:0][23:0] port_data;
  logic [3:0]       port_valid;
  logic             port_symbol_start;
  logic             port_mode;

  che_input_port u_input_port (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .fft0_data        (fft0_data),
    .fft1_data        (fft1_data),
    .fft2_data        (fft2_data),
    .fft3_data        (fft3_data),
    .fft0_valid       (fft0_valid),
    .fft1_valid       (fft1_valid),
    .fft2_valid       (fft2_valid),
    .fft3_valid       (fft3_valid),
    .fft_symbol_start (fft_symbol_start),
    .fft_mode         (fft_mode),
    .data             (port_data),
    .valid            (port_valid),
    .symbol_start     (port_symbol_start),
    .mode             (port_mode)
  );

  // CLOCK GATES
  logic wake_enable;
  logic top_clk;
  logic [3:0] branch_clk;

  che_wake u_wake (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .valid        (port_valid),
    .symbol_start (port_symbol_start),
    .enable       (wake_enable)
  );

  che_clock_gate u_gate_top (
    .clk       (clk),
    .enable    (wake_enable),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

  che_clock_gate u_gate_branch0 (
    .clk       (clk),
    .enable    (wake_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk[0])
  );

  che_clock_gate u_gate_branch1 (
    .clk       (clk),
    .enable    (wake_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk[1])
  );

  che_clock_gate u_gate_branch2 (
    .clk       (clk),
    .enable    (wake_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk[2])
  );

  che_clock_gate u_gate_branch3 (
    .clk       (clk),
    .enable    (wake_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clk[3])
  );

  // REGISTER PORT
  logic [3:0] outside;
  logic [3:0] early_end;
  logic       disagree;
  logic       load_phase;
  logic [1:0] pilot_phase;
  logic [1:0] start_phase;
  logic       bus_mode;
  logic       bus_restart;
  logic [1:0] bus_phase;
  logic       bus_time_filter;
  logic [1:0] bus_echo_delay;
  logic [2:0] bus_noise_shift;
  logic [3:0] branch_enable;

  che_register_port u_register_port (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .symbol_start    (port_symbol_start),
    .mode            (port_mode),
    .start_phase     (start_phase),
    .load_phase      (load_phase),
    .pilot_phase     (pilot_phase),
    .outside         (outside),
    .early_end       (early_end),
    .disagree        (disagree),
    .branch_enable   (branch_enable),
    .bus_mode        (bus_mode),
    .bus_restart     (bus_restart),
    .bus_phase       (bus_phase),
    .bus_time_filter (bus_time_filter),
    .bus_echo_delay  (bus_echo_delay),
    .bus_noise_shift (bus_noise_shift)
  );

  // BRANCH ENABLE
  logic [3:0] product_enable;
  logic [3:0] combine_enable;

  che_enable_line u_enable_line (
    .clk            (top_clk),
    .rst_n          (sync_rst_n),
    .symbol_start   (port_symbol_start),
    .branch_enable  (branch_enable),
    .product_enable (product_enable),
    .combine_enable (combine_enable)
  );

  // BURST MONITORS
  che_burst_monitor u_burst_monitor0 (
    .clk          (top_clk),
    .rst_n        (sync_rst_n),
    .valid        (port_valid[0]),
    .symbol_start (port_symbol_start),
    .mode         (port_mode),
    .outside      (outside[0]),
    .early_end    (early_end[0])
  );

  che_burst_monitor u_burst_monitor1 (
    .clk          (top_clk),
    .rst_n        (sync_rst_n),
    .valid        (port_valid[1]),
    .symbol_start (port_symbol_start),
    .mode         (port_mode),
    .outside      (outside[1]),
    .early_end    (early_end[1])
  );

  che_burst_monitor u_burst_monitor2 (
    .clk          (top_clk),
    .rst_n        (sync_rst_n),
    .valid        (port_valid[2]),
    .symbol_start (port_symbol_start),
    .mode         (port_mode),
    .outside      (outside[2]),
    .early_end    (early_end[2])
  );

  che_burst_monitor u_burst_monitor3 (
    .clk          (top_clk),
    .rst_n        (sync_rst_n),
    .valid        (port_valid[3]),
    .symbol_start (port_symbol_start),
    .mode         (port_mode),
    .outside      (outside[3]),
    .early_end    (early_end[3])
  );

  // PILOT SIGN
  logic pilot_sign;

  che_pilot_sign u_pilot_sign (
    .clk          (top_clk),
    .rst_n        (sync_rst_n),
    .symbol_start (port_symbol_start),
    .load_phase   (load_phase),
    .loaded_phase (pilot_phase),
    .pilot_sign   (pilot_sign),
    .start_phase  (start_phase)
  );

  // IN BUSES
  // valid, data, symbol start, mode, restart, pilot sign, phase, time filter, echo delay, noise shift
  logic [11:0] symbol_fields;
  logic [3:0][IN_WIDTH-1:0] port_bus;

  assign symbol_fields = {port_symbol_start, bus_mode, bus_restart, pilot_sign, bus_phase,
                          bus_time_filter, bus_echo_delay, bus_noise_shift};

  assign port_bus[0] = {port_valid[0], port_data[0], symbol_fields};
  assign port_bus[1] = {port_valid[1], port_data[1], symbol_fields};
  assign port_bus[2] = {port_valid[2], port_data[2], symbol_fields};
  assign port_bus[3] = {port_valid[3], port_data[3], symbol_fields};

  logic [IN_WIDTH-1:0] in_bus1_0;
  logic [IN_WIDTH-1:0] in_bus2_0, in_bus2_1;
  logic [IN_WIDTH-1:0] in_bus3_0, in_bus3_1, in_bus3_2;

  che_station #(.WIDTH(IN_WIDTH)) u_in_station1_0 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (port_bus[1]),
    .out_bus (in_bus1_0)
  );

  che_station #(.WIDTH(IN_WIDTH)) u_in_station2_0 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (port_bus[2]),
    .out_bus (in_bus2_0)
  );

  che_station #(.WIDTH(IN_WIDTH)) u_in_station2_1 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (in_bus2_0),
    .out_bus (in_bus2_1)
  );

  che_station #(.WIDTH(IN_WIDTH)) u_in_station3_0 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (port_bus[3]),
    .out_bus (in_bus3_0)
  );

  che_station #(.WIDTH(IN_WIDTH)) u_in_station3_1 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (in_bus3_0),
    .out_bus (in_bus3_1)
  );

  che_station #(.WIDTH(IN_WIDTH)) u_in_station3_2 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (in_bus3_1),
    .out_bus (in_bus3_2)
  );

  // PARTITIONS
  logic [3:0][IN_WIDTH-1:0] branch_in;
  logic [3:0]              branch_valid;
  logic [3:0][47:0]        branch_data;

  assign branch_in[0] = port_bus[0];
  assign branch_in[1] = in_bus1_0;
  assign branch_in[2] = in_bus2_1;
  assign branch_in[3] = in_bus3_2;

  che_branch u_branch0 (
    .clk             (branch_clk[0]),
    .rst_n           (sync_rst_n),
    .in_valid        (branch_in[0][36]),
    .in_data         (branch_in[0][35:12]),
    .in_symbol_start (branch_in[0][11]),
    .in_mode         (branch_in[0][10]),
    .in_restart      (branch_in[0][9]),
    .in_pilot_sign   (branch_in[0][8]),
    .in_pilot_phase  (branch_in[0][7:6]),
    .in_time_filter  (branch_in[0][5]),
    .in_echo_delay   (branch_in[0][4:3]),
    .in_noise_shift  (branch_in[0][2:0]),
    .out_valid       (branch_valid[0]),
    .out_data        (branch_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  che_branch u_branch1 (
    .clk             (branch_clk[1]),
    .rst_n           (sync_rst_n),
    .in_valid        (branch_in[1][36]),
    .in_data         (branch_in[1][35:12]),
    .in_symbol_start (branch_in[1][11]),
    .in_mode         (branch_in[1][10]),
    .in_restart      (branch_in[1][9]),
    .in_pilot_sign   (branch_in[1][8]),
    .in_pilot_phase  (branch_in[1][7:6]),
    .in_time_filter  (branch_in[1][5]),
    .in_echo_delay   (branch_in[1][4:3]),
    .in_noise_shift  (branch_in[1][2:0]),
    .out_valid       (branch_valid[1]),
    .out_data        (branch_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  che_branch u_branch2 (
    .clk             (branch_clk[2]),
    .rst_n           (sync_rst_n),
    .in_valid        (branch_in[2][36]),
    .in_data         (branch_in[2][35:12]),
    .in_symbol_start (branch_in[2][11]),
    .in_mode         (branch_in[2][10]),
    .in_restart      (branch_in[2][9]),
    .in_pilot_sign   (branch_in[2][8]),
    .in_pilot_phase  (branch_in[2][7:6]),
    .in_time_filter  (branch_in[2][5]),
    .in_echo_delay   (branch_in[2][4:3]),
    .in_noise_shift  (branch_in[2][2:0]),
    .out_valid       (branch_valid[2]),
    .out_data        (branch_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  che_branch u_branch3 (
    .clk             (branch_clk[3]),
    .rst_n           (sync_rst_n),
    .in_valid        (branch_in[3][36]),
    .in_data         (branch_in[3][35:12]),
    .in_symbol_start (branch_in[3][11]),
    .in_mode         (branch_in[3][10]),
    .in_restart      (branch_in[3][9]),
    .in_pilot_sign   (branch_in[3][8]),
    .in_pilot_phase  (branch_in[3][7:6]),
    .in_time_filter  (branch_in[3][5]),
    .in_echo_delay   (branch_in[3][4:3]),
    .in_noise_shift  (branch_in[3][2:0]),
    .out_valid       (branch_valid[3]),
    .out_data        (branch_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[11:8] = 4'b0000;

  // PRODUCT STAGES
  // valid, reliability, numerator I, numerator Q, denominator
  logic [3:0][OUT_WIDTH-1:0] product_bus;

  che_product u_product0 (
    .clk           (top_clk),
    .rst_n         (sync_rst_n),
    .branch_valid  (branch_valid[0]),
    .branch_data   (branch_data[0]),
    .enable        (product_enable[0]),
    .product_valid (product_bus[0][70]),
    .reliability   (product_bus[0][69:66]),
    .numerator_i   (product_bus[0][65:43]),
    .numerator_q   (product_bus[0][42:20]),
    .denominator   (product_bus[0][19:0])
  );

  che_product u_product1 (
    .clk           (top_clk),
    .rst_n         (sync_rst_n),
    .branch_valid  (branch_valid[1]),
    .branch_data   (branch_data[1]),
    .enable        (product_enable[1]),
    .product_valid (product_bus[1][70]),
    .reliability   (product_bus[1][69:66]),
    .numerator_i   (product_bus[1][65:43]),
    .numerator_q   (product_bus[1][42:20]),
    .denominator   (product_bus[1][19:0])
  );

  che_product u_product2 (
    .clk           (top_clk),
    .rst_n         (sync_rst_n),
    .branch_valid  (branch_valid[2]),
    .branch_data   (branch_data[2]),
    .enable        (product_enable[2]),
    .product_valid (product_bus[2][70]),
    .reliability   (product_bus[2][69:66]),
    .numerator_i   (product_bus[2][65:43]),
    .numerator_q   (product_bus[2][42:20]),
    .denominator   (product_bus[2][19:0])
  );

  che_product u_product3 (
    .clk           (top_clk),
    .rst_n         (sync_rst_n),
    .branch_valid  (branch_valid[3]),
    .branch_data   (branch_data[3]),
    .enable        (product_enable[3]),
    .product_valid (product_bus[3][70]),
    .reliability   (product_bus[3][69:66]),
    .numerator_i   (product_bus[3][65:43]),
    .numerator_q   (product_bus[3][42:20]),
    .denominator   (product_bus[3][19:0])
  );

  // OUT BUSES
  logic [OUT_WIDTH-1:0] out_bus0_1, out_bus0_2, out_bus0_3;
  logic [OUT_WIDTH-1:0] out_bus1_2, out_bus1_3;
  logic [OUT_WIDTH-1:0] out_bus2_3;

  che_station #(.WIDTH(OUT_WIDTH)) u_out_station0_1 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (product_bus[0]),
    .out_bus (out_bus0_1)
  );

  che_station #(.WIDTH(OUT_WIDTH)) u_out_station0_2 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (out_bus0_1),
    .out_bus (out_bus0_2)
  );

  che_station #(.WIDTH(OUT_WIDTH)) u_out_station0_3 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (out_bus0_2),
    .out_bus (out_bus0_3)
  );

  che_station #(.WIDTH(OUT_WIDTH)) u_out_station1_2 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (product_bus[1]),
    .out_bus (out_bus1_2)
  );

  che_station #(.WIDTH(OUT_WIDTH)) u_out_station1_3 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (out_bus1_2),
    .out_bus (out_bus1_3)
  );

  che_station #(.WIDTH(OUT_WIDTH)) u_out_station2_3 (
    .clk     (top_clk),
    .rst_n   (sync_rst_n),
    .in_bus  (product_bus[2]),
    .out_bus (out_bus2_3)
  );

  // COMBINER
  logic [3:0][OUT_WIDTH-1:0] sum_bus;
  logic [3:0]              sum_valid;
  logic [3:0][3:0]         sum_reliability;
  logic [3:0][22:0]        sum_numerator_i;
  logic [3:0][22:0]        sum_numerator_q;
  logic [3:0][19:0]        sum_denominator;
  logic                    combined_valid;
  logic [55:0]             combined_data;

  assign sum_bus[0] = out_bus0_3;
  assign sum_bus[1] = out_bus1_3;
  assign sum_bus[2] = out_bus2_3;
  assign sum_bus[3] = product_bus[3];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sum_valid[b] = sum_bus[b][70];
      sum_reliability[b] = sum_bus[b][69:66];
      sum_numerator_i[b] = sum_bus[b][65:43];
      sum_numerator_q[b] = sum_bus[b][42:20];
      sum_denominator[b] = sum_bus[b][19:0];
    end
  end

  che_combiner u_combiner (
    .clk            (top_clk),
    .rst_n          (sync_rst_n),
    .product_valid  (sum_valid),
    .enable         (combine_enable),
    .reliability    (sum_reliability),
    .numerator_i    (sum_numerator_i),
    .numerator_q    (sum_numerator_q),
    .denominator    (sum_denominator),
    .combined_valid (combined_valid),
    .combined_data  (combined_data),
    .disagree       (disagree)
  );

  // EAST PORT
  che_output_port u_output_port (
    .clk            (top_clk),
    .rst_n          (sync_rst_n),
    .combined_valid (combined_valid),
    .combined_data  (combined_data),
    .cmb_valid      (cmb_valid),
    .cmb_data       (cmb_data)
  );
endmodule
