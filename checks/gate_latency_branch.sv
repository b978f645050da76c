module gate_latency_branch (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] entry_count,       // banks 2, 1, 0
  input logic [2:0] entry_noise        // entry 0 of each bank
);
  timeunit 1ns;
  timeprecision 10ps;

  localparam int BANKS = 3;
  localparam int WORDS = 1024;

  // START STATE
  // The flip-flops start random through the simulator's option, the banks through this block.
  // Every instance mixes its own path into the seed, so the four partitions start apart.
  function automatic int unsigned path_seed(int unsigned seed, string path);
    int unsigned hash = seed;
    foreach (path[i]) hash = hash * 31 + path[i];
    return hash;
  endfunction

  initial begin
    int unsigned seed;
    if (!$value$plusargs("start_seed=%d", seed)) seed = 1;
    process::self().srandom(path_seed(seed, $sformatf("%m")));
    for (int word = 0; word < WORDS; word++) begin
      \u_pilot_buffer.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      \u_pilot_buffer.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      \u_pilot_buffer.u_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
    end
    \u_pilot_buffer.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    \u_pilot_buffer.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    \u_pilot_buffer.u_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    $display("START %m: %0d banks of %0d words and their read registers random, seed %0d", BANKS, WORDS, seed);
  end

  // WRITE QUEUES
  // A bank may hold one waiting write, and only a noise write. The queues start random, so the
  // watch starts at the first falling clock edge after the partition's reset has been seen low
  // and released again.
  bit reset_seen = 0;
  bit armed = 0;
  int cycles = 0;
  int waiting = 0;                     // bank cycles with a noise write waiting
  int faults = 0;
  int largest = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b0) reset_seen = 1;
    else if (reset_seen && rst_n === 1'b1) armed = 1;
    if (armed) begin
      cycles++;
      for (int bank = 0; bank < BANKS; bank++) begin
        automatic logic [1:0] count = entry_count[2 * bank +: 2];
        automatic logic noise = entry_noise[bank];
        if (!$isunknown(count) && count > largest) largest = count;
        if ($isunknown(count) || count >= 2 || (count == 1 && noise !== 1'b1)) begin
          if (faults < 10)
            $display("QUEUE FAULT %m bank %0d at %0t: entry_count %0d, noise flag of entry 0 %b", bank, $realtime,
                     count, noise);
          faults++;
        end else if (count == 1) begin
          waiting++;
        end
      end
    end
  end

  final begin
    $display("QUEUES %m: %0d banks over %0d cycles from reset, largest count %0d, a noise write waiting in %0d bank cycles, %0d faults %s",
             BANKS, cycles, largest, waiting, faults, (armed && faults == 0) ? "PASS" : "FAIL");
  end
endmodule

// Every partition instance of the netlist, where the queue registers keep their RTL names. Synthesis
// numbers an unpacked array from its far end, so the flag of entry 0 is the register named
// entry_noise[1], as entry_address[0] is entry_address[19:10].
bind che_branch gate_latency_branch harness (
  .clk         (clk),
  .rst_n       (rst_n),
  .entry_count ({\u_pilot_buffer.u_queue2.entry_count[1] , \u_pilot_buffer.u_queue2.entry_count[0] ,
                 \u_pilot_buffer.u_queue1.entry_count[1] , \u_pilot_buffer.u_queue1.entry_count[0] ,
                 \u_pilot_buffer.u_queue0.entry_count[1] , \u_pilot_buffer.u_queue0.entry_count[0] }),
  .entry_noise ({\u_pilot_buffer.u_queue2.entry_noise[1] , \u_pilot_buffer.u_queue1.entry_noise[1] ,
                 \u_pilot_buffer.u_queue0.entry_noise[1] })
);
