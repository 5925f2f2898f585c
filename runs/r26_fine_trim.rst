r26: the clock branches trimmed over twelve buffer masters
==========================================================

Cause. The tree stage's fine trim (``flow/dwe_top/cts.tcl``, FINE TRIM) swapped a branch's delay cells to
their low-Vt twins, one at a time, while that brought the branch nearer its target. On r24's placement every
``clk`` branch lay 0 to 10.6 ps late of the target after the balance rounds, and the swap moved the one-cell
chains of tiles 0 and 7 by about 14 ps, from 8.1 and 8.4 ps late to 5.7 and 5.6 ps early, which left the
branch centres 8.3 ps apart, beyond the stage's own tolerance of 5 ps (read with r25 by a scratch copy
of the stage that printed every branch's centre; runs/r25_stamp_paths.rst).

Change (ca99680). While a branch is more than half the tolerance (2.5 ps) off its target, early or late, each
of its delay cells in turn is tried as each master of a trim set of twelve (BUFx2, BUFx3, BUFx4, BUFx5,
BUFx4f and BUFx6f, RVT and LVT), legalized and timed at the slow corner, and keeps the master that brings the
branch nearest the target. The insertion of one more delay cell in a branch still more than the tolerance
early stays as it was. The trim is trial 1 of r25's record (runs/r25_stamp_paths.rst), written without its print lines.

How it ran. ``make signoff`` ran from 00:19 to 03:17 with the tile and the top's synthesis, floorplan and
placement current, and the top rebuilt from its tree stage at 6 threads (00:20 to 02:09), the tile's sign-off
and every check run again. r24's reports and r25's build results were kept beside the build folder for the
comparison. r26's figures were then written with ``signoff run signoff/dwe_top.toml --record`` (02:40 to
03:01, beside the IR maps) and compared by one more run (03:10 to 03:32: SIGNOFF OPEN, 29 checks passing,
``record`` 19 of 19 items).

Findings
--------

=============================  ===========================================================================
tree                           ``clk`` round 2 left the branch centres 10.6 ps apart, as in r24; the fine
                               trim gave 9 delay cells another master and left them within 3.3 ps (r24:
                               8.3 ps), ``clk_shift0`` within 3.2 ps (r24: 3.0); 12 delay cells in
                               ``clk``, 27 in all, as r24; estimated spread ``clk`` 53.6 ps at SS (r24:
                               58.6) and 46.3 ps at FF (r24: 43.3), ``clk_shift0`` 50.8 and 50.7 ps;
                               the stage took 13.4 minutes; its messages are those of the unrouted trial 1
global route                   no overflow; 121 hold endpoints repaired with 67 buffers (r24: 138 and 84),
                               44 setup endpoints repaired (r24: none)
detailed route                 0 violations (39 min)
ECO                            before it, by the ECO's own multi-corner reading, setup +3.0 ps and hold
                               +3.2 ps (r24: -4.8 and -16.3 ps); 14 buffers for slew on 12 nets and 1
                               hold buffer (r24: 16 and 2); its routing took 49 minutes; its first slew
                               pass clean at 274.6 ps on ``test_clocks.tile_clock[0].mux.select_gate/A1``
                               (r24: 275.5 ps on the same pin)
tile sign-off                  SIGNOFF PASS, 27 checks; the tile's checks pass
top sign-off                   SIGNOFF OPEN: 29 pass, ``lvs`` open on its tool row (744 n-wells, retried on
                               signoff 1.6d, unchanged); ``record`` passes against r24's figures
top timing (sign-off)          func SS setup +51.7 ps (r24: +42.4) at ``pair_data[181]`` into
                               ``lane_port[3].port.eligible_request[5]``; func FF hold +8.8 ps (r24:
                               +11.4) at ``pair_window`` into ``lane_port[0].port.head_old``; the worst
                               hold +7.3 ps in shift and capture at FF (r24: +5.7)
clocks (sign-off)              port skew of ``clk`` at SS 25.9 ps (r24: 27.2) against 44.4 ps; clock slew
                               at TT 43.0 ps at ``lane_port[1].port.slot_fields[49]`` (r24: 53.9 ps at
                               ``scan_tile_entry_31``) against 60 ps
cells                          top 12,296 cells, 1,932.86 um2 (r24: 12,310 and 1,933.60); hold buffers
                               6.95% (r24: 7.01%); SLVT 0%; wire length 170,746 um (r24: 171,112)
flat timing                    every mode and corner met: func SS setup +56.6 ps (r24: +51.2), func FF hold
                               +1.3 ps (r24: +5.3) at ``pair_window`` into ``lane_port[0].port.head_old``,
                               shift and capture FF hold +5.5 ps
flat clock spread              ``clk`` 57.4 ps at SS (r24: 66.4) and 43.8 ps at FF (r24: 48.2); the worst
                               of every clock and corner ``clk_shift1`` at SS, 59.1 ps (r24: ``clk`` at
                               SS); the tiles' earliest registers of ``clk`` at SS 6.6 ps apart (r24: 16.0)
trunk estimate                 passes: at most 4.7 ps at SS (at the core mux) and 3.8 ps at FF, against
                               5 ps (r24: 4.2 and 3.3)
IR maps                        functional (51.42 mW at SS) VDD 2.09%, VSS 2.11% (r24: 2.09% and 2.12%);
                               shift (35.65 mW) VDD 1.00%, VSS 0.97% (r24: 1.00% and 0.98%); their bad
                               input fails as it must
make signoff                   00:19 to 03:17: ``23 passed, 1 open, 0 failed``, the open step the top's
                               sign-off on its lvs tool row
=============================  ===========================================================================

The flat functional hold at FF fell from +5.3 to +1.3 ps, on the path that sign-off reads at +8.8 ps. The
data path and the capture clock agree in both reports; flat timing counts the input from
``return_path.return_data[5]``, clocked at 265.4 ps, and sign-off from ``lane_port[6].port.slot_fields[46]``
at 272.9 ps, 7.5 ps later (r24: 6.1 ps). At FF the tiles' earliest registers now lie at 249.8 to 259.6 ps
(r24: 251.9 to 265.5 ps) and the top's at 257.5 ps (r24: 258.0), so that the mean over every register, from
which flat timing counts the pair inputs, moved earlier against the top's registers that capture them. This
remains listed as a weakness in the README with its figures.

The read-only probe of flat hold behind the pair and scan inputs (not part of the flow), run on r26 as on r25:
108 endpoints under 15 ps at func FF (r25: 56), the least 1.3 ps (``pair_window`` into
``lane_port[0].port.head_old``, then ``pair_window`` into ``lane_port[3].port.tail_old`` at 2.6 ps and into
``lane_port[5].port.head_old`` at 3.3 ps); none at TT or SS (r25: none).

Self-tests. Every check fails its bad input as it must: the trunk check with ``clk`` 11.0 ps and
``clk_shift0`` 22.1 ps at SS, 9.0 and 15.4 ps at FF; the ECO slew check with 5 pins over 288 ps, worst
444.3 ps.
