r22: a buffer at the core clock mux's output
===========================================

Change. The core clock mux (``test_clocks.core_mux.select_gate``, an AO22x2) roots the top's own clock tree.
The tree builder places the tree's first cells by the top's registers and then moves the mux to the middle of
the cells that it drives (in r21 from 2.1,226.0 um to 38.3,243.0 um, seen in a trial of the tree stage that
printed the mux's place before and after the tree builder), so the mux's load followed how far apart
placement left those cells: in r20 it drove 27.8 fF at 227.5 ps of slew at global route. The tree stage
(``flow/dwe_top/cts.tcl``, after the tree is built and before the balancing) now inserts the tree's buffer,
``BUFx12f_ASAP7_75t_L``, at the mux's output; the buffer takes over the mux's loads, and the mux drives that
one buffer input 0.5 um away (``test_clocks.core_mux.output_buffer3730``; insert_buffer appends a number to
the names). The stage stops (FLW-852) if the mux drives more than that buffer afterwards; that guard has not
been run on a bad input, so it has not been seen to fail. The register mux's tree, 43
registers within 35 um of one another, is left as it was.

Trial. In a work folder of its own, the top's tree stage and global route ran on r21's placement (the
placement, rebuilt there, had r21's checksum): the tree's clock spread read as r21's (``clk`` 70.8 ps at SS,
50.4 at FF; ``clk_shift0`` 65.7 and 63.3 ps, against 65.8 and 63.7), and global route had no overflow, setup
+0.72 ps by the flow's estimate (r21: +0.04) and 137 hold buffers against 149. The latest top register below
the mux came 20.2 ps earlier at the slow corner before balancing (485.3 against 505.5 ps), and the latency
below the mux grew by the buffer's 13 ps (183.1 to 216.7 ps against 169.8 to 203.4).

How it ran. ``make signoff`` from 06:55 to 10:09 on ff4c5bf, with the tile and the top's synthesis, floorplan
and placement current; the tile's sign-off and checks ran again, and the top was rebuilt from its tree stage
at 6 threads (06:56 to 08:48), with its sign-off and every check. It ended ``22 passed, 1 open, 0 failed``,
the open step being the top's sign-off (SIGNOFF OPEN, lvs on its tool row), which passed ``record`` against
r21's figures. r22's figures were then written with ``signoff run signoff/dwe_top.toml --record`` (09:16 to
09:51, beside the IR maps) and compared by one more run (09:55 to 10:30).

Findings
--------

=============================  ===========================================================================
tile sign-off                  SIGNOFF PASS, 27 checks; the tile's target, cell and clock spread checks,
                               the four-state simulation and the damaged tile simulations pass
tree                           buffer at the core mux (38.3, 243.0 um) takes over its 2 loads; ``clk``
                               spread 70.8 ps at SS, 50.4 at FF (flow's report), as in the trial
global route                   no overflow; setup +0.72 ps (flow's estimate); 101 hold endpoints repaired
                               with 137 buffers (r21: 115 and 149)
detailed route                 0 violations, 169,622 um
ECO                            before it, setup +3.9 ps and hold -8.7 ps on the routed database (r21: -2.1
                               and -8.3); 10 buffers in 9 nets, 96 drivers upsized, 2 hold buffers. Slew
                               pass 1 found tile 1's ``in_pair[43]`` at 306.8 ps, upsized 2 drivers and
                               routed again; pass 2 clean, worst limited pin
                               ``test_clocks.tile_clock[0].mux.select_gate/A1`` 267.2 ps (bound 288 ps)
top cells                      12,235 cells, 1,927.3 um2, SLVT 0%; hold buffers 1,309, 129.60 um2, 6.72%
                               (r21: 12,223, 1,925.2 um2, 6.69%)
top clock spread               ``clk`` 49.9 ps at SS, 33.2 at FF; ``clk_shift0`` the same (r21: 51.6 and
                               32.6)
top targets                    15 of 15; channels 8.10 um; chains 1,291 to 1,292 flops
top sign-off                   SIGNOFF OPEN: 29 pass, ``record`` among them against r21's figures (cell
                               area 1,927.3 against 1,925.2 um2), ``lvs`` open on its tool row (744
                               n-wells). Slack 54 of 54: func SS setup +45.2 ps, func FF hold +10.4 ps,
                               worst hold +6.4 ps (shift and capture at FF); port skew 25.0 ps at func SS
                               (at most 44.4; 25.0 ps for ``clk_shift0``); clock slew 47.0 ps at TT;
                               ``electrical`` 19 of 19, reading the tile's pins: worst at SS
                               ``test_clocks.tile_clock[0].mux.select_gate/A1`` 267.2 ps against 320 ps, at
                               TT and FF tile 1's ``in_pair[43]`` 223.7 and 212.9 ps against 304 and 303
                               ps; power 23.25 mW; ir 0.74% VDD, 0.92% VSS
top sign-off, recorded         SIGNOFF OPEN: 28 pass, ``lvs`` open on its tool row, ``record`` written
                               (cell area 1,927.3 um2, wire length 169,624 um, power 23.25 mW, hold slack
                               6.4 ps) and not compared
top sign-off, compared         SIGNOFF OPEN: 29 pass, ``record`` among them (19 of 19), ``lvs`` open on
                               its tool row
flat timing                    passes in every mode and corner: func SS setup +31.1 ps, func FF hold +6.1
                               ps (r21: +25.7 and +6.1)
flat clock spread              passes: SS ``clk`` 94.4 ps, ``clk_shift0`` 83.3, ``clk_shift1`` 54.7,
                               ``clk_shift2`` 86.0, ``clk_shift3`` 54.0; FF ``clk`` 72.0 ps (r21: 86.5,
                               91.5, 53.7, 68.3, 56.4; FF 67.8)
self-tests                     every check fails its bad input: the ECO slew check with 5 pins over 288 ps,
                               worst 492.8 ps, the views stage at -23 ps
scan and capture simulation    all 32 chains pass on the routed netlists; the damaged capture checks fail
                               as they must
IR maps                        pass at 1.25 times each peak: functional (51.43 mW at SS) VDD 2.09%, VSS
                               2.12% (tile 2.98 and 2.82 mV plus top 10.19 and 10.55 mV); shift (35.66
                               mW) VDD 1.07%, VSS 1.08% (r21: 2.09%, 1.99%, 1.04%, 1.04%). The top's own
                               drop at 1.0 times, the top's figure divided by 1.25, is 8.15 mV (1.29%) and
                               8.44 mV (1.34%), within its 1.6% share. Their bad input (one bump a rail)
                               fails as it must
=============================  ===========================================================================

The weakness listed since r20 is closed by construction: the core mux now drives one buffer beside it,
wherever placement puts the tree. Three figures moved the wrong way, each still within its limit. The flat
clock spread of ``clk`` at SS grew from 86.5 to 94.4 ps of the 100 ps allowed, between the top's earliest
register (``return_path.return_data[142]``, 485.4 ps) and tile 7's latest (579.8 ps); that of shift phase 2,
which reaches tiles 2 and 6 alone and which the change did not touch, grew from 68.3 to 86.0 ps; and the
functional VSS drop from 1.99% to 2.12%. The tree stage balances the branches by placement parasitics at the
slow corner, and by that estimate (midway between early and late arrival) the spread of ``clk`` was 70.8 ps
in both r21 and r22; routed and timed flat, on the late arrivals, it is 94.4 ps in r22 and was 86.5 ps in
r21. Nothing in the flow aims the routed spread at the middle of its window, so its margin follows the
route; it is listed as a weakness. r21's routed arrivals were not kept, so where its 86.5 ps lay is not
known.
