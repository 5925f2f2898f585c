module scan_path_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // PORTS
  logic         clk = 0;
  logic         clk_reg = 0;
  logic         clk_test = 0;
  logic         rst_n = 1;
  logic         rst_reg_n = 1;
  logic         test_mode = 1;
  logic         scan_en = 0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  wire          scan_clk;
  logic [7:0]   pair_valid = '0;
  wire  [7:0]   pair_ready;
  logic [383:0] pair_data = '0;
  logic         pair_window = 0;
  wire  [7:0]   res_valid;
  wire  [223:0] res_data;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  dwe_top dut (
    .clk         (clk),
    .clk_reg     (clk_reg),
    .clk_test    (clk_test),
    .rst_n       (rst_n),
    .rst_reg_n   (rst_reg_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_clk    (scan_clk),
    .pair_valid  (pair_valid),
    .pair_ready  (pair_ready),
    .pair_data   (pair_data),
    .pair_window (pair_window),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // RUN CONTROL
  localparam int SLOT = 125;    // ps, one tenth of a clk_test period
  localparam int SETTLE = 20;   // ps between a change and its check

  int seed = 1;
  int errors;
  int groups = 60;

  // EXPECTED PATH STATE
  // tile latch of each chain, the top's exit latch and whether the exit latch value is decided
  int         divider_state;   // clk_test edges since the divider's start state, modulo 4
  bit         test_active;
  bit [31:0]  tile_latch;
  bit [31:0]  exit_latch;
  bit [31:0]  exit_known;
  bit [3:0]   phase_level;
  int         exit_changes [4];
  int         compared [4];

  // MISMATCHES
  function automatic void mismatch(string text);
    errors++;
    if (errors <= 40) $display("MISMATCH %0t ps: %0s", $time, text);
  endfunction

  function automatic void finish_run();
    for (int phase = 0; phase < 4; phase++) begin
      $display("phase %0d: %0d exit latch changes, %0d compared values", phase, exit_changes[phase], compared[phase]);
      if (exit_changes[phase] < 50) mismatch($sformatf("bench: only %0d exit changes on phase %0d", exit_changes[phase], phase));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : watchdog
    #10ms;
    mismatch("watchdog expired");
    finish_run();
  end

  // DIVIDER
  // clk_shift0 and clk_shift1 are phase_a and phase_b, clk_shift2 and clk_shift3 their inverses; in the start
  // state both are low, and the first clk_test edge raises phase_a
  function automatic bit [3:0] phase_levels(bit active, int state);
    bit a;
    bit b;
    a = active && (state == 1 || state == 2);
    b = active && (state == 2 || state == 3);
    return {~b, ~a, b, a};
  endfunction

  // a tile latch is on its tile's clock: clk in func, held low here, else clk_shift of tile mod 4
  function automatic bit tile_clock(bit [3:0] levels, bit mode, int chain);
    return mode ? levels[(chain / 4) % 4] : 1'b0;
  endfunction

  // Advances the expected latches to new clock levels with scan_in unchanged. An exit latch that closes in the
  // same instant as its tile latch opens onto a new value is left undecided until it opens again.
  function automatic void advance(bit [3:0] levels, bit mode);
    bit old_exit;
    bit tile_open_before;
    bit tile_open;
    bit exit_open_before;
    bit exit_open;
    bit tile_next;
    for (int chain = 0; chain < 32; chain++) begin
      tile_open_before = !tile_clock(phase_level, test_active, chain);
      tile_open = !tile_clock(levels, mode, chain);
      exit_open_before = !(test_active && phase_level[0]);
      exit_open = !(mode && levels[0]);
      tile_next = tile_open ? scan_in[chain] : tile_latch[chain];
      old_exit = exit_latch[chain];
      if (exit_open) begin
        exit_latch[chain] = tile_next;
        exit_known[chain] = 1;
      end else if (exit_open_before && tile_open && !tile_open_before && tile_next != tile_latch[chain]) begin
        exit_known[chain] = 0;
      end
      if (exit_known[chain] && exit_latch[chain] != old_exit) exit_changes[(chain / 4) % 4]++;
      tile_latch[chain] = tile_next;
    end
    phase_level = levels;
    test_active = mode;
  endfunction

  // Applies new scan_in values with the clocks unchanged
  task automatic drive(bit [31:0] value);
    bit old_exit;
    scan_in = value;
    for (int chain = 0; chain < 32; chain++) begin
      old_exit = exit_latch[chain];
      if (!tile_clock(phase_level, test_active, chain)) tile_latch[chain] = value[chain];
      if (!(test_active && phase_level[0])) begin
        exit_latch[chain] = tile_latch[chain];
        exit_known[chain] = 1;
      end
      if (exit_known[chain] && exit_latch[chain] != old_exit) exit_changes[(chain / 4) % 4]++;
    end
  endtask

  task automatic compare(string where);
    bit expected_clock;
    #(SETTLE);
    expected_clock = test_active && phase_level[0];
    if (scan_clk !== expected_clock) mismatch($sformatf("%0s: scan_clk %b, expected %b", where, scan_clk, expected_clock));
    for (int chain = 0; chain < 32; chain++) begin
      if (exit_known[chain]) begin
        compared[(chain / 4) % 4]++;
        if (scan_out[chain] !== exit_latch[chain]) begin
          mismatch($sformatf("%0s: scan_out[%0d] (tile %0d, clk_shift%0d) %b, expected %b, divider state %0d, scan_in %b",
                             where, chain, chain / 4, (chain / 4) % 4, scan_out[chain], exit_latch[chain],
                             divider_state, scan_in[chain]));
        end
      end
    end
  endtask

  // changes a random subset of scan_in between clock events, and checks the pass-through
  task automatic scan_in_changes(int count, string where);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(1, 0) == 1) drive(scan_in ^ $urandom);
      compare(where);
      #(SLOT - SETTLE);
    end
  endtask

  // SHIFT GROUP
  // four clk_test pulses per position, each period split into slots with scan_in changes between its edges
  task automatic shift_group(int pulses);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      clk_test = 1;
      divider_state = (divider_state + 1) % 4;
      advance(phase_levels(1, divider_state), 1);
      compare($sformatf("after rising clk_test edge, state %0d", divider_state));
      #(SLOT - SETTLE);
      scan_in_changes(4, $sformatf("clk_test high, state %0d", divider_state));
      clk_test = 0;
      compare($sformatf("after falling clk_test edge, state %0d", divider_state));
      #(SLOT - SETTLE);
      scan_in_changes(4, $sformatf("clk_test low, state %0d", divider_state));
    end
  endtask

  // SEQUENCE
  initial begin : run
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    groups = 40 + $urandom_range(40, 0);

    // the divider's clear acts on the level of test_mode, which a simulator applies only at its edge
    #1;
    test_mode = 0;
    #999;
    advance(phase_levels(0, 0), 0);
    compare("func, clocks low");

    for (int pass = 0; pass < 2; pass++) begin
      // func with clk, clk_reg and clk_test low: both latches are open
      scan_in_changes(16, "func, clocks low");

      // test_mode rises while clk_test is stopped
      test_mode = 1;
      divider_state = 0;
      advance(phase_levels(1, 0), 1);
      compare("test_mode risen");
      #(SLOT - SETTLE);
      scan_in_changes(16, "test mode, clk_test stopped");
      scan_en = 1;
      scan_in_changes(16, "scan_en risen, clk_test stopped");

      // groups of whole multiples of four pulses, with clk_test stopped between them
      for (int group = 0; group < groups; group++) begin
        shift_group(4 * $urandom_range(4, 1));
        scan_in_changes($urandom_range(12, 2), "between groups, clk_test stopped");
      end

      // leaving test mode with clk_test stopped
      scan_en = 0;
      scan_in_changes(16, "scan_en fallen, clk_test stopped");
      test_mode = 0;
      advance(phase_levels(0, 0), 0);
      compare("test_mode fallen");
      #(SLOT - SETTLE);
    end
    finish_run();
  end

endmodule
