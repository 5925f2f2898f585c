r13: make signoff from an empty build folder, with the pair inputs timed 35 ps later in the top's flow
=====================================================================================================

``make signoff`` (scripts/signoff_all.sh of commit a629c06, design files as in 63116c5) ran on a machine with
an empty ``build/``: the tile at 8 threads, then the top at 6 threads beside the tile's sign-off and checks,
then the top's sign-off (8 threads) beside the checks across both levels. The only change to the design's
inputs since r12 is the top's flow-mode SDC, which times ``pair_valid`` and ``pair_data`` 35 ps later (390 ps
in place of 370 ps): the gap between the top's and flat timing's port reference in r12 (30 ps) and 5 ps.

Time: tile 62 min (17:38 to 18:40), top 53 min (18:40 to 19:33), then the top's sign-off 16 min beside
the checks; the IR maps, last, ended at 20:31. The whole run took 2 h 53 min.

=============================  ===========================================================================
tile                           the same figures as r08: 3,346.27 um2, 21,891 placed cells, hold +5.5 ps;
                               SIGNOFF PASS, 27 checks (8 min at 8 threads)
top global route               overflow 0, 194,543 um
top detailed route             0 violations; the ECO's reroute ended at 0 after 4 iterations
top ECO, flow's estimate       setup -17.7 ps left at ``tile_slot[0].tile_core/scan_in[3]``, a scan-entry
                               path that only the flow mode times (sign-off meets it in shift and capture);
                               hold +4.1 ps
top cells                      11,444 placed, 1,811 um2; hold buffers 949, 5.18% of cell area; SLVT 0%
=============================  ===========================================================================

Sign-off of the top (``signoff run signoff/dwe_top.toml -j 8``, every check): SIGNOFF OPEN, 29 checks pass
and ``lvs`` stays open on its wells item only (720 tile n-wells counted without the tile's taps, the tool row
in ``signoff/pending``; retried on signoff 1.6d, unchanged). Slack 54 of 54 items: setup at SS +18.0 ps in
func (0 in shift and capture, at the lockup latches, which borrow), hold +4.2 ps (shift and capture at FF),
+6.5 ps in func at FF. DRC: 0 markers outside the deck's stock rules. Power 23.32 mW at TT; ir passes
(0.78%).

Project checks (each step's log in ``build/release/``):

=============================  ===========================================================================
flat timing                    passes every mode and corner: func SS setup +18.0 ps (r12: -14.9 ps), worst
                               hold +4.2 ps (shift and capture at FF), func FF hold +5.6 ps
flat clock spread, SS          clk 86.0 ps, clk_shift0 98.7, clk_shift1 63.4, clk_shift2 72.7, clk_shift3
                               78.1 (limit 100); every corner passes
targets                        top 15 of 15; tile 14 of 15, utilization 69.3% after routing (listed)
cells                          tile SLVT 3.66%, hold buffers 7.56%; top SLVT 0%, hold buffers 5.18%
clock spread per level         pass; wells at the top pass
four-state, scan and capture   pass on the routed netlists, all 32 chains; each damaged input fails
IR maps                        pass at 1.25 times each peak: functional (50.97 mW at SS) VDD 2.47%, VSS
                               2.46% (tile 2.58 and 2.12 mV plus top 13.00 and 13.38 mV); shift (35.41
                               mW) VDD 1.10%, VSS 1.23%. The top's own drop at 1.0 times the functional
                               peak is 10.40 mV (VDD) and 10.70 mV (VSS), 1.65% and 1.70%, over its 1.6%
                               share (listed)
self-tests                     every check fails on its bad input
=============================  ===========================================================================

The run ended ``21 passed, 1 open, 1 failed``: open, the top's sign-off (lvs, the tool row); failed, the
tile's target check on its routed utilization (listed). The flat setup miss of r12 is closed, and its pending
row is removed.
