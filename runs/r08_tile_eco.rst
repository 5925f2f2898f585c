r08: tile ECO on the routed database
====================================

``make tile-eco`` ran on the routed tile of r03 (flow files of commit 0e06475), then the finish report, the GDS
and the three timing views, one OpenROAD session a corner.

* The four scan-input lockup latches hung on a leaf of the register tree about 45 ps after the mean arrival at
  the port registers. Their clock pins moved up the tree to the first net whose driver switches no later than
  that mean (``clk_regs``, 232 ps against a mean of 237 ps).
* ``repair_design -slew_margin 5`` added one buffer on the 91-load net behind the 21 slow pins.
* ``repair_timing -hold -hold_margin 6.5`` added 362 hold buffers, leaving room for flat timing at the top.
* Routing only the changed nets stopped with DRT-1231 on a net that the ECO had not touched, so every signal
  wire is removed and the tile is routed again from its guides: 7,135, 880, 586, 17, 2 and 0 violations.
* Extraction in the routing session dropped the router's patches from the database in memory, so the
  parasitics are extracted in a session of their own.

Sign-off (``signoff run signoff/dwe_tile.toml``, all checks, before the stale pending rows were removed):

=============================  ===========================  ===========================
item                           r03                          r08
=============================  ===========================  ===========================
setup at SS                    met (flops +83.9 ps)         met
hold at FF                     -0.7 ps on 5 endpoints       +5.5 ps (port ``in_pair[29]``)
slew                           21 pins, 0.330 ns            0 pins over, worst 0.270 ns
port skew at SS                49.6 ps (limit 44.4)         27.3 ps
hold buffers                   6.8% of cell area            7.56% (3,472 cells)
cells, utilization             21,528, 69.1%                21,891, 69.7%
DRC                            not run                      0 markers outside the deck's stock rules
power at TT, workload          not run                      2.34 mW
IR drop, M6 pins as sources    not run                      0.215% VDD, 0.259% VSS (limit 0.8%)
=============================  ===========================  ===========================

Routing, LVS, equivalence with synthesis and with the RTL, crossings, coverage (100% lines and branches) and
mutants (29 of 30, 20 of 20) passed. The bench's clock run failed at gate level from random starts, since the
divider's clear acts on the level of ``test_mode``, which the simulator applied only at an edge; the bench now
lowers ``test_mode`` once at power-up.
