// Baseline and current RTL side by side, compared port by port, under the name of che_top.
module che_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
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
  output logic [55:0] cmb_data,
  output logic        cmb_valid,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  parameter real SAMPLE_NS = 1.0;     // after each edge; below half the shortest clock period
  parameter int  MAX_REPORTS = 40;    // $error lines beyond each port's first mismatch

  // BASELINE COPY
  logic [11:0] base_scan_out;
  logic [55:0] base_cmb_data;
  logic        base_cmb_valid;
  logic        base_reg_ack;
  logic [15:0] base_reg_rdata;

  base_che_top u_base (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (base_scan_out),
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
    .cmb_data         (base_cmb_data),
    .cmb_valid        (base_cmb_valid),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (base_reg_ack),
    .reg_rdata        (base_reg_rdata)
  );

  // CURRENT COPY, which drives the ports
  new_che_top u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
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
    .cmb_data         (cmb_data),
    .cmb_valid        (cmb_valid),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // COMPARISON
  localparam int PORTS = 5 + 4 * 17;

  int unsigned cycle;                 // rising edges of clk since time 0
  int unsigned samples;               // samples compared (two per cycle in mode func)
  int unsigned skipped;               // samples skipped outside mode func
  int unsigned mismatches;            // port samples that differ
  int unsigned reports;
  int          first_cycle = -1;
  string       first_port = "";
  bit          port_seen [PORTS];     // the port has differed already
  int unsigned port_count [PORTS];
  string       port_name [PORTS];

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void differ(int id, string name, string phase, string new_value, string base_value);
    mismatches++;
    port_count[id]++;
    port_name[id] = name;
    if (first_cycle < 0) begin
      first_cycle = cycle;
      first_port = name;
    end
    if (!port_seen[id] || reports < MAX_REPORTS) begin
      reports++;
      $error("LOCKSTEP mismatch: port %s, cycle %0d (%s), new %s, base %s", name, cycle, phase, new_value, base_value);
    end
    port_seen[id] = 1'b1;
  endfunction

  `define LOCKSTEP_COMPARE(ID, NAME, NEW, BASE) \
    if ((NEW) !== (BASE)) differ(ID, NAME, phase, $sformatf("'h%h", NEW), $sformatf("'h%h", BASE));

  `define LOCKSTEP_BRANCH(B) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 0, `"u_branch``B``.clk`", u_new.u_branch``B``.clk, u_base.u_branch``B``.clk) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 1, `"u_branch``B``.rst_n`", u_new.u_branch``B``.rst_n, u_base.u_branch``B``.rst_n) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 2, `"u_branch``B``.in_valid`", u_new.u_branch``B``.in_valid, u_base.u_branch``B``.in_valid) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 3, `"u_branch``B``.in_data`", u_new.u_branch``B``.in_data, u_base.u_branch``B``.in_data) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 4, `"u_branch``B``.in_symbol_start`", u_new.u_branch``B``.in_symbol_start, u_base.u_branch``B``.in_symbol_start) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 5, `"u_branch``B``.in_mode`", u_new.u_branch``B``.in_mode, u_base.u_branch``B``.in_mode) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 6, `"u_branch``B``.in_restart`", u_new.u_branch``B``.in_restart, u_base.u_branch``B``.in_restart) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 7, `"u_branch``B``.in_pilot_sign`", u_new.u_branch``B``.in_pilot_sign, u_base.u_branch``B``.in_pilot_sign) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 8, `"u_branch``B``.in_pilot_phase`", u_new.u_branch``B``.in_pilot_phase, u_base.u_branch``B``.in_pilot_phase) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 9, `"u_branch``B``.in_time_filter`", u_new.u_branch``B``.in_time_filter, u_base.u_branch``B``.in_time_filter) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 10, `"u_branch``B``.in_echo_delay`", u_new.u_branch``B``.in_echo_delay, u_base.u_branch``B``.in_echo_delay) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 11, `"u_branch``B``.in_noise_shift`", u_new.u_branch``B``.in_noise_shift, u_base.u_branch``B``.in_noise_shift) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 12, `"u_branch``B``.out_valid`", u_new.u_branch``B``.out_valid, u_base.u_branch``B``.out_valid) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 13, `"u_branch``B``.out_data`", u_new.u_branch``B``.out_data, u_base.u_branch``B``.out_data) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 14, `"u_branch``B``.scan_en`", u_new.u_branch``B``.scan_en, u_base.u_branch``B``.scan_en) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 15, `"u_branch``B``.scan_in`", u_new.u_branch``B``.scan_in, u_base.u_branch``B``.scan_in) \
    `LOCKSTEP_COMPARE(5 + 17 * B + 16, `"u_branch``B``.scan_out`", u_new.u_branch``B``.scan_out, u_base.u_branch``B``.scan_out)

  // Four states from time 0, without a mask, so an X that a change adds or removes at a port
  // counts as a difference. Only mode func is compared.
  task automatic compare(string phase);
    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      skipped++;
      return;
    end
    samples++;
    `LOCKSTEP_COMPARE(0, "scan_out", scan_out, base_scan_out)
    `LOCKSTEP_COMPARE(1, "cmb_data", cmb_data, base_cmb_data)
    `LOCKSTEP_COMPARE(2, "cmb_valid", cmb_valid, base_cmb_valid)
    `LOCKSTEP_COMPARE(3, "reg_ack", reg_ack, base_reg_ack)
    `LOCKSTEP_COMPARE(4, "reg_rdata", reg_rdata, base_reg_rdata)
    `LOCKSTEP_BRANCH(0)
    `LOCKSTEP_BRANCH(1)
    `LOCKSTEP_BRANCH(2)
    `LOCKSTEP_BRANCH(3)
  endtask

  always @(posedge clk) begin
    #(SAMPLE_NS);
    compare("after rise");
  end

  always @(negedge clk) begin
    #(SAMPLE_NS);
    compare("after fall");
  end

  `undef LOCKSTEP_BRANCH
  `undef LOCKSTEP_COMPARE

  // SUMMARY
  function automatic string summary();
    string ports = "";
    for (int id = 0; id < PORTS; id++)
      if (port_count[id] != 0) ports = {ports, $sformatf(" %s:%0d", port_name[id], port_count[id])};
    if (mismatches == 0 && samples != 0)
      return $sformatf("LOCKSTEP %0d samples in %0d cycles, %0d ports each, %0d skipped outside mode func, 0 mismatches PASS",
                       samples, cycle, PORTS, skipped);
    if (samples == 0) return "LOCKSTEP no sample compared FAIL";
    return $sformatf("LOCKSTEP %0d samples in %0d cycles, %0d mismatches, first %s at cycle %0d; by port:%s FAIL",
                     samples, cycle, mismatches, first_port, first_cycle, ports);
  endfunction

  final $display("%s", summary());
endmodule
