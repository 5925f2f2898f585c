include = ["signoff/dwe_top.limits.toml", "signoff/dwe_top.$views.toml", "signoff/dwe_top.power.toml", "signoff/dwe_top.extra_bench.toml"]
design = "designs/dwe_top.json"

[vars]
views = "tile_views"
results = "build/dwe_top/results/asap7/dwe_top/base"
tile = "build/dwe_tile/results/asap7/dwe_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwe_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dwe_top.sdc"]

# CLOCKS AND PORTS BEYOND THE SPECIFICATION'S
# In func the divider is held, but its clocks stay defined so that its flops and scan_clk are clocked.
[[timing.clock]]
name = ["clk_shift*", "scan_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.5, 2.5]
output_ns = [0.0, 2.5]


[[inserted]]
hold = { scan_en = 0, "tile_slot*.tile_core/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops after the floorplan and stitches the west and east segments of each chain after global placement. Each west segment ends in a scan-only flop that drives the tile's scan inputs, which the RTL wires to the scan_in ports. Those tile pins are held for the comparison only. With scan_en at 0 the tile takes them into no register, only into its scan lockup latches, which lead to scan inputs of flops or to the scan_out ports, and those are not compared. The shift and capture simulations cover them."

[[allow]]
what = "latch"
names = ["scan_exit*lockup.latch"]
reason = "lockup latches at the start of the 32 east segments, on the core clock and transparent while it is low, so that a chain leaving a tile on another shift phase has 1.25 ns each way"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses both reset synchronizers, so the tester drives each reset directly and changes it only while clk_test is stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously at the clears of the two-flop core_reset and core_reset_at_register synchronizers and released through them on the core clock and clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously at the clears of the two-flop register_reset synchronizer and released through it on clk_reg"

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["regs.core_request"]
modes = ["func"]
gated_by = ["register_rst_n"]
reason = "request level of the four-phase handshake from clk_reg into the core through request_sync, dropped at once by the register reset"

[[crossing]]
scheme = "synchroniser"
from = ["regs.core_acknowledge"]
modes = ["func"]
gated_by = ["core_rst_n"]
reason = "acknowledge level of the four-phase handshake from the core into clk_reg through acknowledge_sync, dropped at once by the core reset"

[[crossing]]
scheme = "reset"
from = ["core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset clears the acknowledge level as it asserts, so that no access is acknowledged from a core in reset; it reaches clk_reg only through acknowledge_sync"

[[crossing]]
scheme = "reset"
from = ["register_reset.second_stage"]
modes = ["func"]
reason = "the synchronized register reset clears the request level as it asserts, so that the core takes no request from a register side in reset; it reaches the core clock only through request_sync"

[[crossing]]
scheme = "qualified"
from = ["regs.core_write", "regs.core_address", "regs.core_data"]
modes = ["func"]
reason = "direction, address and data are loaded before the request rises and stay unchanged until the acknowledge falls; the core uses them only on the rising edge of request_sync's output"

[[crossing]]
scheme = "qualified"
from = ["regs.core_read_held"]
modes = ["func"]
reason = "read data is loaded at the core access and stays unchanged until the next request; clk_reg takes it only once acknowledge_sync shows the acknowledge"

[power]
workload = "test=workload,seed=1"
mode = "func"
