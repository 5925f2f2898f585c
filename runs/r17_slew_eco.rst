r17: the top's ECO sizes long-net drivers against the reroute's coupling, on the tile sized at 56%
===================================================================================================

Diagnosis of r16's slew misses. r16 (the tile sized at 56%) failed the top's sign-off on two pins over the
0.32 ns data slew limit at SS, ``_13862_/Y`` (INVx3, 0.3262 ns) and ``_13839_/Y`` (INVx2, 0.3259 ns). Read
with OpenSTA on r16's databases, before the ECO (``5_route.odb`` with the ECO's own extraction) and after it
(sign-off's database with its SS parasitics; the flow's final SPEF gave the same slew on every pin):

==================================  ==========================  ==========================
net, driver                         before the ECO's reroute    at sign-off
==================================  ==========================  ==========================
``crossbar.output_register[7]``     R 2.93 kOhm, wire 32.2 fF,  R 2.93 kOhm, wire 57.8 fF,
``.registered[1]``, INVx3           181.1 ps                    326.2 ps
``crossbar.output_register[7]``     R 4.01 kOhm, wire 25.9 fF,  R 4.01 kOhm, wire 38.2 fF,
``.registered[24]``, INVx2          223.5 ps                    325.9 ps
==================================  ==========================  ==========================

The resistance stays, so the route keeps its length and layers; the capacitance grows because the ECO routes
every signal net of the top again, and each long net on the west spine gets new neighbours. Over the drivers
above 150 ps both before and after, the reroute raised the slew by up to 1.80 times (r16). The ECO upsized
only drivers over 256 ps before the reroute, so these two, at 181 and 224 ps, kept their cells.

Change (commit bbf5072, on the tile sizing of r16, commit 5f02db6): in ``flow/dwe_top/eco.tcl`` the driver of
each extracted signal net over 176 ps (the 320 ps limit over that factor of 1.8) takes at least twice its drive
strength, in place of 256 ps, and the sizing moves ahead of setup and hold repair, so that hold repair sees
the faster drivers. ``make signoff`` ran in r16's folder on that commit (08:20 to 10:26, beside another run at
the lowest CPU priority). The tile's stages were current and were not redone; the top was redone from
its ECO, and every sign-off run and project check ran again.

=============================  ===========================================================================
tile                           r16's: 104.76 x 52.38 um; 21,659 instances, 3,329.9 um2 of cells; 55.7%
                               placed, 64.6% routed; targets 15 of 15; SLVT 3.68%; hold buffers 7.11%
tile sign-off                  SIGNOFF PASS, 27 checks (``record`` against r16's recorded figures): hold
                               +4.4 ps, power 2.32 mW
top ECO                        257 drivers upsized (r16: 49), among them ``_13862_`` INVx3 to INVx6 and
                               ``_13839_`` INVx2 to INVx4; design repair 42 resized and 7 buffers, setup
                               repair 7 resized, 1 hold buffer; flow's estimate setup +10.4 ps, hold +5.8
                               ps; 556 changed nets; 0 routing violations
top cells                      11,869 cells, 1,865.9 um2; SLVT 0%; hold buffers 7.11% of cell area; die
                               146.93 x 493.02 um, channels 8.10 um; targets 15 of 15
top slew, SS                   worst data pin 293.5 ps (``_13955_/Y``), ``_13862_/Y`` under 150 ps and
                               ``_13839_/Y`` 153.2 ps
=============================  ===========================================================================

Top sign-off (``signoff run signoff/dwe_top.toml``, every check): 28 checks pass, among them ``electrical``
(19 of 19); ``record`` fails on the areas that the tile's sizing changed, and ``lvs`` stays open on the tool
row (744 tile n-wells counted without the tile's taps, 93 a tile at x = 78.462 um). Slack 54 of 54: func SS
setup +48.3 ps, hold +5.5 ps (shift and capture at FF), func FF hold +9.6 ps; clock slew 48.6 ps at TT;
power 23.16 mW; ir passes (0.77%); DRC 0 markers outside the deck's stock rules. ``signoff run --record`` on
the same results then wrote the top's figures to ``runs/signoff.csv`` and read SIGNOFF OPEN, 28 checks
passing, ``lvs`` open on the tool row, ``record`` not applicable while recording. The tile's figures in that
file were written by r16's ``--record`` run on the same tile.

Project checks: flat timing passes every mode and corner (func SS setup +30.3 ps at
``lane_port[3].port.eligible_request[6]``, func FF hold +6.1 ps, shift and capture FF hold +5.5 ps); the flat
clock spread at SS is clk 96.2 ps (r16: 98.8), clk_shift0 90.0, clk_shift1 71.7, clk_shift2 52.3 and
clk_shift3 63.6, against 100 ps; cells, targets, per-level clock spread, wells and its bad input, four-state,
scan and capture simulation of all 32 chains, both damaged capture checks and the self-tests pass.

IR maps (``make ir-maps``) at 1.25 times each peak: functional (51.20 mW at SS) VDD 2.24%, VSS 1.94% (tile
2.98 and 2.83 mV plus top 11.15 and 9.41 mV); shift (35.59 mW) VDD 1.03%, VSS 1.05%; the top's own drop at
1.0 times is 8.92 mV (1.42%) and 7.53 mV (1.19%), within its 1.6% share.

The run ended ``22 passed, 0 open, 1 failed`` at 10:26 (2 h 05 min): the one failure is the top's sign-off on
``record`` alone, since ``runs/signoff.csv`` then held r15's top; every other step passed, the tile's target
check among them.

Weakness found. The factor of 1.8 is r16's largest, not a bound: in r17 the reroute doubled the wire
capacitance of ``crossbar.output_register[1].registered[35]`` (spanning 134 um; 2.87 to 2.89 kOhm, and 17.3
to 34.4 fF), whose INVx2 went from under 150 ps to 293.5 ps, 26.5 ps inside the limit. Long crossbar nets on
the west spine can so break the limit again after a change that moves the reroute; the sign-off's ``electrical`` check
catches it. The cause is the full reroute; buffering the crossbar's long hops, or keeping the wires of nets
that the ECO does not touch, would remove it, and neither is done.

Decision. The tile sizing of r16 and this ECO land together: the tile meets its utilization target placed
and routed, and the top meets every limit that sign-off checks but lvs, as in r15.
