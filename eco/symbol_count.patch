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
diff --git a/tb/README.rst b/tb/README.rst
index 1a8ffcc..7ba1e49 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,8 +57,9 @@ Runs
      - 6,447
    * - ``registers``
      - every address, undefined addresses, write 1 to clear, requests held across a symbol start, writes
-       acknowledged at and after the edge that samples a symbol start, and ``COMMAND`` read at both edges
-     - 15,308
+       acknowledged at and after the edge that samples a symbol start, and ``COMMAND`` read at both edges; then,
+       after a reset, the ``COUNT`` sequence below
+     - 16,846
    * - ``reset``
      - minimum and long resets in mid-burst and during a register access, with a symbol start, carriers and a request
        at the ignored edges and at the first edge taken, then ``test_mode`` with ``rst_n`` high and during a reset
@@ -76,6 +77,15 @@ Runs
        (changed every symbol), and a reset in mid-symbol
      - 14,460
 
+
+From release 1.3 the registers run ends with the ``COUNT`` sequence, since sign-off takes at most twelve runs
+(``+test=count`` runs it alone). It reads ``SYMBOL`` after every symbol start, through three wraps, with commands
+pending, branches disabled or silent, and bursts of 1 to 300 carriers; two symbol starts in a row with a read between
+the two steps; reads acknowledged at the step edge and one edge later; a read of ``SYMBOL`` held with the bus pins
+unchanged while ``COUNT`` steps twice; and a reset in mid-burst with a read in flight and symbol starts at
+both ignored edges and at the first edge taken, after which ``COUNT`` reads 1. In every run the bench also fails when
+``reg_rdata`` changes while ``reg_ack`` stays high.
+
 All twelve runs take about 2.3 s in Verilator and 3.8 s in the four-state simulator. ``tb/che_tb.f`` lists the kit's
 SRAM model, the clock gate model in ``tb/models`` and the bench, and finds the RTL by module name in ``rtl/``. Every
 run also takes ``+seed=N`` and ``+period_ns=P``.
diff --git a/tb/che_tb.sv b/tb/che_tb.sv
index c332708..d8d2169 100644
--- a/tb/che_tb.sv
+++ b/tb/che_tb.sv
@@ -91,6 +91,10 @@ module che_tb;
   int      last_valid_edge;
   int      saturated;                  // combined carriers at the denominator limit
 
+  // read data of the previous compared cycle
+  logic        ack_before;
+  logic [15:0] rdata_before;
+
   // CLOCK AND WATCHDOG
   function automatic real clock_period();
     real value;
@@ -217,6 +221,10 @@ module che_tb;
       mismatch("reg_ack", $sformatf("expected %b got %b", expected.reg_ack, reg_ack));
     if (reg_rdata !== expected.reg_rdata)
       mismatch("reg_rdata", $sformatf("expected %h got %h", expected.reg_rdata, reg_rdata));
+    if (reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== rdata_before)
+      mismatch("reg_rdata", $sformatf("changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
+    ack_before = reg_ack;
+    rdata_before = reg_rdata;
 
     if (expected.cmb_valid && expected.cmb_data[19:6] == 14'h3FFF) saturated++;
 
@@ -242,6 +250,8 @@ module che_tb;
   int      processor_state;            // 0 idle, 1 request, 2 hold, 3 wait for reg_ack low
   int      hold_left;
   bit      write_acked [int];          // edges at which reg_ack rose for a write
+  logic [15:0] read_acked [int];       // reg_rdata at the edges at which reg_ack rose for a read
+  int      last_read_edge;
 
   function automatic void bus_junk();
     if (!junk) return;
@@ -260,7 +270,12 @@ module che_tb;
     case (processor_state)
       1: begin
         if (reg_ack === 1'b1) begin
-          if (current.write) write_acked[edge_count] = 1'b1;
+          if (current.write) begin
+            write_acked[edge_count] = 1'b1;
+          end else begin
+            read_acked[edge_count] = reg_rdata;
+            last_read_edge = edge_count;
+          end
           if (current.hold == 0) begin
             drop_request();
           end else begin
@@ -954,7 +969,7 @@ module che_tb;
 
   function automatic void expect_write_edge(int planned);
     if (!write_acked.exists(planned))
-      mismatch("enable_edge", $sformatf("no write acknowledged at edge %0d", planned));
+      mismatch("write_edge", $sformatf("no write acknowledged at edge %0d", planned));
   endfunction
 
   function automatic void expect_disagree(string stage, bit value);
@@ -1089,6 +1104,157 @@ module che_tb;
     read_register(ADDR_BRANCH_ENABLE);
   endtask
 
+  // COUNT RUN
+  function automatic void expect_count(int ack_edge, int value, string stage);
+    logic [1:0] planned = 2'(value);
+    if (!read_acked.exists(ack_edge))
+      mismatch("count", $sformatf("%s: no read acknowledged at edge %0d", stage, ack_edge));
+    else if (read_acked[ack_edge][4:3] !== planned)
+      mismatch("count", $sformatf("%s: COUNT read as %0d at edge %0d, %0d planned", stage, read_acked[ack_edge][4:3],
+               ack_edge, planned));
+  endfunction
+
+  task automatic read_count(int value, string stage);
+    read_register(ADDR_SYMBOL);
+    wait_registers();
+    expect_count(last_read_edge, value, stage);
+  endtask
+
+  task automatic run_count();
+    int start_edge;
+    int release_edge;
+    int starts = 0;                    // symbol starts taken since the last reset
+    set_channel(0, 6.0, 30.0, 90.0, 200.0);
+    junk = 1'b1;
+
+    // reset value, write ignored
+    read_count(starts, "reset value");
+    write_register(ADDR_SYMBOL, 16'hFFFF);
+    read_count(starts, "write to SYMBOL");
+
+    // early end
+    cut(0, 40, 60);
+    starts++;
+    read_count(starts, "early end");
+
+    // restart pending long before the symbol start
+    write_register(ADDR_COMMAND, 16'h0001);
+    read_register(ADDR_COMMAND);
+    wait_registers();
+    cut(0, 80, 80);
+    starts++;
+    read_count(starts, "restart");
+
+    // pilot-phase load acknowledged at the edge that samples the symbol start
+    write_register(ADDR_PILOT_PHASE, 16'h0002);
+    wait_registers();
+    start_edge = edge_count + 20;
+    write_register(ADDR_COMMAND, 16'h0002, 0, start_edge - 1);
+    idle_until(start_edge);
+    cut(0, 80, 90);
+    expect_write_edge(start_edge);
+    starts++;
+    read_count(starts, "pilot-phase load");
+
+    // 8K with branches 1 and 3 disabled and silent, then their valids outside a burst
+    write_register(ADDR_BRANCH_ENABLE, 16'h0005);
+    wait_registers();
+    symbol(1, 30, lanes(0), '{30, 0, 30, 0});
+    starts++;
+    carriers(30, 10, 4'b1010);
+    read_count(starts, "two branches silent");
+
+    // no valid at the symbol start
+    write_register(ADDR_CONFIG, 16'h0015);
+    wait_registers();
+    symbol(0, 20, lanes(0), lanes(0));
+    starts++;
+    read_count(starts, "no burst");
+
+    // every branch disabled, four burst lengths
+    write_register(ADDR_BRANCH_ENABLE, 16'h0000);
+    wait_registers();
+    symbol(1, 100, lanes(0), '{100, 70, 40, 10});
+    starts++;
+    read_count(starts, "four burst lengths");
+
+    // symbol starts at two edges in a row, read between the two steps
+    write_register(ADDR_BRANCH_ENABLE, 16'h000F);
+    wait_registers();
+    start_edge = edge_count + 20;
+    read_register(ADDR_SYMBOL, 0, start_edge + 1);
+    idle_until(start_edge);
+    cut(0, 1, 1);
+    cut(1, 25, 40);
+    expect_count(start_edge + 2, starts + 1, "between two steps");
+    starts += 2;
+    read_count(starts, "two symbol starts in a row");
+
+    // reads acknowledged at the step edge and one edge later
+    for (int offset = 0; offset <= 1; offset++) begin
+      start_edge = edge_count + 20;
+      read_register(ADDR_SYMBOL, 0, start_edge + offset);
+      idle_until(start_edge);
+      cut(1'(offset), 50, 60);
+      expect_count(start_edge + 1 + offset, starts + offset, $sformatf("read at the step edge + %0d", offset));
+      starts++;
+    end
+    read_count(starts, "after the step edge");
+
+    // Two steps while a read of SYMBOL is held. The bus pins stay as they are, so the address stays 0x05
+    // and a count term that bypasses the read data register shows.
+    junk = 1'b0;
+    start_edge = edge_count + 20;
+    read_register(ADDR_SYMBOL, 12, start_edge - 1);
+    idle_until(start_edge + 1);
+    cut(0, 1, 1);
+    cut(0, 30, 30);
+    wait_registers();
+    expect_count(start_edge, starts, "held read");
+    junk = 1'b1;
+    starts += 2;
+    read_count(starts, "after the held read");
+
+    // Reset in mid-burst with a read in flight, which the processor raises again during reset. Symbol
+    // starts come at both ignored edges and at the first edge taken, where the read is taken too.
+    read_register(ADDR_SYMBOL, 0, edge_count + 300);
+    symbol(0, 300, lanes(0), lanes(CARRIERS_2K));
+    starts++;
+    reset_block(2);
+    release_edge = edge_count;
+    for (int k = 0; k < 3; k++) begin
+      quiet_stream();
+      drive.symbol_start = 1'b1;
+      drive.mode = 1'b0;
+      drive.valid = 4'b1111;
+      for (int b = 0; b < 4; b++) drive.data[b] = carrier(b, 0, 0);
+      cycle();
+    end
+    carriers(1, 100, 4'b1111);
+    wait_registers();
+    expect_count(release_edge + 4, 0, "read taken at the first edge after reset");
+    starts = 1;
+    read_count(starts, "after reset");
+
+    // enable change, an 8K one-carrier burst, then events without a symbol start
+    write_register(ADDR_BRANCH_ENABLE, 16'h000A);
+    wait_registers();
+    symbol(0, 200, lanes(0), '{200, 150, 200, 60});
+    starts++;
+    read_count(starts, "enable 0xA");
+    symbol(1, 1, lanes(0), '{1, 0, 0, 0});
+    starts++;
+    carriers(1, 20, 4'b1111);
+    write_register(ADDR_STATUS, 16'h01FF);
+    write_register(ADDR_COMMAND, 16'h0000);
+    read_count(starts, "one-carrier burst");
+    idle(40);
+    read_count(starts, "no symbol start");
+    cut(0, 60, 60);
+    starts++;
+    read_count(starts, "last wrap");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
@@ -1103,6 +1269,9 @@ module che_tb;
     junk = 1'b0;
     pattern = 1'b0;
     saturated = 0;
+    ack_before = 1'b0;
+    rdata_before = '0;
+    last_read_edge = -1;
     first_valid_edge = -1;
     last_valid_edge = -1;
     $display("test %s seed %0d period %0.3f ns", test, seed, clock_period());
@@ -1118,10 +1287,17 @@ module che_tb;
       "early": run_early();
       "late": run_branch_late();
       "outside": run_outside();
-      "registers": run_registers();
+      // Sign-off takes at most twelve runs, so the count run follows the registers run after a reset.
+      "registers": begin
+        run_registers();
+        wait_registers();
+        reset_block(2);
+        run_count();
+      end
       "reset": run_reset();
       "noise": run_noise();
       "enable": run_enable();
+      "count": run_count();
       default: mismatch("test", $sformatf("unknown test %s", test));
     endcase
     wait_registers();
