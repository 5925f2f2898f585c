r24: the clock trunks balanced at their own wire figures
========================================================

Cause. r23 routed every net from a clock's source to a clock mux input at the tree root's non-default rule
(the kit's widths at twice its spacing), while the tree stage still priced every clock wire at M5's figures
(19.3 ohm/um and 0.172 fF/um, those of a wire at the least spacing). The balance therefore read the long
trunks slower than they routed: in r23's flat timing, tiles 0 and 7, at the far ends of both trunks, were the
earliest and tiles 3 and 4 the latest, with the tiles' earliest registers 23 ps apart at SS, and the flat
spread of ``clk_shift0`` at SS was 80.8 ps, the worst of every clock and corner.

Measured on r23 (read-only OpenROAD sessions, not part of the flow):

* The flow's extraction of r23's final database gave the clock nets at the root's rule that are over 20 um
  long 21.8 ohm/um and 0.107 fF/um (1,168 um of wire in all), and those at the default rule 41.5 ohm/um and
  0.159 fF/um (1,242 um), the resistance counting the vias.
* Timed on r23's tree database with the trunks at those figures, the clock muxes' outputs came within 2.5 ps
  of the routed database's at SS in func for every tile, where M5's figures read all eight tiles within
  8.3 ps of one another and the routed tiles spread over 22.9 ps.

Change (b3019b8).

* The tree stage (``flow/dwe_top/cts.tcl``, TRUNK WIRES) measures the latency below each mux at M5's
  figures, as before, and then balances the mux inputs with the clock wires at 21.8 ohm/um and 0.107 fF/um.
  Design and timing repair after the balance keep M5's figures. Its estimate of each clock's spread (FLW-843)
  counts each branch at the trunk's figures up to its mux's output and at M5's below it.
* The comment on r22's trunks in the same file now gives the figures of the run record (17.9 and 16.6 ps
  for tiles 6 and 7, 4.5 and 8.8 ps for tiles 0 and 1).
* A new check, ``make check-trunk-estimate`` (``scripts/check_trunk_estimate.tcl``), times the mux outputs
  on the tree stage's database with the trunk figures taken from the stage's own script and on the routed
  database with the flow's extraction, at SS and FF, and fails where a branch's offset from its clock's mean
  differs by more than the balance's tolerance of 5 ps. Its bad input (``tests/cases/trunk_wires_m5.tcl``)
  prices the trunks at M5's figures again. On r23's databases it passed with the trunk figures (at most
  3.5 ps at SS, 2.8 ps at FF) and failed with M5's (``clk`` 9.2 ps, ``clk_shift0`` 21.8 ps at SS).

How it ran. The tree stage ran first on its own (ORFS's ``do-cts``), in a copy of r23's build folder, with the
code of this change (estimated ``clk`` spread at SS 58.6 ps). ``make signoff`` then ran from 17:08 to 20:06
with the tile and the top's synthesis, floorplan and placement current and the top rebuilt from its tree stage
at 6 threads (17:08 to 19:00), and the tile's sign-off and every check run again. It ended ``22 passed, 1 open,
0 failed``, the open step being the top's sign-off (SIGNOFF OPEN, lvs on its tool row), which passed ``record``
against r23's figures; r24's figures were then written with ``signoff run signoff/dwe_top.toml --record``
(19:26 to 19:54, beside the IR maps) and compared by one more run (19:55 to 20:18). ``make
check-trunk-estimate`` and its bad input ran after ``make signoff`` on r24's databases, by hand, since the step
was added to ``make signoff`` after that run.

Findings
--------

=============================  ===========================================================================
tile sign-off                  SIGNOFF PASS, 27 checks; the tile's target, cell and clock spread checks,
                               the four-state simulation and the damaged tile simulations pass
tree                           ``clk`` 12 delay cells, 27 in all (r23: 8 and 26); branch centres within
                               8.3 ps after the fine trim (r23: 7.0); estimated spread at SS ``clk`` 58.6
                               ps, ``clk_shift0`` 51.0 ps (r23 by M5's figures: 57.3 and 52.8); 61 trunk
                               nets, 57 given the root's rule
global route                   no overflow; 138 hold endpoints repaired with 84 buffers, no setup
                               endpoint to repair (r23: 113 and 136, 46 setup endpoints)
detailed route                 0 violations (42 min)
routed, before the ECO         by a probe on the ECO's extraction of the routed database, the late
                               arrivals of ``clk`` at SS spread 65.4 ps (r23 by the same probe: 73.1 ps),
                               ``clk_shift0`` 57.7 ps (80.4)
ECO                            before it, setup -4.8 ps and hold -16.3 ps (r23: +4.5 and -8.7); 16 buffers
                               in 13 nets, 106 drivers upsized, 2 hold buffers; after it, by the flow's
                               view, setup +10.0 ps and hold +5.4 ps. Slew pass 1 clean, worst limited pin
                               ``test_clocks.tile_clock[0].mux.select_gate/A1`` 275.5 ps (bound 288 ps)
top cells                      12,310 cells, 1,933.60 um2, SLVT 0%; hold buffers 1,380, 135.54 um2, 7.01%
                               (r23: 12,296, 1,932.35 um2, 6.95%)
top clock spread               ``clk`` and ``clk_shift0`` 50.9 ps at SS, 32.3 ps at FF (r23: 51.9 at SS)
top targets                    15 of 15; channels 8.10 um; chains 1,291 to 1,292 flops
top sign-off                   SIGNOFF OPEN: 29 pass, ``record`` among them against r23's figures (cell
                               area 1,933.6 against 1,932.3 um2, wire length 171,110 against 171,020 um),
                               ``lvs`` open on its tool row (744 n-wells). Slack 54 of 54: func SS setup
                               +42.4 ps (``pair_window`` into ``lane_port[6].port.eligible_request[0]``),
                               func FF hold +11.4 ps, worst hold +5.7 ps (shift and capture at FF); port
                               skew 27.2 ps at func SS (at most 44.4); clock slew 53.9 ps at TT at
                               ``scan_tile_entry_31/CLK`` (r23: 48.8 ps on the same pin); ``electrical``
                               19 of 19: worst at SS tile 6's ``in_pair[11]`` 260.6 ps against 305 ps, at
                               TT and FF ``_12342_/B1`` 237.3 and 236.3 ps against 320 ps; power 23.25 mW;
                               ir 0.73% VDD, 0.91% VSS
top sign-off, recorded         SIGNOFF OPEN: 28 pass, ``lvs`` open on its tool row, ``record`` written
                               (cell area 1,933.6 um2, wire length 171,112 um, power 23.246 mW, hold slack
                               5.7 ps) and not compared
top sign-off, compared         SIGNOFF OPEN: 29 pass, ``record`` among them (19 of 19), ``lvs`` open on
                               its tool row
trunk estimate                 passes at SS and FF: at most 4.2 ps at SS (tile 6 in ``clk``, tile 1 in
                               ``clk_shift1``) and 3.3 ps at FF; its bad input, the trunks at M5's
                               figures, fails with ``clk`` 8.2 ps and ``clk_shift0`` 22.0 ps at SS (7.2
                               and 15.5 ps at FF)
flat timing                    passes in every mode and corner: func SS setup +51.2 ps, func FF hold +5.3
                               ps, on ``pair_data[325]`` into ``lane_port[6].port.slot_request[0]`` (r23:
                               +57.5 and +0.5); shift and capture FF hold +5.5 ps
flat clock spread              passes: SS ``clk`` 66.4 ps, ``clk_shift0`` 55.8, ``clk_shift1`` 60.5,
                               ``clk_shift2`` 54.1, ``clk_shift3`` 54.1; FF ``clk`` 48.2 ps (r23: 72.6,
                               80.8, 59.2, 53.7, 58.3; FF 40.9)
self-tests                     every check fails its bad input: the ECO slew check with 5 pins over 288 ps,
                               worst 470.7 ps, the views stage at -23 ps, the core mux guard with 864
                               loads
scan and capture simulation    all 32 chains pass on the routed netlists; the damaged capture checks fail
                               as they must
IR maps                        pass at 1.25 times each peak: functional (51.43 mW at SS) VDD 2.09%, VSS
                               2.12% (tile 2.98 and 2.82 mV plus top 10.18 and 10.50 mV); shift (35.65
                               mW) VDD 1.00%, VSS 0.98% (r23: 2.09%, 2.11%, 1.00%, 0.98%). The top's own
                               drop at 1.0 times is 8.14 mV (1.29%) and 8.40 mV (1.33%), within its 1.6%
                               share. Their bad input (one bump a rail) fails as it must
=============================  ===========================================================================

The weakness listed from r23 on the estimate is closed. The trunk figures read the routed trunks within 3.7 ps
at SS before the ECO (by the same comparison, run by hand on the ECO's extraction) and within 4.2 ps on the
final database, and the flat spread of ``clk`` at SS fell from 72.6 to 66.4 ps; the worst of every clock and
corner is now ``clk`` at SS, 66.4 ps (r23: ``clk_shift0`` at SS, 80.8 ps), from tile 0's earliest register to
tile 6's latest. The tiles' earliest registers lie 16.0 ps apart at SS (r23: 23 ps), tile 0 the earliest (499.8
ps) and tile 6 the latest (515.8 ps), with the top's registers from 505.1 ps. The balance left its branch
centres within 8.3 ps, beyond its 5 ps tolerance, since the fine trim swaps delay cells one at a time, and tile
6 routed 4.2 ps later than the stage's figures.

The flat hold of func at FF rose from +0.5 to +5.3 ps. Flat timing still counts the pair ports' budgets from
the mean over every register, the tiles' among them, and sign-off from the top's own: on r24 the two read that
hold at +5.3 and +11.4 ps, their reference registers clocked at 268.7 and 274.8 ps (r23: 260.8 and 270.6 ps).
The weakness stays listed.

Figures that moved the wrong way, each within its limit: func SS setup at sign-off fell from +49.0 to +42.4 ps
and flat from +57.5 to +51.2 ps, r24's worst path in both starting at ``pair_window``; the flat spread of
``clk`` at FF rose from 40.9 to 48.2 ps, the stage balancing at SS alone, with tiles 6 and 7 the latest at FF
(from 308.5 and 305.9 ps, against tile 3's 293.1 ps); the clock slew at TT rose from 48.8 to 53.9 ps on the
same pin, ``scan_tile_entry_31/CLK``, against 60 ps; the hold buffers from 6.95% to 7.01% of the top's cell
area; the flat spread of ``clk_shift1`` and ``clk_shift2`` at SS by 1.3 and 0.4 ps.
