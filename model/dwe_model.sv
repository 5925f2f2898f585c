package dwe_model;

  // SIZES
  localparam int DEPTH = dwe_pkg::DEPTH;
  localparam int TILES = 8;
  localparam int LANES = 8;
  localparam int TABLES = 4;

  // TABLE NUMBERS
  localparam int TABLE_ROW = 0;
  localparam int TABLE_COLUMN = 1;
  localparam int TABLE_TIME = 2;
  localparam int TABLE_DIAGONAL = 3;

  // PATH CLASSES
  localparam logic [3:0] CLASS_MANHATTAN = 4'd0;
  localparam logic [3:0] CLASS_DIAGONAL = 4'd1;
  localparam logic [3:0] CLASS_BOUNDARY = 4'd2;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0001;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0002;
  localparam logic [15:0] ADDR_TBL_WRITE = 16'h0010;
  localparam logic [15:0] ADDR_COMMIT = 16'h0011;
  localparam logic [15:0] ADDR_STATUS = 16'h0012;
  localparam logic [15:0] ADDR_LOAD = 16'h0013;
  localparam logic [15:0] ADDR_COMMITS = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h4457_4501;

  typedef logic [13:0] entry_t;

  typedef struct packed {
    logic       check;
    logic [7:0] tag;
    logic [2:0] patch;
    logic [5:0] tb;
    logic [5:0] yb;
    logic [5:0] xb;
    logic [5:0] ta;
    logic [5:0] ya;
    logic [5:0] xa;
  } pair_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  path_class;
    logic [15:0] weight;
  } result_t;

  typedef entry_t table_set_t [TABLES][DEPTH];

  typedef struct {
    pair_t  pair;
    bit     epoch;
    longint accept_edge;
    int     serial;
  } held_pair_t;

  typedef struct {
    result_t result;
    pair_t   pair;
    longint  accept_edge;
    longint  due_edge;
    int      serial;
    int      tile;
  } expected_t;

  // FUNCTION
  function automatic entry_t offset(entry_t first, entry_t second);
    return (first >= second) ? first - second : second - first;
  endfunction

  // The far-end difference wraps modulo 2^14 when a table is not monotone.
  function automatic entry_t boundary_distance(entry_t near, entry_t far_end);
    entry_t rest;
    rest = far_end - near;
    return (near < rest) ? near : rest;
  endfunction

  function automatic bit coordinate_bad(logic [5:0] value);
    return int'(value) >= DEPTH - 1;
  endfunction

  function automatic bit diagonal_allowed(pair_t pair);
    int dx;
    int dt;
    dx = int'(pair.xb) - int'(pair.xa);
    dt = int'(pair.tb) - int'(pair.ta);
    return (dx == dt) && (dx != 0);
  endfunction

  function automatic void candidate_sums(pair_t pair, table_set_t tables, output logic [15:0] manhattan,
                                         output logic [15:0] diagonal, output logic [15:0] boundary);
    entry_t near_a;
    entry_t near_b;
    entry_t far_end;
    int side;

    manhattan = 16'(offset(tables[TABLE_ROW][pair.xa], tables[TABLE_ROW][pair.xb]))
              + 16'(offset(tables[TABLE_COLUMN][pair.ya], tables[TABLE_COLUMN][pair.yb]))
              + 16'(offset(tables[TABLE_TIME][pair.ta], tables[TABLE_TIME][pair.tb]));
    diagonal = 16'(offset(tables[TABLE_DIAGONAL][pair.ta], tables[TABLE_DIAGONAL][pair.tb]))
             + 16'(offset(tables[TABLE_COLUMN][pair.ya], tables[TABLE_COLUMN][pair.yb]));

    side = pair.check ? TABLE_COLUMN : TABLE_ROW;
    near_a = pair.check ? tables[side][pair.ya] : tables[side][pair.xa];
    near_b = pair.check ? tables[side][pair.yb] : tables[side][pair.xb];
    far_end = tables[side][DEPTH-1];
    boundary = 16'(boundary_distance(near_a, far_end)) + 16'(boundary_distance(near_b, far_end));
  endfunction

  function automatic result_t evaluate(pair_t pair, table_set_t tables);
    result_t result;
    bit x_bad;
    bit y_bad;
    bit t_bad;
    logic [15:0] manhattan;
    logic [15:0] diagonal;
    logic [15:0] boundary;

    result.tag = pair.tag;
    x_bad = coordinate_bad(pair.xa) | coordinate_bad(pair.xb);
    y_bad = coordinate_bad(pair.ya) | coordinate_bad(pair.yb);
    t_bad = coordinate_bad(pair.ta) | coordinate_bad(pair.tb);
    if (x_bad || y_bad || t_bad) begin
      result.weight = 16'hFFFF;
      result.path_class = {1'b1, t_bad, y_bad, x_bad};
      return result;
    end

    candidate_sums(pair, tables, manhattan, diagonal, boundary);
    result.weight = manhattan;
    result.path_class = CLASS_MANHATTAN;
    if (diagonal_allowed(pair) && diagonal < result.weight) begin
      result.weight = diagonal;
      result.path_class = CLASS_DIAGONAL;
    end
    if (boundary < result.weight) begin
      result.weight = boundary;
      result.path_class = CLASS_BOUNDARY;
    end
    return result;
  endfunction

  // REGISTER ACCESS
  class access;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    longint      first_edge;    // first clk edge after the register edge that samples the request
    longint      landing_edge;  // -1: applied when acknowledged
    bit          applied;
    logic [31:0] read_value;
    bit          alternative_valid;
    logic [31:0] alternative_value;
    bit          refused;
    bit          dropped;
    bit          finished;      // acknowledged, or abandoned at a register reset
    bit          abandoned;
    logic [31:0] port_data;     // reg_rdata with the acknowledge

    function new(bit write, logic [15:0] address, logic [31:0] data);
      this.write = write;
      this.address = address;
      this.data = data;
      this.first_edge = -1;
      this.landing_edge = -1;
    endfunction
  endclass

  function automatic bit core_address(logic [15:0] address);
    return (address >= ADDR_TBL_WRITE) && (address <= ADDR_COMMITS);
  endfunction

  // ENGINE
  class engine;
    entry_t active [TILES][TABLES][DEPTH];
    entry_t shadow [TILES][TABLES][DEPTH];
    entry_t before_copy [TILES][TABLES][DEPTH];  // active tables before the last copy

    held_pair_t held [LANES][$];
    expected_t  pending [LANES][$];
    bit         ready [LANES];
    int         pointer [TILES];

    bit epoch;
    bit armed;
    bit dispatch_epoch;
    bit commit_pulse;
    int commits;
    longint last_take_edge;
    longint last_commit_edge;

    bit  sequence_open;
    int  sequence_table;
    int  sequence_tile;
    bit  sequence_all;
    int  expected_index;
    int  running_sum;
    bit  order_flag;
    bit  refused_flag;

    longint clock_edge;
    int     serial;
    int     dispatched;
    int     waited;

    function new();
      foreach (active[k, t, i]) begin
        active[k][t][i] = '0;
        shadow[k][t][i] = '0;
        before_copy[k][t][i] = '0;
      end
      reset_core();
      last_take_edge = -100;
      last_commit_edge = -100;
    endfunction

    // Core reset: tables keep their contents, pairs in flight are lost.
    function void reset_core();
      foreach (held[l]) held[l].delete();
      foreach (pending[l]) pending[l].delete();
      foreach (ready[l]) ready[l] = 1;
      foreach (pointer[k]) pointer[k] = 0;
      epoch = 0;
      armed = 0;
      dispatch_epoch = 0;
      commit_pulse = 0;
      commits = 0;
      sequence_open = 0;
      sequence_table = 0;
      sequence_tile = 0;
      sequence_all = 0;
      expected_index = 0;
      running_sum = 0;
      order_flag = 0;
      refused_flag = 0;
    endfunction

    function bit drain_open();
      return dispatch_epoch != epoch;
    endfunction

    function bit refusing();
      return armed || drain_open() || commit_pulse;
    endfunction

    function bit old_pending();
      foreach (held[l]) begin
        foreach (held[l][i]) begin
          if (held[l][i].epoch != epoch) return 1;
        end
      end
      return 0;
    endfunction

    function bit idle();
      foreach (held[l]) begin
        if (held[l].size() != 0) return 0;
      end
      foreach (pending[l]) begin
        if (pending[l].size() != 0) return 0;
      end
      return 1;
    endfunction

    function bit commit_busy();
      return armed || drain_open() || commit_pulse;
    endfunction

    function void copy_tables();
      foreach (active[k, t, i]) begin
        before_copy[k][t][i] = active[k][t][i];
        active[k][t][i] = shadow[k][t][i];
      end
    endfunction

    // Takes back the last copy and the results of the pairs that read its tables.
    function void undo_copy();
      table_set_t tables;
      foreach (active[k, t, i]) active[k][t][i] = before_copy[k][t][i];
      foreach (pending[l]) begin
        foreach (pending[l][i]) begin
          tile_tables(pending[l][i].tile, 0, tables);
          pending[l][i].result = evaluate(pending[l][i].pair, tables);
        end
      end
    endfunction

    function logic [31:0] status_value();
      return {28'd0, refused_flag, order_flag, drain_open(), armed};
    endfunction

    function logic [31:0] load_value();
      logic [31:0] value;
      value = '0;
      value[5:0] = 6'(expected_index);
      value[7:6] = 2'(sequence_table);
      value[10:8] = 3'(sequence_tile);
      value[11] = sequence_all;
      value[12] = sequence_open;
      value[29:16] = 14'(running_sum);
      return value;
    endfunction

    function void table_write(access request);
      int weight;
      int index;
      int table_number;
      int tile;
      bit all_tiles;
      weight = int'(request.data[7:0]);
      index = int'(request.data[13:8]);
      table_number = int'(request.data[17:16]);
      tile = int'(request.data[22:20]);
      all_tiles = request.data[23];
      if (refusing()) begin
        refused_flag = 1;
        request.refused = 1;
        return;
      end
      if (index >= DEPTH) begin
        order_flag = 1;
        request.dropped = 1;
        return;
      end
      if (index == 0) begin
        sequence_open = 1;
        sequence_table = table_number;
        sequence_tile = tile;
        sequence_all = all_tiles;
        running_sum = weight;
        expected_index = 1;
      end else if (sequence_open && sequence_table == table_number && sequence_tile == tile
                   && sequence_all == all_tiles && expected_index == index) begin
        running_sum = (running_sum + weight) % 16384;
        expected_index = index + 1;
      end else begin
        order_flag = 1;
        request.dropped = 1;
        return;
      end
      for (int k = 0; k < TILES; k++) begin
        if (all_tiles || k == tile) begin
          shadow[k][table_number][index] = 14'(running_sum);
        end
      end
    endfunction

    // Applies a core register access with the state before the current edge.
    function void apply_access(access request);
      request.applied = 1;
      request.read_value = '0;
      case (request.address)
        ADDR_TBL_WRITE: begin
          if (request.write) table_write(request);
        end
        ADDR_COMMIT: begin
          if (request.write && request.data[0] && !armed) begin
            armed = 1;
            sequence_open = 0;
          end
        end
        ADDR_STATUS: begin
          if (request.write) begin
            if (request.data[2]) order_flag = 0;
            if (request.data[3]) refused_flag = 0;
          end else begin
            request.read_value = status_value();
          end
        end
        ADDR_LOAD: begin
          if (!request.write) request.read_value = load_value();
        end
        ADDR_COMMITS: begin
          if (!request.write) begin
            request.read_value = 32'(commits % 65536);
            // The count may move on the pulse edge or on the copy edge after it.
            request.alternative_valid = commit_pulse;
            request.alternative_value = 32'((commits + 65535) % 65536);
          end
        end
        default: ;
      endcase
    endfunction

    // One rising edge of clk with the core out of reset.
    function void step(logic [LANES-1:0] valid, pair_t data [LANES], bit window, access request,
                       output logic [LANES-1:0] accepted, output int serials [LANES]);
      bit drain_before;
      bit old_before;
      bit commit_now;
      bit take;
      int lane;
      bit granted [LANES];

      clock_edge++;
      drain_before = drain_open();
      old_before = old_pending();
      if (request != null) apply_access(request);

      // COMMIT PULSE
      commit_now = drain_before && !old_before;
      commit_pulse = commit_now;
      if (commit_now) begin
        copy_tables();
        commits++;
        dispatch_epoch = epoch;
        last_commit_edge = clock_edge;
      end

      // DISPATCH
      // Each lane offers only the head it held before the edge.
      foreach (granted[l]) granted[l] = 0;
      for (int k = 0; k < TILES; k++) begin
        for (int i = 0; i < LANES; i++) begin
          lane = (pointer[k] + i) % LANES;
          if (!granted[lane] && held[lane].size() != 0 && int'(held[lane][0].pair.patch) == k
              && (held[lane][0].epoch != epoch || !old_before)) begin
            expected_t outcome;
            table_set_t tables;
            granted[lane] = 1;
            foreach (tables[t, e]) tables[t][e] = active[k][t][e];
            outcome.result = evaluate(held[lane][0].pair, tables);
            outcome.pair = held[lane][0].pair;
            outcome.accept_edge = held[lane][0].accept_edge;
            outcome.due_edge = clock_edge + 8;
            outcome.serial = held[lane][0].serial;
            outcome.tile = k;
            pending[lane].push_back(outcome);
            if (clock_edge != held[lane][0].accept_edge + 1) waited++;
            dispatched++;
            void'(held[lane].pop_front());
            pointer[k] = (lane + 1) % LANES;
            break;
          end
        end
      end

      // BOUNDARY
      take = window && armed && !drain_before;
      if (take) begin
        epoch = !epoch;
        armed = 0;
        last_take_edge = clock_edge;
      end

      // ACCEPTANCE
      for (int l = 0; l < LANES; l++) begin
        accepted[l] = valid[l] && ready[l];
        serials[l] = -1;
        if (accepted[l]) begin
          held_pair_t entry;
          entry.pair = data[l];
          entry.epoch = epoch;
          entry.accept_edge = clock_edge;
          entry.serial = serial;
          serials[l] = serial;
          serial++;
          held[l].push_back(entry);
        end
        ready[l] = held[l].size() < 2;
      end
    endfunction

    function void tile_tables(int tile, bit use_shadow, output table_set_t tables);
      foreach (tables[t, e]) tables[t][e] = use_shadow ? shadow[tile][t][e] : active[tile][t][e];
    endfunction

    // Result of a pair on a tile with the active or the shadow tables.
    function result_t predict(pair_t pair, bit use_shadow);
      table_set_t tables;
      int k;
      k = int'(pair.patch);
      foreach (tables[t, e]) tables[t][e] = use_shadow ? shadow[k][t][e] : active[k][t][e];
      return evaluate(pair, tables);
    endfunction

    function result_t predict_before_copy(pair_t pair);
      table_set_t tables;
      int k;
      k = int'(pair.patch);
      foreach (tables[t, e]) tables[t][e] = before_copy[k][t][e];
      return evaluate(pair, tables);
    endfunction
  endclass

endpackage
