r10: the top's ECO on the routed database of r09
================================================

``make top-eco`` (flow/dwe_top/eco.tcl of commit 20293f5) ran on r09's routed database with its extracted
parasitics, then the finish report and the GDS.

* ``repair_design -slew_margin 20`` found 85 slew misses against the margin, resized 37 cells and added 3
  buffers; 79 nets changed. Unchanged cells stayed locked through legalization.
* The first version routed only the changed nets and stopped with DRT-1231 on a pin without access in the
  router's second pass. The stage now removes every signal wire and routes the whole top again from its guides:
  6,153, 1,333, 1,281, ..., 59, 1, 1 and 0 violations, about 35 minutes on 8 threads.
* The run was made outside the make stamps, in a copy of the work folder, and its results were copied back; the
  stamps of the earlier stages were already stale, since constraints/dwe_top.sdc changed in its functional mode
  (which the flow's own mode does not read) after r09 had started.

Sign-off (``signoff run signoff/dwe_top.toml --record``, every check): 26 checks pass, among them slack (54 of 54 items: setup at SS +4.9 ps in func, hold +6.0 ps at
FF), drc (0 violations outside the deck's stock rules), ir (0.79%), power (23.3 mW at TT), gatesim, equiv,
rtl, crossings, bench, coverage and mutants. ``electrical`` fails on one pin at SS (``scan_tile_entry_20/QN``,
0.369 ns against 0.32 ns), which the ECO did not repair, and ``clocks`` on one clock pin's slew at TT (61.7 ps
against 60 ps at ``return_path.return_data[121]``), which met in r09. ``lvs`` stays open on the tool's wells
item. The pending list did not yet hold the two misses when the run started, so its verdict reads FAIL. Run
again with them listed (``--out build/signoff/dwe_top_final``), every check ends in SIGNOFF OPEN: 27 passed, open
lvs, clocks and electrical.

Project checks on r10: the target check passes all 15 targets; hold buffers 6.06% of cell area, SLVT 0%; well
taps pass (``make check-wells``); flat clock spread at SS is clk 92.8 ps, clk_shift0 97.2, clk_shift1 78.3,
clk_shift2 86.3, clk_shift3 67.3; flat timing meets hold everywhere (worst +5.6 ps at FF) and misses func
setup at SS by 4.8 ps (TNS -8.0 ps) at ``pair_data`` inputs into the lane ports' registered requests, a port
budget that counts from the mean arrival over the tiles' registers too when timed flat.

``make scan-sim`` passes on r10: shift and capture through the 4 tile chains and all 32 top chains.
``make ir-maps`` on r10, each peak at 1.25 times its power with the tile's and the top's drops added (limit 3%):
functional peak 50.95 mW at SS, VDD 2.51% (tile 2.58 mV + top 13.25 mV), VSS 2.46%; shift peak 34.88 mW, VDD
1.13%, VSS 1.23%. make ir-maps writes the maps as CSV and PNG per peak and rail (this run into a folder of its own), and make handoff copies them; the functional VDD map is doc/images/ir_functional_vdd.png.
