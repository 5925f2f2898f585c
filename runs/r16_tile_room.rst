r16: the tile sized at 56% of its synthesized cells, so that it stays near 60% after routing (not landed)
=========================================================================================================

Diagnosis. Sized at 60% of its synthesized cells with the scan flops counted, as the plan sizes it, the tile
is 59.9% full after placement and 69.3% after routing and its ECO (r02, r08, and again in r15): taps, the
clock tree and hold repair add about 9 points, and the target check fails on the routed figure (its band is
55% to 68%). A tile sized at 56% should hold about 56% placed and 65% routed, and at 52.38 um it is still
short enough for the top's tile pitch of 60.48 um (the pitch is the next step of the row, M4 and M6 grid above
the tile height plus 4.05 um), so the top keeps its height and only widens by 3.24 um.

Change tried (branch of commit c017f12, not on main): in ``flow/dwe_tile/config.mk``, ``TILE_UTILIZATION``
0.60 to 0.56, and ``PLACE_DENSITY`` 0.65 to 0.61, which keeps it 5 points above the utilization as before.
``make signoff`` ran from a fresh clone of that commit on an empty build folder, beside r15 on the same
machine (thread counts as in r13; 02:51 to 07:35, 4 h 44 min with the cores shared).

=============================  ===========================================================================
tile floorplan                 cells 2,900.5 um2; core 102.60 x 50.22 um (186 rows); die 104.76 x 52.38 um,
                               the plan's outline (r08: 101.52 x 50.76 um)
tile placement                 55.7% (``scripts/check_targets.tcl`` on 3_place.odb, 15 of 15 pass)
tile route and ECO             0 violations; 21,659 instances, 3,329.9 um2 of cells, 64.6% of the core
                               (r08: 21,891, 3,346.3 um2, 69.3%); the target check passes, 15 of 15
tile cells                     SLVT 3.68%; hold buffers 7.11% of cell area (r08: 7.56%)
tile sign-off                  every check passes but ``record``, whose core and die areas differ from the
                               recorded r08 figures; ``signoff run --record`` on the same results, in the
                               run's clone (its figures did not land), read SIGNOFF PASS, 26 checks: setup
                               met, hold +4.4 ps, power 2.32 mW
top die                        146.93 x 493.02 um (r14: 143.69 x 491.40); channels 8.10 um; targets 15 of 15
top global route               overflow 0, 193,476 um; flow's estimate -2.2 ps at a scan entry that only the
                               flow mode times
top ECO, flow's estimate       setup +10.4 ps, hold +5.8 ps; 0 routing violations after 5 iterations
top cells                      11,869 cells, 1,857.7 um2; hold buffers 7.14% of cell area (r14: 5.22%)
=============================  ===========================================================================

Top sign-off (``signoff run signoff/dwe_top.toml``, every check): SIGNOFF FAIL, 27 checks pass.

* ``electrical`` fails: at SS, in all three modes, two pins are over the 0.32 ns data slew limit,
  ``_13862_/Y`` (INVx3) at 0.3262 ns and ``_13839_/Y`` (INVx2) at 0.3259 ns. Both drive a bit of
  ``crossbar.output_register[7].registered`` (bits 1 and 24) into tile 7's ``in_pair`` pins. The flow's ECO
  upsizes a driver only when its extracted slew before the ECO's reroute is over 256 ps, and the reroute of the
  whole top then took these two over. Read afterwards with OpenSTA on sign-off's database and SS parasitics:
  both registers and their inverters sit at the middle of the west spine (y = 233.6 and 193.1 um), as the plan
  puts the crossbar, and each net runs unbuffered to tile 7's pins at the south end, with 58.4 fF (INVx3) and
  39.1 fF (INVx2) of load; the slew at the tile pins is 512 and 418 ps. The next step is to buffer or upsize
  the longest crossbar hops in the top's ECO before its reroute, then run the top's sign-off again.
* ``record`` fails on the top's cell, core and die areas, which differ from r14's by design.
* ``lvs`` stays open on the tool row: the wells item now counts 744 tile n-wells as untapped (93 a tile).
* Slack 54 of 54: func setup at SS +49.0 ps, hold +5.6 ps; clock slew 49.0 ps at TT; DRC passes (0 markers
  outside the deck's stock rules, 150 of 750 windows); ir passes (VDD 0.77%, VSS 0.66%); power 23.15 mW.

Project checks: flat timing passes every mode and corner (func SS setup +28.0 ps, hold +5.5 ps at FF in
shift and capture); the flat clock spread passes at SS with clk 98.8 ps (r14: 88.4), clk_shift0 89.2,
clk_shift1 71.9, clk_shift2 57.1 and clk_shift3 80.8, against 100 ps; cells, targets, clock spread per level,
wells, four-state, scan and capture simulation of all 32 chains and the self-tests pass. The tile's damaged
capture check failed: it expected the chain that it damages, the one holding ``t1_valid``, to be chain 1, and
in this floorplan ``t1_valid`` lies on chain 2, where the simulation found the damage. The check now reads
the chain from the chain order file (commit 4447108); run again on r16's tile, it passes, and it rejects the
same output when told to expect chain 1.

IR maps (``make ir-maps``) at 1.25 times each peak: functional (51.14 mW at SS) VDD 2.24%, VSS 1.94% (tile
2.98 and 2.82 mV plus top 11.14 and 9.40 mV); shift (35.58 mW) VDD 1.04%, VSS 1.06%; the top's own drop at
1.0 times is 8.91 mV (1.41%) and 7.52 mV (1.19%), within its 1.6% share.

The run ended ``20 passed, 0 open, 3 failed``: the tile's sign-off (``record``), the tile's damaged capture
check (before its fix) and the top's sign-off (``electrical`` and ``record``).

Decision. The change meets the utilization target at placement and after routing, but the top it gives
breaks the data slew limit on two pins and leaves the flat clock spread 1.2 ps inside its limit. It is not
landed: the top's slew needs a fix in its ECO and a new sign-off run, which are not done.
The tile's routed utilization stays listed in ``signoff/pending``.

Follow-up: r17 (``runs/r17_slew_eco.rst``) traced the two slew misses to the ECO's reroute and changed the
ECO's driver sizing; with it the top meets the slew limit, and the sizing of this run landed with it.
