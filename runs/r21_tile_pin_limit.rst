r21: the slew limit on the tile's input pins, with global placement reading the views without it
================================================================================================

Change. r19 left 125 of the 640 tile input pins over 320 ps at SS, up to 573.3 ps, because the tile's Liberty
view carries no slew limit on its pins. r20 wrote the limit into the views and was taken back, since the
timing-driven global placement read the limit in its virtual repair and placed the top so that its clock tree
and hold repair suffered (runs/r20_tile_pin_limit.rst). Its experiment C showed a way round that, which r21
builds with the flow's recipe:

* the views stage (``flow/dwe_tile/views.tcl``) writes ``max_transition`` into every input pin group of each
  view, 320 ps less the largest slew that the tile's own wire adds (305, 304 and 303 ps at SS, TT and FF),
  and stops when that bound is under 300 ps; its test (``make check-views-damaged``) fails on a tile copy
  whose ``in_pair[0]`` wire has 200 times its resistance and capacitance;
* the top's ECO slew passes read the tile's input pins as well as the kit's (``flow/dwe_top/eco_lib.tcl``);
* the top's placement stage runs global placement (``3_1`` to ``3_3``) on copies of the views with the
  ``max_transition`` lines removed, and the resizing step on, with every later stage, on the views
  themselves (``flow/dwe_top/top.mk``).

A fault in the stage stamps showed on the first start: the top's stamps hashed each stage's input files and
settings but not its command, so a change to the placement's command alone left every top stage current, and
``make signoff`` began with r20's top. The run was stopped after two minutes, the command is now hashed too,
with the checkout's path taken out, and the run started again; every top stage then ran from synthesis. The
tile's stamps had the same fault; they hash their command since 1c1d9c8, committed after r21's run. The tile's
stages that r21 found current have the inputs and commands of r19's tile. In the build folder the tile's
stamps were then written again under the new hash, each only where it matched its old hash, and ``make tile``
and ``make top`` found every stage current.

How it ran. ``make signoff`` from 02:53 to 05:40 on the tree committed as abc6263: the tile's stages, its
views among them, were current (the views had been written by the same script in r20); its sign-off and
checks ran again; the top was rebuilt from synthesis at 6 threads (synthesis to the end of its ECO 02:53 to
04:29), with its sign-off and every check. It ended ``22 passed, 0 open, 1 failed``, the failure being the
top's sign-off on ``record``. The figures that changed were then recorded with ``signoff run
signoff/dwe_top.toml --record`` (05:01 to 05:33), and the sign-off was run once more to compare them
(05:35 to 06:05).

Findings
--------

=============================  ===========================================================================
tile sign-off                  SIGNOFF PASS, 27 checks; the tile's target, cell and clock spread checks,
                               the four-state simulation and the damaged tile simulations pass
top placement                  resizing found 187 slew violations and inserted 389 buffers in 186 nets, as
                               in C
tree                           ``clk`` spread 70.8 ps at SS, 50.4 at FF (flow's report), as in C
global route                   setup +0.04 ps (flow's estimate), 115 hold endpoints repaired with 149
                               buffers, as in C
ECO                            before it, setup -2.1 ps and hold -8.3 ps on the routed database; tile
                               2's ``in_pair[43]`` 331.2 ps and ``in_pair[39]`` 310.5 ps over their 305
                               ps limit and one kit pin at 323.6 ps; 11 buffers, 84
                               drivers upsized; slew pass 1 clean, worst limited pin
                               ``test_clocks.tile_clock[0].mux.select_gate/A1`` 256.8 ps (bound 288 ps)
top cells                      12,223 cells, 1,925.2 um2, SLVT 0%; hold buffers 1,305, 128.84 um2, 6.69%
top clock spread               ``clk`` 51.6 ps at SS, 32.6 at FF; ``clk_shift0`` the same
top targets                    15 of 15; channels 8.10 um; chains 1,291 to 1,292 flops
top sign-off                   SIGNOFF FAIL before recording: 28 pass, ``record`` fails on cell area
                               alone (1,925.2 against 1,865.9 um2, within 37.3), ``lvs`` open on its tool
                               row (744 n-wells). Slack 54 of 54: func SS setup +44.5 ps, func FF hold
                               +11.8 ps, worst hold +4.5 ps; port skew 26.5 ps at func SS (at most 44.4; 26.9 ps for ``clk_shift0``);
                               clock slew 48.2 ps at TT; ``electrical`` 19 of 19, reading the tile's pins:
                               worst at SS tile 6's ``in_pair[16]`` 252.7 ps against 305 ps, at TT and FF
                               ``_12624_/A2`` 235.7 and 237.1 ps; power 23.22 mW; ir 0.70% VDD, 0.80% VSS
top sign-off, recorded         SIGNOFF OPEN: 28 pass, ``lvs`` open on its tool row, ``record`` written
                               (cell area 1,925.2 um2, wire length 169,719 um, power 23.22 mW, hold slack
                               4.5 ps) and not compared
top sign-off, compared         SIGNOFF OPEN: 29 pass, ``record`` among them (19 of 19), ``lvs`` open on
                               its tool row
flat timing                    passes in every mode and corner: func SS setup +25.7 ps, func FF hold +6.1
                               ps (r19: +30.4 and +5.5)
flat clock spread              passes: SS ``clk`` 86.5 ps, ``clk_shift0`` 91.5, ``clk_shift1`` 53.7,
                               ``clk_shift2`` 68.3, ``clk_shift3`` 56.4; FF ``clk`` 67.8 ps
self-tests                     every check fails its bad input: the ECO slew check with 7 pins over 288 ps,
                               worst 538.4 ps (its first run on a layout after c516af0's correction other
                               than r20's), the views stage at -23 ps
scan and capture simulation    all 32 chains pass on the routed netlists; the damaged capture checks fail
                               as they must
IR maps                        pass at 1.25 times each peak: functional (51.40 mW at SS) VDD 2.09%, VSS
                               1.99% (tile 2.98 and 2.82 mV plus top 10.19 and 9.72 mV); shift (35.65
                               mW) VDD 1.04%, VSS 1.04%. The top's own drop at 1.0 times, the top's
                               figure divided by 1.25, is 8.15 mV (1.29%) and 7.78 mV (1.23%), within its
                               1.6% share. Their bad input (one bump a rail) fails as it must
=============================  ===========================================================================

Every figure of the top that C reported, from resizing to its sign-off, equals r21's, though C ran partly at
other thread counts. The slew
at the tile's input pins is met: no tile pin is over 305 ps at SS after the ECO, and sign-off's electrical
check reads them.

The weakness noted in r20 stays: the core clock mux that roots the top's own tree is placed where global
placement puts it, and no step holds it by its tree. Global placement now reads the same views as in r19, so
its placement of the mux is r19's.
