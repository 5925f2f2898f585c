# Moonstone-DWE

Moonstone-DWE is the path-weight engine of a surface-code decoder ASIC. For each pair of defects from eight
matcher lanes it returns the weight of the cheapest path on the space-time decoding lattice, as the least of a
Manhattan, a diagonal and a via-boundary candidate summed from per-axis prefix-sum tables. Eight tiles
(`dwe_tile`, one per logical patch, hardened once and placed eight times) sit in one column under `dwe_top`,
which holds the input crossbar, the return path, the table update pipeline and the register port. The target
is ASAP7 at 1.125 GHz (888.9 ps), with staggered-clock scan in the func, shift and capture modes.

![dwe_tile, routed, M3 to M6](doc/images/dwe_tile.png)

The routed tile (101.5 x 50.8 um, run r03), M3 to M6 shown, made by `scripts/layout_picture.py` from the
tile's GDS.

<img src="doc/images/dwe_top_placed.png" alt="dwe_top, placed" height="300">

The placed top (143.7 x 474.1 um, run r04), tiles 0 to 7 from north to south between the west and east
spines, made by `scripts/def_picture.py` from the placed DEF.

**The design is not signed off.** Open items stand in `signoff/pending`, each with its figure.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 9.0 G pairs/s (8 pairs a cycle) | 8.000 pairs a cycle, 9.0 G/s | bench `test=workload`, r05, this commit |
| pair-to-result latency | at most 12 cycles | 9 cycles | bench `test=workload`, r05, this commit |
| tile setup at SS, placed, 5% OCV, 25 ps | WNS no worse than -44 ps | no negative slack in func, capture or shift (worst flop path +158 ps) | r02, `scripts/mode_timing.tcl` |
| tile setup at SS, routed, extracted | 0 | met in every mode (sign-off timing) | r03 |
| tile hold at FF, routed, extracted | 0 | -0.7 ps on 5 of 9,952 endpoints | r03, open |
| top setup at SS, placed, 5% OCV, 25 ps | WNS no worse than -44 ps | func -42.0 ps, capture met | r04, `scripts/mode_timing.tcl` |
| top setup and hold, routed | 0 | not yet routed through sign-off | open |
| tile outline and utilization | 2:1 at 60% | 101.52 x 50.76 um, 59.9% placed, 69.1% routed | r02, r03 |
| scan chains | 32, balanced, at most 1,700 flops | 32 of 1,287 to 1,288 flops (tile chains 1,222 to 1,223) | r03, r04 |
| SLVT share per level | at most 35% of cells | tile 3.7% | r03, `scripts/check_cells.tcl` |
| hold buffers per level | under 8% of cell area | tile 6.8% | r03, `scripts/check_cells.tcl` |
| clock arrival spread | 100 ps | tile 51.9 ps at SS before routing; block not yet measured flat | r03, open |
| channels between tiles | at most 12 um | 9.72 um | r04, `scripts/check_targets.tcl` |
| static IR drop, both peaks at 1.25x | 3% per rail (tile 0.8%, top 1.6%) | not yet run | open |
| DRC and LVS | clean | tile router check clean; decks not yet run | r03, open |

## Size

The first synthesis at DEPTH 32 gave about 10,200 cells per tile against a planned 27,000, and no DEPTH in the
allowed range of 24 to 40 comes within 10%. DEPTH is therefore 40, the nearest, and the corrected planned size
is the measured one: 21,528 placed instances per tile after routing (17,406 cells and 633 taps at placement),
and 9,964 standard cells and 7,171 taps of the top's own at placement, so about 190,000 in all instead of
233,000 (runs r01 to r04).
Nothing was padded or cut.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dwe_pkg.sv` holds DEPTH |
| `model/`, `tb/` | reference model and the self-checking top-level bench; shift and four-state benches |
| `constraints/` | one SDC per level, switched by mode (func, shift, capture) |
| `flow/` | OpenROAD-flow-scripts settings and hooks per level, scan insertion in `flow/common/` |
| `designs/`, `signoff/` | design descriptions and sign-off configuration; `*.limits.toml` are the specification's limits |
| `scripts/` | project checks that sign-off does not make, CI script |
| `tests/cases/` | bad inputs that each project check must fail on |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The flow needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout's Python module. Nothing of the kit is copied into the repository.

## Use

```
make tile-place          # tile through detailed placement
make tile                # tile to GDS, LEF and Liberty per corner
make top-place           # top through detailed placement, with the tile's views
make top                 # top to GDS
make check-fourstate     # four-state simulation of the RTL
make shift-sim-tile      # scan shift through the tile's four chains
make ci                  # the checks of every landing
```

Each stage keeps its database under `build/` and is redone when the content of its inputs changes.

## Test

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the four-state simulation and its failing input, the tile flow through placement with the target check
(`scripts/check_targets.tcl`) and its failing input, and the early sign-off runs of both levels. It ends with a
line `N passed, N failed`. The sign-off runs of the function include coverage (90% of lines and branches) and
mutants on both levels.

## Status

Closed: RTL of every unit at full size, the bench (seven of eight runs pass), constraints for all three modes
passing the early sign-off runs, the tile to GDS with its views, the top through placement within the trial
netlist's timing bound. The top also routed to GDS with no router violation (r06), but its final report stops
on a supply connection in row 0, so it has no routed timing or sign-off run yet.

Open (see `signoff/pending`): the bench's reset run, the tile's last hold, slew and port-skew misses, the
top's row-0 supply and hold-buffer share, the crossbar loop, clock balancing across the tiles, IR drop maps, DRC and LVS, flat timing, mutants, coverage
and RTL freeze.
