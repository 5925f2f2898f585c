[[extra_bench]]
top = "scan_path_tb"
files = ["tests/scan_path_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
