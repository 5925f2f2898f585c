// Pair input port of one lane with a two-entry skid buffer that marks the pairs older than the last commit.
module dwe_lane_port
  import dwe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       lane,
  input  logic             pair_valid,
  input  logic [47:0]      pair_data,
  output logic             pair_ready,
  input  logic             take,
  input  logic             old_pending_next,
  input  logic             pop,
  output logic [TILES-1:0] eligible_request,
  output logic             tail_valid,
  output logic             tail_old,
  output logic [47:0]      head_pair
);

  // INPUT FIELDS
  // stored as the tile sees them: check, tag and coordinates, with the lane added at the head
  logic             accept;
  logic [44:0]      incoming_fields;
  logic [TILES-1:0] incoming_request;

  assign accept = pair_valid && pair_ready;
  assign incoming_fields = {pair_data[47], pair_data[46:39], pair_data[35:0]};

  // patch decoded to a one-hot tile request ahead of the crossbar
  for (genvar tile = 0; tile < TILES; tile++) begin : decode
    assign incoming_request[tile] = pair_data[38:36] == 3'(tile);
  end

  // ENTRY SLOTS
  // A pair is written once, into the free slot, and stays there until it leaves. A pop only moves the head
  // to the other slot, so the slot clock gates depend on the acceptance alone and not on the arbiters.
  logic                  head_valid;
  logic                  head_slot;
  logic                  write_slot;
  logic [1:0]            slot_enable;
  logic [1:0][44:0]      slot_fields;
  logic [1:0][TILES-1:0] slot_request;

  assign write_slot = head_slot ^ head_valid;

  for (genvar slot = 0; slot < 2; slot++) begin : entry
    logic slot_clk;

    assign slot_enable[slot] = accept && write_slot == 1'(slot);

    dwe_clock_gate slot_gate (
      .clk       (clk),
      .enable    (slot_enable[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_fields[slot] <= incoming_fields;
      slot_request[slot] <= incoming_request;
    end
  end

  // ENTRY CONTROL
  // the head is always the older entry, and a second entry waits only while the head stays
  logic             head_load;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic [TILES-1:0] head_request;
  logic [TILES-1:0] head_request_next;
  logic [TILES-1:0] tail_request;
  logic [TILES-1:0] refill_request;
  logic             ready_state;

  assign head_load = !head_valid || pop;
  assign head_valid_next = head_load ? (tail_valid || accept) : 1'b1;
  assign tail_valid_next = !head_load && (tail_valid || accept);
  assign tail_request = head_slot ? slot_request[0] : slot_request[1];
  assign refill_request = tail_valid ? tail_request : (accept ? incoming_request : '0);
  assign head_request_next = head_load ? refill_request : head_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_slot <= 1'b0;
      ready_state <= 1'b1;
      head_request <= '0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      head_slot <= head_slot ^ pop;
      ready_state <= !tail_valid_next;
      head_request <= head_request_next;
    end
  end

  // the synchronized reset asserts asynchronously, so no pair is taken once reset arrives
  assign pair_ready = ready_state && rst_n;

  // OLD PAIRS
  // An entry is old when it was accepted before the last boundary that took a commit, which is when its epoch
  // differs from the current one. A boundary takes a commit only while no entry is old, so it makes every
  // entry that stays old, and a pair accepted at that edge is new.
  logic head_old;
  logic head_old_next;
  logic tail_old_next;
  logic eligible_next;

  assign head_old_next = head_load ? (tail_valid && (tail_old || take)) : (head_old || take);
  assign tail_old_next = !head_load && tail_valid && (tail_old || take);

  // the head may leave when it is old or when no old pair waits in any lane
  assign eligible_next = head_old_next || !old_pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_old <= 1'b0;
      tail_old <= 1'b0;
      eligible_request <= '0;
    end else begin
      head_old <= head_old_next;
      tail_old <= tail_old_next;
      eligible_request <= head_request_next & {TILES{eligible_next}};
    end
  end

  // HEAD TO CROSSBAR
  assign head_pair = {lane, head_slot ? slot_fields[1] : slot_fields[0]};

endmodule
