r12: top from synthesis, ECO with setup, hold and drive repair, sign-off
========================================================================

``make top TOP_NUM_CORES=6`` from synthesis (flow files of commit 6d00ca6: a buffer after each scan-only
tile-entry flop, pair inputs timed 15 ps later in flow mode), then the ECO stage of commit 5a21128 at 8 threads
(its own extraction, design repair, setup repair with 10 ps of margin, hold repair in func and with test_mode
high, drivers of extracted nets over 80% of the slew limit upsized, 54 cells; clock nets keep their wires).
Tile views of r08.

=============================  ===========================================================================
global route                   overflow 0, 6.85% usage, 194,560 um
detailed route                 0 violations; the ECO's reroute from guides also ended at 0
ECO, flow's estimate           setup -9.4 ps before, +14.2 ps after; hold -2.4 ps before, +2.8 ps after
cells                          11,384 top cells, 1,804 um2; hold buffers 884, 4.88% of cell area; SLVT 0%
=============================  ===========================================================================

Sign-off (``signoff run signoff/dwe_top.toml --record -j 8``, every check): 26 checks pass, among them slack (54
of 54 items: setup at SS +15.2 ps in func, hold +7.2 ps), electrical (no pin over its slew limit), clocks (every
clock pin within the TT slew limit), drc (0 outside the deck's stock rules), ir, power (23.26 mW at TT), bench,
coverage, mutants, gatesim, equiv and rtl. The run ended in SIGNOFF FAIL only because the pending rows for
electrical and clocks no longer matched a failure; they were removed, and ``signoff run --only
clocks,electrical,lvs`` was run again with the new rows. ``lvs`` stays open on its wells item (tool row,
retried with signoff 1.6d: unchanged).

Project checks on r12: flat clock spread passes (SS clk 93.3 ps, clk_shift0 77.8, clk_shift1 92.3, clk_shift2
58.0, clk_shift3 66.3); flat timing meets hold but misses func setup at SS by 14.9 ps (TNS -126.8 ps) from
``pair_valid[7]``, listed; targets 15 of 15, cells, clock spread and wells pass; shift and capture simulation
of all 32 chains pass; IR maps pass (functional VDD 2.65%, VSS 2.40%; shift 1.18% and 1.29%).
