r25: the top's stamps without the checkout's path, and the top rebuilt from its synthesis
=========================================================================================

Cause. The top's content stamps (``flow/dwe_top/top.mk``) hashed the tile views' paths as they stood, and the
top's canonical RTLIL, which the synthesis stamp hashes, named each source by its path from the work folder
(Yosys ``src`` attributes). A checkout at another path therefore rebuilt the top from its synthesis although
no input had changed (seen in r24's session, when a second checkout started the top's synthesis again). The
tile's stamps had neither fault: its command text is hashed with the checkout's path taken out, and its
synthesis already runs with ``SYNTH_REPEATABLE_BUILD``, which drops the ``src`` attributes.

Change (62477cc).

* The top's stamps hash the tile views' paths with the checkout's path taken out, as the stage commands are.
* The top's synthesis runs with ``SYNTH_REPEATABLE_BUILD = 1`` (``flow/dwe_top/config.mk``), as the tile's does.

Seen to work, and to fail before the change (by hand, not part of the flow): two clones of the repository at
different paths, each with a build folder of its own holding copies of the tile's views, the first running
``make top-synth`` and the second then given the first's top results and stamps and running ``make
top-synth`` too. Before the change the second read ``dwe_top synth is stale`` and started the synthesis again;
after it, ``dwe_top synth is current``. The synthesized database (``1_synth.odb``) of both clones, with and
without the change, was byte for byte r24's (SHA-1 3ccc8f47...); the netlist text differs from r24's only in
the ``src`` attributes.

How it ran. ``make signoff`` ran from 21:02 to 23:53 with the tile current and the top rebuilt from its
synthesis at 6 threads (21:02 to 22:48), the tile's sign-off and every check run again, the trunk estimate
step among them.
r24's databases had been fingerprinted (SHA-1) before the run; r24's logs and sign-off report were kept
beside the build folder for the comparison.

Findings
--------

=============================  ===========================================================================
top databases                  every ``.odb`` of the top, from ``1_synth.odb`` to ``6_final.odb``, byte for
                               byte r24's (SHA-1 of ``6_final.odb`` d63d80a7...); ``6_final.gds`` and
                               ``6_final.spef`` differ from r24's files: both carry their date of writing
                               (the SPEF's ``*DATE``), and r24's were not kept for a closer comparison
stages                         the tree stage's messages as r24's (``clk`` branch centres within 8.3 ps,
                               estimated spread at SS 58.6 ps); global route 84 hold buffers; the ECO's
                               first slew pass clean at 275.5 ps on
                               ``test_clocks.tile_clock[0].mux.select_gate/A1``
tile sign-off                  SIGNOFF PASS, 27 checks; the tile's checks pass
top sign-off                   SIGNOFF OPEN: 29 pass, ``lvs`` open on its tool row (744 n-wells); every
                               check's items read as in r24's report, but ``record``, now against r24's
                               figures (cell area 1,933.6 um2, wire length 171,110 um, power 23.246 mW,
                               hold slack 5.7 ps, each equal to the recorded figure), and the bench's run
                               time. The record was not written again
flat timing and spread         every worst path and spread line as r24's: func SS setup +51.2 ps, func FF
                               hold +5.3 ps; ``clk`` at SS 66.4 ps, at FF 48.2 ps
trunk estimate                 passes, the step now run by ``make signoff``: at most 4.2 ps at SS and 3.3
                               ps at FF, as measured by hand on r24
self-tests                     every check fails its bad input as it must, the trunk check now among them
                               in ``make check-selftest`` (``clk`` 8.2 ps and ``clk_shift0`` 22.0 ps at
                               SS, 7.2 and 15.5 ps at FF); the ECO slew check with 5 pins over 288 ps,
                               worst 470.7 ps, the views stage at -23 ps, the core mux guard with 864 loads
IR maps                        as r24's: functional (51.43 mW at SS) VDD 2.09%, VSS 2.12%; shift (35.65 mW)
                               VDD 1.00%, VSS 0.98%; their bad input fails as it must
make signoff                   21:02 to 23:53: ``23 passed, 1 open, 0 failed``, the open step the top's
                               sign-off on its lvs tool row
=============================  ===========================================================================

Probes on the same layout (read-only, not part of the flow)
-----------------------------------------------------------

Flat hold behind the pair and scan inputs. The probe of r23's session counted the hold endpoints behind the
pair and scan inputs under 15 ps in flat timing at func: on r25 (r24's layout) 56 at FF, the least 5.3 ps
(``pair_data[325]`` into ``lane_port[6].port.slot_request[0]``, then ``pair_data[182]`` at 5.6 ps and
``pair_data[278]`` at 6.0 ps), none at TT or SS (r23: 137, 6 and none).

The tree stage's fine trim. The tree stage ran on its own (ORFS's ``do-cts``, 4 threads) in a scratch copy of
the flow on r24's placement, with lines added that print each branch's centre against the target before and
after the fine trim:

* As the stage stands, every ``clk`` branch lay 0 to 10.6 ps late of the target after the balance rounds (the
  core mux's branch +10.6, tiles 0 to 7 +8.1, +1.9, +9.2, 0, +6.7, +9.4, +2.4 and +8.4 ps). The fine trim's
  swap to low Vt moved the one-cell chains of tiles 0 and 7 by about 14 ps, to 5.7 and 5.6 ps early, which
  left the centres 8.3 ps apart.
* Trial 1: for each delay cell of a branch more than 2.5 ps off its target, each of twelve buffer masters
  (BUFx2, BUFx3, BUFx4, BUFx5, BUFx4f and BUFx6f, RVT and LVT) was put in, legalized and timed, and the
  nearest kept (132 trials, 13 minutes more for the stage). The ``clk`` branch centres came within 3.3 ps
  (-1.1 to +2.2 ps), ``clk_shift0``'s within 3.2 ps (r24: 3.0); the stage's estimate of ``clk`` read 53.6 ps
  at SS (r24: 58.6) and 46.3 ps at FF (r24: 43.3), ``clk_shift0`` 50.8 and 50.7 ps (r24: 51.0 and 51.1).
* Trial 2: the same, with each trial judged by the worse of its offsets at SS and at FF, the FF offset taken
  against the branch without delay cells (tile 3). Before the trim the branches lay 0 to 14.4 ps late at FF
  (tiles 0 and 7 the latest). After it, 8.2 ps apart at SS and 7.2 at FF; the estimate read ``clk`` 58.5 ps at
  SS and 40.9 at FF, ``clk_shift0`` 60.3 ps at SS.

Neither trial was routed, and the flow is unchanged. Trial 1 gains about 5 ps at SS, the binding corner, for
3 ps at FF in the estimate; its routed effect and its hold are not known.
