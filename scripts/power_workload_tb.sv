module power_workload_tb;

  timeunit 1ps;
  timeprecision 1ps;

  dwe_tb bench ();

  // WINDOW
  // The window opens once every lane has offered a pair in each of 50 cycles, and closes with the first cycle
  // in which one does not. An activity file counts from time zero, so one run stops where the window opens,
  // another where it closes, and the driver subtracts the first file from the second.
  localparam int LEAD_CYCLES = 50;

  string  stop;
  string  activity;
  bit     open;
  int     full_cycles;
  int     window_cycles;
  int     commit_cycles;
  longint opened_ps;

  initial begin
    if (!$value$plusargs("stop=%s", stop) || !(stop inside {"open", "close"})) begin
      $fatal(1, "power: +stop=open or +stop=close is needed");
    end
    if (!$value$plusargs("activity=%s", activity)) begin
      $fatal(1, "power: no +activity=FILE given");
    end
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

  // The bench drives its inputs at the falling edge, and the tile pins settle after the rising edge, so
  // both are read at the bench's sample point just ahead of the rising edge.
  always @(bench.core_sample) begin
    if (!open) begin
      full_cycles = (bench.pair_valid == 8'hFF) ? full_cycles + 1 : 0;
      if (full_cycles == LEAD_CYCLES) begin
        open = 1'b1;
        opened_ps = $time;
        $display("power: window opens at %0d ps", $time);
        if (stop == "open") begin
          $finish;
        end
      end
    end else if (bench.pair_valid == 8'hFF) begin
      window_cycles++;
      if (bench.dut.\tile_slot[0].tile_core .tbl_commit === 1'b1) begin
        commit_cycles++;
      end
    end else begin
      $display("power: window closes at %0d ps after %0d cycles of full traffic, %0d of them with a table commit",
               $time, window_cycles, commit_cycles);
      $finish;
    end
  end

endmodule
