diff --git a/designs/che_top_eco.json b/designs/che_top_eco.json
new file mode 100644
index 0000000..f874f6b
--- /dev/null
+++ b/designs/che_top_eco.json
@@ -0,0 +1,89 @@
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
+      "+test=noise +seed=11",
+      "+test=enable +seed=12",
+      "+test=count +seed=13"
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
diff --git a/model/che_model_pkg.sv b/model/che_model_pkg.sv
index 6062e8d..a3961f0 100644
--- a/model/che_model_pkg.sv
+++ b/model/che_model_pkg.sv
@@ -404,6 +404,7 @@ package che_model_pkg;
     logic [3:0] branch_enable;
     logic [2:0] symbol_reg;
     logic [2:0] symbol_next;
+    logic [1:0] symbol_count;
     bit symbol_update;
 
     // branch enable sampled at the last symbol start, and by input cycle
@@ -460,6 +461,7 @@ package che_model_pkg;
       branch_enable = BRANCH_ENABLE_RESET;
       symbol_enable = BRANCH_ENABLE_RESET;
       symbol_reg = 0;
+      symbol_count = 0;
       symbol_update = 0;
       status_value = 0;
       for (int i = 0; i < RING; i++) begin
@@ -505,7 +507,7 @@ package che_model_pkg;
         ADDR_PILOT_PHASE: rdata = {14'd0, phase_reg};
         ADDR_COMMAND: rdata = {14'd0, command};
         ADDR_STATUS: rdata = {7'd0, status_value};
-        ADDR_SYMBOL: rdata = {13'd0, symbol_reg};
+        ADDR_SYMBOL: rdata = {11'd0, symbol_count, symbol_reg};
         ADDR_BRANCH_ENABLE: rdata = {12'd0, branch_enable};
         default: rdata = 0;
       endcase
@@ -559,6 +561,7 @@ package che_model_pkg;
       // the previous symbol start updates SYMBOL and takes the pending commands
       if (symbol_update) begin
         symbol_reg = symbol_next;
+        symbol_count = symbol_count + 2'd1;
         command = command & ~command_taken;
         command_taken = 0;
         symbol_update = 0;
diff --git a/rtl/che_register_port.sv b/rtl/che_register_port.sv
index 4620da7..58f0d73 100644
--- a/rtl/che_register_port.sv
+++ b/rtl/che_register_port.sv
@@ -83,6 +83,7 @@ module che_register_port (
   logic [8:0] status;          // disagree 8, early end 7:4, outside 3:0
   logic [1:0] symbol_phase;
   logic       symbol_mode;
+  logic [1:0] symbol_count;    // symbol starts since reset, modulo 4
 
   logic       config_write;
   logic       phase_write;
@@ -143,6 +144,14 @@ module che_register_port (
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symbol_count <= '0;
+    end else if (symbol_start) begin
+      symbol_count <= symbol_count + 2'd1;
+    end
+  end
+
   // SYMBOL SETTINGS
   // The partitions take these only with a symbol start, so only the restart needs it here.
   assign load_phase = pending[1];
@@ -163,7 +172,7 @@ module che_register_port (
       ADDRESS_PILOT_PHASE: read_value = {14'd0, pilot_phase};
       ADDRESS_COMMAND:     read_value = {14'd0, pending};
       ADDRESS_STATUS:      read_value = {7'd0, status};
-      ADDRESS_SYMBOL:      read_value = {13'd0, symbol_mode, symbol_phase};
+      ADDRESS_SYMBOL:      read_value = {11'd0, symbol_count, symbol_mode, symbol_phase};
       ADDRESS_BRANCH_ENABLE: read_value = {12'd0, branch_enable};
       default:             read_value = '0;
     endcase
