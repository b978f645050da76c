diff --git a/designs/che_top_eco.json b/designs/che_top_eco.json
new file mode 100644
index 0000000..bdc5d26
--- /dev/null
+++ b/designs/che_top_eco.json
@@ -0,0 +1,87 @@
+{
+  "top": "che_top",
+  "files": [
+    "build/che_top_eco/src/rtl/che_sram_1024x64.sv",
+    "build/che_top_eco/src/rtl/che_write_queue.sv",
+    "build/che_top_eco/src/rtl/che_pilot_extract.sv",
+    "build/che_top_eco/src/rtl/che_pilot_buffer.sv",
+    "build/che_top_eco/src/rtl/che_time_filter.sv",
+    "build/che_top_eco/src/rtl/che_freq_interp.sv",
+    "build/che_top_eco/src/rtl/che_noise_tracker.sv",
+    "build/che_top_eco/src/rtl/che_weight.sv",
+    "build/che_top_eco/src/rtl/che_data_delay.sv",
+    "build/che_top_eco/src/rtl/che_branch.sv",
+    "build/che_top_eco/src/rtl/che_reset_sync.sv",
+    "build/che_top_eco/src/rtl/che_clock_gate.sv",
+    "build/che_top_eco/src/rtl/che_input_port.sv",
+    "build/che_top_eco/src/rtl/che_wake.sv",
+    "build/che_top_eco/src/rtl/che_pilot_sign.sv",
+    "build/che_top_eco/src/rtl/che_burst_monitor.sv",
+    "build/che_top_eco/src/rtl/che_register_port.sv",
+    "build/che_top_eco/src/rtl/che_station.sv",
+    "build/che_top_eco/src/rtl/che_product.sv",
+    "build/che_top_eco/src/rtl/che_combiner.sv",
+    "build/che_top_eco/src/rtl/che_output_port.sv",
+    "build/che_top_eco/src/rtl/che_enable_line.sv",
+    "build/che_top_eco/src/rtl/che_top.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 10,
+      "target_ns": 10
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "bench": {
+    "top": "che_tb",
+    "files": [
+      "build/che_top_eco/src/model/che_model_pkg.sv",
+      "build/che_top_eco/src/tb/che_tb.sv"
+    ],
+    "inc": [],
+    "data": [],
+    "seconds": 40,
+    "plusargs": [
+      "+test=workload +seed=1",
+      "+test=latency +seed=2",
+      "+test=gaps +seed=3",
+      "+test=mode +seed=4",
+      "+test=restart +seed=5",
+      "+test=early +seed=6",
+      "+test=late +seed=7",
+      "+test=outside +seed=8",
+      "+test=registers +seed=9",
+      "+test=reset +seed=10",
+      "+test=noise +seed=11"
+    ],
+    "timescale": "1ns/1ps"
+  },
+  "spec": "doc/plan.rst",
+  "model": "build/che_top_eco/src/model/che_model_pkg.sv",
+  "macros": [
+    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
+    "che_branch"
+  ],
+  "platform": "ihp-sg13g2",
+  "flow": {
+    "config": "Makefile",
+    "sdc": [
+      "constraints/che_top.func.sdc",
+      "constraints/che_top.ports.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_symbol_cycles",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff --git a/rtl/che_combiner.sv b/rtl/che_combiner.sv
index e49493a..6fb9de6 100644
--- a/rtl/che_combiner.sv
+++ b/rtl/che_combiner.sv
@@ -4,6 +4,7 @@ module che_combiner (
   input  logic               rst_n,
 
   input  logic [3:0]         product_valid,
+  input  logic [3:0]         enable,          // branches enabled for the carrier's symbol
   input  logic [3:0][3:0]    reliability,
   input  logic [3:0][22:0]   numerator_i,
   input  logic [3:0][22:0]   numerator_q,
@@ -11,7 +12,7 @@ module che_combiner (
 
   output logic               combined_valid,
   output logic [55:0]        combined_data,   // numerator I 55:38, Q 37:20, denominator 19:6, reliability 5:0
-  output logic               disagree         // some but not all branches valid
+  output logic               disagree         // some but not all enabled branches valid
 );
 
   // FOUR-WAY SUM
@@ -48,7 +49,7 @@ module che_combiner (
     end else begin
       combined_valid <= |product_valid;
       combined_data <= {sum_i[24:7], sum_q[24:7], scaled_power, sum_reliability};
-      disagree <= |product_valid & ~&product_valid;
+      disagree <= |(product_valid & enable) & ~&(product_valid | ~enable);
     end
   end
 
diff --git a/rtl/che_enable_line.sv b/rtl/che_enable_line.sv
new file mode 100644
index 0000000..33c2457
--- /dev/null
+++ b/rtl/che_enable_line.sv
@@ -0,0 +1,50 @@
+// Branch enable of each symbol, delayed to meet that symbol's carriers.
+module che_enable_line (
+  input  logic       clk,
+  input  logic       rst_n,
+
+  input  logic       symbol_start,     // west port register
+  input  logic [3:0] branch_enable,
+
+  output logic [3:0] product_enable,   // branch b at its product stage input
+  output logic [3:0] combine_enable    // all branches at the combiner input
+);
+
+  // A carrier leaves the partition 17 cycles after the west port, plus the in-bus stations
+  // ahead of it (branch b has b of them), and meets the combiner 22 cycles after the port.
+  localparam int PRODUCT_DELAY = 17;
+  localparam int COMBINE_DELAY = 22;
+
+  // ENABLE OF THE SYMBOL
+  logic [3:0] symbol_enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symbol_enable <= '0;
+    end else if (symbol_start) begin
+      symbol_enable <= branch_enable;
+    end
+  end
+
+  // DELAY LINE
+  // Stage k holds the enable of the carrier that was in the west port k + 2 cycles earlier.
+  logic [COMBINE_DELAY-2:0][3:0] line;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line <= '0;
+    end else begin
+      line <= {line[COMBINE_DELAY-3:0], symbol_enable};
+    end
+  end
+
+  // TAPS
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      product_enable[b] = line[PRODUCT_DELAY + b - 2][b];
+    end
+  end
+
+  assign combine_enable = line[COMBINE_DELAY - 2];
+
+endmodule
diff --git a/rtl/che_product.sv b/rtl/che_product.sv
index cfa0649..f2f68d2 100644
--- a/rtl/che_product.sv
+++ b/rtl/che_product.sv
@@ -6,6 +6,7 @@ module che_product (
   // partition output bus
   input  logic               branch_valid,
   input  logic [47:0]        branch_data,     // data I 47:36, Q 35:24, estimate I 23:14, Q 13:4, shift 3:0
+  input  logic               enable,          // branch enabled for the carrier's symbol
 
   // contribution to the combiner
   output logic               product_valid,
@@ -79,7 +80,7 @@ module che_product (
       square_i <= estimate_i * estimate_i;
       square_q <= estimate_q * estimate_q;
       first_valid <= branch_valid;
-      first_shift <= branch_data[3:0];
+      first_shift <= enable ? branch_data[3:0] : ZERO_WEIGHT;
     end
   end
 
diff --git a/rtl/che_register_port.sv b/rtl/che_register_port.sv
index e78670d..4620da7 100644
--- a/rtl/che_register_port.sv
+++ b/rtl/che_register_port.sv
@@ -23,6 +23,9 @@ module che_register_port (
   input  logic [3:0]  early_end,
   input  logic        disagree,
 
+  // branch enable, taken at each symbol start
+  output logic [3:0]  branch_enable,
+
   // settings of the symbol, for the in buses
   output logic        bus_mode,
   output logic        bus_restart,
@@ -38,9 +41,11 @@ module che_register_port (
   localparam logic [7:0] ADDRESS_COMMAND = 8'h03;
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
   localparam logic [7:0] ADDRESS_SYMBOL = 8'h05;
+  localparam logic [7:0] ADDRESS_BRANCH_ENABLE = 8'h06;
 
   localparam logic [15:0] ID_VALUE = 16'hc4e1;
   localparam logic [5:0] CONFIG_RESET = 6'h23;
+  localparam logic [3:0] BRANCH_ENABLE_RESET = 4'hf;
 
   // PORT REGISTERS
   logic        request;
@@ -83,20 +88,26 @@ module che_register_port (
   logic       phase_write;
   logic       command_write;
   logic       status_write;
+  logic       enable_write;
 
   assign config_write = write_access & (address == ADDRESS_CONFIG);
   assign phase_write = write_access & (address == ADDRESS_PILOT_PHASE);
   assign command_write = write_access & (address == ADDRESS_COMMAND);
   assign status_write = write_access & (address == ADDRESS_STATUS);
+  assign enable_write = write_access & (address == ADDRESS_BRANCH_ENABLE);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_bits <= CONFIG_RESET;
       pilot_phase <= '0;
+      branch_enable <= BRANCH_ENABLE_RESET;
     end else begin
       if (config_write) begin
         config_bits <= write_data[5:0];
       end
+      if (enable_write) begin
+        branch_enable <= write_data[3:0];
+      end
       if (phase_write) begin
         pilot_phase <= write_data[1:0];
       end
@@ -153,6 +164,7 @@ module che_register_port (
       ADDRESS_COMMAND:     read_value = {14'd0, pending};
       ADDRESS_STATUS:      read_value = {7'd0, status};
       ADDRESS_SYMBOL:      read_value = {13'd0, symbol_mode, symbol_phase};
+      ADDRESS_BRANCH_ENABLE: read_value = {12'd0, branch_enable};
       default:             read_value = '0;
     endcase
   end
diff --git a/rtl/che_top.sv b/rtl/che_top.sv
index e549f05..69c28a6 100644
--- a/rtl/che_top.sv
+++ b/rtl/che_top.sv
@@ -131,6 +131,7 @@ module che_top (
   logic       bus_time_filter;
   logic [1:0] bus_echo_delay;
   logic [2:0] bus_noise_shift;
+  logic [3:0] branch_enable;
 
   che_register_port u_register_port (
     .clk             (clk),
@@ -149,6 +150,7 @@ module che_top (
     .outside         (outside),
     .early_end       (early_end),
     .disagree        (disagree),
+    .branch_enable   (branch_enable),
     .bus_mode        (bus_mode),
     .bus_restart     (bus_restart),
     .bus_phase       (bus_phase),
@@ -157,6 +159,19 @@ module che_top (
     .bus_noise_shift (bus_noise_shift)
   );
 
+  // BRANCH ENABLE
+  logic [3:0] product_enable;
+  logic [3:0] combine_enable;
+
+  che_enable_line u_enable_line (
+    .clk            (top_clk),
+    .rst_n          (sync_rst_n),
+    .symbol_start   (port_symbol_start),
+    .branch_enable  (branch_enable),
+    .product_enable (product_enable),
+    .combine_enable (combine_enable)
+  );
+
   // BURST MONITORS
   che_burst_monitor u_burst_monitor0 (
     .clk          (top_clk),
@@ -372,6 +387,7 @@ module che_top (
     .rst_n         (sync_rst_n),
     .branch_valid  (branch_valid[0]),
     .branch_data   (branch_data[0]),
+    .enable        (product_enable[0]),
     .product_valid (product_bus[0][70]),
     .reliability   (product_bus[0][69:66]),
     .numerator_i   (product_bus[0][65:43]),
@@ -384,6 +400,7 @@ module che_top (
     .rst_n         (sync_rst_n),
     .branch_valid  (branch_valid[1]),
     .branch_data   (branch_data[1]),
+    .enable        (product_enable[1]),
     .product_valid (product_bus[1][70]),
     .reliability   (product_bus[1][69:66]),
     .numerator_i   (product_bus[1][65:43]),
@@ -396,6 +413,7 @@ module che_top (
     .rst_n         (sync_rst_n),
     .branch_valid  (branch_valid[2]),
     .branch_data   (branch_data[2]),
+    .enable        (product_enable[2]),
     .product_valid (product_bus[2][70]),
     .reliability   (product_bus[2][69:66]),
     .numerator_i   (product_bus[2][65:43]),
@@ -408,6 +426,7 @@ module che_top (
     .rst_n         (sync_rst_n),
     .branch_valid  (branch_valid[3]),
     .branch_data   (branch_data[3]),
+    .enable        (product_enable[3]),
     .product_valid (product_bus[3][70]),
     .reliability   (product_bus[3][69:66]),
     .numerator_i   (product_bus[3][65:43]),
@@ -491,6 +510,7 @@ module che_top (
     .clk            (top_clk),
     .rst_n          (sync_rst_n),
     .product_valid  (sum_valid),
+    .enable         (combine_enable),
     .reliability    (sum_reliability),
     .numerator_i    (sum_numerator_i),
     .numerator_q    (sum_numerator_q),
