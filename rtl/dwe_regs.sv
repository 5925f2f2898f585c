// Register port on clk_reg with a four-phase request and acknowledge crossing to the core registers.
module dwe_regs
  import dwe_pkg::*;
(
  input  logic        register_clk,
  input  logic        register_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_access,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_data,
  input  logic [31:0] core_read_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_PARAMS = 16'h0001;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0002;
  localparam logic [15:0] ADDRESS_CORE_FIRST = 16'h0010;
  localparam logic [15:0] ADDRESS_CORE_LAST = 16'h0014;
  localparam logic [31:0] IDENTITY = 32'h4457_4501;

  // REQUEST DECODE
  logic ack_state;
  logic ack_core;
  logic core_request;
  logic acknowledge_seen;
  logic idle;
  logic core_select;
  logic start_local;
  logic start_core;
  logic finish_core;

  // the edge that ends an ack cycle still sees the old request, so it starts nothing
  assign idle = !ack_state && !core_request;
  assign core_select = reg_addr >= ADDRESS_CORE_FIRST && reg_addr <= ADDRESS_CORE_LAST;
  assign start_local = idle && reg_req && !core_select;
  assign start_core = idle && reg_req && core_select && !acknowledge_seen;

  // A core access finishes only while the core is out of reset as clk_reg sees it. An acknowledge from before a
  // core reset can still cross after the reset has started, so the request is held through the reset instead,
  // and the core performs the access after the release, before core_ready lets it finish.
  assign finish_core = core_request && acknowledge_seen && core_ready;

  // LOCAL REGISTERS
  logic        scratch_clk;
  logic        scratch_write;
  logic [31:0] scratch;
  logic [31:0] local_read;

  assign scratch_write = start_local && reg_we && reg_addr == ADDRESS_SCRATCH;

  dwe_clock_gate scratch_gate (
    .clk       (register_clk),
    .enable    (scratch_write || !register_rst_n),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!register_rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  always_comb begin
    local_read = '0;
    case (reg_addr)
      ADDRESS_ID: begin
        local_read = IDENTITY;
      end
      ADDRESS_PARAMS: begin
        local_read[7:0] = 8'(DEPTH);
        local_read[11:8] = 4'(TILES);
        local_read[15:12] = 4'(LANES);
      end
      ADDRESS_SCRATCH: begin
        local_read = scratch;
      end
      default: begin
        local_read = '0;
      end
    endcase
  end

  // HELD CORE REQUEST
  // address and data stay in the output flops for the whole handshake
  logic held_clk;

  dwe_clock_gate held_gate (
    .clk       (register_clk),
    .enable    (start_core),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    core_write <= reg_we;
    core_address <= reg_addr;
    core_data <= reg_wdata;
  end

  // ACK AND READ DATA
  logic [31:0] read_next;
  logic [31:0] core_read_held;

  always_comb begin
    read_next = '0;
    if (start_local && !reg_we) begin
      read_next = local_read;
    end else if (finish_core && !core_write) begin
      read_next = core_read_held;
    end
  end

  always_ff @(posedge register_clk) begin
    if (!register_rst_n) begin
      ack_state <= 1'b0;
      ack_core <= 1'b0;
      core_request <= 1'b0;
    end else begin
      ack_state <= start_local || finish_core;
      ack_core <= finish_core;
      core_request <= start_core || (core_request && !finish_core);
    end
  end

  always_ff @(posedge register_clk) begin
    reg_rdata <= read_next;
  end

  // Both resets assert asynchronously, so reg_ack falls as either arrives. A core reset that arrives in the
  // acknowledge cycle of a core access masks it, and the requester, still holding reg_req, starts the access
  // again, which the core performs once after it leaves reset.
  assign reg_ack = ack_state && register_rst_n && !(ack_core && !core_ready);

  // CORE SIDE OF THE CROSSING
  logic request_level;
  logic request_seen;
  logic core_acknowledge;
  logic core_read_clk;
  logic acknowledge_level;

  // A register reset drops the request at once, as its synchronized reset asserts: from the fall of rst_reg_n,
  // the core sees no request that the register side powered up with or that was in flight, and the first clk_reg
  // edge in reset clears the flop before the synchronized reset is released.
  assign request_level = core_request && register_rst_n;

  dwe_sync request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_seen;
    end
  end

  // the access is made once, on the rising edge of the synchronized request
  assign core_access = request_seen && !core_acknowledge;

  dwe_clock_gate core_read_gate (
    .clk       (core_clk),
    .enable    (core_access),
    .scan_en   (scan_en),
    .gated_clk (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    core_read_held <= core_read_data;
  end

  // a core reset drops the acknowledge at once, so no access is acknowledged from a core in reset
  assign acknowledge_level = core_acknowledge && core_rst_n;

  dwe_sync acknowledge_sync (
    .clk   (register_clk),
    .rst_n (register_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

endmodule
