r09: top to GDS with the retimed crossbar, and its sign-off
===========================================================

The top ran from synthesis with the RTL of commit 1409a35 (retimed crossbar, reset synchronizer output from its
second stage alone), the tile's views of r08 and the flow files of commit 63f4068 (8 threads).

Changes against r07: hold repair repeated with ``test_mode`` high after the tree; design repair aims 20% under
the slew limit; ``scan_clk`` has a port buffer; the divider's output nets stay untouched through placement and
are released before the tree (the first attempt released them after it and the tree stopped with ODB-0373).

=============================  ===========================================================================
placed, func at SS             +63.7 ps (the crossbar loop is no longer the worst path)
after the tree                 clk spread 81.7 ps at SS by the flow's estimate, tile range included
global route                   overflow 0, 6.86% usage
detailed route                 0 violations, 0 antenna violations, 29 minutes
cells                          11,592 placed cells, 1,824 um2; hold buffers 1,102, 6.07% of cell area
=============================  ===========================================================================

Sign-off (``signoff run signoff/dwe_top.toml --record``, every check): 27 checks pass, among them slack (54 of
54 items: setup at SS +6.6 ps in func, hold +6.2 ps at FF in shift and capture), clocks (port skew 20.1 ps),
crossings, equiv, rtl, gatesim, bench, coverage, mutants, drc (0 violations outside the deck's stock rules),
ir (0.79%, 5.52 mV, from the bump checkerboard), power (23.3 mW at TT on the workload, 18.7 mW of it in the
tiles) and levels. ``electrical`` fails: 19 pins at SS over the 0.32 ns slew limit, worst 0.373 ns. ``lvs`` is open
on the wells item, which counts the tiles' n-wells without their taps (``make check-wells`` passes, 2,364 n-wells
against 12,235 tap cells).

Project checks on r09: flat timing of both netlists and parasitics in every mode and corner meets hold (worst
+5.6 ps at FF) and misses func setup at SS by 1.9 ps at one ``pair_data`` input; flat clock spread is 92.0 ps for
clk and at most 97.6 ps for the shift phases (SS); the shift and capture simulations pass on all 32 chains of
1,291 to 1,292 flops; the target check passes all 15 targets; SLVT 0%.

``make top-eco`` on r09 found 85 slew misses with a 20% margin, resized 37 cells and added 3 buffers, and its
routing of the 79 changed nets stopped with DRT-1231 on a pin without access in the router's second pass. The
stage now removes every signal wire and routes from the guides, as the tile's does.
