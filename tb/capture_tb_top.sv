`timescale 1ps / 1ps

module capture_tb_top;
  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 1700;
  localparam int MAX_PATTERNS = 8;
  localparam int PHASES = 4;
  localparam int TEST_PERIOD = 1250;
  localparam int STOP = 10000;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic scan_clk;
  logic [7:0] pair_valid = '0;
  logic [383:0] pair_data = '0;
  logic pair_window = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  dwe_top dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .clk_test(clk_test),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk(scan_clk),
    .pair_valid(pair_valid),
    .pair_ready(),
    .pair_data(pair_data),
    .pair_window(pair_window),
    .res_valid(),
    .res_data(),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(),
    .reg_rdata()
  );

  // FLOP PROBES
  // The script writes three probes, in chain order with the tile chains expanded, that copy every flop's QN pin,
  // its D and SI pins before a given pulse, and the clock edge count of its cell model. Each takes 1 ps.
  logic flop_qn [CHAINS][MAX_LENGTH];
  logic flop_d [PHASES][CHAINS][MAX_LENGTH];
  logic flop_si [PHASES][CHAINS][MAX_LENGTH];
  int flop_edges [CHAINS][MAX_LENGTH];
  `include "capture_probes.svh"

  // CHAIN DESCRIPTION
  // One line a chain from the script: chain, flops, position of the tile's first flop, tile, tile flops.
  int length [CHAINS];
  int tile_first [CHAINS];
  int tile [CHAINS];
  int tile_length [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int first;
    int index;
    int count;
    int tile_flops;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "capture: cannot open chain description %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d %d", chain, flops, first, index, tile_flops) == 5) begin
      if (chain != count || flops > MAX_LENGTH || first < 1 || first + tile_flops > flops) begin
        $fatal(1, "capture: bad chain description line for chain %0d", chain);
      end
      length[chain] = flops;
      tile_first[chain] = first;
      tile[chain] = index;
      tile_length[chain] = tile_flops;
      count++;
    end
    if (count != CHAINS || !$feof(file)) begin
      $fatal(1, "capture: chain description holds %0d chains", count);
    end
    $fclose(file);
  endtask

  // Top flops run on clk_shift0 and a tile's flops on its own phase.
  function automatic int phase(input int chain, input int position);
    if (position >= tile_first[chain] && position < tile_first[chain] + tile_length[chain]) begin
      return tile[chain] % PHASES;
    end
    return 0;
  endfunction

  // The tile's lockup latch opens when its clock falls. On phases 1 to 3 that is after the clk_shift0 edge, so
  // the tile's first flop takes the bit that the scan-only flop took in the same group, and the scan-only flop's
  // own bit never reaches scan_out.
  function automatic int ahead(input int chain, input int position);
    return (tile[chain] % PHASES != 0 && position >= tile_first[chain]) ? 1 : 0;
  endfunction

  function automatic bit unloaded(input int chain, input int position);
    return !(tile[chain] % PHASES != 0 && position == tile_first[chain] - 1);
  endfunction

  function automatic bit beside_latch(input int chain, input int position);
    int last;
    last = tile_first[chain] + tile_length[chain] - 1;
    return position == tile_first[chain] - 1 || position == tile_first[chain] || position == last
      || position == last + 1;
  endfunction

  // CHECKS
  int clock_errors;
  int chain_errors [CHAINS];
  realtime last_clock_edge = -1.0e9;
  realtime last_enable_change = -1.0e9;

  task automatic report(input int chain, input string message);
    if (chain_errors[chain] < 5) begin
      $display("capture: chain %0d %s", chain, message);
    end
    chain_errors[chain]++;
  endtask

  // scan_en may change only while clk_test is stopped, half a stop or more from any of its edges
  always @(scan_en) begin
    if ($realtime > 0 && (clk_test !== 1'b0 || $realtime - last_clock_edge < STOP / 2)) begin
      $display("capture: scan_en changed %0t ps after a clk_test edge", $realtime - last_clock_edge);
      clock_errors++;
    end
    last_enable_change = $realtime;
  end

  always @(clk_test) begin
    if ($realtime > 0 && $realtime - last_enable_change < STOP / 2) begin
      $display("capture: clk_test moved %0t ps after scan_en", $realtime - last_enable_change);
      clock_errors++;
    end
    last_clock_edge = $realtime;
  end

  // EDGE COUNTS
  int edges_before [CHAINS][MAX_LENGTH];
  int edges_after [PHASES][CHAINS][MAX_LENGTH];

  task automatic mark_edges();
    sample_edges();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        edges_before[c][p] = flop_edges[c][p];
      end
    end
  endtask

  // No flop may take an edge while the clocks are stopped.
  task automatic check_no_edges(input string when);
    sample_edges();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        if (flop_edges[c][p] != edges_before[c][p]) begin
          report(c, $sformatf("position %0d took %0d clock edges %s", p, flop_edges[c][p] - edges_before[c][p],
            when));
        end
        edges_before[c][p] = flop_edges[c][p];
      end
    end
  endtask

  // Within a group every flop takes at most one edge, on the pulse of its own phase, and in shift exactly one.
  bit group_edges [CHAINS][MAX_LENGTH];

  task automatic check_group_edges(input bit capturing);
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        int previous;
        previous = edges_before[c][p];
        group_edges[c][p] = 1'b0;
        for (int pulse = 0; pulse < PHASES; pulse++) begin
          int taken;
          taken = edges_after[pulse][c][p] - previous;
          previous = edges_after[pulse][c][p];
          if (pulse == phase(c, p) && taken == 1) begin
            group_edges[c][p] = 1'b1;
          end else if (taken != 0) begin
            report(c, $sformatf("position %0d took %0d edges on pulse %0d, its phase is %0d", p, taken, pulse + 1,
              phase(c, p)));
          end
        end
        if (!capturing && !group_edges[c][p]) begin
          report(c, $sformatf("position %0d took no edge in a shift group", p));
        end
        edges_before[c][p] = edges_after[PHASES-1][c][p];
      end
    end
  endtask

  // GROUPS
  // One group is four clk_test pulses from the divider at 00, and pulse k + 1 raises clk_shiftk. A sampled
  // group copies D and SI of every flop just before each pulse and the edge counts after it. scan_in takes
  // next_in when the first pulse ends.
  task automatic clock_group(input bit sample, input bit first, input logic [CHAINS-1:0] next_in);
    for (int pulse = 0; pulse < PHASES; pulse++) begin
      if (sample) begin
        sample_pulse = pulse;
        sample_inputs();
      end
      if (scan_clk !== 1'b0 && pulse == 0) begin
        $display("capture: scan_clk is %b before a group", scan_clk);
        clock_errors++;
      end
      clk_test = 1'b1;
      #1;
      if (scan_clk !== bit'(pulse < 2)) begin
        if (clock_errors < 5) begin
          $display("capture: scan_clk is %b after pulse %0d of a group%s", scan_clk, pulse + 1,
            first ? ", the first after test_mode rose" : "");
        end
        clock_errors++;
      end
      #(TEST_PERIOD / 2 - 1);
      clk_test = 1'b0;
      if (pulse == 0) begin
        scan_in = next_in;
      end
      #(TEST_PERIOD / 2);
      if (sample) begin
        sample_edges();
        foreach (length[c]) begin
          for (int p = 0; p < length[c]; p++) begin
            edges_after[pulse][c][p] = flop_edges[c][p];
          end
        end
      end
    end
  endtask

  // SHIFT
  int longest;
  int patterns;
  int delay [CHAINS];
  int checked_flops;
  int checked_bits;
  int beside_latches;
  int unobserved_flops;
  int captures [MAX_PATTERNS];
  bit ever_captured [CHAINS][MAX_LENGTH];
  bit stream [CHAINS][MAX_LENGTH];
  bit observed [CHAINS][MAX_LENGTH];
  bit loaded [CHAINS][MAX_LENGTH];
  bit expected [CHAINS][MAX_LENGTH];

  // The response leaves last flop first, without the scan-only flop on phases 1 to 3, inverted once for each
  // flop after it and once at QN. The next load follows it.
  function automatic bit expected_out(input int chain, input int cycle);
    int position;
    if (cycle >= delay[chain]) begin
      return stream[chain][cycle - delay[chain]] ^ bit'(length[chain] % 2);
    end
    position = length[chain] - 1 - cycle;
    if (tile[chain] % PHASES != 0 && position < tile_first[chain]) begin
      position--;
    end
    return expected[chain][position] ^ bit'((length[chain] - 1 - position) % 2) ^ 1'b1;
  endfunction

  // Shifts one load through every chain while the last response leaves. scan_out is sampled just before the
  // first pulse of each group, and scan_in moves to the next bit after it. Every flop must take one edge a
  // group, on its own phase, which the first group checks pulse by pulse and the rest by the count.
  task automatic shift_sequence(input bit response, input bit first);
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stream[c][0];
    end
    #STOP;
    for (int cycle = 0; cycle < longest; cycle++) begin
      logic [CHAINS-1:0] next_in;
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][cycle] = scan_out[c];
        next_in[c] = stream[c][cycle + 1 < longest ? cycle + 1 : cycle];
      end
      clock_group(cycle == 0, first && cycle == 0, next_in);
      if (cycle == 0) begin
        check_group_edges(1'b0);
      end
    end
    #STOP;

    sample_edges();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        if (flop_edges[c][p] - edges_before[c][p] != longest - 1) begin
          report(c, $sformatf("position %0d took %0d edges in %0d shift groups", p,
            flop_edges[c][p] - edges_before[c][p] + 1, longest));
        end
        edges_before[c][p] = flop_edges[c][p];
      end
    end

    // STATE AFTER LOAD
    // Flop p holds the bit of cycle longest - 1 - p, one later past the tile on phases 1 to 3, inverted once for
    // each flop before it. QN shows the inverse of the stored bit.
    sample_states();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        loaded[c][p] = stream[c][longest - 1 - p + ahead(c, p)] ^ bit'(p % 2);
        if (flop_qn[c][p] !== ~loaded[c][p]) begin
          report(c, $sformatf("position %0d holds %b after the load, expected %b", p, ~flop_qn[c][p],
            loaded[c][p]));
        end
      end
    end

    // RESPONSE AT THE PINS
    if (response) begin
      foreach (length[c]) begin
        for (int cycle = 0; cycle < longest; cycle++) begin
          if (observed[c][cycle] != expected_out(c, cycle)) begin
            report(c, $sformatf("scan_out %b in unload cycle %0d, expected %b", observed[c][cycle], cycle,
              expected_out(c, cycle)));
          end
          checked_bits++;
        end
      end
    end
  endtask

  // CAPTURE
  // scan_en falls and rises only with clk_test stopped and the divider at 00, and no flop may take an edge at
  // either change. In the group each flop takes its D at the pulse of its phase, unless its clock gate is shut.
  task automatic capture(input int pattern);
    #STOP;
    scan_en = 1'b0;
    #STOP;
    check_no_edges("when scan_en fell");
    clock_group(1'b1, 1'b0, scan_in);
    check_group_edges(1'b1);
    #STOP;
    check_no_edges("after the capture group");

    sample_states();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        int edge_phase;
        edge_phase = phase(c, p);
        expected[c][p] = group_edges[c][p] ? flop_d[edge_phase][c][p] : loaded[c][p];
        if (pattern == 0) begin
          checked_flops++;
          beside_latches += beside_latch(c, p) ? 1 : 0;
        end
        captures[pattern] += group_edges[c][p] ? 1 : 0;
        ever_captured[c][p] |= group_edges[c][p];
        if (flop_qn[c][p] !== ~expected[c][p] && group_edges[c][p]) begin
          report(c, $sformatf("position %0d captured %b, its D was %b before its edge", p, ~flop_qn[c][p],
            expected[c][p]));
        end else if (flop_qn[c][p] !== ~expected[c][p]) begin
          report(c, $sformatf("position %0d holds %b without a capture edge, it was loaded with %b", p,
            ~flop_qn[c][p], expected[c][p]));
        end

        // A flop whose bit the unload drops must hold nothing of its own: it takes an edge and its D is its SI.
        if (!unloaded(c, p)) begin
          unobserved_flops += pattern == 0 ? 1 : 0;
          if (!group_edges[c][p]) begin
            report(c, $sformatf("position %0d took no capture edge and its bit never reaches scan_out", p));
          end else if (flop_d[edge_phase][c][p] !== flop_si[edge_phase][c][p]) begin
            report(c, $sformatf("position %0d captured D %b beside SI %b, and its bit never reaches scan_out",
              p, flop_d[edge_phase][c][p], flop_si[edge_phase][c][p]));
          end
        end
      end
    end
    #STOP;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    #STOP;
    scan_en = 1'b1;
    #STOP;
    check_no_edges("when scan_en rose");
  endtask

  // PATTERNS
  // Each pair of patterns loads the same data, inputs and resets, except that the second flips the bit of the
  // flop ahead of each west segment's last flop. The last flop then sees its SI flip with its D unchanged,
  // unless it is the scan-only flop whose D is its SI. The second pair captures in reset. The third loads a 1
  // into every flop that it can and the fourth a 0, which open clock gates that random data leaves shut.
  bit pair_stream [CHAINS][MAX_LENGTH];
  logic [383:0] pair_data_pattern;
  logic [7:0] pair_valid_pattern;
  logic [63:0] register_pattern;
  bit window_pattern;
  bit core_reset_pattern;
  bit register_reset_pattern;

  task automatic new_stream(input int pattern);
    foreach (length[c]) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        if (pattern % 2 == 0) begin
          pair_stream[c][cycle] = 1'($urandom);
        end
      end
      for (int p = 0; p < length[c] && pattern % 8 == 4; p++) begin
        pair_stream[c][longest - 1 - p + ahead(c, p)] = ~bit'(p % 2);
      end
      for (int p = 0; p < length[c] && pattern % 8 == 6; p++) begin
        pair_stream[c][longest - 1 - p + ahead(c, p)] = bit'(p % 2);
      end
      for (int cycle = 0; cycle < longest; cycle++) begin
        stream[c][cycle] = pair_stream[c][cycle];
      end
    end
    if (pattern % 2 == 0) begin
      pair_valid_pattern = 8'($urandom);
      for (int word = 0; word < 12; word++) begin
        pair_data_pattern[32 * word +: 32] = $urandom;
      end
      register_pattern = {32'($urandom), 32'($urandom)};
      window_pattern = 1'($urandom);
      core_reset_pattern = pattern % 8 == 2;
      register_reset_pattern = pattern % 8 == 2;
    end else begin
      foreach (length[c]) begin
        stream[c][longest + 1 - tile_first[c]] = ~stream[c][longest + 1 - tile_first[c]];
      end
    end
  endtask

  // Inputs and resets change only while clk_test is stopped.
  task automatic apply_inputs();
    pair_valid = pair_valid_pattern;
    pair_data = pair_data_pattern;
    pair_window = window_pattern;
    reg_req = register_pattern[0];
    reg_we = register_pattern[1];
    reg_addr = register_pattern[31:16];
    reg_wdata = register_pattern[63:32];
    rst_n = !core_reset_pattern;
    rst_reg_n = !register_reset_pattern;
  endtask

  initial begin
    string chain_path;
    int seed;
    int failed_chains;
    int captured_flops;
    int captured_beside;
    int entry_edges [PHASES];
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "capture: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 8;
    end
    if (patterns < 2 || patterns % 2 != 0 || patterns > MAX_PATTERNS) begin
      $fatal(1, "capture: %0d patterns, expected an even number from 2 to %0d", patterns, MAX_PATTERNS);
    end
    read_chains(chain_path);
    longest = 0;
    foreach (length[c]) begin
      longest = length[c] > longest ? length[c] : longest;
      chain_errors[c] = 0;
    end
    foreach (length[c]) begin
      delay[c] = length[c] - ahead(c, length[c] - 1);
      if (longest + 1 - tile_first[c] >= longest) begin
        $fatal(1, "capture: chain %0d has no top flop ahead of its tile", c);
      end
    end
    void'($urandom(seed));
    clock_errors = 0;
    checked_flops = 0;
    checked_bits = 0;
    beside_latches = 0;
    unobserved_flops = 0;
    captured_flops = 0;
    captured_beside = 0;
    foreach (captures[k]) begin
      captures[k] = 0;
    end

    // ENTER TEST MODE
    // The divider's cell model applies its asynchronous reset on an edge only, so test_mode falls once at
    // power-up. clk and clk_reg stay low, so only the phases that the divider holds high reach their flops.
    #1;
    test_mode = 1'b0;
    #STOP;
    mark_edges();
    test_mode = 1'b1;
    #STOP;
    sample_edges();
    for (int k = 0; k < PHASES; k++) begin
      entry_edges[k] = 0;
    end
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        entry_edges[phase(c, p)] += flop_edges[c][p] - edges_before[c][p];
        edges_before[c][p] = flop_edges[c][p];
      end
    end
    $display("capture: edges at test_mode rising, phases 0 to 3: %0d %0d %0d %0d", entry_edges[0], entry_edges[1],
      entry_edges[2], entry_edges[3]);
    scan_en = 1'b1;
    #STOP;
    check_no_edges("when scan_en rose");

    // LOAD, CAPTURE AND UNLOAD
    new_stream(0);
    shift_sequence(1'b0, 1'b1);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      apply_inputs();
      capture(pattern);
      new_stream(pattern + 1);
      shift_sequence(1'b1, 1'b0);
    end

    // LEAVE TEST MODE
    #STOP;
    scan_en = 1'b0;
    #STOP;
    test_mode = 1'b0;
    #STOP;

    // VERDICT
    failed_chains = 0;
    foreach (length[c]) begin
      if (chain_errors[c] == 0) begin
        $display("capture: chain %0d PASS: tile %0d on phase %0d, %0d flops, %0d patterns captured and unloaded",
          c, tile[c], tile[c] % PHASES, length[c], patterns);
      end else begin
        $display("capture: chain %0d FAIL: tile %0d on phase %0d, %0d errors", c, tile[c], tile[c] % PHASES,
          chain_errors[c]);
        failed_chains++;
      end
    end
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        captured_flops += ever_captured[c][p] ? 1 : 0;
        captured_beside += ever_captured[c][p] && beside_latch(c, p) ? 1 : 0;
      end
    end
    $display("capture: %0d flops checked in each pattern, %0d of them took a capture edge in some pattern",
      checked_flops, captured_flops);
    $display("capture: %0d flops beside lockup latches, %0d of them took a capture edge in some pattern",
      beside_latches, captured_beside);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      $display("capture: pattern %0d, %0d flops took a capture edge", pattern, captures[pattern]);
    end
    $display("capture: %0d scan_out bits checked, %0d scan-only flops checked at the flop alone", checked_bits,
      unobserved_flops);
    if (clock_errors != 0) begin
      $fatal(1, "capture: clocks FAIL, %0d errors", clock_errors);
    end
    if (failed_chains != 0) begin
      $fatal(1, "capture: %0d of %0d chains FAIL", failed_chains, CHAINS);
    end
    $display("capture: clocks PASS, scan_en moved only with clk_test stopped");
    $display("capture: %0d chains PASS, %0d patterns", CHAINS, patterns);
    $finish;
  end
endmodule
