r14: the top with a denser upper grid, to bring its own IR drop under its share
================================================================================

Diagnosis on r13. The IR maps of r13 put the top's own drop at the functional peak at 10.40 mV (VDD) and 10.70
mV (VSS) at 1.0 times its power, 1.65% and 1.70% of 0.63 V against the plan's 1.6% share, worst in the middle
of both spines (y = 180 to 280 um), where the crossbar's cells draw. With one set of layers at a time given almost no
resistance, in an analysis of the placed r13 top that is not committed (the load of the grid comparison below), the worst VDD drop of 13.7 mV fell to 5.4 mV without M8 and
M9, 6.4 mV without M7 and its vias, 6.6 mV without M5 and M6, and 10.2 mV without M1, M2 and their vias: the
upper mesh and M7 carry most of it.

Grid comparison (``make grid-compare``, ``scripts/grid_compare.tcl``, committed with this change): the placed
r13 top, its grid rebuilt from a grid script, the top's cells drawing 12 mW by area and each tile 5 mW at its
landing vias, fed at the bumps that ``scripts/bump_sources.tcl`` finds on that grid.

=======================================================================  ===============  ===============
grid                                                                     VDD worst drop   VSS worst drop
=======================================================================  ===============  ===============
r13: M7 0.544 um every 10.8 um; M8 and M9 1.6 um, 1.6 um apart           14.79 mV         12.64 mV
r14: M7 0.544 um every 5.4 um; M8 and M9 2.0 um, 1.2 um apart            10.64 mV         9.79 mV
=======================================================================  ===============  ===============

Grids with only M7 doubled (about -13% at VDD), only M8 and M9 widened (about -16%), or M8 and M9 2.0 um wide
at 0.8 um apart were compared too, with the same load, before the comparison was committed; the last breaks the deck's
M8.S.8 and M9.S.8 (1.0 um beside an edge of 1 um or more) and was dropped. 2.0 um is the deck's widest strap
(M8.W.5, M9.W.5).

Build. ``make top`` at 6 threads from synthesis with the grid of commit 4255588 and the tile of r13; every
input but the grid script equals r13's.

A second folder built the same commit first, for an early look; the main build folder's netlist and database
then came out byte for byte the same, so ``make signoff`` there took the activity windows of the two peaks from
that folder's run of ``scripts/power_activity.py`` on the same netlists instead of simulating them again.

=============================  ===========================================================================
global route                   overflow 0, 194,872 um (r13: 194,543); M7 2.83% used
detailed route                 0 violations; the ECO's reroute ended at 0 after 4 iterations
top ECO, flow's estimate       setup -11.6 ps before, +8.6 ps after; hold -7.2 ps before, +3.1 ps after
top cells                      11,458 placed, 1,814 um2; hold buffers 960, 5.22% of cell area; SLVT 0%
=============================  ===========================================================================

``make signoff`` (tile and top stages current; sign-off of both levels and every project check), 21:58 to
22:33 (35 min):

=============================  ===========================================================================
tile sign-off                  SIGNOFF PASS, 27 checks (figures of r08)
top sign-off                   SIGNOFF OPEN: 29 pass, lvs open on its wells item only (the tool row). Slack
                               54 of 54 items: func SS setup +14.8 ps, hold +5.5 ps (FF), func FF hold
                               +8.1 ps; electrical 19 of 19; clock slew 37.7 ps at TT; drc 0 markers outside
                               the deck's stock rules; power 23.32 mW at TT; ir passes (0.58%)
flat timing                    passes every mode and corner: func SS setup +14.8 ps, hold +5.5 ps
flat clock spread, SS          clk 88.4 ps, clk_shift0 97.0, clk_shift1 61.6, clk_shift2 63.7, clk_shift3
                               57.9 (limit 100); every corner passes
IR maps, 1.25 times each peak  functional (50.96 mW at SS): VDD 1.88%, VSS 1.87% (tile 2.58 and 2.12 mV
                               plus top 9.26 and 9.64 mV); shift (35.41 mW): VDD 0.90%, VSS 0.99%
top's own share at 1.0 times   7.41 mV (VDD) and 7.71 mV (VSS), 1.18% and 1.22%, within the 1.6% share
                               (r13: 1.65% and 1.70%); its pending row is removed
other checks                   targets (top 15 of 15), cells, clock spread per level, wells, four-state,
                               scan and capture simulation of all 32 chains, self-tests: pass; the tile's
                               target check fails on its routed utilization (listed)
=============================  ===========================================================================

The run ended ``21 passed, 1 open, 1 failed``, as r13: open, the top's sign-off (lvs, the tool row); failed,
the tile's target check on its routed utilization (listed).
