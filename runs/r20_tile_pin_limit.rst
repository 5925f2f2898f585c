r20: a slew limit on the tile's input pins (trial, taken back)
=============================================================

Change (commit aec6472, taken back by 9a9d7f0). r19 left 125 of the 640 tile input pins over 320 ps at SS, up
to 573.3 ps, because the tile's Liberty view carries no slew limit on its pins. The views stage
(``flow/dwe_tile/views.tcl``) now wrote ``max_transition`` into every input pin group of each view: 320 ps
less the largest slew that the tile's own wire adds behind an input pin, measured in the same session with
320 ps at every input on the tile's parasitics. That largest rise was 14.9 ps at SS, 15.4 at TT and 16.1 at FF,
all at the clock root (``clk`` to ``clkbuf_0_clk/A``; a probe of the data inputs alone found 3.5 ps), so the
limits were 305, 304 and 303 ps. The top's ECO slew passes read the tile's input pins as well as the kit's
(``limited_pins`` in ``flow/dwe_top/eco_lib.tcl``). A second commit (ddb3401) ran the stage once on a copy of
the tile whose ``in_pair[0]`` wire had 200 times its resistance and capacitance: it derived -23 ps and failed,
as it must. With only 200 times the resistance, the stage passed, since that wire's capacitance is 0.14 fF.

How it ran. ``make signoff`` from 21:46 on aec6472, with the r19 build in place: the tile's stages up to its
ECO were current, and the views, the top from synthesis on, and every sign-off step ran again. The run was
stopped at 00:26 during the IR maps, after every other step had ended.

Findings
--------

=============================  ===========================================================================
tile views                     only the ``max_transition`` lines differ from r19's views (a view written
                               by r19's script beside them, diffed)
tile sign-off                  SIGNOFF PASS, 27 checks; the tile's checks pass
top placement                  timing-driven global placement reads the new limits in its virtual repair:
                               its added area was 84.6 um2 (+5.03%), against 25.6 um2 (+1.52%) with
                               r19's views. Design repair then found 13 slew violations (24 buffers)
                               against 46 (15 buffers in 33 nets)
tile pins, routed              none over its limit before the ECO; after the ECO no limited pin over 288
                               ps (worst ``test_clocks.tile_clock[0].mux.select_gate/A1`` 281.3 ps);
                               sign-off's ``electrical`` read the tile pins and passed, 19 of 19
global route                   setup -84.5 ps (flow's estimate) at tile 0's ``scan_in[2]``, against -2.2
                               ps with r19's views. On that path the core clock mux's AO22x2 drives the
                               top's register tree at 227.5 ps of slew (27.8 fF), so the top's registers
                               are clocked late. Hold repair found 568 endpoints against 98, and added
                               about 1,830 hold buffers, which it could not close (-47.8 ps)
top cells                      13,764 cells, 2,001.2 um2; hold buffers 2,971, 12.55% (limit under 8%):
                               the cell check fails (6.25% after the tree, 12.50% after global route)
top sign-off                   SIGNOFF FAIL: 27 pass; ``clocks`` fails on port skew (func SS 50.7 ps,
                               at most 44.4 ps, 132 of 1,284 port registers over); ``record`` fails on
                               cell area (2,001.2 against 1,865.9 um2) and wire length (172,072 against
                               168,310 um); ``lvs`` open on its tool row. Slack 54 of 54: func SS setup
                               +14.2 ps, hold +3.8 ps (shift and capture at FF)
clock spread                   ``clk`` at FF 100.6 ps (limit 100) at the top and flat, and ``clk_shift0``
                               at FF 100.6 ps flat: both checks fail
flat timing                    passes
self-test                      fails: the ECO slew check's bad input is the longest net's driver made the
                               weakest of its family, and in this layout that is ``scan_tile_buffer_3``
                               (BUFx6f to BUFx2, 194.6 um), which stays under 288 ps, so the check passed
                               its bad input. The self-tests before it passed; the views stage's own
                               test, next in line, did not run in this step (run alone earlier, it
                               failed on its bad input as it must)
scan and capture simulation    all 32 chains pass; the damaged capture check fails as it must
=============================  ===========================================================================

The self-test's bad input was corrected (c516af0): the weakened driver's pin lay off the routed wire, and the
extraction dropped that net (RCX-0114), so the check saw no slew on it. The result is now extracted before the
drivers of the ten longest nets are weakened; on r20's layout the check then failed with 22 pins over 288 ps,
worst 462.8 ps (``place3730/A``, behind ``input457``), as it must.

Experiments, each from the top's synthesis in a work folder of its own at 3 threads: with r19's views the top
repeats r19's placement and tree (global route setup -2.2 ps, 98 hold endpoints); with the new views but no
limit on the clock pin it repeats r20 to global route exactly. The clock pin's limit plays no part; the data
pins' limits move the timing-driven placement.

Experiment C: the limit from resizing on
----------------------------------------

The placement kept by the timing-driven global placer explains the difference: before the resizing step r20's
top held 17,497 instances against 17,282 with r19's views, and its resizing then found 13 slew violations
against 187. Experiment C therefore took the global placement made with r19's views (the experiment above;
those views equal r20's with the ``max_transition`` lines removed, byte for byte) and ran every later step
with r20's views: resizing and detailed placement, the tree and global route at 4 threads, detailed routing
and the finish at 12, and the ECO with r20's scripts at 12 (the flow's recipe uses 6 throughout, so C is not
what ``make`` would build). Its work folder lay outside ``build/``; it ran from 00:40 to 02:07.

=============================  ===========================================================================
resizing                       187 slew violations, 389 buffers in 186 nets
tree                           ``clk`` spread 70.8 ps at SS, 50.4 at FF (r19's views: 70.9, 50.6)
global route                   setup +0.04 ps (flow's estimate), 115 hold endpoints repaired with 149
                               buffers
ECO                            before it, two tile pins over their limit (tile 2's ``in_pair[43]`` 331.2
                               ps and ``in_pair[39]`` 310.5 ps) and one kit pin (323.6 ps); 11 buffers, 84
                               drivers upsized; slew pass 1 clean, worst limited pin, tile pins among them,
                               ``test_clocks.tile_clock[0].mux.select_gate/A1`` 256.8 ps
top cells                      12,223 cells, 1,925.2 um2; hold buffers 1,305, 6.69% (cell check passes)
top clock spread               ``clk`` 51.6 ps at SS, 32.6 at FF; ``clk_shift0`` the same (check passes)
top sign-off                   ``signoff run signoff/dwe_top.toml -D results=...`` with the layout, logic
                               and timing checks only (``--only``, leaving out lock, design, bench,
                               coverage, mutants, gatesim and the project checks; 02:08 to 02:24): 20
                               pass, ``electrical`` among them with the tile pins; ``lvs`` open on its
                               tool row; ``record`` fails on cell area alone (1,925.2 against 1,865.9
                               um2). Func SS setup +44.5 ps, hold +4.5 ps (shift and capture at FF), func
                               FF hold +11.8 ps, port skew 26.9 ps, clock slew 48.2 ps at TT, power 23.22
                               mW, ir 0.80%
=============================  ===========================================================================

Not run on C: flat timing, flat clock spread, scan and capture simulation, the IR maps and the function
checks.

Decision. The trial met the tile pins but broke three targets that r19 meets (hold-buffer share, port skew,
clock spread) and weakened the ECO self-test's bad input, so both commits were taken back and the design is
r19's. The slew at the tile's input pins stays open. Experiment C shows a way to close it: the views' limit,
with global placement reading the views without it. That change is committed apart from the design
(c365c54, on top of the limit's two commits, not on the main line) and waits for a whole ``make signoff``.
The core clock mux's placement stays a weakness either way.

r21 ran that change, with the three commits rebased as 8a48e91, ae6e8a4 and fe7b0b8
(runs/r21_tile_pin_limit.rst).
