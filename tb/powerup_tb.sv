module powerup_tb;

  timeunit 1ps;
  timeprecision 10fs;

  // PORTS
  logic         clk = 0;
  logic         clk_reg = 0;
  logic         clk_test = 0;
  logic         rst_n = 1;
  logic         rst_reg_n = 1;
  logic         test_mode = 0;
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

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0002;
  localparam logic [15:0] ADDRESS_TBL_WRITE = 16'h0010;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0011;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0012;
  localparam logic [15:0] ADDRESS_LOAD = 16'h0013;
  localparam logic [15:0] ADDRESS_COMMITS = 16'h0014;

  // CLOCKS
  // The clocks keep the phases of the reported power-up. Their edges lie on a 0.1 ps grid and every reset edge
  // that a trial draws lies 0.05 ps off it, so no reset edge meets a clock edge in the same time step.
  localparam realtime CORE_FIRST_EDGE = 638.0;
  localparam realtime CORE_HIGH = 444.5;
  localparam realtime CORE_LOW = 444.4;
  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam realtime REGISTER_FIRST_EDGE = 2246.0;
  localparam realtime REGISTER_PERIOD = 10000.0;
  localparam realtime CORE_RESET_MIN = 4 * CORE_PERIOD;
  localparam realtime REGISTER_RESET_MIN = 3 * REGISTER_PERIOD;

  initial begin
    #(CORE_FIRST_EDGE);
    forever begin
      clk = 1;
      #(CORE_HIGH);
      clk = 0;
      #(CORE_LOW);
    end
  end

  initial begin
    #(REGISTER_FIRST_EDGE);
    forever begin
      clk_reg = 1;
      #(REGISTER_PERIOD / 2);
      clk_reg = 0;
      #(REGISTER_PERIOD / 2);
    end
  end

  // RUN CONTROL
  typedef enum {START_REPORTED, START_UNKNOWN, START_RANDOM} start_t;
  typedef enum {CORE_FIRST_ORDER, REGISTER_FIRST_ORDER, TOGETHER_ORDER, NO_OVERLAP_ORDER} order_t;

  string  run_case = "reported";
  string  label;
  int     seed = 1;
  int     trials = 200;
  bit     no_overlap;
  int     errors;
  int     trial_errors;
  int     failed_trials;
  int     order_count [4];
  int     unknown_acks;
  int     stray_accesses;

  function automatic string order_name(order_t order);
    case (order)
      CORE_FIRST_ORDER: return "rst_n first";
      REGISTER_FIRST_ORDER: return "rst_reg_n first";
      TOGETHER_ORDER: return "together";
      default: return "rst_reg_n after the core's release";
    endcase
  endfunction

  function automatic void problem(string text);
    errors++;
    trial_errors++;
    if (errors <= 20) begin
      $display("powerup %s: %s at %0.2f ps", label, text, $realtime);
    end
  endfunction

  // START STATES
  // every flop of the register port on both sides of the crossing, and the three reset synchronizers
  function automatic logic [31:0] start_word(start_t start);
    if (start == START_UNKNOWN) begin
      return 'x;
    end
    return $urandom;
  endfunction

  task automatic set_start_state(start_t start);
    // the reported start: a COMMIT write arming a commit pending on a released register side, the rest at 0
    if (start == START_REPORTED) begin
      dut.regs.core_request = 1;
      dut.regs.core_write = 1;
      dut.regs.core_address = ADDRESS_COMMIT;
      dut.regs.core_data = 32'h0000_0001;
      dut.regs.ack_state = 0;
      dut.register_reset.first_stage = 1;
      dut.register_reset.second_stage = 1;
      dut.regs.ack_core = 0;
      dut.regs.scratch = '0;
      dut.regs.reg_rdata = '0;
      dut.regs.core_acknowledge = 0;
      dut.regs.core_read_held = '0;
      dut.regs.request_sync.first_stage = 0;
      dut.regs.request_sync.q = 0;
      dut.regs.acknowledge_sync.first_stage = 0;
      dut.regs.acknowledge_sync.q = 0;
      dut.core_reset.first_stage = 0;
      dut.core_reset.second_stage = 0;
      dut.core_reset_at_register.first_stage = 0;
      dut.core_reset_at_register.second_stage = 0;
    end else begin
      // register side
      dut.regs.ack_state = 1'(start_word(start));
      dut.regs.ack_core = 1'(start_word(start));
      dut.regs.core_request = 1'(start_word(start));
      dut.regs.scratch = start_word(start);
      dut.regs.core_write = 1'(start_word(start));
      dut.regs.core_address = 16'(start_word(start));
      dut.regs.core_data = start_word(start);
      dut.regs.reg_rdata = start_word(start);
      dut.regs.acknowledge_sync.first_stage = 1'(start_word(start));
      dut.regs.acknowledge_sync.q = 1'(start_word(start));

      // core side
      dut.regs.request_sync.first_stage = 1'(start_word(start));
      dut.regs.request_sync.q = 1'(start_word(start));
      dut.regs.core_acknowledge = 1'(start_word(start));
      dut.regs.core_read_held = start_word(start);

      // reset synchronizers
      dut.core_reset.first_stage = 1'(start_word(start));
      dut.core_reset.second_stage = 1'(start_word(start));
      dut.register_reset.first_stage = 1'(start_word(start));
      dut.register_reset.second_stage = 1'(start_word(start));
      dut.core_reset_at_register.first_stage = 1'(start_word(start));
      dut.core_reset_at_register.second_stage = 1'(start_word(start));
    end
  endtask

  // MONITORS
  // Checking starts when both resets are high again. Core accesses are counted from the fall of rst_n, and only
  // while the core is out of reset, since an access that meets the reset's first edge changes nothing.
  bit checking;
  bit counting;
  bit requesting;
  int presented;
  int performed;

  always @(reg_ack, checking) begin
    if (checking && $isunknown(reg_ack)) begin
      unknown_acks++;
      problem("reg_ack unknown after both releases");
    end
  end

  always @(negedge clk_reg) begin
    if (checking && reg_ack === 1'b1 && !requesting) begin
      problem("reg_ack without a request");
    end
  end

  always @(negedge clk) begin
    if (counting && dut.core_rst_n === 1'b1) begin
      if ($isunknown(dut.core_access)) begin
        problem("core access unknown");
      end else if (dut.core_access) begin
        performed++;
      end
    end
  end

  // REGISTER REQUESTER
  // raises a request 1 ns after a clk_reg edge and samples reg_ack in mid-cycle
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    #1000;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    requesting = 1;
    if (address >= ADDRESS_TBL_WRITE && address <= ADDRESS_COMMITS) begin
      presented++;
    end
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && !$isunknown(reg_ack) && waited < 40);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      problem($sformatf("no reg_ack for address %04h (reg_ack %b)", address, reg_ack));
    end
    @(posedge clk_reg);
    #1000;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    requesting = 0;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] rdata;
    register_access(0, address, '0, rdata);
    if (rdata !== expected) begin
      problem($sformatf("%s read %08h, expected %08h", name, rdata, expected));
    end
  endtask

  // PORT CHECK AFTER POWER-UP
  // STATUS and LOAD at their reset values, then a load from index 0 that must be accepted
  task automatic check_port();
    logic [31:0] rdata;
    int          table_select;
    int          tile;
    bit          all_tiles;
    int          count;
    int          sum;
    int          weight;
    logic [31:0] word;
    logic [31:0] load;

    expect_read(ADDRESS_STATUS, '0, "STATUS");
    expect_read(ADDRESS_LOAD, '0, "LOAD");
    expect_read(ADDRESS_SCRATCH, '0, "SCRATCH");

    table_select = $urandom_range(3);
    all_tiles = $urandom_range(1);
    tile = all_tiles ? 0 : $urandom_range(7);
    count = $urandom_range(4, 2);
    sum = 0;
    for (int index = 0; index < count; index++) begin
      weight = $urandom_range(255);
      sum += weight;
      word = {8'd0, all_tiles, 3'(tile), 2'd0, 2'(table_select), 2'd0, 6'(index), 8'(weight)};
      register_access(1, ADDRESS_TBL_WRITE, word, rdata);
    end

    load = '0;
    load[5:0] = 6'(count);
    load[7:6] = 2'(table_select);
    load[10:8] = 3'(tile);
    load[11] = all_tiles;
    load[12] = 1;
    load[29:16] = 14'(sum);
    expect_read(ADDRESS_LOAD, load, "LOAD after the load");
    expect_read(ADDRESS_STATUS, '0, "STATUS after the load");
    expect_read(ADDRESS_COMMITS, '0, "COMMITS");

    if (performed > presented) begin
      stray_accesses += performed - presented;
    end
    if (performed != presented) begin
      problem($sformatf("the core performed %0d accesses for %0d presented", performed, presented));
    end
  endtask

  // POWER-UP
  // The flops take their start state shortly before the first reset falls, while the clocks run. Times are
  // absolute.
  task automatic power_up(start_t start, realtime state_time, realtime core_fall, realtime core_length,
                          realtime register_fall, realtime register_length);
    #(state_time - $realtime);
    set_start_state(start);
    presented = 0;
    performed = 0;
    fork
      begin
        #(core_fall - $realtime);
        rst_n = 0;
        counting = 1;
        #(core_length);
        rst_n = 1;
      end
      begin
        #(register_fall - $realtime);
        rst_reg_n = 0;
        #(register_length);
        rst_reg_n = 1;
      end
    join
    checking = 1;
    check_port();
    checking = 0;
    counting = 0;
  endtask

  // REPORTED TIMING
  // rst_n is low for 4 clk cycles from 1358 ps, and rst_reg_n falls at 4388 ps in its last cycle and is held past
  // three clk_reg cycles. Without overlap, rst_reg_n falls three clk cycles after rst_n rises, when the core has
  // left reset.
  localparam realtime REPORTED_CORE_FALL = 1358.0;
  localparam realtime REPORTED_CORE_LENGTH = 3557.0;
  localparam realtime REPORTED_REGISTER_FALL = 4388.0;
  localparam realtime REPORTED_REGISTER_LENGTH = 32858.0;

  task automatic reported_power_up(start_t start);
    realtime register_fall;
    register_fall = REPORTED_REGISTER_FALL;
    if (no_overlap) begin
      register_fall = REPORTED_CORE_FALL + REPORTED_CORE_LENGTH + 3 * CORE_PERIOD;
    end
    power_up(start, 1.0, REPORTED_CORE_FALL, REPORTED_CORE_LENGTH, register_fall, REPORTED_REGISTER_LENGTH);
  endtask

  // RANDOM TRIALS
  function automatic realtime draw_ps(int low, int high);
    return $urandom_range(high, low) + 0.05;
  endfunction

  task automatic random_trial(int trial);
    order_t  order;
    realtime base;
    realtime core_fall;
    realtime core_length;
    realtime register_fall;
    realtime register_length;
    realtime state_time;

    order = no_overlap ? NO_OVERLAP_ORDER : order_t'($urandom_range(2));
    order_count[order]++;

    // each reset at its minimum length or up to one cycle of its clock longer, from a random phase
    core_length = CORE_RESET_MIN + draw_ps(0, int'(CORE_PERIOD));
    register_length = REGISTER_RESET_MIN + draw_ps(0, int'(REGISTER_PERIOD));
    base = $realtime + draw_ps(3000, 3000 + int'(REGISTER_PERIOD));
    case (order)
      CORE_FIRST_ORDER: begin
        core_fall = base;
        register_fall = base + core_length - draw_ps(1, int'(2 * CORE_PERIOD));
      end
      REGISTER_FIRST_ORDER: begin
        register_fall = base;
        core_fall = base + draw_ps(0, int'(register_length) - 1);
      end
      TOGETHER_ORDER: begin
        core_fall = base;
        register_fall = base;
      end
      default: begin
        core_fall = base;
        register_fall = base + core_length + 3 * CORE_PERIOD + draw_ps(0, int'(CORE_PERIOD));
      end
    endcase
    state_time = (core_fall < register_fall ? core_fall : register_fall) - draw_ps(10, 3000);

    label = $sformatf("random trial %0d (%s)", trial, order_name(order));
    trial_errors = 0;
    power_up(START_RANDOM, state_time, core_fall, core_length, register_fall, register_length);
    if (trial_errors != 0) begin
      failed_trials++;
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    no_overlap = $test$plusargs("no_overlap");
    void'($urandom(seed));
    label = run_case;

    if (run_case == "reported") begin
      reported_power_up(START_REPORTED);
      $display("powerup reported: %0d errors, %0d core accesses for %0d presented", errors, performed, presented);
    end else if (run_case == "unknown") begin
      reported_power_up(START_UNKNOWN);
      $display("powerup unknown: %0d errors, %0d unknown reg_ack, %0d core accesses for %0d presented", errors,
               unknown_acks, performed, presented);
    end else if (run_case == "random") begin
      for (int trial = 0; trial < trials; trial++) begin
        random_trial(trial);
      end
      label = run_case;
      $display("powerup random: %0d starts (%0d rst_n first, %0d rst_reg_n first, %0d together, %0d without overlap), %0d failed, %0d unknown reg_ack, %0d accesses not presented",
               trials, order_count[CORE_FIRST_ORDER], order_count[REGISTER_FIRST_ORDER], order_count[TOGETHER_ORDER],
               order_count[NO_OVERLAP_ORDER], failed_trials, unknown_acks, stray_accesses);
    end else begin
      $display("powerup: unknown case %s", run_case);
      $finish;
    end

    if (errors == 0) begin
      $display("powerup %s: PASS", run_case);
    end else begin
      $display("powerup %s: FAIL", run_case);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(5000.0 * (trials + 2) * 1000.0);
    $display("powerup %s: watchdog expired", run_case);
    $display("powerup %s: FAIL", run_case);
    $finish;
  end

endmodule
