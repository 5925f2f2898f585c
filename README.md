# Moonstone-DWE

Moonstone-DWE is the path-weight engine of a surface-code decoder ASIC. For each pair of defects from eight
matcher lanes it returns the weight of the cheapest path on the space-time decoding lattice, as the least of a
Manhattan, a diagonal and a via-boundary candidate summed from per-axis prefix-sum tables. Eight tiles
(`dwe_tile`, one per logical patch, hardened once and placed eight times) sit in one column under `dwe_top`,
which holds the input crossbar, the return path, the table update pipeline and the register port. The target
is ASAP7 at 1.125 GHz (888.9 ps), with staggered-clock scan in the func, shift and capture modes.

![dwe_tile, routed, M3 to M6](doc/images/dwe_tile.png)

The routed tile after its ECO (104.8 x 52.4 um, run r16), M3 to M6 shown, made by `scripts/layout_picture.py`
from the tile's GDS.

<img src="doc/images/dwe_top.png" alt="dwe_top, routed" height="400">

The routed top after its ECO (146.9 x 493.0 um, run r29), tiles 0 to 7 from north to south between the west and east spines,
M3 to M7 shown (the M8 and M9 straps left out), made by `scripts/layout_picture.py` from the top's GDS.

**The block is not signed off.** The tile is: `signoff run signoff/dwe_tile.toml` ends in SIGNOFF PASS (sized at
56%: r17, r18, r19, r21, r22, r23, r24, r25, r26, r28 and r29 with 27 checks; sized at 60%: r08, r11, r13,
r15). `signoff run signoff/dwe_top.toml` on r29 passes 28 checks, slack, electrical, clocks, crossings, drc and
ir among them, and lvs stays open on its wells item, a tool fault listed in `signoff/pending` (`make
check-wells` stands in). r29 mends the register port's stale core request at power-up (c473294), with the top
rebuilt from its synthesis and the tile as r28's. Its sign-off of the top in `make signoff` failed `record`
alone against r28's figures (synthesized cells, excepted endpoints and wire length), and `signoff run
--record` then wrote r29's as the record, ending in SIGNOFF OPEN with 28 checks passing and lvs open; no later
run compared them (runs/r29_powerup_request.rst). The figures below are r29's.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 9.0 G pairs/s (8 pairs a cycle) | 8.000 pairs a cycle, 9.0 G/s | bench `test=workload`, r17 sign-off |
| pair-to-result latency | at most 12 cycles | 9 cycles | bench `test=workload`, r17 sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, all modes and corners | r17 (bbf5072), r19 (24b806c), r21 (abc6263), r22 (ff4c5bf), r23 (987de64), r24 (b3019b8), r25 (62477cc), r26 (ca99680), r28 (b270323), r29 (c473294) |
| tile setup at SS and hold at FF, routed | 0 | setup met (sign-off slack); hold +4.4 ps | r16, r17 (bbf5072) |
| top setup and hold, routed, every mode and corner | 0 | met (sign-off slack, 54 of 54 items): setup at SS +40.6 ps in func, hold +10.3 ps at FF in func, +5.9 ps in shift and capture (r28: +20.9, +3.0 and +5.9) | r29 (c473294) |
| flat timing, both netlists and both parasitics | 0 | met in every mode and corner: func SS setup +40.6 ps, func FF hold +1.7 ps, shift and capture FF hold +5.5 ps (r28: +20.9, +0.8 and +5.5; r12 missed func SS setup by 14.9 ps at `pair_valid[7]`; met since r13) | r29 (c473294), `make check-flat-timing` |
| clock arrival spread, flat, every register of the block | 100 ps | SS: clk 58.5 ps, clk_shift0 53.6, clk_shift1 53.7, clk_shift2 53.1, clk_shift3 59.5; FF: clk 47.0 ps (r28: clk 59.3 and 50.9, clk_shift0 52.6, clk_shift1 57.7, clk_shift2 53.3, clk_shift3 52.7) | r29, `make check-flat-clock-spread` |
| data slew at the top | 0.32 ns, and 305 ps at SS at the tile's input pins | met on every pin, the tile's input pins among them (electrical, 19 of 19 items): the worst at SS is tile 7's `rst_n`, 280.9 ps against its 305 ps (r28: 277.4 ps on `test_clocks.tile_clock[0].mux.select_gate/A1` against 320 ps); at TT and FF the worst is tile 6's `in_valid`, 227.1 and 216.4 ps against its 304 and 303 ps. The ECO's own slew check, which reads the tile's pins too, found no limited pin over 280.9 ps in its first pass, on the same pin | r29 (c473294) |
| clock slew at the top, TT | 60 ps | met, every clock pin (33.8 ps worst, at `lane_port[2].port.slot_fields[32]$_DFF_P_/CLK`; r28: 40.2 ps) | r29 |
| tile outline and utilization | 2:1 at 60% | 104.76 x 52.38 um; 55.7% placed, 64.6% routed (sized at 60% in r08 to r15: 59.9% placed, 69.3% routed, which the target check failed) | r16, r17, `scripts/check_targets.tcl` (15 of 15) |
| channels between tiles | at most 12 um | 8.10 um | r29, `scripts/check_targets.tcl` |
| scan chains | 32, balanced, at most 1,700 flops | 32 of 1,291 to 1,292 flops (tile chains 1,222 to 1,223); shift and capture simulation pass on the routed netlists | r29, `make scan-sim` |
| tester windows in shift and capture | inputs change 0.5 to 2.5 ns after `scan_clk` rises, outputs valid from 2.5 ns to the next rise | met at every corner in sign-off's shift and capture timing, which carries these windows on every clocked port | r28 (b270323), r29 (c473294) |
| `scan_en` settle | 1.25 ns, the tester's wait after each change | 937.1 ps at SS, the latest of 42,720 scan flop and clock gate SE pins of the flat block (tile 7's `diagonal_table.entry[18].shadow[5]`; r28: 966.9 ps) | r29, `make check-scan-en-settle` |
| SLVT share per level | at most 35% of cells | tile 3.68%, top 0% | r29, `scripts/check_cells.tcl` |
| hold buffers per level | under 8% of cell area | tile 7.11%, top 6.84% (r28: 5.95%) | r29, `scripts/check_cells.tcl` |
| static IR drop, both peaks at 1.25x, tile and top added | 3% per rail | functional peak (51.36 mW at SS): VDD 2.11%, VSS 1.95% (tile 2.98 and 2.82 mV plus top 10.31 and 9.44 mV); shift peak (35.65 mW): VDD 1.00%, VSS 1.00% (r28: 2.10%, 1.84%, 1.06%, 0.98%); sign-off's ir check passes on r29 (0.76% and 0.60% against its 1.6%; r28: 0.70% and 0.59%) | r29, `make ir-maps`; sign-off r29 |
| the top's own IR drop, functional peak at 1.0x | 1.6% | VDD 1.31%, VSS 1.20% (8.25 and 7.55 mV, the 1.25x map's top drop divided by 1.25; r28: 1.30% and 1.11%; r13, before the denser upper grid: 1.65% and 1.70%) | r29, `make ir-maps` |
| DRC | clean | tile 0 outside the deck's stock rules; top 0 outside the stock rules | r29 (both levels' sign-off) |
| LVS | clean | tile passes; top passes but for the wells item, which misses the tile's taps (`make check-wells` passes) | r29 (signoff 1.6d) |

The map of the functional peak's VDD drop on r29, made by `scripts/ir_maps.py`, is
`doc/images/ir_functional_vdd.png`.

## Size

The first synthesis at DEPTH 32 gave about 10,200 cells per tile against a planned 27,000, and no DEPTH in the
allowed range of 24 to 40 comes within 10%. DEPTH is therefore 40, the nearest, and the corrected planned size
is the measured one: 21,659 placed instances per tile after routing and its ECO (r16; 21,891 when sized at
60%, r08), and 12,165 cells of the top's own after routing and its ECO (r29; 12,416 in r28, 12,296 in r26, 11,869 in r17), about 185,000 in all with taps
instead of 233,000 (runs r01 to r17).
Nothing was padded or cut.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dwe_pkg.sv` holds DEPTH |
| `model/`, `tb/` | reference model and the self-checking top-level bench; shift, four-state and power-up benches |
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
make tile                # tile to GDS, its ECO, LEF and Liberty per corner
make top                 # top to GDS with the tile's views, and its ECO
make signoff             # both levels from the sources, sign-off of both, and every project check
make handoff             # the hand-off views of both levels in build/handoff, built first where needed
make check-flat-timing   # both netlists and parasitics, every mode and corner
make check-flat-clock-spread
make check-scan-en-settle  # scan_en from its pin to every scan flop and clock gate, flat, at SS
make check-powerup       # power-up of the register port from set, unknown and random start states
make check-trunk-estimate  # the tree stage's trunk figures against the routed trunks
make scan-sim            # shift and capture through every chain of both levels
make ir-maps             # IR maps of the functional and shift peaks
make ci                  # the checks of every landing
```

Each stage keeps its database under `build/` and is redone when the content of its inputs changes.

`make handoff` writes, for both levels, the layout, the LEF abstract, the netlist, the SPEF, Liberty models for
each corner, an SDC for each mode that a session without the sign-off tool reads, and the chain order, and for
the top the flops kept off the chains and the IR maps of both peaks. The tile has a model for each mode; the
top has models of func alone, since OpenSTA's model writer gives no arc of a register clocked by a clock
generated inside the block, as the shift phases are, so the top's shift and capture are handed off as SDC only. It ends with a check that every
view is there and that OpenSTA reads each model and each SDC on its netlist, and that check fails, as it must, on
an SDC with one port renamed (`make handoff-views-damaged`). The integration notes, section Hand-off views, list
the files.

## Test

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the four-state simulation and its failing input, the
power-up simulation and its failing input, the tile flow through placement with the target check
(`scripts/check_targets.tcl`) and its failing input, and the early sign-off runs of both levels. It ends with a
line `N passed, N failed`.

The power-up simulation (`make check-powerup`, Icarus on the RTL) sets the register port's flops on both sides
of the crossing and the three reset synchronizers to a stale COMMIT request, to unknowns, and to 200 random
states, applies both resets at their minimum lengths in each order that the integration notes allow, and
checks that the core performs no access that was not presented and that the port then reads and loads as
after any power-up. The random trials run in eight shards side by side, with every clock running, the tiles'
among them, so each trial resets the tiles too; the tiles' own flops are not set to random states and start
from the trial before. Its failing input lets `rst_reg_n` fall only after the core has left reset, which the
integration notes rule out.

`make signoff` runs everything else: both levels to GDS, `signoff run` on both with every check, and the
project's own checks, each on the routed design and each once on its bad input (`tests/cases/`). Steps that
read different results run side by side at fixed thread counts: the tile's sign-off and checks beside the
top's build, then the top's sign-off beside the checks across both levels. It ends with a line `N passed, N
open, N failed`; each step's log is in `build/release/`.

## RTL freeze

The RTL is frozen at commit 1409a35. Every later change to `rtl/` names its reason in its commit: a report, a
review finding or a failing test.

## Status

Closed: RTL of every unit at full size (bench 13 of 13 items, coverage 100% of lines and branches, mutants 30 of
30 and 20 of 20 at both levels, r29; at the top 28 of the 30 by the design's own bench alone, and the two
others, on a lockup latch's clock and a shift phase, by the scan-path bench); the tile signed off (r16, r17,
r19, r21, r22, r23, r24, r25, r26, r28, r29); both levels routed to GDS; the top's timing in every mode and
corner by sign-off and, flat across both levels, by `make check-flat-timing` (r29); flat clock spread within
100 ps for every clock (r29, at most 59.5 ps); the tree stage's trunk figures within 5 ps of the routed trunks
(r29, `make check-trunk-estimate`, at the limit on one branch); the top's stamps independent of the checkout's
path (r25); the tree stage's clock branches within its 5 ps tolerance (r26, r28, r29); the tile's utilization
near 60% placed and routed (r16); shift and capture simulation of all 32 chains on the routed netlists (r29); a
core register access raced by a core reset performed once after the release (r28); no core access performed
at power-up that was not presented, from a stale, an unknown or a random start state of the register port
(r29, `make check-powerup`); the tester windows of the interface specification timed in shift and capture,
and the settle of `scan_en` measured flat (r29); the IR drop of both peaks (r29); the hand-off views of both
levels from `make handoff` (r29).

Open (the first item is the row in `signoff/pending`):

* `lvs` at the top: the tool's wells item counts the tile's n-wells without the tile's taps (listed as a tool
  fault); `make check-wells` stands in and passes. Retried on signoff 1.6d in r21, r22, r23, r24, r25, r26, r27, r28 and r29,
  unchanged (744 n-wells).
* weakness: the bench's runs take 45 s together (sign-off's note in r28; 60 s in r29, whose sign-off ran
  beside the flat checks), over the 40 s under which sign-off keeps its gate-level and mutant runs short; they
  took 45 s before r28's added sweeps as well.
* weakness, from r29: the trunk estimate check passes at its limit, 5.0 ps at SS on the `clk` branch to tile
  0's mux (routed -7.6 ps, estimated -2.7 ps; r28: 2.8 ps at most).
* weakness, from r23: flat timing reads the functional hold at FF below sign-off: +1.7 ps in r29, on tile 5's
  `out_result[20]` into `return_path.return_data[160]`, a path from a tile into the top that sign-off, which
  times the tile by its Liberty view, reads at +10.3 ps. In r28 it was +0.8 ps, on
  `pair_data[70]` into `lane_port[1].port.slot_fields[67]`, a path of the top alone that sign-off reads at
  +3.0 ps (r26: +1.3 and +8.8 ps on `pair_window` into `lane_port[0].port.head_old`; r24: +5.3 and +11.4 ps on `pair_data[325]` into `lane_port[6].port.slot_request[0]`; r23: +0.5 and
  +10.2 ps on r26's path). Flat timing counts the pair ports' budgets from the mean clock arrival over every
  register, the tiles' among them (`constraints/dwe_top.sdc`), and sign-off, timing the top alone, over the
  top's own. In the two hold reports of the path (flat timing's and sign-off's at func FF) the data path and
  the capture clock agree, and the reference registers differ: on r26 flat timing counts the input from
  `return_path.return_data[5]`, clocked at 265.4 ps, and sign-off from `lane_port[6].port.slot_fields[46]` at
  272.9 ps, 7.5 ps later (r24: 6.1 ps; r23: 9.8 ps). r26's trim left the tiles' earliest registers at FF
  earlier (249.8 to 259.6 ps, r24: 251.9 to 265.5) and the top's where they were (257.5 ps, r24: 258.0), which
  moved the mean earlier against the top's capturing registers. A read-only probe of flat timing, not part of
  the flow, found hold endpoints behind the pair and scan inputs under 15 ps at func FF: 137 on r23, 56 on r25
  (r24's layout), 108 on r26, the least 1.3 ps; at TT 6 on r23 and none on r25 and r26, at SS none on any
  (runs/r23_tile_latency_trunk_spacing.rst, runs/r25_stamp_paths.rst, runs/r26_fine_trim.rst).
  A second read-only probe on r26 read the register nearest the mean over every register at SS at 521.4 ps and
  the flow's own reference at 539.1 ps (sign-off's at 539.0 ps): the flat reference is now the earlier at
  both corners, where r12's lay 30 ps later, so the flow's 35 ps of extra setup budget on the pair inputs
  (390 ps against sign-off's 355) no longer answers a flat miss, and flat timing meets their setup by
  +63.2 ps. r27 tried the budgets from these references on a branch that did not land (setup at 360 ps and
  hold 15 ps early once the tree is built, with a global route stage that routes the design in full after
  each incremental end, since the incremental end stopped that stage on congestion that a full route did not
  find): sign-off's func FF hold rose to +15.0 ps, flat timing's to +6.1 ps, and the probe found no endpoint
  under 15 ps at any corner, while func SS setup fell to +20.5 ps at sign-off and +26.4 ps flat; the full
  routes moved the `clk` trunks by up to 8 ps, so the trunk estimate check failed (7.8 ps at SS against 5)
  and the flat spread of `clk` at SS grew to 65.5 ps. The change waits on a global route stage that keeps
  the clock nets' routes: a trial that put back the first route's clock guides after each full route brought
  the routed trunks to 5.4 ps at SS before any ECO, still over the 5 ps (runs/r27_pair_budgets.rst).
Closed in r26: the tree stage's fine trim. It swapped a branch's delay cells to their low-Vt twins, about 14 ps
faster each at SS, and left the `clk` branch centres 8.3 ps apart in r24, beyond the stage's 5 ps tolerance:
the one-cell chains of tiles 0 and 7 went from 8.1 and 8.4 ps late to 5.7 and 5.6 ps early. Each delay cell
of a branch more than 2.5 ps off its target now tries the twelve masters of a trim set (BUFx2, BUFx3, BUFx4,
BUFx5, BUFx4f and BUFx6f, RVT and LVT), legalized and timed at SS, and keeps the nearest
(`flow/dwe_top/cts.tcl`, FINE TRIM). In r26 the `clk` branch centres end 3.3 ps apart; the flat spread of
`clk` is 57.4 ps at SS (r24: 66.4) and 43.8 ps at FF (r24: 48.2), the tiles' earliest registers at SS lie
6.6 ps apart (r24: 16.0), and the worst of every clock and corner is `clk_shift1` at SS, 59.1 ps. Sign-off's
func SS setup rose from +42.4 to +51.7 ps and its worst hold from +5.7 to +7.3 ps; its func FF hold fell
from +11.4 to +8.8 ps and flat timing's from +5.3 to +1.3 ps, listed above (runs/r26_fine_trim.rst).

Closed in r25: the top's stamps hashed the checkout's path. They hashed the tile views' paths as they stood,
and the top's canonical RTLIL, which the synthesis stamp hashes, named each source by its path from the work
folder, so that a checkout at another path rebuilt the top from its synthesis although no input had changed.
The views' paths are now hashed with the checkout's path taken out, and the top's synthesis drops the source
paths (`SYNTH_REPEATABLE_BUILD`, as the tile's does). Two clones at different paths, the second given the
first's top results and stamps, read the top's synthesis current, where before the change the second rebuilt
it (runs/r25_stamp_paths.rst).

Closed in r24: the tree stage's reading of the clock trunks. Since r23 every net from a clock's source to a
clock mux input routes at the tree root's double spacing, while the stage priced every clock wire at M5's
figures (19.3 ohm/um, 0.172 fF/um), those of a wire at the least spacing: in r23's flat timing tiles 0 and 7,
at the trunks' far ends, were the earliest and tiles 3 and 4 the latest, the tiles' earliest registers 23 ps
apart at SS. The flow's extraction of r23 gave the clock nets at that rule 21.8 ohm/um and 0.107 fF/um, and
with those figures the mux outputs on r23's tree came within 2.5 ps of the routed ones at SS. The stage now
balances the mux inputs with the trunks at those figures and measures the latency below each mux at M5's,
as before (`flow/dwe_top/cts.tcl`, TRUNK WIRES). In r24 the tiles' earliest registers lie 16.0 ps apart at
SS, the flat spread of `clk` at SS is 66.4 ps (r23: 72.6) and the worst of every clock and corner is that one
(r23: `clk_shift0` at SS, 80.8 ps). `make check-trunk-estimate` (`scripts/check_trunk_estimate.tcl`) now
measures the routed trunks against the stage's figures at the mux outputs, at SS and FF, and fails a branch
more than the balance's 5 ps tolerance off: r24 passes with 4.2 ps at most, and the check's bad input, the
trunks at M5's figures again, fails with 22.0 ps (runs/r24_trunk_estimate.rst).

Closed in r23: the flat clock spread's margin. In r22 the spread of `clk` at SS was 94.4 ps of the 100 ps
allowed, where the tree stage's estimate read 70.8 ps. The tiles' Liberty views give their latency with no
transition at the clock pin, and the top's muxes drive it with about 90 ps, with which the tile's registers
are clocked 14 to 16 ps later; and the tree builder's 173 um trunk to tiles 5 to 7 ran at the kit's least
spacing beside the west spine's signal wires, with 28.7 of its 36.6 fF in coupling. The tile's views stage
now writes the tile's latency by pin transition (`dwe_tile_clock_*.txt`, a hand-off view too), the tree stage
reads each tile's latency at its own pin's transition, and every net from a clock's source to a mux input is
routed at the tree root's double spacing. The spread is 72.6 ps, and the worst of every clock and corner is
`clk_shift0` at SS, 80.8 ps. The tree stage's guard that the core mux drives its output buffer alone
(FLW-852) now has a bad input: `make check-clock-guard-damaged` runs it on the top's placed database, where
it fails with 864 loads (runs/r23_tile_latency_trunk_spacing.rst).

Closed in r22: the core clock mux's load. The mux, an AO22x2, roots the top's own tree; the tree builder moves
it to the middle of the tree's first cells, so its load followed how far apart placement left them (r20: 27.8
fF at 227.5 ps of slew at global route). The tree stage now puts the tree's buffer at the mux's output, and the
mux drives that one input 0.5 um away, wherever placement puts the tree (`flow/dwe_top/cts.tcl`,
runs/r22_core_mux_buffer.rst).

Closed in r21: the slew at the tile's input pins. r19 left 125 of the 640 over 320 ps at SS (worst 573.3 ps at
tile 0's `tbl_data[10]`), from the wire of the long crossbar and table-update hops from the spines, because
the tile's Liberty view carried no slew limit on its pins. The views stage now writes `max_transition` into
every input pin: 320 ps less the largest slew that the tile's own wire adds behind a pin (305, 304 and 303 ps
at SS, TT and FF), so that the top's design repair buffers those hops, the ECO's slew passes read the pins,
and sign-off's `electrical` reads them. Global placement reads copies of the views without these limits: with
them, in r20, its timing-driven virtual repair placed the top differently, and the top then needed 12.55%
hold buffers and missed port skew and clock spread (runs/r20_tile_pin_limit.rst). In r21 the resizing step
and every later step read the limits, the top's figures equal r20's experiment C, and no tile pin is over its
limit after the ECO (runs/r21_tile_pin_limit.rst).

The reroute's coupling: the top's ECO routes every signal net again, and the new neighbours can double a long
crossbar net's wire capacitance at nearly the same resistance (r17: 17.3 to 34.4 fF on one net spanning
134 um). Since r19 the ECO checks its own routed result: each slew pass extracts it and accepts it when no pin
of the kit's cells is over 288 ps at either corner; otherwise it upsizes the drivers over 256 ps, repairs hold
and routes again, and the last of three passes fails the stage (`flow/dwe_top/eco_slew.tcl`). In r19 the
first slew pass found r17's 293.5 ps pin and one more, upsized three drivers and routed again, and the second
read 258.6 ps, the figure that sign-off then read on the same pin. A routed result over 288 ps by the flow's
extraction so no longer leaves the ECO. The check fails, as it must, on long nets' drivers weakened on purpose
(`make check-selftest`). Its bad input weakens the drivers of the forty longest nets after the extraction: on
r20's layout the earlier version, which weakened one driver before the extraction, passed, because the weaker
cell's pin lay off the routed wire and the extraction dropped the net; the present one failed there with 22
pins over 288 ps, worst 462.8 ps, on r21's layout with 7 pins over, worst 538.4 ps, on r22's with 5,
worst 492.8 ps, on r23's with 5, worst 531.2 ps, on r24's with 5, worst 470.7 ps, and on r26's with 5,
worst 444.3 ps, each time with the ten longest. On r29's layout those ten have one load each and, at BUFx2,
stayed under the bound (266.5 ps at most), so the check passed that bad input in r29's `make signoff`; with
the forty longest it failed with 13 pins over, worst 479.6 ps (`make check-eco-slew-damaged`, by hand on
r29). On r19's layout the
earlier version failed at 701.9 ps; the present one has not been run on r19's layout. The passes only size
drivers, so a slew set by the wire itself stops the stage instead of being repaired.

`make signoff` history: it ran end to end from an empty build folder on commit a629c06 (r13, 2 h 53 min at 6
and 8 threads): 21 steps passed; open, the top's sign-off on its lvs tool row; failed, the tile's target check
on its routed utilization, which the tile sized at 56% now meets. On 4255588 it ran with the top rebuilt from
synthesis beforehand (r14), and on a new machine from a fresh clone of c017f12 (r15): the same 21, 1 and 1,
every figure equal. The tile sized at 56% ran from a fresh clone (r16), and with the top's ECO changed, in the
same folder from the top's ECO on (r17): 22 passed, 0 open, 1 failed, the failure being the top's sign-off on
`record` against r15's figures, which `signoff run --record` then rewrote (SIGNOFF OPEN, lvs on the tool row). From a fresh clone (r18) every figure
repeated, and the top's sign-off read SIGNOFF OPEN with 29 checks passing, record among them; the tile's
sign-off, run again with the committed figures, read SIGNOFF PASS. On a replaced machine, with the ECO's slew
passes (r19), `make signoff` ran from an empty build folder to the top's ECO; the ECO's check was corrected
during that stage, which was then resumed by hand from its first slew pass with the committed scripts, and
the script's second half ran as its own steps (runs/r19_eco_slew_passes.rst). The tile's sign-off read
SIGNOFF PASS and the top's SIGNOFF OPEN with 29 checks passing, record among them, lvs on the tool row; every
project check that had ended passed. The IR maps of r19 ended after r19 was recorded and passed with
r17's figures but shift VSS 1.06% (r17: 1.05%); the IR rows above kept r17's until r21. r20, a trial of a slew limit
on the tile's pins, ran `make signoff` with the tile current and the top rebuilt, and was stopped during the
IR maps: the top's sign-off read SIGNOFF FAIL (clocks on port skew, record on area and wire length), and the
cell, clock spread and self-test steps failed; its change was taken back (runs/r20_tile_pin_limit.rst). r21
built the limit with global placement reading the views without it: `make signoff` with the tile current and
the top rebuilt from synthesis. Its first start found every top stage current, since the top's stamps did not
hash the stages' commands and only the placement's command had changed; the run was stopped, and the stamps of
both levels now hash each stage's command too. Every step then passed but the top's sign-off, which failed on
`record` alone (cell area 1,925.2 against r19's 1,865.9 um2), and `signoff run --record` wrote r21's figures
(SIGNOFF OPEN, 28 checks passing, lvs on the tool row); a run after it compared them and read SIGNOFF OPEN
with 29 checks passing, record among them. r22 put a buffer at the core clock mux's output: `make signoff`
with the tile and the top's placement current, the top rebuilt from its tree stage: 22 steps passed and one
was open, the top's sign-off, SIGNOFF OPEN with 29 checks passing, record among them against r21's figures;
`signoff run --record` then wrote r22's figures, and one more run compared them. r23 read the tile's latency
at its pin's transition and routed the clock trunks at double spacing: the tile's views stage (its Liberty
views and LEF unchanged) and the top's tree stage ran first on their own, then `make signoff` with the top
rebuilt from its routing: 22 steps passed and one was open; the top's
sign-off read SIGNOFF OPEN with 29 checks passing, record among them against r22's figures, and `signoff run
--record` then wrote r23's figures, which one more run compared. r24 balanced the clock mux inputs with the
trunks at their routed figures: `make signoff` with the tile and the top's placement current and the top
rebuilt from its tree stage: 22 steps passed and one was open, the top's sign-off, SIGNOFF OPEN with 29
checks passing, record among them against r23's figures; `signoff run --record` then wrote r24's figures,
which one more run compared. The trunk estimate step was added after that run and ran by hand on r24's
databases. r25 changed only the top's stamps: `make signoff` with the tile current and the top rebuilt from
synthesis ran every step, the trunk estimate among them, and the top's `.odb` databases came out byte for
byte r24's; the top's sign-off passed `record` against r24's figures, which were kept.
r26 trimmed the clock branches over twelve buffer masters: `make signoff` with the tile and the top's placement
current and the top rebuilt from its tree stage: 23 steps passed and one was open, the top's sign-off,
SIGNOFF OPEN with 29 checks passing, record among them against r24's figures; `signoff run --record` then
wrote r26's figures, which one more run compared.
r27, on a branch that did not land, timed the pair inputs from the measured references: `make signoff` with
the tile current and the top rebuilt from its synthesis, stopped during the IR maps once the top's sign-off
(SIGNOFF OPEN, 29 checks passing, record among them against r26's figures) and every other step had run, the
trunk estimate step failing.
r28 mended the register port's core access, took the tester windows into the shift and capture constraints and
added the hand-off views: on a replaced machine, `make tile` and then `make signoff` from an empty build folder,
the top at 12 threads, 19:00 to 23:27: `25 passed, 0 open, 2 failed`. The tile's sign-off read SIGNOFF PASS and
the top's failed on `record` alone against r26's figures, which `signoff run --record` then rewrote (SIGNOFF
OPEN, lvs on its tool row); the hand-off step failed on the top's shift and capture models, which were then
dropped from the hand-off, and `make handoff` passed when run again by hand (runs/r28_core_access_windows.rst).
r29 mended the register port's stale core request at power-up: `make signoff` with the tile current and the top
rebuilt from its synthesis at 12 threads, from 01:06. The top's sign-off failed `record` alone against r28's
figures, which `signoff run --record` then rewrote (SIGNOFF OPEN, lvs on its tool row), and the self-test failed
on `eco_slew`, whose bad input was then strengthened and failed by hand as it must. The run stopped before the
IR maps, the hand-off and their damaged inputs had finished; these ran by hand on the same databases
(`make ir-maps`, `make handoff`, `make handoff-views-damaged`, `make ir-maps-damaged`): the maps and the
hand-off passed and both damaged inputs failed as they must (runs/r29_powerup_request.rst).

`signoff/dwe_top.power.toml` is generated by `make power-sources` (`scripts/bump_sources.tcl`) from the routed
top's grid and committed, since the top's sign-off configuration includes it.
