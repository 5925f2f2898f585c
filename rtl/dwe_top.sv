// Path-weight engine with eight lane ports, the crossbar, eight tiles, the return path and the register port.
module dwe_top
  import dwe_pkg::*;
(
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         clk_test,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  output logic         scan_clk,
  input  logic [7:0]   pair_valid,
  output logic [7:0]   pair_ready,
  input  logic [383:0] pair_data,
  input  logic         pair_window,
  output logic [7:0]   res_valid,
  output logic [223:0] res_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // CLOCKS
  logic             core_clk;
  logic             register_clk;
  logic [TILES-1:0] tile_clk;

  dwe_test_clocks test_clocks (
    .clk          (clk),
    .clk_reg      (clk_reg),
    .clk_test     (clk_test),
    .test_mode    (test_mode),
    .core_clk     (core_clk),
    .register_clk (register_clk),
    .tile_clk     (tile_clk),
    .scan_clk     (scan_clk)
  );

  // RESETS
  logic core_rst_n;
  logic register_rst_n;
  logic tile_rst_n;

  dwe_reset_sync core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  dwe_reset_sync register_reset (
    .clk        (register_clk),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (register_rst_n)
  );

  // the core reset as the register block sees it, so that no core access is acknowledged from a core in reset
  logic core_ready;

  dwe_reset_sync core_reset_at_register (
    .clk        (register_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_ready)
  );

  // one register so that all eight tiles leave reset in the same cycle
  always_ff @(posedge core_clk) begin
    tile_rst_n <= core_rst_n;
  end

  // LANE PORTS
  logic                        take;
  logic                        old_pending_next;
  logic [LANES-1:0]            pop;
  logic [LANES-1:0][TILES-1:0] eligible_request;
  logic [LANES-1:0]            tail_valid;
  logic [LANES-1:0]            tail_old;
  logic [LANES-1:0][47:0]      head_pair;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_port
    dwe_lane_port port (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .lane             (3'(lane)),
      .pair_valid       (pair_valid[lane]),
      .pair_data        (pair_data[48*lane+:48]),
      .pair_ready       (pair_ready[lane]),
      .take             (take),
      .old_pending_next (old_pending_next),
      .pop              (pop[lane]),
      .eligible_request (eligible_request[lane]),
      .tail_valid       (tail_valid[lane]),
      .tail_old         (tail_old[lane]),
      .head_pair        (head_pair[lane])
    );
  end

  // CROSSBAR
  logic                   armed;
  logic                   drain_open;
  logic                   commit;
  logic [TILES-1:0]       tile_valid;
  logic [TILES-1:0][47:0] tile_pair;

  dwe_crossbar crossbar (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pair_window      (pair_window),
    .armed            (armed),
    .eligible_request (eligible_request),
    .tail_valid       (tail_valid),
    .tail_old         (tail_old),
    .head_pair        (head_pair),
    .pop              (pop),
    .take             (take),
    .old_pending_next (old_pending_next),
    .drain_open       (drain_open),
    .commit           (commit),
    .tile_valid       (tile_valid),
    .tile_pair        (tile_pair)
  );

  // REGISTER PORT
  logic        core_access;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_data;
  logic [31:0] core_read_data;

  dwe_regs regs (
    .register_clk   (register_clk),
    .register_rst_n (register_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_access    (core_access),
    .core_write     (core_write),
    .core_address   (core_address),
    .core_data      (core_data),
    .core_read_data (core_read_data)
  );

  // UPDATE PIPELINE
  logic [TILES-1:0]   tbl_we;
  logic [1:0]         tbl_sel;
  logic [COORD_W-1:0] tbl_index;
  logic [ENTRY_W-1:0] tbl_data;

  dwe_update update (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access         (core_access),
    .access_write   (core_write),
    .access_address (core_address),
    .access_data    (core_data),
    .read_data      (core_read_data),
    .take           (take),
    .drain_open     (drain_open),
    .commit         (commit),
    .armed          (armed),
    .tbl_we         (tbl_we),
    .tbl_sel        (tbl_sel),
    .tbl_index      (tbl_index),
    .tbl_data       (tbl_data)
  );

  // TILES
  logic [TILES-1:0]       out_valid;
  logic [TILES-1:0][30:0] out_result;
  logic [TILES-1:0][3:0]  tile_scan_out;

  for (genvar tile = 0; tile < TILES; tile++) begin : tile_slot
    dwe_tile tile_core (
      .clk        (tile_clk[tile]),
      .rst_n      (tile_rst_n),
      .scan_en    (scan_en),
      .scan_in    (scan_in[4*tile+:4]),
      .in_valid   (tile_valid[tile]),
      .in_pair    (tile_pair[tile]),
      .tbl_we     (tbl_we[tile]),
      .tbl_sel    (tbl_sel),
      .tbl_index  (tbl_index),
      .tbl_data   (tbl_data),
      .tbl_commit (commit),
      .out_valid  (out_valid[tile]),
      .out_result (out_result[tile]),
      .scan_out   (tile_scan_out[tile])
    );
  end

  // RETURN PATH
  logic [LANES-1:0][27:0] result_data;

  dwe_return return_path (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tile_valid  (out_valid),
    .tile_result (out_result),
    .res_valid   (res_valid),
    .res_data    (result_data)
  );

  assign res_data = result_data;

  // SCAN EXITS
  // each east segment starts with a latch on the top's core clock, transparent while it is low
  for (genvar chain = 0; chain < 32; chain++) begin : scan_exit
    dwe_lockup lockup (
      .clk (core_clk),
      .d   (tile_scan_out[chain / 4][chain % 4]),
      .q   (scan_out[chain])
    );
  end

endmodule
