[[extra_bench]]
top = "scan_path_tb"
files = [
  "rtl/dwe_clock_mux.sv",
  "rtl/dwe_sync.sv",
  "rtl/dwe_reset_sync.sv",
  "rtl/dwe_test_clocks.sv",
  "rtl/dwe_lane_port.sv",
  "rtl/dwe_crossbar.sv",
  "rtl/dwe_return.sv",
  "rtl/dwe_update.sv",
  "rtl/dwe_regs.sv",
  "rtl/dwe_top.sv",
  "tests/scan_path_tb.sv"
]
plusargs = ["+seed=1", "+seed=2"]
