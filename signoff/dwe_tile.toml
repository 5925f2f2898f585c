include = ["signoff/dwe_tile.limits.toml", "signoff/dwe_tile.extra_bench.toml"]
design = "designs/dwe_tile.json"

[vars]
results = "build/dwe_tile/results/asap7/dwe_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dwe_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches each chain between its entry latch and scan_out after global placement"

[[allow]]
what = "latch"
names = ["scan_entry*lockup.latch"]
reason = "lockup latches at the start of the four chains, on the tile clock and transparent while it is low, so that a chain entering from another shift phase has 1.25 ns each way"

# BOUNDARY BUDGETS
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.283]
output_ns = [0.0, 4.239]

[power]
workload = "test=workload,seed=1"
mode = "func"
