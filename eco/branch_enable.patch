diff --git a/designs/che_top_eco.json b/designs/che_top_eco.json
new file mode 100644
index 0000000..9291305
--- /dev/null
+++ b/designs/che_top_eco.json
@@ -0,0 +1,88 @@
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
+      "+test=enable +seed=12"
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
index e8eead5..6062e8d 100644
--- a/model/che_model_pkg.sv
+++ b/model/che_model_pkg.sv
@@ -15,8 +15,10 @@ package che_model_pkg;
   localparam logic [7:0] ADDR_COMMAND = 8'h03;
   localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_SYMBOL = 8'h05;
+  localparam logic [7:0] ADDR_BRANCH_ENABLE = 8'h06;
   localparam logic [15:0] ID_VALUE = 16'hC4E1;
   localparam logic [5:0] CONFIG_RESET = 6'h23;
+  localparam logic [3:0] BRANCH_ENABLE_RESET = 4'hF;
 
   // STATUS BITS
   localparam int STATUS_OUTSIDE = 0;
@@ -399,10 +401,15 @@ package che_model_pkg;
     logic [1:0] phase_reg;
     logic [1:0] command;
     logic [1:0] command_taken;
+    logic [3:0] branch_enable;
     logic [2:0] symbol_reg;
     logic [2:0] symbol_next;
     bit symbol_update;
 
+    // branch enable sampled at the last symbol start, and by input cycle
+    logic [3:0] symbol_enable;
+    logic [3:0] enable_ring [RING];
+
     // status, and the flags that later edges set
     bit [8:0] status_value;
     bit [8:0] status_due [RING];
@@ -425,6 +432,7 @@ package che_model_pkg;
     int out_serial;
     int out_carrier;
     bit [3:0] out_branches;
+    logic [3:0] out_enable;
 
     function new();
       for (int k = 0; k < CARRIERS_8K; k++) begin
@@ -449,10 +457,15 @@ package che_model_pkg;
       phase_reg = 0;
       command = 0;
       command_taken = 0;
+      branch_enable = BRANCH_ENABLE_RESET;
+      symbol_enable = BRANCH_ENABLE_RESET;
       symbol_reg = 0;
       symbol_update = 0;
       status_value = 0;
-      for (int i = 0; i < RING; i++) status_due[i] = 0;
+      for (int i = 0; i < RING; i++) begin
+        status_due[i] = 0;
+        enable_ring[i] = BRANCH_ENABLE_RESET;
+      end
       request_sampled = 0;
       write_sampled = 0;
       address_sampled = 0;
@@ -463,6 +476,7 @@ package che_model_pkg;
       out_serial = -1;
       out_carrier = -1;
       out_branches = 0;
+      out_enable = BRANCH_ENABLE_RESET;
     endfunction
 
     // Phase that a symbol start at the next edge takes, unless a write acknowledged at that edge changes it.
@@ -492,6 +506,7 @@ package che_model_pkg;
         ADDR_COMMAND: rdata = {14'd0, command};
         ADDR_STATUS: rdata = {7'd0, status_value};
         ADDR_SYMBOL: rdata = {13'd0, symbol_reg};
+        ADDR_BRANCH_ENABLE: rdata = {12'd0, branch_enable};
         default: rdata = 0;
       endcase
     endfunction
@@ -502,6 +517,7 @@ package che_model_pkg;
         ADDR_PILOT_PHASE: phase_reg = data[1:0];
         ADDR_COMMAND: command = command | data[1:0];
         ADDR_STATUS: status_value = status_value & ~data[8:0];
+        ADDR_BRANCH_ENABLE: branch_enable = data[3:0];
         default: ;
       endcase
     endfunction
@@ -511,6 +527,7 @@ package che_model_pkg;
       che_outputs_t out;
       bit [3:0] taken;
       int count;
+      int enabled;
       int slot;
       edge_number++;
       out = '0;
@@ -566,6 +583,7 @@ package che_model_pkg;
         symbol_serial++;
         symbol_start_edge = edge_number;
         last_phase = symbol_phase;
+        symbol_enable = branch_enable;
         for (int b = 0; b < 4; b++) begin
           if (branch[b].symbol_start(restart, in.mode, int'(symbol_phase), config_reg[0], int'(config_reg[2:1]),
                                      int'(config_reg[5:3]), in.valid[b], edge_number, symbol_serial))
@@ -588,8 +606,16 @@ package che_model_pkg;
           status_event(STATUS_EARLY_END + b, 1);
         end
       end
-      count = taken[0] + taken[1] + taken[2] + taken[3];
-      if (count > 0 && count < 4) status_event(STATUS_DISAGREE, LATENCY);
+      enable_ring[edge_number % RING] = symbol_enable;
+
+      // DISAGREE over the branches enabled for this cycle's symbol
+      count = 0;
+      enabled = 0;
+      for (int b = 0; b < 4; b++) begin
+        count += taken[b] && symbol_enable[b];
+        enabled += symbol_enable[b];
+      end
+      if (count > 0 && count < enabled) status_event(STATUS_DISAGREE, LATENCY);
 
       // combined carrier of the cycle LATENCY edges back
       out_serial = -1;
@@ -601,6 +627,7 @@ package che_model_pkg;
         int sum_e = 0;
         int reliability = 0;
         slot = (edge_number - LATENCY) % RING;
+        out_enable = enable_ring[slot];
         for (int b = 0; b < 4; b++) begin
           if (branch[b].ring_valid[slot]) begin
             logic [47:0] word = branch[b].ring_word[slot];
@@ -613,7 +640,7 @@ package che_model_pkg;
             out_branches[b] = 1;
             out_serial = branch[b].ring_serial[slot];
             out_carrier = branch[b].ring_carrier[slot];
-            if (shift != 15) begin
+            if (shift != 15 && out_enable[b]) begin
               sum_a += floor_shift(h_i * y_i + h_q * y_q, shift);
               sum_b += floor_shift(h_i * y_q - h_q * y_i, shift);
               sum_e += floor_shift(h_i * h_i + h_q * h_q, shift);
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
diff --git a/tb/README.rst b/tb/README.rst
index 72b42f5..6f7e462 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -61,8 +61,15 @@ Runs
        filter from m = 8), then eight symbols whose pilots drive every estimate to -512-512j at shift 0, so that the
        denominator saturates
      - 35,956
+   * - ``enable``
+     - ``BRANCH_ENABLE`` read and written from reset, branch 2 disabled with its valid low for two symbols, each
+       branch disabled for one symbol at m >= 3 by writes acknowledged at, one edge before and one edge after the
+       edge that samples a symbol start, a symbol after the clock gates have closed, every branch disabled for
+       40 carriers, one-carrier bursts back to back (enable changed every fourth symbol) and four cycles apart
+       (changed every symbol), and a reset in mid-symbol
+     - 14,460
 
-All eleven runs take about 2.2 s in Verilator and 4.4 s in the four-state simulator. ``tb/che_tb.f`` lists the kit's
+All twelve runs take about 2.3 s in Verilator and 3.8 s in the four-state simulator. ``tb/che_tb.f`` lists the kit's
 SRAM model, the clock gate model in ``tb/models`` and the bench, and finds the RTL by module name in ``rtl/``. Every
 run also takes ``+seed=N`` and ``+period_ns=P``.
 
@@ -86,7 +93,7 @@ Limits of the checks
   is a noise write. Synthesis drops them, and the partition netlist is identical byte for byte with and without them,
   so in netlists the project's own gate-level check watches the same flip-flops with a monitor.
   ``tests/cases/write_queue_overfill_tb.sv`` drives the queue alone with a read and both writes in one cycle, and later
-  with a read and a history write, and each assertion fails there (``make queue-overfill``). The eleven runs pass with the assertions for seeds
+  with a read and a history write, and each assertion fails there (``make queue-overfill``). The twelve runs pass with the assertions for seeds
   1 to 20 in both simulators.
 - ``make queue-sweep`` patches a copy of the bench (``tests/cases/write_queue_sweep.patch``) with a monitor on all
   twelve queues and sweeps the symbol boundaries below, in both modes and at every pilot phase. Each boundary follows
@@ -107,5 +114,70 @@ Limits of the checks
 - A history write that also wrote the noise field would not be seen. The field counts as valid only after the noise
   update of the same pilot has overwritten it.
 - A partition clock gate that stays open changes no port, so only the idle-power measurement sees it.
+- Sign-off's draw of mutants for the release 1.1 copy keeps, beside the write-queue survivors, two more that no test
+  was written for. ``u_product3.numerator_i`` without its reset is still cleared during reset, because the clock gates
+  open while ``rst_n`` is low and the register loads 0 while ``first_valid`` is held at 0, so no port shows it after a
+  reset of two edges (reasoned, not proved). ``scan_en`` stuck at 1 on the clock gate of ``u_branch1`` holds that gate
+  open, which changes no port, as above.
 - Verilator starts the SRAM contents at zero, so words that no symbol has written are caught reaching an output only
   in the four-state simulator and in gate-level runs from random states.
+- ``BRANCH_ENABLE`` reaches ``cmb_data`` only through a branch with m >= 3. One-carrier bursts restart every branch,
+  so after the first of them only ``DISAGREE`` shows which enable met a symbol. Their valids agree with the
+  symbol's own enable and disagree with the enable of the symbol next to it, so an enable one cycle early or late
+  sets the flag.
+- The register port takes a write every fourth edge at most. Among symbol starts one cycle apart the enable
+  therefore changes at every fourth symbol, and the run changes it at every symbol only with starts four cycles
+  apart.
+- The model's enable for the cycles before the first symbol start after reset (0xF) has no outcome at the ports,
+  because every carrier in them is outside a burst.
+
+Breaks of the branch enable
+---------------------------
+
+Each break below was made in a copy of the patched RTL, or is the 1.0 RTL itself, and fails the ``enable`` run.
+The ``DISAGREE`` breaks show in a read of ``STATUS`` after the case, the others at the carrier. A break that moves
+only the combiner's enable changes only ``DISAGREE``, since the product stages zero the terms. The reset value 0
+also fails every run but ``latency``, and the 1.0 RTL fails ``registers`` too.
+
+.. list-table::
+   :header-rows: 1
+
+   * - break
+     - failing cases
+     - first message
+   * - 1.0 RTL, no ``BRANCH_ENABLE``
+     - every case
+     - edge 9 ``reg_rdata: expected 000f got 0000``
+   * - ``BRANCH_ENABLE`` reset to 0
+     - reset value, read after the reset
+     - edge 9 ``reg_rdata: expected 000f got 0000``
+   * - product-stage taps one cycle early
+     - branches disabled in turn, every branch disabled
+     - edge 6914 ``cmb_data`` (symbol 4 carrier 1704 enable 1110)
+   * - product-stage taps one cycle late
+     - branches disabled in turn, every branch disabled
+     - edge 5210 ``cmb_data`` (symbol 4 carrier 0 enable 1110)
+   * - branch 3's product-stage tap one cycle late
+     - branches disabled in turn, every branch disabled
+     - edge 8620 ``cmb_data`` (symbol 6 carrier 0 enable 0111)
+   * - combiner tap one cycle early
+     - branch 2 silent, one-carrier bursts
+     - edge 3581 ``reg_rdata: expected 0000 got 0100``
+   * - combiner tap one cycle late
+     - one-carrier bursts, spaced one-carrier bursts
+     - edge 13891 ``reg_rdata: expected 00f0 got 01f0``
+   * - ``DISAGREE`` judged over all branches
+     - branch 2 silent, both one-carrier cases
+     - edge 3581 ``reg_rdata: expected 0000 got 0100``
+   * - ``cmb_valid`` from enabled branches only
+     - every branch disabled, both one-carrier cases
+     - edge 13795 ``cmb_valid: expected 1 got 0``
+   * - register applied in every cycle, not held from the symbol start
+     - branch 2 silent, write one edge before, one-carrier bursts
+     - edge 3581 ``reg_rdata: expected 0000 got 0100``
+   * - register sampled one edge early
+     - branch 2 silent, write at the edge, both one-carrier cases
+     - edge 3581 ``reg_rdata: expected 0000 got 0100``
+   * - register sampled one edge late
+     - write one edge after, one-carrier bursts
+     - edge 10385 ``cmb_data`` (symbol 7 carrier 0 enable 1011)
diff --git a/tb/che_tb.sv b/tb/che_tb.sv
index 354b80f..c332708 100644
--- a/tb/che_tb.sv
+++ b/tb/che_tb.sv
@@ -206,12 +206,13 @@ module che_tb;
     if (!checking) return;
     checks++;
     if (cmb_valid !== expected.cmb_valid)
-      mismatch("cmb_valid", $sformatf("expected %b got %b (symbol %0d carrier %0d branches %b)", expected.cmb_valid,
-               cmb_valid, model.out_serial, model.out_carrier, model.out_branches));
+      mismatch("cmb_valid", $sformatf("expected %b got %b (symbol %0d carrier %0d branches %b enable %b)",
+               expected.cmb_valid, cmb_valid, model.out_serial, model.out_carrier, model.out_branches,
+               model.out_enable));
     else if (cmb_data !== expected.cmb_data)
-      mismatch("cmb_data", $sformatf("expected %s got %s (symbol %0d carrier %0d branches %b)",
+      mismatch("cmb_data", $sformatf("expected %s got %s (symbol %0d carrier %0d branches %b enable %b)",
                fields(expected.cmb_data), fields(cmb_data), model.out_serial, model.out_carrier,
-               model.out_branches));
+               model.out_branches, model.out_enable));
     if (reg_ack !== expected.reg_ack)
       mismatch("reg_ack", $sformatf("expected %b got %b", expected.reg_ack, reg_ack));
     if (reg_rdata !== expected.reg_rdata)
@@ -240,6 +241,7 @@ module che_tb;
   access_t current;
   int      processor_state;            // 0 idle, 1 request, 2 hold, 3 wait for reg_ack low
   int      hold_left;
+  bit      write_acked [int];          // edges at which reg_ack rose for a write
 
   function automatic void bus_junk();
     if (!junk) return;
@@ -258,6 +260,7 @@ module che_tb;
     case (processor_state)
       1: begin
         if (reg_ack === 1'b1) begin
+          if (current.write) write_acked[edge_count] = 1'b1;
           if (current.hold == 0) begin
             drop_request();
           end else begin
@@ -918,6 +921,174 @@ module che_tb;
     if (saturated == 0) mismatch("saturation", "no combined carrier reached the denominator limit");
   endtask
 
+  // ENABLE RUN
+  function automatic bit agrees(logic [3:0] valid, logic [3:0] enable);
+    return ((valid & enable) == 4'b0000) || ((valid & enable) == enable);
+  endfunction
+
+  // Valids for a one-carrier symbol that agree with its own enable and, where possible, not with the
+  // neighbouring symbol's, so that an enable taken one cycle early or late sets DISAGREE.
+  function automatic logic [3:0] one_carrier_valids(logic [3:0] enable, logic [3:0] neighbour);
+    logic [3:0] candidates [$];
+    for (int v = 1; v < 16; v++)
+      if (agrees(4'(v), enable) && !agrees(4'(v), neighbour)) candidates.push_back(4'(v));
+    if (candidates.size() == 0)
+      for (int v = 1; v < 16; v++)
+        if (agrees(4'(v), enable)) candidates.push_back(4'(v));
+    return candidates[$urandom % candidates.size()];
+  endfunction
+
+  function automatic lanes_t valid_lanes(logic [3:0] valid, int length);
+    lanes_t stop;
+    for (int b = 0; b < 4; b++) stop[b] = valid[b] ? length : 0;
+    return stop;
+  endfunction
+
+  // The model follows whatever edge a write lands on, so the planned enable of each symbol is checked
+  // against it to catch a write that missed its edge.
+  function automatic void expect_symbol_enable(logic [3:0] value);
+    if (model.symbol_enable !== value)
+      mismatch("enable_edge", $sformatf("symbol %0d took enable %h in the model, %h planned", model.symbol_serial,
+               model.symbol_enable, value));
+  endfunction
+
+  function automatic void expect_write_edge(int planned);
+    if (!write_acked.exists(planned))
+      mismatch("enable_edge", $sformatf("no write acknowledged at edge %0d", planned));
+  endfunction
+
+  function automatic void expect_disagree(string stage, bit value);
+    if (model.status_value[STATUS_DISAGREE] != value)
+      mismatch("disagree", $sformatf("model has DISAGREE at %b after %s", !value, stage));
+  endfunction
+
+  task automatic status_read_clear(string stage, bit disagree);
+    idle(30);
+    expect_disagree(stage, disagree);
+    read_register(ADDR_STATUS);
+    write_register(ADDR_STATUS, 16'h01FF);
+    wait_registers();
+  endtask
+
+  task automatic run_enable();
+    int start_edge;
+    logic [3:0] burst_enable [12] = '{4'h3, 4'hC, 4'h0, 4'h5, 4'hA, 4'h6, 4'h0, 4'h9, 4'hE, 4'h1, 4'h7, 4'hF};
+    logic [3:0] spaced_enable [16];
+    set_channel(0, 6.0, 30.0, 90.0, 200.0);
+    junk = 1'b1;
+
+    // reset value and read-back
+    read_register(ADDR_BRANCH_ENABLE);
+    write_register(ADDR_BRANCH_ENABLE, 16'hFFF0);
+    read_register(ADDR_BRANCH_ENABLE);
+    write_register(ADDR_BRANCH_ENABLE, 16'hA5A5, 1);
+    read_register(ADDR_BRANCH_ENABLE, 2);
+    for (int i = 0; i < 4; i++) begin
+      write_register(ADDR_BRANCH_ENABLE, 16'($urandom));
+      read_register(ADDR_BRANCH_ENABLE);
+    end
+    write_register(ADDR_BRANCH_ENABLE, 16'hFFFB);
+    read_register(ADDR_BRANCH_ENABLE);
+    wait_registers();
+
+    // branch 2 disabled and silent for two symbols, then enabled with bursts
+    $display("enable: branch 2 silent from edge %0d", edge_count + 1);
+    read_register(ADDR_BRANCH_ENABLE, 0, edge_count + 300);
+    symbol(0, CARRIERS_2K, lanes(0), '{CARRIERS_2K, CARRIERS_2K, 0, CARRIERS_2K});
+    write_register(ADDR_BRANCH_ENABLE, 16'h000F, 0, edge_count + 900);
+    symbol(0, CARRIERS_2K, lanes(0), '{CARRIERS_2K, CARRIERS_2K, 0, CARRIERS_2K});
+    expect_symbol_enable(4'hB);
+    read_register(ADDR_STATUS, 0, edge_count + 100);
+    write_register(ADDR_BRANCH_ENABLE, 16'h000E, 0, edge_count + 900);
+    full(0);
+    expect_disagree("the silent symbols", 1'b0);
+
+    // Branches 0, 1 and 3 reach m = 3 at the fourth symbol and branch 2 at the sixth, so every branch
+    // is disabled once between two symbols that it adds to. The writes are acknowledged at the edge that
+    // samples the fifth symbol start, one edge before the sixth and one edge after the seventh.
+    $display("enable: branches disabled in turn from edge %0d", edge_count + 1);
+    start_edge = edge_count + 1;
+    write_register(ADDR_BRANCH_ENABLE, 16'h000D, 0, start_edge + CARRIERS_2K - 1);
+    read_register(ADDR_BRANCH_ENABLE);
+    full(0);
+    expect_symbol_enable(4'hE);
+    start_edge = edge_count + 1;
+    write_register(ADDR_BRANCH_ENABLE, 16'h0007, 0, start_edge + CARRIERS_2K - 2);
+    full(0);
+    expect_write_edge(start_edge);
+    expect_write_edge(edge_count);
+    expect_symbol_enable(4'hD);
+    full(0);
+    expect_symbol_enable(4'h7);
+
+    // The seventh symbol follows 60 idle cycles, long enough for the clock gates to close.
+    write_register(ADDR_BRANCH_ENABLE, 16'h000B, 0, edge_count + 30);
+    start_edge = edge_count + 61;
+    write_register(ADDR_BRANCH_ENABLE, 16'h000F, 0, start_edge);
+    idle_until(start_edge);
+    full(0);
+    expect_write_edge(start_edge + 1);
+    expect_symbol_enable(4'hB);
+    write_register(ADDR_BRANCH_ENABLE, 16'h0000, 0, edge_count + 900);
+    full(0);
+    expect_symbol_enable(4'hF);
+
+    // every branch disabled for 40 carriers at m >= 3
+    $display("enable: every branch disabled from edge %0d", edge_count + 1);
+    start_edge = edge_count + 1 + 40;
+    write_register(ADDR_BRANCH_ENABLE, 16'(burst_enable[0]), 0, start_edge - 1);
+    for (int j = 1; j < 12; j++) write_register(ADDR_BRANCH_ENABLE, 16'(burst_enable[j]));
+    symbol(0, 40, lanes(0), lanes(CARRIERS_2K));
+    expect_symbol_enable(4'h0);
+
+    // One-carrier bursts follow at once, the enable written back to back. It changes every fourth
+    // symbol, between two symbol starts one cycle apart.
+    $display("enable: one-carrier bursts from edge %0d", edge_count + 1);
+    for (int n = 0; n < 48; n++) begin
+      int j = n / 4;
+      logic [3:0] neighbour = burst_enable[j];
+      logic [3:0] valid;
+      if (n % 4 == 0) neighbour = (j > 0) ? burst_enable[j - 1] : 4'h0;
+      if (n % 4 == 3 && j < 11) neighbour = burst_enable[j + 1];
+      valid = one_carrier_valids(burst_enable[j], neighbour);
+      symbol(0, 1, lanes(0), valid_lanes(valid, 1));
+      expect_symbol_enable(burst_enable[j]);
+    end
+    status_read_clear("the one-carrier bursts", 1'b0);
+
+    // one-carrier bursts four cycles apart, a new enable for every symbol
+    for (int j = 0; j < 16; j++) begin
+      do spaced_enable[j] = 4'($urandom);
+      while (j > 0 && spaced_enable[j] == spaced_enable[j - 1]);
+    end
+    start_edge = edge_count + 10;
+    $display("enable: spaced one-carrier bursts from edge %0d", start_edge);
+    write_register(ADDR_BRANCH_ENABLE, 16'(spaced_enable[0]), 0, start_edge - 1);
+    for (int j = 1; j < 16; j++) write_register(ADDR_BRANCH_ENABLE, 16'(spaced_enable[j]));
+    idle_until(start_edge);
+    for (int j = 0; j < 16; j++) begin
+      logic [3:0] valid = one_carrier_valids(spaced_enable[j], spaced_enable[(j > 0) ? j - 1 : 0]);
+      symbol(0, 4, lanes(0), valid_lanes(valid, 1));
+      expect_symbol_enable(spaced_enable[j]);
+    end
+    status_read_clear("the spaced one-carrier bursts", 1'b0);
+
+    // Reset in mid-symbol with branches 1 and 3 disabled. Branch 3 then ends early in the next symbol,
+    // which sets DISAGREE under the reset value 0xF but would not under 0x5.
+    $display("enable: reset from edge %0d", edge_count + 1);
+    write_register(ADDR_BRANCH_ENABLE, 16'h0005);
+    wait_registers();
+    symbol(0, 300, lanes(0), lanes(CARRIERS_2K));
+    reset_block(2);
+    read_register(ADDR_BRANCH_ENABLE, 0, edge_count + 3);
+    carriers(300, 40, 4'b1111);
+    wait_registers();
+    symbol(0, 20, lanes(0), '{20, 20, 20, 10});
+    expect_symbol_enable(4'hF);
+    status_read_clear("the symbol after reset", 1'b1);
+    read_register(ADDR_BRANCH_ENABLE);
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
@@ -950,6 +1121,7 @@ module che_tb;
       "registers": run_registers();
       "reset": run_reset();
       "noise": run_noise();
+      "enable": run_enable();
       default: mismatch("test", $sformatf("unknown test %s", test));
     endcase
     wait_registers();
