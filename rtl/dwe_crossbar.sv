// First crossbar hop with per-tile round-robin arbiters, the commit drain and the commit pulse.
module dwe_crossbar
  import dwe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              pair_window,
  input  logic                              armed,
  input  logic [LANES-1:0][TILES-1:0]       eligible_request,
  input  logic [LANES-1:0]                  tail_valid,
  input  logic [LANES-1:0]                  tail_old,
  input  logic [LANES-1:0][47:0]            head_pair,
  output logic [LANES-1:0]                  pop,
  output logic                              take,
  output logic                              old_pending_next,
  output logic                              drain_open,
  output logic                              commit,
  output logic [TILES-1:0]                  tile_valid,
  output logic [TILES-1:0][47:0]            tile_pair
);

  // ELIGIBILITY
  // each lane registers which tile its head asks for, and none while an old pair waits and its head is new
  logic [TILES-1:0][LANES-1:0] eligible;

  for (genvar tile = 0; tile < TILES; tile++) begin : eligibility
    for (genvar lane = 0; lane < LANES; lane++) begin : request
      assign eligible[tile][lane] = eligible_request[lane][tile];
    end
  end

  // ARBITERS
  // the pointer is one-hot on the first lane in turn, and moves to one past the granted lane
  logic [TILES-1:0][LANES-1:0] grant;
  logic [TILES-1:0]            granted;
  logic [TILES-1:0]            contended;

  for (genvar tile = 0; tile < TILES; tile++) begin : arbiter
    logic [LANES-1:0] pointer;
    logic [LANES-1:0] at_or_after;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] masked_first;
    logic [LANES-1:0] eligible_first;
    logic [LANES-1:0] below;
    logic [LANES-1:0] pointer_next;

    assign at_or_after[0] = pointer[0];
    for (genvar lane = 1; lane < LANES; lane++) begin : turn
      assign at_or_after[lane] = at_or_after[lane-1] || pointer[lane];
    end

    assign masked = eligible[tile] & at_or_after;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        below = (LANES'(1) << lane) - LANES'(1);
        masked_first[lane] = masked[lane] && (masked & below) == '0;
        eligible_first[lane] = eligible[tile][lane] && (eligible[tile] & below) == '0;
      end
    end

    assign grant[tile] = (masked != '0) ? masked_first : eligible_first;
    assign granted[tile] = eligible[tile] != '0;

    // two eligible lanes, so at least one head stays after this edge
    assign contended[tile] = (eligible[tile] & (eligible[tile] - LANES'(1))) != '0;

    assign pointer_next = {grant[tile][LANES-2:0], grant[tile][LANES-1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= LANES'(1);
      end else if (granted[tile]) begin
        pointer <= pointer_next;
      end
    end
  end

  // LANE POP
  // each head requests one tile, so at most one arbiter grants a lane
  logic [LANES-1:0][TILES-1:0] lane_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_pop
    for (genvar tile = 0; tile < TILES; tile++) begin : source
      assign lane_grant[lane][tile] = grant[tile][lane];
    end

    assign pop[lane] = lane_grant[lane] != '0;
  end

  // COMMIT DRAIN
  // A boundary takes an armed commit only while no drain is open, and the drain stays open until no old pair
  // waits. Whether an old pair waits after the edge is found without the grants, so that it stays off the
  // arbiter loop. A second entry never leaves at the edge, and an eligible head stays exactly when its tile has
  // another eligible head. A boundary that takes a commit makes every pair held old, and during a drain only
  // old heads are eligible.
  logic old_pending;
  logic any_tail_valid;
  logic any_tail_old;
  logic any_contended;
  logic old_after_take;
  logic old_staying;
  logic drain_close;

  assign take = pair_window && armed && !drain_open;
  assign any_tail_valid = tail_valid != '0;
  assign any_tail_old = tail_old != '0;
  assign any_contended = contended != '0;
  assign old_after_take = take && (any_tail_valid || any_contended);
  assign old_staying = old_pending && (any_tail_old || any_contended);
  assign old_pending_next = old_after_take || old_staying;
  assign drain_close = drain_open && !old_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_open <= 1'b0;
      old_pending <= 1'b0;
      commit <= 1'b0;
    end else begin
      drain_open <= take || (drain_open && old_pending);
      old_pending <= old_pending_next;
      commit <= drain_close;
    end
  end

  // OUTPUT REGISTERS
  for (genvar tile = 0; tile < TILES; tile++) begin : output_register
    logic        pair_clk;
    logic [47:0] selected;
    logic [47:0] registered;

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        selected = selected | (head_pair[lane] & {48{grant[tile][lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_valid[tile] <= 1'b0;
      end else begin
        tile_valid[tile] <= granted[tile];
      end
    end

    dwe_clock_gate pair_gate (
      .clk       (clk),
      .enable    (granted[tile]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      registered <= selected;
    end

    assign tile_pair[tile] = registered;
  end

endmodule
