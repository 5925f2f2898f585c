r27: the pair ports' flow budgets from the measured references (not landed)
===========================================================================

Cause. Flat timing counts the pair ports' budgets from the mean clock arrival over every register, the tiles'
among them, and the flow's own mode (``constraints/dwe_top.sdc``, mode flow) from the top's registers alone.
Since r12 the flow has timed the pair inputs' setup 35 ps later than sign-off (390 ps against 355 ps), for
r12's flat reference, which lay 30 ps after the top's. A read-only probe of flat timing on r26 (not part of
the flow), which printed the register nearest the mean and the arrival of the flow's and sign-off's
reference registers, found the difference reversed: at SS the flat reference is clocked at 521.4 ps, the
flow's at 539.1 ps and sign-off's at 539.0 ps; at FF, by the earliest arrival, at 265.4 ps, 275.7 ps and
272.9 ps. Flat timing therefore met the pair inputs' setup by +63.2 ps at SS, where a second read-only probe,
of the top alone in the flow's mode, read +17.5 ps on the same layout, and their hold by +1.3 ps at FF, where
the flow's mode read +11.6 ps. The README's weakness, flat func FF hold at +1.3 ps, is this difference.

Change (branch ``r27-pair-budgets``, 9054cc0, not merged; the same change is ``runs/r27_pair_budgets.patch``,
written by ``git diff e1c1417 9054cc0``). Once the tree is built, the flow's mode times the
pair inputs' setup at 360 ps, sign-off's 355 ps and 5 ps for a change from one layout to the next, and their
hold 15 ps early, the 10.3 ps between the flow's and flat timing's references at FF and the same 5 ps.
Before the tree every budget counts from the clock's ideal edge and keeps 390 ps, so that the top's
synthesis, floorplan and placement stay r26's (its ``3_place.odb`` came out byte for byte r26's). The global
route stage takes a hook (``flow/dwe_top/grt_setup.tcl``): each incremental end goes on past the congestion
that it reports and is followed by a full global route, which stops on any overflow.

How it ran. Three ``make signoff`` runs at 6 threads, the tile current each time and r26's build results kept
beside the build folder:

=================  ===========================================================================================
trial A (04:06)    the hold offset alone (-15 ps), setup at 390 ps: the tree stage's hold repair ended at
                   -1,654 ps of TNS (r26: -531), and the global route stage's hold repair stopped at -28.8 ps
                   with 6 hold buffers on 220 endpoints (r26: 121 endpoints repaired with 67 buffers to
                   +10.1 ps), since the pair paths held no setup to give: stopped at detailed routing
trial B (04:39)    the change without the hook: the tree stage's hold repair ended at -736 ps of TNS; the
                   global route stage stopped on GRT-0116 after design repair added 14 buffers on 10 nets,
                   where a full global route of the same repaired design, in a session of its own, found no
                   overflow on any layer (7.25% used)
r27 (05:21)        the change with the hook, to the top's sign-off; stopped during the IR maps at 07:59, after
                   every other step had run
=================  ===========================================================================================

Findings (r27)
--------------

=============================  ===========================================================================
global route                   no overflow in any of its full routes (7.26% used); 140 hold endpoints
                               repaired with 139 buffers to +10.0 ps (r26: 121 and 67)
detailed route                 0 violations (43 min; r26: 39)
ECO                            before it, by the ECO's own multi-corner reading, setup +1.5 ps and hold
                               +1.9 ps (r26: +3.0 and +3.2); its first slew pass clean at 280.6 ps on
                               ``test_clocks.tile_clock[0].mux.select_gate/A1`` (r26: 274.6 ps)
tile sign-off                  SIGNOFF PASS, 27 checks (the tile unchanged)
top sign-off                   SIGNOFF OPEN: 29 pass, ``lvs`` open on its tool row (744 n-wells, unchanged);
                               ``record`` 19 of 19 against r26's figures
top timing (sign-off)          func SS setup +20.5 ps (r26: +51.7) at ``pair_window`` into
                               ``lane_port[1].port.eligible_request[7]``; func FF hold +15.0 ps (r26: +8.8)
                               at ``lane_port[0].port.slot_fields[81]`` into ``scan_tile_entry_14``; the worst
                               hold +7.1 ps in shift and capture at FF (r26: +7.3)
clocks (sign-off)              port skew of ``clk`` at SS 26.1 ps (r26: 25.9); clock slew at TT 44.3 ps (r26:
                               43.0)
cells                          top 12,352 cells, 1,938.03 um2 (r26: 12,296 and 1,932.86); hold buffers 7.20%
                               (r26: 6.95%); wire length 170,809 um (r26: 170,746)
flat timing                    every mode and corner met: func SS setup +26.4 ps (r26: +56.6) at
                               ``pair_window`` into ``lane_port[1].port.eligible_request[7]``; func FF hold
                               +6.1 ps (r26: +1.3), now inside tile 0 (``time_table.entry[29].shadow[7]`` into
                               ``current[7]``); shift and capture FF hold +5.5 ps, as r26
flat hold probe                no hold endpoint behind the pair and scan inputs under 15 ps at FF, TT or SS (r26: 108
                               at FF, the least 1.3 ps)
flat clock spread              ``clk`` 65.5 ps at SS (r26: 57.4) and 51.1 ps at FF (r26: 43.8); the tiles'
                               earliest registers at SS 15.1 ps apart (r26: 6.6)
trunk estimate                 fails: ``clk`` at the mux of tile 0 7.8 ps off at SS and 6.5 ps at FF, against
                               5 ps (r26: at most 4.7 and 3.8); the tree stage's estimates are r26's to the
                               0.01 ps, and the routed trunks moved: tiles 0 and 1 from -6.4 and -6.7 ps to
                               -10.0 and -10.6 ps of the mean at SS, tiles 6 and 7 from -4.5 and -3.2 ps to
                               +3.5 and +3.4 ps
IR maps                        not run to the end: the run was stopped during them
=============================  ===========================================================================

Trial after r27. The global route stage with a hook that also puts back, after every full route, the clock
nets' guides of the stage's first route (``runs/r27_grt_clock_guides.tcl``, as it ran), was run on a copy of
r27's tree-stage database, and detailed routing after it, both by hand at 6 threads outside ``make``: the
stage passed with the same repairs as r27's (139 hold buffers, +10.0 ps) and the guides of 330 clock nets
put back three times, and detailed routing ended with 0 violations. The trunk estimate check, given that
routed database before any ECO and an extraction of it with the platform's extraction rules, read ``clk`` at most 5.4 ps off
at SS and 4.5 ps at FF, both at the mux of tile 0 (r27: 7.8 and 6.5; r26's final database: 4.7 and 3.8), with
tiles 6 and 7 at -0.6 and +0.0 ps of the mean at SS (r27: +3.5 and +3.4; r26: -4.5 and -3.2). The ECO, the
flat checks and sign-off were not run on it.

Decision. The change did what it was for: the pair inputs' hold at FF no longer sits near zero in flat
timing, and sign-off's func FF hold rose to +15.0 ps. But the hook's full global routes route the clock
trunks again after the repairs, beside the 139 new hold buffers, where the stage's incremental routes had
kept the trunks of its first route; the trunks moved by up to 8 ps, the trunk estimate check fails and the
flat spread of ``clk`` grew by 8.1 ps. The design, the flow and the record stay r26's; the change waits on a
global route stage that keeps the clock nets' routes while it routes the repaired nets again, and the
weakness stays listed in the README.
