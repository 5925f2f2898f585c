module power_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  shift_tb_top bench ();

  // WINDOW
  // Shift cycles 16 to 1040 of the first load, in which every chain shifts random data with scan_en high.
  // An activity file counts from time zero, so one run stops where the window opens, another where it
  // closes, and the driver subtracts the first file from the second. Each run stops 300 ps after a scan_clk
  // edge, while no input moves.
  localparam int LEAD_CYCLES = 16;
  localparam int WINDOW_CYCLES = 1024;

  string stop;
  string activity;
  int    cycles;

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

  always @(posedge bench.scan_clk) begin
    if (bench.scan_en === 1'b1) begin
      cycles++;
      if (cycles == LEAD_CYCLES) begin
        #300;
        $display("power: window opens at %0d ps", $time);
        if (stop == "open") begin
          $finish;
        end
      end else if (cycles == LEAD_CYCLES + WINDOW_CYCLES) begin
        #300;
        $display("power: window closes at %0d ps after %0d shift cycles", $time, WINDOW_CYCLES);
        $finish;
      end
    end
  end

endmodule
