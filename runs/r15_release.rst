r15: make signoff from a fresh clone of c017f12 on an empty build folder
=========================================================================

``make signoff`` ran on a replaced machine, in a fresh clone of commit c017f12 (the design of r14) with an
empty ``build/``, at the thread counts of r13. r16 ran beside it on the same machine from 02:51, so the two
shared the cores, and for about an hour of the top's route and sign-off this run was given a lower CPU
priority; thread counts, and so the results, are unchanged by that. Start 02:52, the top's sign-off ended
near 07:00 and the IR maps, last, at 07:44: 4 h 52 min with the cores shared (r13 alone: 2 h 53 min).

=============================  ===========================================================================
tile                           the same figures as r08: 21,891 instances, 3,346.27 um2 of cells, 69.3% of the
                               core; SIGNOFF PASS, 27 checks
top                            the same figures as r14: 11,458 cells, 1,813.5 um2; hold buffers 5.22% of
                               cell area; ``make power-sources`` wrote the committed file unchanged
top sign-off                   SIGNOFF OPEN: 29 pass (``record`` among them: every figure within its margin of
                               r14's), ``lvs`` open on its wells item only (720 tile n-wells counted without
                               the tile's taps, the tool row; signoff 1.6d). Slack 54 of 54: func SS setup
                               +14.8 ps, hold +5.5 ps (shift and capture at FF); power 23.32 mW; ir passes
                               (0.58%); DRC 0 markers outside the deck's stock rules
flat timing                    passes every mode and corner: func SS setup +14.8 ps, hold +5.5 ps
flat clock spread, SS          clk 88.4 ps, clk_shift0 97.0, clk_shift1 61.6, clk_shift2 63.7, clk_shift3
                               57.9 (limit 100)
IR maps, 1.25 times each peak  functional VDD 1.88%, VSS 1.87% (tile 2.58 and 2.12 mV plus top 9.26 and
                               9.64 mV); shift VDD 0.90%, VSS 0.99%: r14's figures
=============================  ===========================================================================

The run ended ``21 passed, 1 open, 1 failed``, as r13 and r14: open, the top's sign-off (lvs, the tool row);
failed, the tile's target check on its routed utilization (listed). Every figure equals r13's for the tile and
r14's for the top, so the build repeats from the committed files on a new machine.

After the run, the tile's damaged capture check was changed to read the damaged chain from the chain order
file (commit 4447108, see r16) and run again on this run's tile: ``t1_valid`` lies on chain 1 here, chain 1
fails and chains 0, 2 and 3 pass, so the check passes as before.
