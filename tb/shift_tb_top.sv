`timescale 1ps / 1ps

module shift_tb_top;
  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 1700;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH;
  localparam int TEST_PERIOD = 1250;
  localparam int SHIFT_PERIOD = 4 * TEST_PERIOD;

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
    .pair_valid(8'd0),
    .pair_ready(),
    .pair_data(384'd0),
    .pair_window(1'b0),
    .res_valid(),
    .res_data(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata()
  );

  // FLOP PROBES
  // The script writes one assignment a flop, in chain order with the tile chains expanded, to its QN pin.
  logic flop_qn [CHAINS][MAX_LENGTH];
  `include "shift_probes.svh"

  // CHAIN DESCRIPTION
  // One line a chain from the script: chain, flops, position of the tile's first flop, tile.
  int length [CHAINS];
  int tile_first [CHAINS];
  int tile [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int first;
    int index;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "shift: cannot open chain description %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d", chain, flops, first, index) == 4) begin
      if (chain != count || flops > MAX_LENGTH || first >= flops) begin
        $fatal(1, "shift: bad chain description line for chain %0d", chain);
      end
      length[chain] = flops;
      tile_first[chain] = first;
      tile[chain] = index;
      count++;
    end
    if (count != CHAINS || !$feof(file)) begin
      $fatal(1, "shift: chain description holds %0d chains", count);
    end
    $fclose(file);
  endtask

  // The tile's lockup latch opens when its clock falls. On shift phases 1 to 3 that is after the clk_shift0
  // edge, so the tile's first flop takes the bit that the scan-only flop took in the same period. From there
  // on the chain runs one bit ahead, and the pins see one shift cycle fewer than the chain has flops.
  function automatic int ahead(input int chain, input int position);
    return (tile[chain] % 4 != 0 && position >= tile_first[chain]) ? 1 : 0;
  endfunction

  // CLOCKS
  int clock_errors;

  task automatic pulse_test_clock();
    clk_test = 1'b1;
    #(TEST_PERIOD / 2);
    clk_test = 1'b0;
    #(TEST_PERIOD / 2);
  endtask

  // SHIFT
  bit stream [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  int longest;
  int cycles;
  int state_errors [CHAINS];

  // One shift cycle is four clk_test pulses, of which the first raises scan_clk and takes the bit of the
  // cycle. scan_out is sampled just before that edge, and scan_in moves on to the next bit half a clk_test
  // period after it. Between groups scan_in holds the next bit.
  task automatic shift_cycle(input int cycle, input bit first);
    for (int c = 0; c < CHAINS; c++) begin
      observed[c][cycle] = scan_out[c];
    end
    if (scan_clk !== 1'b0) begin
      clock_errors++;
    end
    clk_test = 1'b1;
    #1;
    if (scan_clk !== 1'b1) begin
      if (clock_errors < 5) begin
        $display("shift: scan_clk did not rise on the first clk_test edge of cycle %0d%s", cycle,
          first ? ", the first of its group" : "");
      end
      clock_errors++;
    end
    #(TEST_PERIOD / 2 - 1);
    clk_test = 1'b0;
    if (cycle + 1 < cycles) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][cycle + 1];
      end
    end
    #(TEST_PERIOD / 2);
    pulse_test_clock();
    pulse_test_clock();
    pulse_test_clock();
  endtask

  function automatic bit expected_out(input int chain, input int cycle);
    int delay;
    delay = length[chain] - ahead(chain, length[chain] - 1);
    return stream[chain][cycle - delay] ^ bit'(length[chain] % 2);
  endfunction

  // smallest delay and polarity at which scan_out repeats scan_in
  function automatic int pin_length(input int chain, output bit polarity);
    for (int delay = 1; delay <= cycles / 2; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = observed[chain][cycle] == (stream[chain][cycle - delay] ^ bit'(inverted));
        end
        if (match) begin
          polarity = bit'(inverted);
          return delay;
        end
      end
    end
    polarity = 1'b0;
    return -1;
  endfunction

  initial begin
    string chain_path;
    int seed;
    int failed_chains;
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "shift: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chain_path);

    longest = 0;
    foreach (length[c]) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = 2 * longest;
    void'($urandom(seed));
    foreach (length[c]) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[c][cycle] = 1'($urandom);
      end
    end
    clock_errors = 0;

    // ENTER TEST MODE
    // test_mode and scan_en change only while clk_test is stopped. The divider's cell model applies its
    // asynchronous reset on an edge only, so test_mode falls once at power-up.
    #1;
    test_mode = 1'b0;
    #10000;
    if (scan_clk !== 1'b0) begin
      $display("shift: scan_clk is %b in func", scan_clk);
      clock_errors++;
    end
    test_mode = 1'b1;
    #10000;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stream[c][0];
    end
    #10000;

    // LOAD
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_cycle(cycle, cycle == 0);
    end
    #20000;

    // STATE AFTER LOAD
    // Flop p holds the bit of cycle longest - 1 - p, one later past the tile on phases 1 to 3, inverted
    // once for each flop before it. QN shows the inverse of the stored bit.
    foreach (length[c]) begin
      state_errors[c] = 0;
      for (int position = 0; position < length[c]; position++) begin
        bit stored;
        stored = stream[c][longest - 1 - position + ahead(c, position)] ^ bit'(position % 2);
        if (flop_qn[c][position] !== ~stored) begin
          if (state_errors[c] < 3) begin
            $display("shift: chain %0d position %0d holds %b after load, expected %b", c, position,
              ~flop_qn[c][position], stored);
          end
          state_errors[c]++;
        end
      end
    end

    // UNLOAD WHILE LOADING THE SECOND PATTERN
    // A new group of clk_test pulses starts from the divider's start state.
    for (int cycle = longest; cycle < cycles; cycle++) begin
      shift_cycle(cycle, cycle == longest);
    end
    #20000;
    if (scan_clk !== 1'b0) begin
      $display("shift: scan_clk is %b with clk_test stopped", scan_clk);
      clock_errors++;
    end
    scan_en = 1'b0;
    #10000;
    test_mode = 1'b0;
    #10000;

    // CHECK
    failed_chains = 0;
    foreach (length[c]) begin
      int pin_errors;
      int compared;
      int seen;
      int delay;
      bit polarity;
      pin_errors = 0;
      compared = 0;
      seen = pin_length(c, polarity);
      delay = length[c] - ahead(c, length[c] - 1);
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (observed[c][cycle] != expected_out(c, cycle)) begin
          if (pin_errors < 3) begin
            $display("shift: chain %0d scan_out %b in cycle %0d, expected %b", c, observed[c][cycle], cycle,
              expected_out(c, cycle));
          end
          pin_errors++;
        end
        compared++;
      end
      if (pin_errors == 0 && state_errors[c] == 0 && seen == delay && polarity == bit'(length[c] % 2)) begin
        $display("shift: chain %0d PASS: tile %0d, %0d flops in the chain order, %0d shift cycles at the pins, %0d scan_out bits checked",
          c, tile[c], length[c], seen, compared);
      end else begin
        $display("shift: chain %0d FAIL: tile %0d, %0d flops in the chain order, %0d shift cycles expected and %0d seen at the pins, %0d of %0d flops and %0d of %0d scan_out bits wrong",
          c, tile[c], length[c], delay, seen, state_errors[c], length[c], pin_errors, compared);
        failed_chains++;
      end
    end

    if (clock_errors != 0) begin
      $fatal(1, "shift: scan_clk FAIL, %0d errors", clock_errors);
    end
    if (failed_chains != 0) begin
      $fatal(1, "shift: %0d of %0d chains FAIL", failed_chains, CHAINS);
    end
    $display("shift: scan_clk PASS, %0d shift cycles", cycles);
    $display("shift: %0d chains PASS, %0d shift cycles", CHAINS, cycles);
    $finish;
  end
endmodule
