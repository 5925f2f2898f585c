module dwe_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import dwe_model::*;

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
  string  test_name;
  int     seed;
  real    period_ns;
  bit     configured;
  int     errors;
  longint watchdog_ps;
  int     error_limit = 40;

  // CLOCKS
  int     core_high;
  int     core_low;
  int     core_period;
  int     reg_period = 10000;
  bit     core_running = 1;
  bit     test_clock_running;
  longint core_edge;
  longint core_edge_time;
  longint reg_edge;
  longint reg_edge_time;
  event   core_sample;  // 40 ps before each rising edge of clk
  event   reg_sample;   // 100 ps before each rising edge of clk_reg
  int     reg_released; // rising edges of clk_reg since rst_reg_n was last seen low

  initial begin : core_clock
    wait (configured);
    forever begin
      if (core_running) begin
        core_edge++;
        core_edge_time = $time;
        clk = 1;
        #(core_high);
        clk = 0;
        #(core_low - 40);
        -> core_sample;
        #40;
      end else begin
        #(core_period);
      end
    end
  end

  initial begin : register_clock
    wait (configured);
    #3217;
    forever begin
      reg_edge++;
      reg_edge_time = $time;
      reg_released = rst_reg_n === 1'b1 ? reg_released + 1 : 0;
      clk_reg = 1;
      #(reg_period / 2);
      clk_reg = 0;
      #(reg_period - reg_period / 2 - 100);
      -> reg_sample;
      #100;
    end
  end

  // The divider's clear acts on the level of test_mode, and the reset synchronizers' clears on the levels of the
  // resets, which a simulator applies only at their edges. test_mode and rst_n therefore fall at 1 ps, and
  // rst_reg_n falls later from its high start level, in start_up.
  initial begin : power_up_levels
    #1;
    test_mode = 0;
    rst_n = 0;
  end

  initial begin : test_clock
    forever begin
      wait (test_clock_running);
      clk_test = 1;
      #625;
      clk_test = 0;
      #625;
    end
  end

  // MISMATCHES
  function automatic void mismatch(string text);
    errors++;
    if (errors <= 40) $display("MISMATCH [%0s] edge %0d, %0t ps: %0s", test_name, core_edge, $time, text);
    if (errors == 1 && model != null) begin
      $display("  model: epoch %0d dispatch epoch %0d armed %0d, last boundary taken at edge %0d, last commit pulse at edge %0d",
               model.epoch, model.dispatch_epoch, model.armed, model.last_take_edge, model.last_commit_edge);
    end
  endfunction

  task automatic finish_run();
    $display("core registers acknowledged at most %0d clk_reg cycles after the sampling edge", core_ack_cycles);
    if (late_acks > 1) $display("%0d register-domain acknowledges out of time", late_acks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (configured);
    #(watchdog_ps);
    mismatch("watchdog expired");
    finish_run();
  end

  initial begin : early_stop
    wait (errors >= error_limit);
    finish_run();
  end

  // CORE STIMULUS
  typedef struct {
    pair_t  pair;
    longint not_before;
  } stimulus_t;

  typedef struct {
    int     lane;
    int     tile;
    longint accept_edge;
    longint result_edge;
  } record_t;

  typedef int int_queue_t [$];

  stimulus_t lane_stimulus [LANES][$];
  bit        window_every;
  int        window_percent;
  bit        window_at [longint];
  longint    window_edges [$];
  access     landing_queue [$];

  // CORE TRACKING
  engine  model;
  bit     tracking;
  bit     in_reset = 1;
  bit     initial_reset = 1;
  int     reset_edges;
  int     release_edges;
  bit     calibrating;
  longint calibration_new_edge;
  longint calibration_last_old;
  longint calibration_old_after_new;
  int     accepted_total;
  int     accepted_at [longint];
  int     results_total;
  int     latency_max;
  int     results_in_reset;
  longint stepped_edge = -1;
  longint trace_from = -1;
  record_t records [$];
  int     core_resets;
  int     reset_phase;     // state of the commit in the cycle the last core reset fell in
  bit     copy_undecided;  // that reset fell in the cycle of a commit pulse
  int     copies_made;
  int     copies_dropped;

  task automatic core_drive();
    longint next;
    next = core_edge + 1;
    for (int l = 0; l < LANES; l++) begin
      if (lane_stimulus[l].size() != 0 && lane_stimulus[l][0].not_before <= next) begin
        pair_valid[l] = 1;
        pair_data[48*l +: 48] = lane_stimulus[l][0].pair;
      end else begin
        pair_valid[l] = 0;
      end
    end
    pair_window = window_every || window_at.exists(next) || (window_percent != 0 && $urandom_range(99) < window_percent);
    if (pair_window) window_edges.push_back(next);
  endtask

  function automatic string describe(expected_t outcome);
    return $sformatf("pair %0d (tile %0d, accepted edge %0d, tag %02h) weight %04h class %0h",
                     outcome.serial, outcome.tile, outcome.accept_edge, outcome.result.tag,
                     outcome.result.weight, outcome.result.path_class);
  endfunction

  task automatic check_results(longint next);
    for (int l = 0; l < LANES; l++) begin
      result_t seen;
      seen = res_data[28*l +: 28];
      while (model.pending[l].size() != 0 && model.pending[l][0].due_edge < next) begin
        mismatch($sformatf("bench: lane %0d result due at edge %0d never checked", l, model.pending[l][0].due_edge));
        void'(model.pending[l].pop_front());
      end
      if (model.pending[l].size() != 0 && model.pending[l][0].due_edge == next) begin
        expected_t outcome;
        record_t entry;
        outcome = model.pending[l].pop_front();
        if (res_valid[l] !== 1'b1) begin
          mismatch($sformatf("lane %0d: no result for %0s", l, describe(outcome)));
        end else if (calibrating && l == 0) begin
          result_t fresh;
          fresh = model.predict(outcome.pair, 1);
          if (seen === fresh) begin
            if (calibration_new_edge < 0) calibration_new_edge = outcome.accept_edge;
          end else if (seen === outcome.result) begin
            calibration_last_old = outcome.accept_edge;
            if (calibration_new_edge >= 0) calibration_old_after_new = outcome.accept_edge;
          end else begin
            mismatch($sformatf("lane 0 calibration: seen %07h, old tables %07h, new tables %07h",
                               seen, outcome.result, fresh));
          end
        end else if (seen !== outcome.result) begin
          if (copy_undecided && seen === model.predict_before_copy(outcome.pair)) begin
            model.undo_copy();
            copy_undecided = 0;
            copies_dropped++;
          end else begin
            mismatch($sformatf("lane %0d: seen weight %04h class %0h tag %02h, expected %0s", l,
                               seen.weight, seen.path_class, seen.tag, describe(outcome)));
          end
        end else if (copy_undecided && seen !== model.predict_before_copy(outcome.pair)) begin
          copy_undecided = 0;
          copies_made++;
        end
        entry.lane = l;
        entry.tile = outcome.tile;
        entry.accept_edge = outcome.accept_edge;
        entry.result_edge = next;
        records.push_back(entry);
        results_total++;
        if (next - outcome.accept_edge > latency_max) latency_max = int'(next - outcome.accept_edge);
      end else if (res_valid[l] !== 1'b0) begin
        string waiting;
        waiting = (model.pending[l].size() != 0)
                ? $sformatf("next expected %0s due edge %0d", describe(model.pending[l][0]), model.pending[l][0].due_edge)
                : "nothing expected";
        mismatch($sformatf("lane %0d: unexpected result weight %04h class %0h tag %02h, %0s", l,
                           seen.weight, seen.path_class, seen.tag, waiting));
      end
    end
  endtask

  task automatic enter_core_reset(longint next);
    in_reset = 1;
    reset_edges = 0;
    release_edges = 0;
    // A result already in the port register when the reset arrives may still be sampled once.
    if (tracking) begin
      for (int l = 0; l < LANES; l++) begin
        if (model.pending[l].size() != 0 && model.pending[l][0].due_edge == next && res_valid[l] === 1'b1) begin
          result_t seen;
          seen = res_data[28*l +: 28];
          if (seen !== model.pending[l][0].result) begin
            mismatch($sformatf("lane %0d: result at reset %07h, expected %0s", l, seen, describe(model.pending[l][0])));
          end
          results_in_reset++;
        end
      end
    end
    // A reset in the cycle of a commit pulse may or may not let the copy at the end of that cycle be made.
    if (tracking) begin
      reset_phase = model.commit_pulse ? 3 : model.drain_open() ? 2 : model.armed ? 1 : 0;
      copy_undecided = model.commit_pulse;
    end
    core_resets++;
    model.reset_core();
    tracking = 0;
    foreach (landing_queue[i]) landing_queue[i].landing_edge = -1;
    landing_queue.delete();
  endtask

  task automatic core_step();
    logic [7:0] ready_seen;
    logic [7:0] accepted;
    int         serials [LANES];
    pair_t      data [LANES];
    access      request;
    longint     next;

    next = core_edge + 1;
    ready_seen = pair_ready;
    if (tracking && stepped_edge >= 0 && next != stepped_edge + 1) begin
      mismatch($sformatf("bench: core step for edge %0d after edge %0d", next, stepped_edge));
    end
    stepped_edge = next;

    // CORE RESET
    if (!rst_n) begin
      if (!in_reset || (initial_reset && reset_edges == 0 && !tracking && release_edges != 0)) begin
        enter_core_reset(next);
      end else begin
        reset_edges++;
      end
      release_edges = 0;
      if (!initial_reset || reset_edges >= 2) begin
        if (ready_seen !== 8'h00) mismatch($sformatf("pair_ready %02h during core reset", ready_seen));
        if (reset_edges >= 1 && res_valid !== 8'h00) mismatch($sformatf("res_valid %02h during core reset", res_valid));
      end
      return;
    end
    if (in_reset) begin
      release_edges++;
      if (ready_seen === 8'hFF) begin
        in_reset = 0;
        initial_reset = 0;
        tracking = 1;
      end else begin
        if (ready_seen !== 8'h00) mismatch($sformatf("pair_ready %02h after core reset, lanes differ", ready_seen));
        if (release_edges == 6) mismatch("pair_ready still low 6 edges after the core reset ends");
        if (!initial_reset && res_valid !== 8'h00) mismatch($sformatf("res_valid %02h after core reset", res_valid));
        return;
      end
    end
    if (!tracking) return;

    // READY AND RESULTS
    for (int l = 0; l < LANES; l++) begin
      if (ready_seen[l] !== model.ready[l]) begin
        mismatch($sformatf("lane %0d: pair_ready %b, expected %b (held %0d)", l, ready_seen[l], model.ready[l],
                           model.held[l].size()));
      end
    end
    check_results(next);

    if (trace_from >= 0 && next >= trace_from && next < trace_from + 40) begin
      string heads;
      heads = "";
      for (int l = 0; l < LANES; l++) begin
        heads = {heads, $sformatf(" %0d:", l)};
        foreach (model.held[l][i]) heads = {heads, $sformatf("%0d/%02h", model.held[l][i].pair.patch, model.held[l][i].pair.tag)};
      end
      $display("TRACE old %0d epoch %0d pointers %0d %0d %0d %0d %0d %0d %0d %0d", model.old_pending(), model.epoch,
               model.pointer[0], model.pointer[1], model.pointer[2], model.pointer[3], model.pointer[4], model.pointer[5],
               model.pointer[6], model.pointer[7]);
      $display("TRACE edge %0d valid %02h ready %02h model %02h window %0d res_valid %02h held%0s", next, pair_valid,
               ready_seen, {model.ready[7], model.ready[6], model.ready[5], model.ready[4], model.ready[3],
               model.ready[2], model.ready[1], model.ready[0]}, pair_window, res_valid, heads);
      for (int l = 0; l < LANES; l++) begin
        if (res_valid[l]) $display("TRACE   result lane %0d tag %02h", l, res_data[28*l+20 +: 8]);
      end
    end

    // MODEL STEP
    request = null;
    while (landing_queue.size() != 0 && landing_queue[0].landing_edge < next) begin
      mismatch("bench: a register access missed its landing edge");
      void'(landing_queue.pop_front());
    end
    if (landing_queue.size() != 0 && landing_queue[0].landing_edge == next) request = landing_queue.pop_front();
    for (int l = 0; l < LANES; l++) data[l] = pair_data[48*l +: 48];
    model.clock_edge = core_edge;
    model.step(pair_valid, data, pair_window, request, accepted, serials);
    for (int l = 0; l < LANES; l++) begin
      if (accepted[l]) begin
        void'(lane_stimulus[l].pop_front());
        accepted_total++;
      end
    end
    accepted_at[next] = $countones(accepted);
  endtask

  initial begin : core_loop
    wait (configured);
    forever begin
      @(negedge clk);
      core_drive();
      @(core_sample);
      core_step();
    end
  end

  // REGISTER PORT
  typedef struct {
    access  request;
    bit     keep;
    bit     immediate;
    longint at_time;
    bit     relaxed;
  } register_job_t;

  register_job_t register_jobs [$];
  int          core_delay = 3;  // clk edges from the clk_reg edge that samples a core request to the access
  bit          exact;
  bit          outstanding;
  bit          abort_access;
  bit          reg_checks = 1;
  int          reg_reset_samples;
  longint      last_core_ack_edge = -100;
  logic [31:0] scratch_model;
  access       last_request;
  bit          apply_disabled;
  bit          monitor_on = 1;
  int          late_acks;
  int          core_ack_cycles;

  // OUTCOME COUNTS
  int          reset_writes_acknowledged;
  int          reset_writes_done;
  int          reset_writes_lost;
  int          arms_absorbed;
  int          reset_phases [4];
  int          commit_resets_after;
  int          commit_resets_repeated;
  int          reset_ack_from_sample;
  int          reset_ack_from_release;
  int          commit_register_done;
  int          commit_register_lost;
  int          commit_both_done;
  int          commit_both_lost;

  function automatic longint first_edge_after(longint at_time);
    longint index;
    longint edge_time;
    index = core_edge + 1;
    edge_time = core_edge_time + core_period;
    while (edge_time <= at_time) begin
      index++;
      edge_time += core_period;
    end
    return index;
  endfunction

  function automatic bit near_core_edge(longint at_time);
    longint distance;
    distance = (at_time - core_edge_time) % core_period;
    return (distance < 60) || (core_period - distance < 60);
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_PARAMS: return {16'd0, 4'd8, 4'd8, 8'(DEPTH)};
      ADDR_SCRATCH: return scratch_model;
      default: return '0;
    endcase
  endfunction

  // One request and its acknowledge; keep leaves reg_req high for a following request.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output access request, input bit keep = 0,
                            input bit immediate = 0, input longint at_time = 0, input bit relaxed = 0);
    register_job_t job;
    request = new(write, address, data);
    job.request = request;
    job.keep = keep;
    job.immediate = immediate;
    job.at_time = at_time;
    job.relaxed = relaxed;
    register_jobs.push_back(job);
    wait (request.finished);
    rdata = request.port_data;
  endtask

  // REGISTER DRIVER
  // Every access goes through this one process, which keeps the compiled bench small and the port free of
  // overlapping requests.
  initial begin : register_driver
    wait (configured);
    forever begin
      register_job_t job;
      wait (register_jobs.size() != 0);
      job = register_jobs.pop_front();
      drive_access(job);
      job.request.finished = 1;
    end
  end

  task automatic drive_access(register_job_t job);
    access       request;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          core;
    int          samples;
    int          usual_samples;
    int          resets_before;
    bit          core_ready_throughout;
    logic [31:0] expected;
    logic [31:0] rdata;

    request = job.request;
    write = request.write;
    address = request.address;
    data = request.data;
    core = core_address(address);
    if (core && exact) begin
      while (reg_edge < last_core_ack_edge + 4) @(posedge clk_reg);
    end
    if (!job.immediate) @(negedge clk_reg);
    if (job.at_time != 0) begin
      while (reg_edge_time + reg_period < job.at_time) @(negedge clk_reg);
    end else if (core && exact) begin
      while (near_core_edge(reg_edge_time + reg_period)) @(negedge clk_reg);
    end
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    outstanding = 1;

    // the register block samples a request only from the third rising edge after rst_reg_n is released
    usual_samples = reg_released >= 2 ? 2 : 4 - reg_released;
    resets_before = core_resets;
    core_ready_throughout = tracking && reg_released >= 2;
    last_request = request;
    if (trace_from >= 0 && core) $display("TRACE %0t: core access %04h %0s raised, edge %0d", $time, address, write ? "write" : "read", core_edge);
    if (core) begin
      request.first_edge = first_edge_after(reg_edge_time + reg_period);
      if (exact && tracking && !apply_disabled) begin
        request.landing_edge = request.first_edge + core_delay - 1;
        landing_queue.push_back(request);
      end
    end

    samples = 0;
    forever begin
      @(reg_sample);
      if (abort_access) break;
      samples++;
      if (reg_ack === 1'b1) break;
      if (samples > 60) begin
        mismatch($sformatf("no reg_ack for %0s address %04h", write ? "write" : "read", address));
        break;
      end
    end
    rdata = reg_rdata;
    request.port_data = rdata;
    if (trace_from >= 0 && core) $display("TRACE %0t: core access %04h acknowledged, edge %0d", $time, address, core_edge);

    // a register reset abandons the access, and the requester drops its request
    if (abort_access) begin
      request.abandoned = 1;
      reg_req = 0;
      reg_we = 0;
      outstanding = 0;
      return;
    end
    if (write && rdata !== '0) mismatch($sformatf("reg_rdata %08h with a write acknowledge", rdata));
    if (!core && !job.relaxed && samples != usual_samples) begin
      late_acks++;
      if (late_acks == 1) mismatch($sformatf("reg_ack for address %04h after %0d clk_reg cycles, expected %0d", address, samples, usual_samples));
    end

    // core registers go through the crossing, and answer within 10 cycles of the sampling edge
    if (core && samples <= usual_samples) mismatch($sformatf("core address %04h acknowledged in the register domain", address));
    if (core && core_ready_throughout && core_resets == resets_before) begin
      if (samples - 2 > core_ack_cycles) core_ack_cycles = samples - 2;
      if (samples - 2 > 10) mismatch($sformatf("core address %04h acknowledged %0d clk_reg cycles after the sampling edge", address, samples - 2));
    end
    @(posedge clk_reg);
    outstanding = 0;
    if (core) begin
      last_core_ack_edge = reg_edge;
      if (!tracking) mismatch($sformatf("reg_ack for core address %04h while the core is in reset", address));
      if (!request.applied && !apply_disabled) begin
        if (request.landing_edge >= 0) mismatch($sformatf("reg_ack for address %04h before its access", address));
        model.apply_access(request);
      end
    end else if (write && address == ADDR_SCRATCH) begin
      scratch_model = data;
    end
    if (!write && reg_checks) begin
      expected = core ? request.read_value : register_value(address);
      if (rdata !== expected && !(request.alternative_valid && rdata === request.alternative_value)) begin
        mismatch($sformatf("read %04h: seen %08h, expected %08h", address, rdata, expected));
      end
    end
    if (!job.keep) begin
      @(negedge clk_reg);
      reg_req = 0;
      reg_we = 0;
    end
  endtask

  // the register port powers up in any state, so reg_ack is judged from the first fall of rst_reg_n
  initial begin : ack_monitor
    wait (configured && rst_reg_n === 1'b0);
    forever begin
      @(reg_sample);
      if (!monitor_on) begin
        reg_reset_samples = 0;
      end else if (!rst_reg_n) begin
        reg_reset_samples++;
        if (reg_reset_samples >= 2 && reg_ack !== 1'b0) mismatch("reg_ack during register reset");
      end else begin
        reg_reset_samples = 0;
        if (reg_ack === 1'b1 && !outstanding) mismatch("reg_ack without a request");
      end
    end
  end

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    access request;
    logic [31:0] rdata;
    reg_access(1, address, data, rdata, request);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] rdata);
    access request;
    reg_access(0, address, data_zero(), rdata, request);
  endtask

  function automatic logic [31:0] data_zero();
    return '0;
  endfunction

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== expected) mismatch($sformatf("%0s: register %04h is %08h, expected %08h", what, address, rdata, expected));
  endtask

  function automatic logic [31:0] write_word(int table_number, int tile, bit all_tiles, int index, int weight);
    return {8'd0, all_tiles, 3'(tile), 2'd0, 2'(table_number), 2'd0, 6'(index), 8'(weight)};
  endfunction

  task automatic table_write(int table_number, int tile, bit all_tiles, int index, int weight);
    write_register(ADDR_TBL_WRITE, write_word(table_number, tile, all_tiles, index, weight));
  endtask

  task automatic load_table(int table_number, int tile, bit all_tiles, int count, int low, int high);
    for (int i = 0; i < count; i++) table_write(table_number, tile, all_tiles, i, $urandom_range(high, low));
  endtask

  // WAITS
  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stimulus_empty();
    foreach (lane_stimulus[l]) begin
      if (lane_stimulus[l].size() != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!(stimulus_empty() && model.idle() && tracking)) begin
      @(posedge clk);
      guard++;
      if (guard == 20000) begin
        mismatch("bench: traffic does not drain");
        break;
      end
    end
    wait_core(2);
  endtask

  task automatic wait_commit_done(int commits_before);
    int guard;
    guard = 0;
    while (model.commits == commits_before || model.commit_busy()) begin
      @(posedge clk);
      guard++;
      if (guard == 20000) begin
        mismatch("bench: commit never applied");
        break;
      end
    end
  endtask

  // Arms a commit and marks a boundary once the arm is acknowledged.
  task automatic commit_tables();
    int commits_before;
    int saved_percent;
    commits_before = model.commits;
    saved_percent = window_percent;
    window_percent = 0;
    write_register(ADDR_COMMIT, 1);
    window_at[core_edge + 3] = 1;
    window_percent = saved_percent;
    wait_commit_done(commits_before);
  endtask

  // PAIRS
  function automatic logic [5:0] coordinate(int bad_percent);
    if ($urandom_range(99) < bad_percent) return 6'($urandom_range(63, DEPTH - 1));
    return 6'($urandom_range(DEPTH - 2, 0));
  endfunction

  function automatic pair_t random_pair(int tile, int bad_percent);
    pair_t pair;
    pair.xa = coordinate(bad_percent);
    pair.ya = coordinate(bad_percent);
    pair.ta = coordinate(bad_percent);
    pair.xb = coordinate(bad_percent);
    pair.yb = coordinate(bad_percent);
    pair.tb = coordinate(bad_percent);
    if ($urandom_range(9) < 2) begin
      int dx;
      dx = int'(pair.tb) - int'(pair.ta);
      if (int'(pair.xa) + dx >= 0 && int'(pair.xa) + dx <= DEPTH - 2) pair.xb = 6'(int'(pair.xa) + dx);
    end
    pair.patch = 3'(tile);
    pair.tag = 8'($urandom);
    pair.check = 1'($urandom);
    return pair;
  endfunction

  // A pair whose result differs between the active and the shadow tables.
  function automatic pair_t telling_pair(int tile);
    pair_t pair;
    for (int i = 0; i < 400; i++) begin
      pair = random_pair(tile, 0);
      if (model.predict(pair, 0) !== model.predict(pair, 1)) return pair;
    end
    return pair;
  endfunction

  task automatic send(int lane, pair_t pair, longint not_before = 0);
    stimulus_t item;
    item.pair = pair;
    item.not_before = not_before;
    lane_stimulus[lane].push_back(item);
  endtask

  // RESETS
  // rst_n falls first, and rst_reg_n falls in rst_n's last clk cycle, a quarter period before rst_n rises, so the
  // two overlap as little as the power-up sequence allows. Both clocks run, and rst_reg_n is held for at least
  // 3 clk_reg cycles.
  task automatic start_up();
    @(negedge clk);
    rst_n = 0;
    wait_core(4);
    #(core_period / 4);
    rst_reg_n = 0;
    @(negedge clk);
    rst_n = 1;
    #(3 * reg_period);
    @(negedge clk_reg);
    rst_reg_n = 1;
    scratch_model = 0;
    while (!tracking) @(posedge clk);
    wait_core(2);
  endtask

  task automatic init_tables(int low, int high);
    for (int t = 0; t < TABLES; t++) load_table(t, 0, 1, DEPTH, low, high);
    for (int k = 0; k < TILES; k++) load_table(TABLE_ROW, k, 0, 6, low, high);
    commit_tables();
  endtask

  // PORT-LEVEL LATENCY ASSERTION
  // A pair that cannot have waited (its lane was free, no other pair for its tile was pending and no
  // window boundary in the 17 edges before could have opened a drain) returns exactly 9 edges after
  // its acceptance, on every tile alike.
  task automatic check_latency_rule();
    record_t by_tile [TILES][$];
    record_t by_lane [LANES][$];
    bit      near_window [longint];
    longint  lane_busy_until [LANES];
    int      checked;
    foreach (window_edges[w]) begin
      for (int i = 0; i <= 17; i++) near_window[window_edges[w] + i] = 1;
    end
    foreach (records[i]) by_lane[records[i].lane].push_back(records[i]);
    checked = 0;
    for (int l = 0; l < LANES; l++) begin
      by_lane[l].sort() with (item.accept_edge);
      for (int i = 0; i < by_lane[l].size(); i++) begin
        record_t entry;
        entry = by_lane[l][i];
        if (i > 0 && by_lane[l][i-1].result_edge >= entry.result_edge) begin
          mismatch($sformatf("lane %0d: results out of acceptance order at edge %0d", l, entry.result_edge));
        end
        entry.lane = (i > 0 && by_lane[l][i-1].result_edge - 8 > entry.accept_edge) ? -1 : l;
        by_tile[entry.tile].push_back(entry);
      end
    end
    for (int k = 0; k < TILES; k++) begin
      longint busy_until;
      by_tile[k].sort() with (item.accept_edge);
      busy_until = -1;
      for (int i = 0; i < by_tile[k].size(); i++) begin
        record_t entry;
        bit contended;
        entry = by_tile[k][i];
        contended = (i > 0 && by_tile[k][i-1].accept_edge == entry.accept_edge)
                 || (i + 1 < by_tile[k].size() && by_tile[k][i+1].accept_edge == entry.accept_edge)
                 || busy_until > entry.accept_edge;
        if (!contended && entry.lane >= 0 && !near_window.exists(entry.accept_edge)) begin
          checked++;
          assert (entry.result_edge - entry.accept_edge == 9)
            else $error("pair for tile %0d accepted at edge %0d without contention returned at edge %0d",
                        k, entry.accept_edge, entry.result_edge);
        end
        if (entry.result_edge - 8 > busy_until) busy_until = entry.result_edge - 8;
      end
    end
    $display("latency rule: %0d of %0d results had no cause to wait and returned after 9 cycles", checked, records.size());
  endtask

  // CALIBRATION
  // Finds the clk edge of a core access from the first pair that reads the tables of a commit that
  // was armed while pair_window is high in every cycle.
  task automatic calibrate();
    access       request;
    logic [31:0] rdata;
    longint      start;
    int          commits_before;

    wait_idle();
    load_table(TABLE_TIME, 0, 1, DEPTH, 0, 255);
    calibrating = 1;
    calibration_new_edge = -1;
    calibration_old_after_new = -1;
    start = core_edge + 2;
    for (int c = 0; c < 200; c++) send(0, telling_pair(0), start + c);
    window_every = 1;
    wait_core(10);
    apply_disabled = 1;
    reg_access(1, ADDR_COMMIT, 1, rdata, request);
    apply_disabled = 0;
    wait_core(20);
    window_every = 0;
    wait_idle();
    calibrating = 0;
    if (calibration_new_edge < 0) begin
      mismatch("calibration: no pair read the committed tables");
    end else begin
      core_delay = int'(calibration_new_edge - 1 - request.first_edge + 1);
      $display("core register access lands %0d clk edges after the clk_reg edge that samples it", core_delay);
      if (core_delay < 2 || core_delay > 6) mismatch($sformatf("calibration: core access delay %0d edges", core_delay));
    end
    if (calibration_old_after_new >= 0) begin
      mismatch($sformatf("calibration: pair accepted at edge %0d read the old tables after the commit", calibration_old_after_new));
    end
    commits_before = model.commits;
    model.copy_tables();
    model.commits = commits_before + 1;
    model.sequence_open = 0;
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint start;
    int     cycles;
    int     window_pairs;
    real    rate;

    start_up();
    init_tables(0, 255);
    cycles = 4000;
    start = core_edge + 20;
    for (int c = 0; c < cycles; c++) begin
      int order [$];
      order = {0, 1, 2, 3, 4, 5, 6, 7};
      order.shuffle();
      for (int l = 0; l < LANES; l++) send(l, random_pair(order[l], 3), start + c);
    end

    // table loads and a commit under full traffic
    wait_core(200);
    load_table(TABLE_COLUMN, 2, 0, 12, 0, 255);
    load_table(TABLE_TIME, 0, 1, 8, 0, 255);
    commit_tables();
    load_table(TABLE_DIAGONAL, 5, 0, 8, 0, 255);
    if (core_edge > start + cycles - 100) mismatch("bench: the commit came after the traffic");
    wait_idle();

    window_pairs = 0;
    for (longint e = start + 50; e < start + cycles - 50; e++) begin
      if (accepted_at.exists(e)) window_pairs += accepted_at[e];
    end
    rate = real'(window_pairs) / real'(cycles - 100);
    $display("FIGURE pairs_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", core_edge);
    if (window_pairs != 8 * (cycles - 100)) mismatch($sformatf("workload: %0d pairs accepted in %0d cycles", window_pairs, cycles - 100));
    if (model.waited != 0) mismatch($sformatf("bench: %0d pairs waited in the workload", model.waited));
  endtask

  // CONTENTION
  task automatic test_contention();
    longint start;
    int     cycles;

    start_up();
    init_tables(0, 255);
    cycles = 2500;
    start = core_edge + 10;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < cycles; c++) begin
        if ($urandom_range(99) < 85) send(l, random_pair($urandom_range(TILES - 1), 3), start + c);
      end
    end
    window_percent = 2;
    wait_core(100);
    load_table(TABLE_ROW, 4, 0, DEPTH, 0, 255);
    commit_tables();
    load_table(TABLE_TIME, 0, 1, 10, 0, 255);
    load_table(TABLE_COLUMN, 1, 0, 10, 0, 255);
    commit_tables();
    wait_idle();
    window_percent = 0;
    $display("contention: %0d pairs, %0d waited, %0d commits", results_total, model.waited, model.commits);
    if (model.waited == 0) mismatch("bench: no pair waited in the contention run");
  endtask

  // WINDOWS
  task automatic test_windows();
    longint start;
    longint boundary;
    longint landing;
    access  rearm;
    logic [31:0] rdata;
    int     waited_before;
    longint at_time;

    start_up();
    init_tables(0, 255);
    calibrate();
    exact = 1;

    // D6 without contention: permutation traffic, one boundary
    load_table(TABLE_ROW, 0, 1, DEPTH, 0, 255);
    write_register(ADDR_COMMIT, 1);
    start = core_edge + 4;
    boundary = start + 20;
    waited_before = model.waited;
    for (int c = 0; c < 40; c++) begin
      int order [$];
      order = {0, 1, 2, 3, 4, 5, 6, 7};
      order.shuffle();
      for (int l = 0; l < LANES; l++) send(l, telling_pair(order[l]), start + c);
    end
    window_at[boundary] = 1;
    wait_idle();
    if (model.last_take_edge != boundary || model.last_commit_edge != boundary + 1) mismatch("bench: D6 boundary not taken as planned");
    if (model.waited != waited_before) mismatch("bench: pairs waited without contention");

    // D6 with contention: two tiles shared by all lanes
    load_table(TABLE_TIME, 0, 1, DEPTH, 0, 255);
    write_register(ADDR_COMMIT, 1);
    start = core_edge + 4;
    boundary = start + 12;
    for (int c = 0; c < 30; c++) begin
      for (int l = 0; l < LANES; l++) send(l, telling_pair($urandom_range(1)), start + c);
    end
    window_at[boundary] = 1;
    wait_idle();
    if (model.last_take_edge != boundary || model.last_commit_edge <= boundary + 4) mismatch("bench: D6 contention case has no drain");

    // D3: second window and a re-arm inside a drain of 16 pairs
    load_table(TABLE_DIAGONAL, 0, 1, DEPTH, 0, 255);
    write_register(ADDR_COMMIT, 1);
    at_time = reg_edge_time + 8 * reg_period;
    while (near_core_edge(at_time)) at_time += reg_period;
    landing = first_edge_after(at_time) + core_delay - 1;
    boundary = landing - 4;
    start = boundary - 6;
    for (int c = 0; c < 40; c++) begin
      for (int l = 0; l < LANES; l++) send(l, telling_pair(0), start + c);
    end
    window_at[boundary] = 1;
    window_at[boundary + 5] = 1;
    window_at[boundary + 9] = 1;
    reg_access(1, ADDR_COMMIT, 1, rdata, rearm, 0, 0, at_time);
    if (rearm.landing_edge != landing) mismatch("bench: D3 re-arm not placed as planned");
    wait_idle();
    if (model.last_take_edge != boundary) mismatch("bench: D3 first boundary not taken as planned");
    if (model.last_commit_edge - boundary < 15) mismatch($sformatf("bench: D3 drain lasted %0d edges", model.last_commit_edge - boundary));
    if (!model.armed) mismatch("bench: D3 re-arm was taken inside the drain by the model");
    check_register(ADDR_STATUS, 32'h1, "D3 re-arm waits after the drain");
    window_at[core_edge + 6] = 1;
    wait_core(20);
    check_register(ADDR_STATUS, 32'h0, "D3 re-arm taken at a later boundary");
    check_register(ADDR_COMMITS, 32'(model.commits), "D3 commits");

    // boundary with nothing armed
    window_at[core_edge + 3] = 1;
    for (int c = 0; c < 20; c++) send(c % LANES, random_pair(c % TILES, 0), core_edge + 2 + c);
    wait_idle();
    check_register(ADDR_COMMITS, 32'(model.commits), "boundary without an armed commit");

    // a COMMIT write landing on each edge around a boundary that takes an earlier arm
    for (int offset = -2; offset <= 2; offset++) arm_trial(offset);
    $display("windows: an arm on the boundary's edge was absorbed %0d times", arms_absorbed);

    // a core reset in each cycle of a commit, from the arm through the drain and pulse to after the copy
    exact = 0;
    for (int offset = 0; offset < 23; offset++) commit_reset_trial(offset);
    $display("windows: core resets while armed %0d, draining %0d, in the pulse cycle %0d (copy made %0d, not made %0d), after %0d",
             reset_phases[1], reset_phases[2], reset_phases[3], copies_made, copies_dropped, reset_phases[0]);
    for (int phase = 0; phase < 4; phase++) begin
      if (reset_phases[phase] == 0) mismatch($sformatf("bench: no core reset in commit phase %0d", phase));
    end
    exact = 1;

    // random windows with commits under contention
    window_percent = 3;
    start = core_edge + 5;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 600; c++) begin
        if ($urandom_range(99) < 90) send(l, random_pair($urandom_range(2), 0), start + c);
      end
    end
    for (int i = 0; i < 3; i++) begin
      load_table(i, 0, 1, 6, 0, 255);
      commit_tables();
    end
    wait_idle();
    window_percent = 0;
  endtask

  // A COMMIT write landing d edges after a boundary that takes an earlier arm. On the boundary's own edge the
  // arm is absorbed by that boundary, and STATUS then shows nothing armed.
  task automatic arm_trial(int offset);
    longint      at_time;
    longint      landing;
    longint      boundary;
    access       request;
    logic [31:0] rdata;
    logic [31:0] status;
    longint      start;

    load_table(TABLE_COLUMN, 0, 1, 8, 0, 255);
    write_register(ADDR_COMMIT, 1);
    at_time = reg_edge_time + 8 * reg_period;
    forever begin
      landing = first_edge_after(at_time) + core_delay - 1;
      if (!near_core_edge(at_time) && landing - offset >= core_edge + 14) break;
      at_time += reg_period;
    end
    boundary = landing - offset;
    window_at[boundary] = 1;
    start = boundary - 8;
    for (int c = 0; c < 16; c++) begin
      int order [$];
      order = {0, 1, 2, 3, 4, 5, 6, 7};
      order.shuffle();
      for (int l = 0; l < LANES; l++) send(l, telling_pair(order[l]), start + c);
    end
    reg_access(1, ADDR_COMMIT, 1, rdata, request, 0, 0, at_time);
    if (request.landing_edge != landing) mismatch("bench: arm not placed as planned");
    wait_idle();
    if (model.last_take_edge != boundary) mismatch("bench: the boundary did not take the earlier arm");

    reg_checks = 0;
    read_register(ADDR_STATUS, status);
    reg_checks = 1;
    if (offset == 0 && status == 32'h0) begin
      arms_absorbed++;
    end
    if (offset == 0 && status !== 32'h0) begin
      mismatch($sformatf("STATUS %08h after an arm on the edge of the boundary that took an earlier arm, expected it absorbed", status));
    end
    if (status !== model.status_value()) begin
      mismatch($sformatf("STATUS %08h after an arm %0d edges from a boundary, expected %08h", status, offset, model.status_value()));
    end
    window_at[core_edge + 3] = 1;
    wait_core(10);
    check_register(ADDR_STATUS, 32'h0, "STATUS after the next boundary");
    check_register(ADDR_COMMITS, 32'(model.commits), $sformatf("COMMITS after an arm %0d edges from a boundary", offset));
  endtask

  // A core reset falling d - 3 edges after a boundary that opens a 16-pair drain, with new tables armed. The
  // tables keep their contents, and a reset in the cycle of the commit pulse may let the copy be made or not,
  // in every table of every tile alike.
  task automatic commit_reset_trial(int offset);
    longint boundary;
    longint fall_edge;

    load_table(TABLE_ROW, 0, 1, 10, 0, 255);
    write_register(ADDR_COMMIT, 1);
    boundary = core_edge + 12;
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < LANES; l++) send(l, random_pair(0, 0), boundary - 6 + c);
    end
    window_at[boundary] = 1;
    fall_edge = boundary - 3 + offset;
    while (core_edge < fall_edge - 1) @(posedge clk);
    core_reset_pulse(4, core_high / 2);
    wait (tracking);
    reset_phases[reset_phase]++;
    check_register(ADDR_STATUS, 32'h0, $sformatf("STATUS after a core reset in commit phase %0d", reset_phase));
    check_register(ADDR_COMMITS, 32'h0, "COMMITS after a core reset in a commit");
    wait_idle();

    // pairs on every tile that tell the two tables apart
    for (int c = 0; c < 24; c++) begin
      pair_t pair;
      pair = copy_undecided ? deciding_pair(c % TILES) : telling_pair(c % TILES);
      send(c % LANES, pair, core_edge + 2 + c / 4);
    end
    wait_idle();
    if (copy_undecided) mismatch("bench: no pair showed whether the copy was made");
    copy_undecided = 0;

    // the shadow tables kept their contents for the next commit
    commit_tables();
    for (int c = 0; c < 24; c++) send(c % LANES, random_pair(c % TILES, 0), core_edge + 2 + c / 4);
    wait_idle();
  endtask

  // A pair whose result differs between the active tables and those before the last copy.
  function automatic pair_t deciding_pair(int tile);
    pair_t pair;
    for (int i = 0; i < 400; i++) begin
      pair = random_pair(tile, 0);
      if (model.predict(pair, 0) !== model.predict_before_copy(pair)) return pair;
    end
    return pair;
  endfunction

  // TABLE LOADS
  task automatic load_register_check(string what);
    check_register(ADDR_LOAD, model.load_value(), what);
  endtask

  // One write placed d edges after a boundary that opens a 16-pair drain, with a commit armed.
  task automatic refusal_trial(int offset);
    longint      at_time;
    longint      landing;
    longint      boundary;
    access       request;
    logic [31:0] rdata;
    int          weight;

    write_register(ADDR_COMMIT, 1);
    at_time = reg_edge_time + 8 * reg_period;
    forever begin
      landing = first_edge_after(at_time) + core_delay - 1;
      if (!near_core_edge(at_time) && landing - offset >= core_edge + 12) break;
      at_time += reg_period;
    end
    boundary = landing - offset;
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < LANES; l++) send(l, random_pair(0, 0), boundary - 6 + c);
    end
    window_at[boundary] = 1;
    weight = $urandom_range(255);
    reg_access(1, ADDR_TBL_WRITE, write_word(TABLE_ROW, 7, 0, 0, weight), rdata, request, 0, 0, at_time);
    if (request.landing_edge != landing) mismatch("bench: refusal write not placed as planned");
    wait_idle();
    if (request.refused != (offset <= model.last_commit_edge - boundary + 1)) begin
      mismatch($sformatf("bench: model refusal %0d for a write %0d edges after the boundary", request.refused, offset));
    end
    $display("refusal: write %0d edges after the boundary (commit pulse %0d edges after), refused %0d", offset,
             model.last_commit_edge - boundary, request.refused);
    check_register(ADDR_STATUS, model.status_value(), $sformatf("REFUSED flag, write %0d edges after the boundary", offset));
    load_register_check("load state after a refused write");
    write_register(ADDR_STATUS, 32'hC);
  endtask

  task automatic test_loads();
    start_up();
    init_tables(0, 255);

    // in order, with the load state read between writes
    table_write(TABLE_COLUMN, 3, 0, 0, 10);
    load_register_check("after index 0");
    table_write(TABLE_COLUMN, 3, 0, 1, 200);
    load_register_check("after index 1");
    for (int i = 2; i < DEPTH; i++) table_write(TABLE_COLUMN, 3, 0, i, $urandom_range(255));
    load_register_check("after a full load");
    check_register(ADDR_STATUS, 32'h0, "in-order load");

    // out of order: skipped index, index at and beyond DEPTH
    table_write(TABLE_TIME, 6, 0, 0, 7);
    table_write(TABLE_TIME, 6, 0, 1, 9);
    table_write(TABLE_TIME, 6, 0, 3, 11);
    load_register_check("after a skipped index");
    check_register(ADDR_STATUS, 32'h4, "ORDER after a skipped index");
    write_register(ADDR_STATUS, 32'h4);
    check_register(ADDR_STATUS, 32'h0, "ORDER cleared");
    table_write(TABLE_TIME, 6, 0, 2, 13);
    table_write(TABLE_TIME, 6, 0, 2, 13);
    check_register(ADDR_STATUS, 32'h4, "ORDER after a repeated index");
    write_register(ADDR_STATUS, 32'h4);
    for (int i = 3; i < DEPTH; i++) table_write(TABLE_TIME, 6, 0, i, $urandom_range(255));
    table_write(TABLE_TIME, 6, 0, DEPTH, 1);
    check_register(ADDR_STATUS, 32'h4, "ORDER after index DEPTH");
    write_register(ADDR_STATUS, 32'h4);
    table_write(TABLE_TIME, 6, 0, 63, 1);
    check_register(ADDR_STATUS, 32'h4, "ORDER after index 63");
    write_register(ADDR_STATUS, 32'h4);
    load_register_check("after dropped writes");

    // broadcast, then one tile on top
    load_table(TABLE_DIAGONAL, 0, 1, DEPTH, 0, 40);
    load_table(TABLE_DIAGONAL, 5, 0, DEPTH, 0, 255);
    commit_tables();
    for (int c = 0; c < 400; c++) send(c % LANES, random_pair($urandom_range(TILES - 1), 2), core_edge + 2 + c / 4);
    wait_idle();

    // interleaved tables and tiles: only index 0 restarts
    table_write(TABLE_TIME, 1, 0, 0, 5);
    table_write(TABLE_DIAGONAL, 1, 0, 0, 6);
    table_write(TABLE_TIME, 1, 0, 1, 7);
    check_register(ADDR_STATUS, 32'h4, "interleaved tables");
    table_write(TABLE_DIAGONAL, 1, 0, 1, 8);
    load_register_check("interleaved tables");
    write_register(ADDR_STATUS, 32'h4);
    table_write(TABLE_ROW, 2, 0, 0, 5);
    table_write(TABLE_ROW, 4, 0, 0, 6);
    table_write(TABLE_ROW, 2, 0, 1, 7);
    table_write(TABLE_ROW, 4, 0, 1, 8);
    table_write(TABLE_ROW, 4, 1, 2, 8);
    check_register(ADDR_STATUS, 32'h4, "interleaved tiles");
    load_register_check("interleaved tiles");
    write_register(ADDR_STATUS, 32'h4);
    for (int i = 2; i < DEPTH; i++) table_write(TABLE_ROW, 4, 0, i, $urandom_range(255));
    load_table(TABLE_DIAGONAL, 1, 0, DEPTH, 0, 255);
    load_table(TABLE_ROW, 2, 0, DEPTH, 0, 255);
    commit_tables();
    for (int c = 0; c < 400; c++) send(c % LANES, random_pair($urandom_range(TILES - 1), 2), core_edge + 2 + c / 4);
    wait_idle();

    // refused while armed, before the boundary
    table_write(TABLE_ROW, 3, 0, 0, 99);
    write_register(ADDR_COMMIT, 1);
    load_register_check("arming closes the load sequence");
    table_write(TABLE_ROW, 3, 0, 0, 42);
    table_write(TABLE_ROW, 3, 0, 1, 42);
    check_register(ADDR_STATUS, 32'h9, "REFUSED while armed");
    load_register_check("refused writes leave the sequence closed");
    window_at[core_edge + 3] = 1;
    wait_core(10);
    check_register(ADDR_STATUS, 32'h8, "REFUSED is sticky");
    write_register(ADDR_STATUS, 32'h8);
    check_register(ADDR_STATUS, 32'h0, "REFUSED cleared");

    // a write in each cycle of a 16-pair drain, up to and after the copy
    calibrate();
    exact = 1;
    for (int offset = -1; offset <= 19; offset++) refusal_trial(offset);
    exact = 0;
    load_table(TABLE_ROW, 7, 0, 1, 0, 255);
    commit_tables();
    for (int c = 0; c < 200; c++) send(c % LANES, random_pair(7, 0), core_edge + 2 + c / 8);
    wait_idle();
  endtask

  // FUNCTION
  task automatic send_spread(int count, int bad_percent);
    longint start;
    start = core_edge + 2;
    for (int c = 0; c < count; c++) send(c % LANES, random_pair($urandom_range(TILES - 1), bad_percent), start + c / 3);
    wait_idle();
  endtask

  task automatic load_all(int low, int high);
    for (int t = 0; t < TABLES; t++) load_table(t, 0, 1, DEPTH, low, high);
  endtask

  function automatic int tie_kind(pair_t pair);
    table_set_t  tables;
    logic [15:0] manhattan;
    logic [15:0] diagonal;
    logic [15:0] boundary;
    bit          use_diagonal;
    model.tile_tables(int'(pair.patch), 0, tables);
    candidate_sums(pair, tables, manhattan, diagonal, boundary);
    use_diagonal = diagonal_allowed(pair);
    if (use_diagonal && manhattan == diagonal && manhattan == boundary) return 4;
    if (use_diagonal && manhattan == diagonal && manhattan < boundary) return 1;
    if (manhattan == boundary && (!use_diagonal || manhattan < diagonal)) return 2;
    if (use_diagonal && diagonal == boundary && diagonal < manhattan) return 3;
    return 0;
  endfunction

  task automatic test_function();
    int   found [5];
    int   lane;

    start_up();

    // extreme weights
    load_all(255, 255);
    commit_tables();
    send_spread(600, 10);

    // all zero: every candidate ties at zero
    load_all(0, 0);
    commit_tables();
    send_spread(200, 0);

    // weights 0 and 1: ties in every order
    load_all(0, 1);
    commit_tables();
    lane = 0;
    for (int i = 0; i < 20000; i++) begin
      pair_t pair;
      int kind;
      pair = random_pair($urandom_range(TILES - 1), 0);
      if ($urandom_range(1) == 1) pair.xb = 6'(int'(pair.xa) + int'(pair.tb) - int'(pair.ta));
      if (int'(pair.xb) > DEPTH - 2) continue;
      kind = tie_kind(pair);
      if (kind != 0 && found[kind] < 20) begin
        found[kind]++;
        send(lane, pair, core_edge + 2);
        lane = (lane + 1) % LANES;
      end
    end
    wait_idle();
    $display("ties sent: M=G %0d, M=B %0d, G=B %0d, M=G=B %0d", found[1], found[2], found[3], found[4]);
    for (int kind = 1; kind <= 4; kind++) begin
      if (found[kind] == 0) mismatch($sformatf("bench: no tie of kind %0d found", kind));
    end
    send_spread(400, 0);

    // tables that are not monotone: the far-end difference wraps modulo 2^14
    load_table(TABLE_ROW, 0, 1, DEPTH, 0, 0);
    load_table(TABLE_COLUMN, 0, 1, DEPTH, 0, 0);
    load_table(TABLE_ROW, 0, 1, 12, 200, 255);
    load_table(TABLE_COLUMN, 3, 0, 20, 100, 255);
    commit_tables();
    send_spread(400, 0);

    // invalid coordinates, one field at a time and together
    load_all(0, 255);
    commit_tables();
    lane = 0;
    for (int field = 0; field < 6; field++) begin
      int values [$];
      values = {DEPTH - 1, DEPTH, DEPTH + 1, 62, 63, DEPTH - 2};
      foreach (values[v]) begin
        pair_t pair;
        logic [35:0] coordinates;
        pair = random_pair($urandom_range(TILES - 1), 0);
        coordinates = pair[35:0];
        coordinates[6*field +: 6] = 6'(values[v]);
        pair[35:0] = coordinates;
        send(lane, pair, core_edge + 2);
        lane = (lane + 1) % LANES;
      end
    end
    for (int i = 0; i < 64; i++) begin
      pair_t pair;
      pair = random_pair($urandom_range(TILES - 1), 50);
      send(lane, pair, core_edge + 2);
      lane = (lane + 1) % LANES;
    end
    wait_idle();

    // diagonal rule: equal, opposite and zero differences with a cheap diagonal table
    load_table(TABLE_DIAGONAL, 0, 1, DEPTH, 0, 3);
    commit_tables();
    for (int i = 0; i < 240; i++) begin
      pair_t pair;
      int dx;
      pair = random_pair($urandom_range(TILES - 1), 0);
      dx = int'(pair.tb) - int'(pair.ta);
      case (i % 4)
        0: dx = dx;
        1: dx = -dx;
        2: begin
          pair.tb = pair.ta;
          dx = 0;
        end
        default: dx = dx + 1;
      endcase
      if (int'(pair.xa) + dx >= 0 && int'(pair.xa) + dx <= DEPTH - 2) pair.xb = 6'(int'(pair.xa) + dx);
      send(i % LANES, pair, core_edge + 2 + i / 8);
    end
    wait_idle();

    // partial loads keep the entries beyond them, so a write that also lands on a later entry shows
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < TABLES; t++) load_table(t, 0, 1, $urandom_range(DEPTH - 2, 1), 0, t == TABLE_DIAGONAL ? 3 : 255);
      commit_tables();
      for (int i = 0; i < 16 * TILES; i++) begin
        pair_t pair;
        pair = random_pair(i % TILES, 0);
        if (i % 2 == 1 && int'(pair.xa) + int'(pair.tb) - int'(pair.ta) inside {[0:DEPTH - 2]}) begin
          pair.xb = 6'(int'(pair.xa) + int'(pair.tb) - int'(pair.ta));
        end
        send(i % LANES, pair, core_edge + 2 + i / 8);
      end
      wait_idle();
    end

    // boundary distances next to their decision points, with steep tables on the other axes so that the
    // via-boundary candidate wins
    load_weights(TABLE_TIME, steep_weights());
    load_weights(TABLE_DIAGONAL, steep_weights());
    for (int axis = 0; axis < 2; axis++) begin
      load_weights(axis == 0 ? TABLE_COLUMN : TABLE_ROW, steep_weights());
      for (int round = 0; round < 6; round++) boundary_round(axis, round % 3, round < 3 ? 4 : 40);
    end
  endtask

  // BOUNDARY DISTANCE STIMULUS
  // One table of the boundary axis with entries spread around a decision point of min(P[v], P[DEPTH-1] - P[v]):
  // kind 0 at half the far end, kind 1 at the far end of an earlier load (a table that is not monotone), and
  // kind 2 half a wrap beyond that far end. Weights of 0 to spread place the entries.
  task automatic boundary_round(int axis, int kind, int spread);
    int weights [$];
    int cluster [$];
    int far_end;
    int sum;
    int middle;

    if (kind == 0) begin
      sum = 0;
      ramp_to(weights, sum, $urandom_range(3500, 200));
      middle = sum + 4 * spread / 2;
      for (int i = 0; i < 8; i++) begin
        cluster.push_back(weights.size());
        add_weight(weights, sum, $urandom_range(spread));
      end
      ramp_to(weights, sum, 2 * middle + $urandom_range(spread) - spread / 2);
      while (weights.size() < DEPTH) add_weight(weights, sum, 0);
      load_weights(axis, weights);
    end else begin
      sum = 0;
      far_end = kind == 1 ? $urandom_range(7500, 100) : $urandom_range(40);
      ramp_to(weights, sum, far_end);
      while (weights.size() < DEPTH) add_weight(weights, sum, 0);
      load_weights(axis, weights);
      weights.delete();
      sum = 0;
      ramp_to(weights, sum, (kind == 1 ? far_end : 8192 + far_end / 2) - $urandom_range(3 * spread, spread));
      while (weights.size() < DEPTH - 1) begin
        cluster.push_back(weights.size());
        add_weight(weights, sum, $urandom_range(spread));
      end
      load_weights(axis, weights);
    end
    commit_tables();

    for (int i = 0; i < 8 * TILES; i++) begin
      pair_t pair;
      int    near;
      int    other;
      pair = random_pair(i % TILES, 0);
      near = cluster[$urandom_range(cluster.size() - 1)];
      other = $urandom_range(3) == 0 ? 0 : cluster[$urandom_range(cluster.size() - 1)];
      pair.check = 1'(axis);
      pair.ta = $urandom_range(1) ? 6'(0) : 6'(DEPTH - 2);
      pair.tb = 6'(DEPTH - 2) - pair.ta;
      if (axis == 0) begin
        pair.xa = 6'(near);
        pair.xb = 6'(other);
        pair.ya = 6'(DEPTH - 2) - pair.ta;
        pair.yb = pair.ta;
      end else begin
        pair.ya = 6'(near);
        pair.yb = 6'(other);
        pair.xa = 6'(DEPTH - 2) - pair.ta;
        pair.xb = pair.ta;
      end
      send(i % LANES, pair, core_edge + 2 + i / 8);
    end
    wait_idle();
  endtask

  function automatic int_queue_t steep_weights();
    int_queue_t weights;
    for (int i = 0; i < DEPTH; i++) weights.push_back($urandom_range(255, 250));
    return weights;
  endfunction

  // Adds weights of 255 and one remainder until the prefix sum reaches target.
  function automatic void ramp_to(ref int weights [$], ref int sum, input int target);
    while (sum < target && weights.size() < DEPTH - 1) add_weight(weights, sum, target - sum > 255 ? 255 : target - sum);
  endfunction

  function automatic void add_weight(ref int weights [$], ref int sum, input int weight);
    weights.push_back(weight);
    sum += weight;
  endfunction

  task automatic load_weights(int table_number, int weights [$]);
    foreach (weights[i]) table_write(table_number, 0, 1, i, weights[i]);
  endtask

  // REGISTER PORT
  task automatic test_registers();
    logic [31:0] rdata;
    access       request;
    logic [31:0] patterns [$];
    logic [15:0] unmapped [$];

    start_up();
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_PARAMS, {16'd0, 4'd8, 4'd8, 8'(DEPTH)}, "PARAMS");
    check_register(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    check_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_register(ADDR_COMMITS, 32'h0, "COMMITS after reset");
    check_register(ADDR_LOAD, model.load_value(), "LOAD after reset");

    // scratch patterns and read-only words
    patterns = {32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000, $urandom, 32'h0};
    foreach (patterns[i]) begin
      write_register(ADDR_SCRATCH, patterns[i]);
      check_register(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_PARAMS, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_register(ADDR_PARAMS, {16'd0, 4'd8, 4'd8, 8'(DEPTH)}, "PARAMS after a write");

    // unmapped addresses read zero and take no write
    write_register(ADDR_SCRATCH, 32'h1234_5678);
    unmapped = {16'h0003, 16'h000F, 16'h0015, 16'h0020, 16'h0102, 16'h1002, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'h0, "unmapped address");
    end
    check_register(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH after unmapped writes");
    check_register(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");

    // back-to-back requests with reg_req held high
    reg_access(1, ADDR_SCRATCH, 32'hCAFE_0001, rdata, request, 1);
    reg_access(0, ADDR_SCRATCH, 32'h0, rdata, request, 1);
    reg_access(0, ADDR_ID, 32'h0, rdata, request, 1);
    reg_access(0, ADDR_STATUS, 32'h0, rdata, request, 1);
    reg_access(1, ADDR_SCRATCH, 32'hCAFE_0002, rdata, request, 1);
    reg_access(0, ADDR_LOAD, 32'h0, rdata, request, 1);
    reg_access(0, ADDR_SCRATCH, 32'h0, rdata, request, 0);

    // STATUS flags and write-one-to-clear
    table_write(TABLE_ROW, 0, 0, 5, 1);
    check_register(ADDR_STATUS, 32'h4, "ORDER without a sequence");
    write_register(ADDR_COMMIT, 32'h0);
    check_register(ADDR_STATUS, 32'h4, "COMMIT bit 0 = 0 does nothing");
    write_register(ADDR_COMMIT, 32'hFFFF_FFFF);
    table_write(TABLE_ROW, 0, 0, 0, 1);
    check_register(ADDR_STATUS, 32'hD, "armed, ORDER and REFUSED");
    check_register(ADDR_TBL_WRITE, 32'h0, "TBL_WRITE reads 0");
    check_register(ADDR_COMMIT, 32'h0, "COMMIT reads 0");
    check_register(ADDR_STATUS, 32'hD, "STATUS after reads of the write-only registers");
    write_register(ADDR_STATUS, 32'h3);
    check_register(ADDR_STATUS, 32'hD, "bits 0 and 1 are not cleared by a write");
    write_register(ADDR_STATUS, 32'h4);
    check_register(ADDR_STATUS, 32'h9, "ORDER cleared alone");
    write_register(ADDR_COMMIT, 32'h1);
    check_register(ADDR_STATUS, 32'h9, "second arm while armed");
    write_register(ADDR_STATUS, 32'h8);
    check_register(ADDR_STATUS, 32'h1, "REFUSED cleared alone");

    // commits applied, counted and read-only
    window_at[core_edge + 3] = 1;
    wait_core(10);
    check_register(ADDR_STATUS, 32'h0, "armed cleared by the boundary");
    check_register(ADDR_COMMITS, 32'h1, "COMMITS after one commit");
    for (int i = 0; i < 3; i++) commit_tables();
    write_register(ADDR_COMMITS, 32'h0);
    check_register(ADDR_COMMITS, 32'h4, "COMMITS after four commits");

    // load state fields
    table_write(TABLE_TIME, 5, 0, 0, 17);
    table_write(TABLE_TIME, 5, 0, 1, 255);
    table_write(TABLE_TIME, 5, 0, 2, 3);
    check_register(ADDR_LOAD, {2'd0, 14'd275, 3'd0, 1'b1, 1'b0, 3'd5, 2'd2, 6'd3}, "LOAD fields, one tile");
    table_write(TABLE_DIAGONAL, 0, 1, 0, 200);
    check_register(ADDR_LOAD, {2'd0, 14'd200, 3'd0, 1'b1, 1'b1, 3'd0, 2'd3, 6'd1}, "LOAD fields, all tiles");
    write_register(ADDR_LOAD, 32'h0);
    check_register(ADDR_LOAD, {2'd0, 14'd200, 3'd0, 1'b1, 1'b1, 3'd0, 2'd3, 6'd1}, "LOAD after a write");
    check_register(ADDR_TBL_WRITE, 32'h0, "TBL_WRITE reads 0 with a load open");
    check_register(ADDR_COMMIT, 32'h0, "COMMIT reads 0 with a load open");
    check_register(ADDR_LOAD, {2'd0, 14'd200, 3'd0, 1'b1, 1'b1, 3'd0, 2'd3, 6'd1}, "LOAD after reads of the write-only registers");
    check_register(ADDR_STATUS, 32'h0, "STATUS at the end");
  endtask

  // RESETS
  task automatic background_traffic(int cycles, int percent);
    longint start;
    start = core_edge + 2;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < cycles; c++) begin
        if ($urandom_range(99) < percent) send(l, random_pair($urandom_range(TILES - 1), 2), start + c);
      end
    end
  endtask

  task automatic core_reset_pulse(int cycles, int offset_ps);
    @(posedge clk);
    #(offset_ps);
    rst_n = 0;
    if (trace_from >= 0) $display("TRACE %0t: rst_n falls, edge %0d", $time, core_edge);
    #20;
    if (pair_ready !== 8'h00) mismatch($sformatf("pair_ready %02h 20 ps after rst_n fell", pair_ready));
    repeat (cycles) @(posedge clk);
    #(offset_ps);
    rst_n = 1;
    if (trace_from >= 0) $display("TRACE %0t: rst_n rises, edge %0d", $time, core_edge);
  endtask

  task automatic register_reset_pulse(int cycles, int offset_ps);
    @(posedge clk_reg);
    #(offset_ps);
    register_reset_now(cycles * reg_period);
  endtask

  task automatic register_reset_now(int length_ps);
    abort_access = 1;
    rst_reg_n = 0;
    #20;
    if (reg_ack !== 1'b0) mismatch("reg_ack high 20 ps after rst_reg_n fell");
    scratch_model = 0;
    #(length_ps - 20);
    rst_reg_n = 1;
    abort_access = 0;
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    access       request;
    bit          fork_done;

    start_up();
    init_tables(0, 255);

    // rst_n alone in mid-traffic, falling in mid-cycle
    write_register(ADDR_SCRATCH, 32'h1234_5678);
    background_traffic(300, 90);
    table_write(TABLE_ROW, 0, 0, 9, 1);
    wait_core(40);
    core_reset_pulse(6, core_high / 2);
    wait (tracking);
    check_register(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH across a core reset");
    check_register(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    check_register(ADDR_COMMITS, 32'h0, "COMMITS after a core reset");
    load_register_check("LOAD after a core reset");
    wait_idle();
    $display("resets: %0d results sampled in the cycle of a core reset", results_in_reset);

    // rst_n falling in the second half of a cycle, pairs offered from the release
    background_traffic(100, 100);
    wait_core(30);
    core_reset_pulse(4, core_high + core_low / 2);
    wait_idle();

    // rst_reg_n alone while reg_ack is high; traffic continues
    background_traffic(200, 80);
    fork
      begin
        reg_access(0, ADDR_SCRATCH, 32'h0, rdata, request);
      end
    join_none
    wait (reg_ack === 1'b1);
    #50;
    abort_access = 1;
    rst_reg_n = 0;
    #20;
    if (reg_ack !== 1'b0) mismatch("reg_ack did not fall with rst_reg_n");
    scratch_model = 0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    wait (outstanding == 0);
    rst_reg_n = 1;
    abort_access = 0;
    // first cycle after the register reset ends
    reg_access(0, ADDR_SCRATCH, 32'h0, rdata, request, 0, 1, 0, 1);
    check_register(ADDR_ID, ID_VALUE, "ID after a register reset");
    wait_idle();

    // a core access raised in a core reset is performed after it
    fork_done = 0;
    fork
      begin
        reg_access(1, ADDR_COMMIT, 1, rdata, request);
        fork_done = 1;
      end
    join_none
    wait (outstanding == 1);
    core_reset_pulse(4, 100);
    wait (fork_done);
    wait_core(4);
    check_register(ADDR_STATUS, 32'h1, "COMMIT performed after the core reset");
    commit_tables_armed();

    // both resets at their minimum length, alone and together, from a random start
    for (int trial = 0; trial < 6; trial++) begin
      background_traffic(150, 70);
      wait_core($urandom_range(60, 5));
      case (trial % 3)
        0: core_reset_pulse(4, $urandom_range(core_period - 60, 10));
        1: begin
          wait (outstanding == 0);
          register_reset_pulse(3, $urandom_range(reg_period - 200, 100));
        end
        default: begin
          fork
            core_reset_pulse(4, $urandom_range(core_period - 60, 10));
            register_reset_pulse(3, $urandom_range(reg_period - 200, 100));
          join
        end
      endcase
      wait (tracking);
      check_register(ADDR_SCRATCH, scratch_model, "SCRATCH after a minimum reset");
      check_register(ADDR_STATUS, model.status_value(), "STATUS after a minimum reset");
      check_register(ADDR_COMMITS, 32'(model.commits), "COMMITS after a minimum reset");
      wait_idle();
      write_register(ADDR_SCRATCH, $urandom);
    end

    // COMMIT writes against each reset, with every edge a boundary so that each performance makes one copy
    commit_reset_sweeps();

    // a register reset in each half cycle of a core write transfer, from before the edge that samples the
    // request to after its acknowledge: performed at most once, and never when the reset came first
    for (int step = 0; step < 18; step++) begin
      logic [31:0] word;
      logic [31:0] load_state;
      access       transfer;
      access       performed;
      bit          done;
      int          weight;

      table_write(TABLE_TIME, 2, 0, 0, 50);
      weight = $urandom_range(255);
      word = write_word(TABLE_TIME, 2, 0, 1, weight);
      last_request = null;
      fork
        reg_access(1, ADDR_TBL_WRITE, word, rdata, request);
      join_none
      wait (last_request != null);
      transfer = last_request;

      // the request rose at a falling edge of clk_reg, half a cycle before the edge that samples it
      #(step * (reg_period / 2) + $urandom_range(reg_period / 2 - 100, 100));
      register_reset_now(3 * reg_period);
      wait (transfer.finished);
      while (reg_released < 2) @(posedge clk_reg);

      // the first access after the release reads the outcome
      reg_checks = 0;
      read_register(ADDR_LOAD, load_state);
      reg_checks = 1;
      done = load_state[5:0] == 6'd2 && load_state[29:16] == 14'(50 + weight);
      if (!transfer.abandoned) begin
        if (!done) mismatch($sformatf("register reset %0d half cycles into a table write: acknowledged, LOAD %08h", step, load_state));
      end else if (done) begin
        if (step == 0) mismatch("table write performed although rst_reg_n fell before the edge that samples it");
        // The word is formed before the constructor call, since Verilator passes 0 for a function call there.
        performed = new(1, ADDR_TBL_WRITE, word);
        model.apply_access(performed);
        reset_writes_done++;
      end else begin
        reset_writes_lost++;
      end
      if (!transfer.abandoned) reset_writes_acknowledged++;
      load_register_check($sformatf("load state after a register reset %0d half cycles into a table write", step));
      check_register(ADDR_STATUS, model.status_value(), $sformatf("table write written at most once, reset %0d half cycles in", step));

      // presented again: accepted only when the first one was lost
      write_register(ADDR_TBL_WRITE, word);
      load_register_check("load state after the write is presented again");
      check_register(ADDR_STATUS, model.status_value(), "status after the write is presented again");
      write_register(ADDR_STATUS, 32'h4);
      model.order_flag = 0;
    end
    $display("resets: table writes across a register reset: %0d acknowledged, %0d performed without an acknowledge, %0d lost",
             reset_writes_acknowledged, reset_writes_done, reset_writes_lost);
    if (reset_writes_done == 0 || reset_writes_lost == 0) mismatch("bench: the register reset sweep did not reach both outcomes");
    background_traffic(100, 80);
    wait_idle();
  endtask

  // COMMIT AGAINST RESETS
  // A reset edge is kept clear of the bench's sampling points, 40 ps before each clk edge and 100 ps before each
  // clk_reg edge, so that the bench and the design see it at the same edge.
  function automatic bit clear_of_samples(longint at_time);
    longint core_phase;
    longint register_phase;
    core_phase = (at_time - core_edge_time) % core_period;
    register_phase = (at_time - reg_edge_time) % reg_period;
    return core_phase >= 10 && core_phase <= core_period - 60 && register_phase >= 50 && register_phase <= reg_period - 150;
  endfunction

  // A COMMIT write and a core reset of minimum length that falls offset_ps after the clk_reg edge sampling the
  // write. The reset clears COMMITS, and with every edge a boundary each later performance adds one copy, so
  // COMMITS reads 0 when the write was acknowledged before the reset, and 1 when it was acknowledged after it,
  // which needs exactly one performance after the release.
  task automatic commit_core_reset_trial(int offset_ps);
    logic [31:0] rdata;
    logic [31:0] commits;
    access       request;
    access       transfer;
    longint      sample_edge;
    longint      sample_time;
    longint      fall_time;
    longint      fall_edge;
    longint      release_edge;
    longint      ack_edge;
    int          expected;

    // a gap of a random number of cycles moves the phase of clk at the sampling edge
    repeat ($urandom_range(3)) @(posedge clk_reg);
    last_request = null;
    fork
      reg_access(1, ADDR_COMMIT, 1, rdata, request);
    join_none
    wait (last_request != null);
    transfer = last_request;
    sample_edge = reg_edge + 1;
    sample_time = reg_edge_time + reg_period;
    fall_time = sample_time + offset_ps;
    while (!clear_of_samples(fall_time)) fall_time += 100;

    #(fall_time - $time);
    fall_edge = reg_edge + 1;
    rst_n = 0;
    #(4 * core_period);
    rst_n = 1;
    release_edge = reg_edge + 1;
    wait (transfer.finished);
    ack_edge = last_core_ack_edge;

    wait (tracking);
    wait_core(8);
    reg_checks = 0;
    read_register(ADDR_COMMITS, commits);
    reg_checks = 1;

    // ack_edge samples reg_ack, which the edge before it raised
    if (ack_edge < fall_edge) begin
      expected = 0;
      commit_resets_after++;
    end else begin
      expected = 1;
      commit_resets_repeated++;
    end
    if (ack_edge >= fall_edge) begin
      if (ack_edge - 1 - sample_edge > reset_ack_from_sample) reset_ack_from_sample = int'(ack_edge - 1 - sample_edge);
      if (ack_edge - 1 - release_edge > reset_ack_from_release) reset_ack_from_release = int'(ack_edge - 1 - release_edge);
      if (ack_edge - 1 - release_edge > 10) begin
        mismatch($sformatf("COMMIT acknowledged %0d clk_reg cycles after the first clk_reg edge after rst_n rose", ack_edge - 1 - release_edge));
      end
    end
    if (commits !== 32'(expected)) begin
      mismatch($sformatf("COMMITS %0d after a core reset falling %0d ps after the edge that samples a COMMIT write, expected %0d (reg_ack sampled %0d clk_reg edges after the sampling edge, %0d after the fall)",
                         commits, fall_time - sample_time, expected, ack_edge - sample_edge, ack_edge - fall_edge + 1));
    end
    model.commits = int'(commits[15:0]);
  endtask

  // A COMMIT write and a register reset of minimum length that falls offset_ps after the clk_reg edge sampling
  // the write, alone or with a core reset of minimum length falling at the same instant.
  task automatic commit_register_reset_trial(int offset_ps, bit with_core);
    logic [31:0] rdata;
    logic [31:0] commits;
    logic [31:0] status;
    access       request;
    access       transfer;
    longint      sample_edge;
    longint      fall_time;
    longint      fall_edge;
    int          commits_before;
    string       what;

    repeat ($urandom_range(3)) @(posedge clk_reg);
    commits_before = model.commits;
    last_request = null;
    fork
      reg_access(1, ADDR_COMMIT, 1, rdata, request);
    join_none
    wait (last_request != null);
    transfer = last_request;
    sample_edge = reg_edge + 1;
    fall_time = reg_edge_time + reg_period + offset_ps;
    while (!clear_of_samples(fall_time)) fall_time += 100;

    #(fall_time - $time);
    fall_edge = reg_edge + 1;
    fork
      register_reset_now(3 * reg_period);
      if (with_core) begin
        rst_n = 0;
        #(4 * core_period);
        rst_n = 1;
      end
    join
    wait (transfer.finished);
    wait (tracking);
    while (reg_released < 2) @(posedge clk_reg);
    wait_core(8);
    reg_checks = 0;
    read_register(ADDR_COMMITS, commits);
    read_register(ADDR_STATUS, status);
    reg_checks = 1;

    what = $sformatf("%0s falling %0d clk_reg edges after the edge that samples a COMMIT write%0s",
                     with_core ? "both resets" : "rst_reg_n", fall_edge - sample_edge,
                     transfer.abandoned ? ", not acknowledged" : ", acknowledged before");
    if (with_core) begin
      // A core write in flight is performed at most once, and the core can leave reset while the register side
      // still holds the request.
      if (!transfer.abandoned || fall_edge <= sample_edge) begin
        if (commits !== 32'h0) mismatch($sformatf("COMMITS %0d after %0s, expected 0", commits, what));
      end else if (commits === 32'h0) begin
        commit_both_lost++;
      end else if (commits === 32'h1) begin
        commit_both_done++;
      end else begin
        mismatch($sformatf("COMMITS %0d after %0s, expected 0 or 1", commits, what));
      end
    end else begin
      if (!transfer.abandoned) begin
        if (commits !== 32'(commits_before + 1)) mismatch($sformatf("COMMITS %0d after %0s, expected %0d", commits, what, commits_before + 1));
      end else if (fall_edge <= sample_edge) begin
        if (commits !== 32'(commits_before)) mismatch($sformatf("COMMITS %0d after %0s, expected %0d", commits, what, commits_before));
        commit_register_lost++;
      end else if (commits === 32'(commits_before)) begin
        commit_register_lost++;
      end else if (commits === 32'(commits_before + 1)) begin
        commit_register_done++;
      end else begin
        mismatch($sformatf("COMMITS %0d after %0s, expected %0d or %0d", commits, what, commits_before, commits_before + 1));
      end
    end
    if (status !== 32'h0) mismatch($sformatf("STATUS %08h after %0s", status, what));
    model.commits = int'(commits[15:0]);
  endtask

  task automatic commit_reset_sweeps();
    logic [31:0] rdata;
    access       request;
    access       transfer;
    longint      sample_edge;
    int          span;

    wait_idle();
    window_every = 1;

    // an undisturbed write sets the span of the sweeps, from before the sampling edge to after the acknowledge
    last_request = null;
    fork
      reg_access(1, ADDR_COMMIT, 1, rdata, request);
    join_none
    wait (last_request != null);
    transfer = last_request;
    sample_edge = reg_edge + 1;
    wait (transfer.finished);
    span = int'(last_core_ack_edge - sample_edge) * reg_period + 5000;
    wait_core(8);

    for (int offset = -4500; offset < span; offset += core_period) begin
      commit_core_reset_trial(offset + $urandom_range(core_period - 1));
    end
    $display("resets: COMMIT writes against a core reset: %0d acknowledged before it, %0d performed again after the release",
             commit_resets_after, commit_resets_repeated);
    $display("resets: a core access that meets a core reset is acknowledged at most %0d clk_reg cycles after the edge that samples it, and %0d after the first clk_reg edge after rst_n rises",
             reset_ack_from_sample, reset_ack_from_release);

    // the first fall comes before the sampling edge
    for (int offset = -4800; offset < span; offset += reg_period / 2) begin
      commit_register_reset_trial(offset + $urandom_range(reg_period / 2 - 500), 0);
    end
    for (int offset = -4800; offset < span; offset += reg_period / 2) begin
      commit_register_reset_trial(offset + $urandom_range(reg_period / 2 - 500), 1);
    end
    $display("resets: COMMIT writes against rst_reg_n: %0d performed without an acknowledge, %0d not performed",
             commit_register_done, commit_register_lost);
    $display("resets: COMMIT writes against both resets: %0d performed after the core's release, %0d not performed",
             commit_both_done, commit_both_lost);
    window_every = 0;
  endtask

  task automatic commit_tables_armed();
    int commits_before;
    commits_before = model.commits;
    window_at[core_edge + 3] = 1;
    wait_commit_done(commits_before);
  endtask

  // TEST CLOCKS
  task automatic test_clocks();
    int expected [4];
    logic [31:0] rdata;

    start_up();
    for (int i = 0; i < 200; i++) begin
      @(core_sample);
      if (scan_clk !== 1'b0) mismatch("scan_clk high in func mode");
    end
    check_register(ADDR_ID, ID_VALUE, "ID before test mode");

    // test_mode rises while clk_test is stopped
    monitor_on = 0;
    core_running = 0;
    tracking = 0;
    #5000;
    test_mode = 1;
    #3000;
    if (scan_clk !== 1'b0) mismatch("scan_clk high before the first clk_test edge");
    expected = '{1, 1, 0, 0};
    test_clock_running = 1;
    for (int i = 0; i < 24; i++) begin
      @(posedge clk_test);
      #100;
      if (scan_clk !== 1'(expected[i % 4])) mismatch($sformatf("scan_clk %b after clk_test edge %0d, expected %0d", scan_clk, i + 1, expected[i % 4]));
    end

    // scan_en changes only while clk_test is stopped
    @(negedge clk_test);
    test_clock_running = 0;
    #2000;
    scan_en = 1;
    #2000;
    test_clock_running = 1;
    for (int i = 24; i < 40; i++) begin
      @(posedge clk_test);
      #100;
      if (scan_clk !== 1'(expected[i % 4])) mismatch($sformatf("scan_clk %b in shift after clk_test edge %0d", scan_clk, i + 1));
    end
    @(negedge clk_test);
    test_clock_running = 0;
    #2000;
    scan_en = 0;
    #2000;

    // back to func mode: the divider is held and scan_clk stays low
    test_mode = 0;
    #100;
    if (scan_clk !== 1'b0) mismatch("scan_clk high after test_mode fell");
    test_clock_running = 1;
    core_running = 1;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk_test);
      #100;
      if (scan_clk !== 1'b0) mismatch("scan_clk toggles in func mode");
    end
    test_clock_running = 0;
    start_up();
    monitor_on = 1;
    check_register(ADDR_ID, ID_VALUE, "ID after test mode");
    check_register(ADDR_STATUS, 32'h0, "STATUS after test mode");
  endtask

  task automatic run_test();
    if (test_name == "workload") test_workload();
    else if (test_name == "contention") test_contention();
    else if (test_name == "windows") test_windows();
    else if (test_name == "loads") test_loads();
    else if (test_name == "function") test_function();
    else if (test_name == "registers") test_registers();
    else if (test_name == "resets") test_resets();
    else if (test_name == "clocks") test_clocks();
    else mismatch($sformatf("unknown test %0s", test_name));
  endtask


  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 40;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    void'($urandom(seed));
    core_period = int'(period_ns * 1000.0 + 0.5);
    core_high = core_period / 2;
    core_low = core_period - core_high;
    watchdog_ps = 200_000_000;

    // The register clock runs at its own period where its phase matters and faster where it only loads tables.
    if (test_name == "contention" || test_name == "windows" || test_name == "loads" || test_name == "function") begin
      reg_period = 3300;
    end
    model = new();
    configured = 1;
    run_test();
    if (records.size() != 0) check_latency_rule();
    finish_run();
  end

endmodule
