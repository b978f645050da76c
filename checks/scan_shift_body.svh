  // PATTERN
  // Each chain gets its own pseudo-random stream, driven at the falling edge. The output sampled
  // at falling edge n must equal the input driven at edge n - length.
  int   expected [CHAINS];
  bit   driven [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic int delay_seen(int chain);
    for (int delay = 1; delay < driven[chain].size() - 64; delay++) begin
      automatic bit match = 1;
      for (int n = delay; n < driven[chain].size() && match; n++) begin
        if (seen[chain][n] !== driven[chain][n - delay]) match = 0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int unsigned state [CHAINS];
    automatic int longest = 0;
    automatic int failed = 0;
    automatic string lengths = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("chain %0d: no expected length given (+length%0d=N)", chain, chain);
        expected[chain] = 0;
        failed++;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
      state[chain] = 32'h1234_5671 + 32'h9e37_79b9 * chain;
    end

    // SHIFT
    for (int n = 0; n < longest + 256; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = (state[chain] >> 1) ^ ({32{state[chain][0]}} & 32'h8020_0003);
        driven[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first = -1;
      if (expected[chain] == 0) continue;
      for (int n = expected[chain]; n < seen[chain].size(); n++) begin
        if (seen[chain][n] !== driven[chain][n - expected[chain]]) begin
          errors++;
          if (first < 0) first = n;
        end
      end
      if (errors) begin
        automatic int delay = delay_seen(chain);
        $display("chain %0d: %0d flip-flops expected, %0d of %0d bits wrong from cycle %0d, pattern %s",
                 chain, expected[chain], errors, seen[chain].size() - expected[chain], first,
                 delay < 0 ? "never comes out intact" : $sformatf("comes out after %0d cycles", delay));
        failed++;
      end else begin
        $display("chain %0d: pattern comes out after %0d cycles, %0d bits compared", chain, expected[chain],
                 seen[chain].size() - expected[chain]);
      end
      lengths = {lengths, lengths == "" ? "" : " ", $sformatf("%0d", expected[chain])};
    end

    $display("SCAN %0d of %0d chains intact, lengths %s %s", CHAINS - failed, CHAINS, lengths,
             failed ? "FAIL" : "PASS");
    $finish;
  end
