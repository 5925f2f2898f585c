`timescale 1ps / 1ps

module capture_tb_tile;
  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 1700;
  localparam int MAX_PATTERNS = 8;
  localparam int PERIOD = 5000;
  localparam int STOP = 10000;

  logic clk = 1'b1;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_valid = 1'b0;
  logic [47:0] in_pair = '0;
  logic tbl_we = 1'b0;
  logic [1:0] tbl_sel = '0;
  logic [5:0] tbl_index = '0;
  logic [13:0] tbl_data = '0;
  logic tbl_commit = 1'b0;

  dwe_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .in_valid(in_valid),
    .in_pair(in_pair),
    .tbl_we(tbl_we),
    .tbl_sel(tbl_sel),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_commit(tbl_commit),
    .out_valid(),
    .out_result(),
    .scan_out(scan_out)
  );

  // FLOP PROBES
  // The script writes three probes, in chain order, that copy every flop's QN pin, its D and SI pins before the
  // edge, and the clock edge count of its cell model. Each takes 1 ps.
  logic flop_qn [CHAINS][MAX_LENGTH];
  logic flop_d [1][CHAINS][MAX_LENGTH];
  logic flop_si [1][CHAINS][MAX_LENGTH];
  int flop_edges [CHAINS][MAX_LENGTH];
  `include "capture_probes.svh"

  // CHAIN ORDER FILE
  int length [CHAINS];
  bit load_inverted [CHAINS][MAX_LENGTH];
  bit unload_inverted [CHAINS][MAX_LENGTH];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int position;
    int load;
    int unload;
    string header;
    string name;
    real x;
    real y;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "capture: cannot open chain file %s", path);
    end
    void'($fgets(header, file));
    foreach (length[c]) begin
      length[c] = 0;
    end
    while ($fscanf(file, "%d %d %s %f %f %d %d", chain, position, name, x, y, load, unload) == 7) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain] || position >= MAX_LENGTH) begin
        $fatal(1, "capture: chain file line out of order: chain %0d position %0d", chain, position);
      end
      load_inverted[chain][position] = load[0];
      unload_inverted[chain][position] = unload[0];
      length[chain] = position + 1;
    end
    if (!$feof(file)) begin
      $fatal(1, "capture: unparsed line in chain file after chain %0d position %0d", chain, position);
    end
    $fclose(file);
  endtask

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

  // scan_en may change only while clk is stopped, half a stop or more from any of its edges
  always @(scan_en) begin
    if ($realtime > 0 && $realtime - last_clock_edge < STOP / 2) begin
      $display("capture: scan_en changed %0t ps after a clk edge", $realtime - last_clock_edge);
      clock_errors++;
    end
    last_enable_change = $realtime;
  end

  always @(clk) begin
    if ($realtime > 0 && $realtime - last_enable_change < STOP / 2) begin
      $display("capture: clk moved %0t ps after scan_en", $realtime - last_enable_change);
      clock_errors++;
    end
    last_clock_edge = $realtime;
  end

  // EDGE COUNTS
  int edges_before [CHAINS][MAX_LENGTH];
  bit cycle_edges [CHAINS][MAX_LENGTH];

  // Every flop takes one edge a cycle in shift, at most one in capture and none while the clock is stopped.
  task automatic check_edges(input int cycles, input bit capturing, input string when);
    sample_edges();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        int taken;
        taken = flop_edges[c][p] - edges_before[c][p];
        cycle_edges[c][p] = taken == 1;
        if (taken != cycles && !(capturing && taken == 0)) begin
          report(c, $sformatf("position %0d took %0d clock edges %s, expected %0d", p, taken, when, cycles));
        end
        edges_before[c][p] = flop_edges[c][p];
      end
    end
  endtask

  // SHIFT
  int longest;
  int patterns;
  int checked_flops;
  int checked_bits;
  int captures [MAX_PATTERNS];
  bit ever_captured [CHAINS][MAX_LENGTH];
  bit stream [CHAINS][MAX_LENGTH];
  bit observed [CHAINS][MAX_LENGTH];
  bit loaded [CHAINS][MAX_LENGTH];
  bit expected [CHAINS][MAX_LENGTH];

  // scan_in changes in the high phase, while the lockup latch is opaque, scan_out and the flops' D and SI are
  // sampled just before the rising edge, and the cycle ends with that edge.
  task automatic clock_cycle(input int cycle, input bit sample);
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stream[c][cycle];
    end
    #(PERIOD / 4);
    clk = 1'b0;
    #(PERIOD / 2 - 100);
    for (int c = 0; c < CHAINS; c++) begin
      observed[c][cycle] = scan_out[c];
    end
    if (sample) begin
      sample_inputs();
    end
    #100;
    clk = 1'b1;
    #(PERIOD / 4);
  endtask

  // The response leaves last flop first, followed by the next load.
  function automatic bit expected_out(input int chain, input int cycle);
    int position;
    if (cycle >= length[chain]) begin
      return stream[chain][cycle - length[chain]] ^ bit'(length[chain] % 2);
    end
    position = length[chain] - 1 - cycle;
    return expected[chain][position] ^ unload_inverted[chain][position];
  endfunction

  // Shifts one load through every chain while the last response leaves.
  task automatic shift_sequence(input bit response);
    for (int cycle = 0; cycle < longest; cycle++) begin
      clock_cycle(cycle, 1'b0);
    end
    #STOP;
    check_edges(longest, 1'b0, "in a load");

    // STATE AFTER LOAD
    // Flop p holds the bit of cycle longest - 1 - p. QN shows the inverse of the stored bit.
    sample_states();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        loaded[c][p] = stream[c][longest - 1 - p] ^ load_inverted[c][p];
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
  // scan_en falls and rises only with clk stopped, and no flop may take an edge at either change. In the
  // capture cycle each flop takes its D, unless its clock gate is shut.
  task automatic capture(input int pattern);
    #STOP;
    rst_n = !core_reset_pattern;
    #STOP;
    scan_en = 1'b0;
    #STOP;
    check_edges(0, 1'b0, "when scan_en fell");
    clock_cycle(longest - 1, 1'b1);
    #STOP;
    check_edges(1, 1'b1, "in the capture cycle");

    sample_states();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        expected[c][p] = cycle_edges[c][p] ? flop_d[0][c][p] : loaded[c][p];
        checked_flops += pattern == 0 ? 1 : 0;
        captures[pattern] += cycle_edges[c][p] ? 1 : 0;
        ever_captured[c][p] |= cycle_edges[c][p];
        if (flop_qn[c][p] !== ~expected[c][p] && cycle_edges[c][p]) begin
          report(c, $sformatf("position %0d captured %b, its D was %b before its edge", p, ~flop_qn[c][p],
            expected[c][p]));
        end else if (flop_qn[c][p] !== ~expected[c][p]) begin
          report(c, $sformatf("position %0d holds %b without a capture edge, it was loaded with %b", p,
            ~flop_qn[c][p], expected[c][p]));
        end
      end
    end
    #STOP;
    rst_n = 1'b1;
    #STOP;
    scan_en = 1'b1;
    #STOP;
    check_edges(0, 1'b0, "when scan_en rose");
  endtask

  // PATTERNS
  // Inputs and the reset change only while clk is stopped, and the third and fourth patterns capture in reset.
  // Even patterns hold the input and commit clock gates open, so that the active tables capture too. The fifth
  // loads a 1 into every flop and the seventh a 0.
  bit core_reset_pattern;

  task automatic new_pattern(input int pattern);
    foreach (length[c]) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        stream[c][cycle] = 1'($urandom);
      end
      for (int p = 0; p < length[c] && pattern % 8 == 4; p++) begin
        stream[c][longest - 1 - p] = ~load_inverted[c][p];
      end
      for (int p = 0; p < length[c] && pattern % 8 == 6; p++) begin
        stream[c][longest - 1 - p] = load_inverted[c][p];
      end
    end
    in_valid = pattern % 2 == 0 || 1'($urandom);
    in_pair = {16'($urandom), 32'($urandom)};
    tbl_we = pattern % 2 == 0 || 1'($urandom);
    tbl_sel = 2'($urandom);
    tbl_index = 6'($urandom);
    tbl_data = 14'($urandom);
    tbl_commit = pattern % 2 == 0 || 1'($urandom);
    core_reset_pattern = pattern % 8 == 2 || pattern % 8 == 3;
  endtask

  initial begin
    string chain_path;
    int seed;
    int failed_chains;
    int captured_flops;
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "capture: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 8;
    end
    if (patterns < 1 || patterns > MAX_PATTERNS) begin
      $fatal(1, "capture: %0d patterns, expected 1 to %0d", patterns, MAX_PATTERNS);
    end
    read_chains(chain_path);
    longest = 0;
    foreach (length[c]) begin
      if (length[c] == 0) begin
        $fatal(1, "capture: chain %0d has no flops in the chain file", c);
      end
      longest = length[c] > longest ? length[c] : longest;
      chain_errors[c] = 0;
    end
    void'($urandom(seed));
    clock_errors = 0;
    checked_flops = 0;
    checked_bits = 0;
    captured_flops = 0;
    foreach (captures[k]) begin
      captures[k] = 0;
    end

    // LOAD, CAPTURE AND UNLOAD
    #STOP;
    sample_edges();
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        edges_before[c][p] = flop_edges[c][p];
      end
    end
    scan_en = 1'b1;
    #STOP;
    check_edges(0, 1'b0, "when scan_en rose");
    new_pattern(0);
    shift_sequence(1'b0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      capture(pattern);
      new_pattern(pattern + 1);
      shift_sequence(1'b1);
    end
    #STOP;
    scan_en = 1'b0;
    #STOP;

    // VERDICT
    failed_chains = 0;
    foreach (length[c]) begin
      if (chain_errors[c] == 0) begin
        $display("capture: chain %0d PASS: %0d flops, %0d patterns captured and unloaded", c, length[c], patterns);
      end else begin
        $display("capture: chain %0d FAIL: %0d flops, %0d errors", c, length[c], chain_errors[c]);
        failed_chains++;
      end
    end
    foreach (length[c]) begin
      for (int p = 0; p < length[c]; p++) begin
        captured_flops += ever_captured[c][p] ? 1 : 0;
      end
    end
    $display("capture: %0d flops checked in each pattern, %0d of them took a capture edge in some pattern",
      checked_flops, captured_flops);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      $display("capture: pattern %0d, %0d flops took a capture edge", pattern, captures[pattern]);
    end
    $display("capture: %0d scan_out bits checked", checked_bits);
    if (clock_errors != 0) begin
      $fatal(1, "capture: clocks FAIL, %0d errors", clock_errors);
    end
    if (failed_chains != 0) begin
      $fatal(1, "capture: %0d of %0d chains FAIL", failed_chains, CHAINS);
    end
    $display("capture: clocks PASS, scan_en moved only with clk stopped");
    $display("capture: %0d chains PASS, %0d patterns", CHAINS, patterns);
    $finish;
  end
endmodule
