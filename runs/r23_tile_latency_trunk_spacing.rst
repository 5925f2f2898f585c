r23: the tile's latency at its pin's transition, and the clock trunks at double spacing
=======================================================================================

Cause. r22's flat clock spread of ``clk`` at SS was 94.4 ps of the 100 ps allowed, from the top's earliest
register (485.4 ps) to tile 7's latest (579.8 ps), where the tree stage's estimate had read 70.8 ps. Probes on
r22's routed top and tile (read-only OpenROAD and OpenSTA sessions, not part of the flow) found two causes:

* The tree stage counted each tile's latency from the Liberty views' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (180.5 and 244.2 ps at SS), which are taken with no transition at the tile's clock
  pin, since the views' SDC has no driving cell. The top's muxes drive that pin with 89 to 94 ps at SS. Timed on
  its own parasitics with 90 ps at the pin, the tile's register clock pins arrive 14 to 16 ps later than with
  none, and the flat run's tile arrivals matched the 90 ps figures within 1.5 ps.
* The tree builder's 173 um trunk from ``max_length3728`` to the muxes of tiles 5 to 7 ran on M5 in the west
  spine at the kit's least spacing: 28.7 fF of its 36.6 fF was coupling (the north trunk to tiles 0 to 2: 21.2
  of 31.4 fF). Routed and extracted, the wire from that buffer to tile 7's mux took 66.0 ps against the tree
  stage's estimate of 45.0 ps, and to tile 6's delay cell 95.9 against 73.5 ps with the cell; counted from the
  core mux's input, the inputs of the muxes of tiles 6 and 7 came 17.9 and 16.6 ps later than the stage had
  estimated, and those of tiles 0 and 1 4.5 and 8.8 ps later. The tree builder gives its non-default rule
  (the kit's widths at twice its spacing) to the root nets alone.

Change (987de64).

* The tile's views stage (``flow/dwe_tile/views.tcl``) writes, for each corner, the tile's latency by the
  transition at its clock pin, from 0 to 300 ps (``dwe_tile_clock_slow.txt``, ``_typical``, ``_fast``): the
  earliest and latest early, late and mid arrival over its 4,893 register clock pins. The Liberty views and
  the LEF came out byte for byte as before, so the top's synthesis, floorplan and placement stayed current.
  The tables are hand-off views too.
* The top's tree stage (``flow/dwe_top/cts.tcl``) reads each tile's latency from the slow table at the
  transition of that tile's pin, as the range of the mid arrivals, as it counts the top's own registers; the
  balancing is otherwise as before.
* After the repair, every net from a clock's source up through buffers and inverters to an input of the core,
  register and tile muxes takes the tree root's rule ``CTS_NDR_0``: 60 nets, 56 of them newly.
* The core mux guard (FLW-852) moved into ``flow/dwe_top/clock_checks.tcl`` and now also requires that the one
  load be the output buffer; ``make check-clock-guard-damaged`` runs it on the top's placed database, where
  the mux still drives the core registers' clock net, and it fails there as it must (864 loads). It passed on
  r22's and r23's tree databases.

How it ran. The tile's views stage ran alone (``make tile-views``, 11:28 to 11:30), and the top's tree stage
alone (``make top-cts``, 11:32 to 11:37, 6 threads); ``make top`` then started the later stages at 11:39 and
was stopped after 8 minutes, in detailed routing, so that the rest could go through ``make signoff``. ``make
signoff`` ran from 11:47 to 15:48 with the code of 987de64 (the run started on the same files before they were
committed): the tile, the top's synthesis, floorplan, placement and tree stage current, the top rebuilt from
its routing at 6 threads (11:47 to 14:33), and the tile's sign-off and every check run again. It ended ``22 passed, 1 open, 0 failed``, the open step being the top's sign-off (SIGNOFF OPEN, lvs on its tool
row), which passed ``record`` against r22's figures; r23's figures were then written with ``signoff run
signoff/dwe_top.toml --record`` (14:58 to 15:30, beside the IR maps) and compared by one more run (15:31 to
16:06).

Findings
--------

=============================  ===========================================================================
tile sign-off                  SIGNOFF PASS, 27 checks; the tile's target, cell and clock spread checks,
                               the four-state simulation and the damaged tile simulations pass
views                          the tile at 90 ps of pin transition: mid arrival 203.7 to 254.0 ps at SS
                               (Liberty 180.5 to 244.2 ps), 120.0 to 153.8 ps at FF
tree                           tiles read at 89.0 to 94.2 ps of pin transition; ``clk`` 8 delay cells,
                               26 in all (r22: 7 and 24); ``clk`` spread by the stage's estimate 57.3 ps
                               at SS, 46.6 at FF (r22: 70.8 and 50.4, with the Liberty range)
global route                   no overflow; 113 hold endpoints repaired with 136 buffers (r22: 101 and 137)
detailed route                 0 violations
routed, before the ECO         by a probe on the ECO's extraction of the routed database, the late
                               arrivals of ``clk`` at SS spread 73.1 ps (the same probe on r22's final
                               database: 96.1 ps, flat 94.4)
ECO                            before it, setup +4.5 ps and hold -8.7 ps (r22: +3.9 and -8.7); 17 buffers
                               in 14 nets, 99 drivers upsized, 1 hold buffer. Slew pass 1 found tile 1's
                               ``in_valid`` at 307.0 ps, upsized its driver and routed again; pass 2 clean,
                               worst limited pin ``test_clocks.tile_clock[0].mux.select_gate/A1`` 277.1 ps
                               (bound 288 ps)
top cells                      12,296 cells, 1,932.35 um2, SLVT 0%; hold buffers 1,363, 134.21 um2, 6.95%
                               (r22: 12,235, 1,927.3 um2, 6.72%)
top clock spread               ``clk`` and ``clk_shift0`` 51.9 ps at SS (r22: 49.9)
top targets                    15 of 15; channels 8.10 um; chains 1,291 to 1,292 flops
top sign-off                   SIGNOFF OPEN: 29 pass, ``record`` among them against r22's figures (cell
                               area 1,932.3 against 1,927.3 um2, wire length 171,018 against 169,624 um),
                               ``lvs`` open on its tool row (744 n-wells). Slack 54 of 54: func SS setup
                               +49.0 ps, func FF hold +10.2 ps, worst hold +5.5 ps (shift and capture at
                               FF); port skew 27.6 ps at func SS (at most 44.4; 27.2 ps for
                               ``clk_shift0``); clock slew 48.8 ps at TT; ``electrical`` 19 of 19: worst
                               at SS ``test_clocks.tile_clock[0].mux.select_gate/A1`` 277.1 ps against 320
                               ps, at TT tile 1's ``in_valid`` 220.6 ps against 304 ps, at FF
                               ``_12411_/A2`` 227.3 ps against 320 ps; power 23.23 mW; ir 0.70% VDD,
                               0.92% VSS
top sign-off, recorded         SIGNOFF OPEN: 28 pass, ``lvs`` open on its tool row, ``record`` written
                               (cell area 1,932.35 um2, wire length 171,018 um, power 23.23 mW, hold slack
                               5.5 ps) and not compared
top sign-off, compared         SIGNOFF OPEN: 29 pass, ``record`` among them (19 of 19), ``lvs`` open on
                               its tool row
flat timing                    passes in every mode and corner: func SS setup +57.5 ps, func FF hold +0.5
                               ps (r22: +31.1 and +6.1)
flat clock spread              passes: SS ``clk`` 72.6 ps, ``clk_shift0`` 80.8, ``clk_shift1`` 59.2,
                               ``clk_shift2`` 53.7, ``clk_shift3`` 58.3; FF ``clk`` 40.9 ps (r22: 94.4,
                               83.3, 54.7, 86.0, 54.0; FF 72.0)
self-tests                     every check fails its bad input: the ECO slew check with 5 pins over 288 ps,
                               worst 531.2 ps, the views stage at -23 ps, the core mux guard with 864
                               loads
scan and capture simulation    all 32 chains pass on the routed netlists; the damaged capture checks fail
                               as they must
IR maps                        pass at 1.25 times each peak: functional (51.40 mW at SS) VDD 2.09%, VSS
                               2.11% (tile 2.98 and 2.82 mV plus top 10.18 and 10.47 mV); shift (35.64
                               mW) VDD 1.00%, VSS 0.98% (r22: 2.09%, 2.12%, 1.07%, 1.08%). The top's own
                               drop at 1.0 times, the top's figure divided by 1.25, is 8.14 mV (1.29%) and
                               8.38 mV (1.33%), within its 1.6% share. Their bad input (one bump a rail)
                               fails as it must
=============================  ===========================================================================

The weakness listed from r22 is closed: the flat spread of ``clk`` at SS fell from 94.4 to 72.6 ps, and the
worst of every clock and corner is now ``clk_shift0`` at SS, 80.8 ps (r22: 94.4), from tile 0's earliest
register to tile 4's latest. With the trunks at double spacing the routed order of the tiles turned over: in
r22 tiles 6 and 7, at the far end of the south trunk, were the latest; in r23 tiles 0 and 7, at the far ends
of both trunks, are the earliest (481.2 and 484.3 ps) and tiles 3 and 4, nearest the tree's root, the latest
(from 501.9 and 503.9 ps), so the tree stage's estimate, which prices every clock wire at M5's resistance and
capacitance, now reads the long trunks slower than they route. The tiles' earliest registers lie 23 ps
apart at SS (r22: 25 ps).

Figures that moved the wrong way, each within its limit: the flat hold of func at FF fell from +6.1 to +0.5
ps, on ``pair_window`` into ``lane_port[0].port.head_old``, a path of the top alone, which sign-off reads at
+10.2 ps. The flat run counts the pair ports' budgets from the mean clock arrival over every register, the
tiles' too (``constraints/dwe_top.sdc``), and with the tiles no longer later than the top's own registers
that mean lies nearer the top's registers' arrival; this is reasoned from the constraints and was not
measured apart. The worst hold at sign-off fell from +6.4 to +5.5 ps, the hold buffers grew from 6.72% to
6.95% of the top's cell area, port skew from 25.0 to 27.6 ps, clock slew from 47.0 to 48.8 ps and the worst
limited pin at SS from 267.2 to 277.1 ps. Flat setup at SS rose from +31.1 to +57.5 ps, and sign-off's from
+45.2 to +49.0 ps.
