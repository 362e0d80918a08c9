  // chain table from the netlist: index, flip-flops, inversion parity
  int      length [CHAINS];
  int      parity [CHAINS];
  bit      pattern [CHAINS][MAX_CYCLES + 2];
  logic    observed [CHAINS][MAX_CYCLES + 1];
  int      cycles = 0;
  int      failures = 0;

  always #(SCAN_HALF) scan_clk = !scan_clk;

  task automatic stop(input string message);
    $display("FAIL scan-shift: %s", message);
    $finish;
  endtask

  // a 32-bit LFSR for each chain, seeded apart
  task automatic make_patterns();
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1ace5eed ^ (32'(chain) * 32'h9e3779b9);
      for (int cycle = 0; cycle <= cycles + 1; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  // mismatches when the chain delays by lag cycles and inverts by flip
  function automatic int mismatches(input int chain, input int lag, input int flip);
    int count;

    count = 0;
    for (int cycle = lag; cycle <= cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - lag + 1] ^ flip[0]))
        count++;
    end
    return count;
  endfunction

  function automatic string polarity(input int flip);
    return flip ? "inverted" : "not inverted";
  endfunction

  task automatic judge(input int chain);
    int first_known;
    int unknown_after;
    int wrong;
    int best_lag;
    int best_flip;
    int best_count;
    int count;
    logic value;

    first_known = 0;
    unknown_after = 0;
    best_lag = 0;
    best_flip = 0;
    best_count = cycles + 1;

    // Icarus misreads $isunknown on an element of an unpacked array inside a task, so each bit is copied first
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      value = observed[chain][cycle];
      if (!$isunknown(value) && first_known == 0)
        first_known = cycle;
      else if ($isunknown(value) && first_known != 0)
        unknown_after++;
    end
    wrong = length[chain] > 0 ? mismatches(chain, length[chain], parity[chain]) : cycles;
    if (length[chain] > 0 && first_known == length[chain] && wrong == 0 && unknown_after == 0) begin
      $display("chain %0d: %0d flip-flops, pattern of %0d bits emerged after %0d cycles, %s, unchanged", chain,
        length[chain], cycles - length[chain] + 1, first_known, polarity(parity[chain]));
      return;
    end

    // report the delay and polarity that fit best
    for (int lag = 1; lag <= cycles - 64; lag++) begin
      for (int flip = 0; flip < 2; flip++) begin
        count = mismatches(chain, lag, flip);
        if (count < best_count) begin
          best_count = count;
          best_lag = lag;
          best_flip = flip;
        end
      end
    end
    failures++;
    if (length[chain] == 0)
      $display("FAIL scan-shift chain %0d: no length expected, first known output after %0d cycles", chain, first_known);
    else
      $display("FAIL scan-shift chain %0d: %0d flip-flops %s expected, first known output after %0d cycles, %0d wrong bits",
        chain, length[chain], polarity(parity[chain]), first_known, wrong);
    if (unknown_after > 0)
      $display("  %0d unknown bits after the first known one", unknown_after);
    $display("  best fit: %0d cycles %s with %0d wrong bits of %0d", best_lag, polarity(best_flip),
      best_count, cycles - best_lag + 1);
  endtask

  initial begin
    string chain_table;
    int handle;
    int index;
    int flops;
    int flip;
    int longest;

    longest = 0;
    if (!$value$plusargs("table=%s", chain_table))
      stop("no +table given");
    handle = $fopen(chain_table, "r");
    if (handle == 0)
      stop({"cannot open ", chain_table});
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, flops, flip) != 3 || index != chain || flops < 0)
        stop($sformatf("chain table %s has no valid line for chain %0d", chain_table, chain));
      length[chain] = flops;
      parity[chain] = flip;
      if (flops > longest)
        longest = flops;
    end
    $fclose(handle);

    // once the longest chain has filled, 128 known bits pass through every flip-flop
    cycles = longest + 128;
    if (cycles > MAX_CYCLES)
      stop($sformatf("a chain of %0d flip-flops is longer than the bench allows", longest));
    make_patterns();

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][1];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failures == 0)
      $display("PASS scan-shift: %0d chains, %0d shift cycles at %0.1f MHz", CHAINS, cycles, 500.0 / SCAN_HALF);
    else
      $display("FAIL scan-shift: %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end
