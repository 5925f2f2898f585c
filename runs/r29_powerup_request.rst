r29: a stale core request at power-up
=====================================

Cause. At power-up the register side's flops can hold a pending core request, and its requests reach the core
through ``request_sync`` whatever the register reset does until the first ``clk_reg`` edge inside it. With
``rst_n`` low for its minimum 4 cycles from 1.358 ns and ``rst_reg_n`` falling at 4.388 ns, the core left
reset at the ``clk`` edge of 5.972 ns, while the first ``clk_reg`` edge inside ``rst_reg_n`` came only at
12.246 ns. The core took a stale COMMIT write at 8.639 ns and armed a commit. The first STATUS read after
power-up returned 0x00000001, and every write of the table load that followed was refused (STATUS 0x9).

Change.

* ``rtl/dwe_regs.sv``: the level that ``request_sync`` takes is the request flop ANDed with the register side's
  synchronized reset, which asserts as ``rst_reg_n`` falls. This mirrors the acknowledge, which the core reset
  already drops at once. The crossing entry of the request names ``register_rst_n`` as its gate.
* The integration notes now require ``rst_reg_n`` to fall before ``rst_n`` rises at power-up. A register side
  that is reset only after the core has left reset cannot be told apart from a core reset alone with an access
  in flight, so no logic in the block can drop that request.
* ``make check-powerup`` (``tb/powerup_tb.sv``, Icarus on the RTL) sets the register port's flops and the
  three reset synchronizers to the stale COMMIT state, to unknowns and to 200 random states, and applies both
  resets in each allowed order. It counts the core's accesses against those presented.
* The bench's power-up now drops ``rst_n`` first and ``rst_reg_n`` in ``rst_n``'s last cycle, with both
  clocks running, so sign-off's gate-level runs from random starts take the same order.

The power-up check on the RTL before the mend (``RTL_DIR`` pointing at a copy with the old ``dwe_regs.sv``)::

    powerup reported: STATUS read 00000001, expected 00000000
    powerup reported: STATUS after the load read 00000009, expected 00000000
    powerup reported: the core performed 8 accesses for 7 presented
    powerup unknown: LOAD read Xxxx0xxx, expected 00000000
    powerup random: 200 starts (...), 25 failed, 0 unknown reg_ack, 25 accesses not presented

and after it::

    powerup random: 200 starts (64 rst_n first, 67 rst_reg_n first, 69 together, 0 without overlap), 0 failed, 0 unknown reg_ack, 0 accesses not presented
    POWERUP PASS: no access performed after power-up that was not presented, from the reported, unknown and 200 random start states

Its bad input (``+no_overlap``, ``rst_reg_n`` falling 3 cycles after ``rst_n`` rises) fails it, in
``make check-selftest`` and in CI.

How it ran. The tile was current and not rebuilt. ``make signoff`` ran from 01:06 with the top rebuilt from
its synthesis at 12 threads (01:07 to 03:57) beside the tile's sign-off and checks, then the top's sign-off
from 03:57 beside the checks across both levels.

Findings
--------

=============================  ===========================================================================
tree                           ``clk`` estimated spread 53.6 ps at SS and 46.8 ps at FF (r28: 53.6 and
                               47.1)
global route                   no overflow (7.21% used); 145 hold endpoints repaired with 154 buffers
                               (r28: 151 and 122)
detailed route                 0 violations (46 min at 12 threads)
ECO                            before it, setup -15.1 ps and hold +7.3 ps by the ECO's multi-corner
                               reading, and six tile input pins over their 305 ps, the worst 379.0 ps at
                               ``tile_slot[6].tile_core/in_pair[30]``; 23 buffers on 21 nets and 136
                               upsized drivers, then +10.0 and +7.3 ps. Its detailed route of 352 changed
                               nets began at 5,857 violations and took 71 minutes to reach 0 (02:38 to
                               03:49). Its first slew pass was clean, worst 280.9 ps at
                               ``tile_slot[7].tile_core/rst_n``
tile sign-off                  SIGNOFF PASS, 27 checks, ``record`` among them
top sign-off                   in ``make signoff`` (03:57 to 04:54), SIGNOFF FAIL before the record was
                               written: 28 pass, ``lvs`` open on its tool row (744 n-wells, signoff 1.6d),
                               ``record`` failed on ``synth_cells`` 9,400 (r28: 9,807),
                               ``excepted_endpoints`` 1,990 (1,986) and ``wire_length_um`` 169,970
                               (175,594). ``signoff run --record`` (04:50 to 05:59) then wrote r29's,
                               with the same figures: SIGNOFF OPEN, 28 checks passing, ``lvs`` open. The bench's runs took 60 s together, beside the flat checks;
                               mutants 30 of 30 and 20 of 20, of which 28 and 20 by the design's own bench
                               alone, the other two (a lockup latch's clock and a shift phase) by the
                               scan-path bench
top timing (sign-off)          54 of 54 items; func SS setup +40.6 ps (r28: +20.9) from
                               ``lane_port[2].port.eligible_request[5]`` to
                               ``crossbar.output_register[5].registered[21]``; func FF hold +10.3 ps
                               (r28: +3.0) from ``tile_slot[5].tile_core`` to
                               ``return_path.return_data[160]``; shift and capture FF hold +5.9 ps (r28:
                               +5.9)
crossings (sign-off)           13 of 13 items, the request's new gate among them
cells                          top 12,165 cells, 1,910.77 um2 (r28: 12,416 and 1,907.06); hold buffers
                               6.84% (r28: 5.95%); SLVT 0%
flat timing                    every mode and corner met: func SS setup +40.6 ps on the sign-off path,
                               func FF hold +1.7 ps (r28: +0.8) from ``tile_slot[5].tile_core/out_result[20]``
                               to ``return_path.return_data[160]``, a path that sign-off reads at +10.3 ps;
                               shift and capture FF hold +5.5 ps
flat clock spread              ``clk`` 58.5 ps at SS and 47.0 ps at FF (r28: 59.3 and 50.9); the shift
                               phases at most 59.5 ps (``clk_shift3`` at SS)
scan_en settle                 42,720 SE pins, the latest 937.1 ps at SS (r28: 966.9), against 1,250 ps
trunk estimate                 passes, at its limit at SS: 5.0 ps at ``tile_clock[0]`` (routed -7.6 ps,
                               estimated -2.7 ps; r28: 2.8 ps at most); 4.1 ps at FF
self-test                      failed on ``eco_slew``: the ten longest nets of r29's layout have one load
                               each, and at BUFx2 the worst reached 266.5 ps against the bound of 288 ps,
                               so the check passed that bad input. The bad input now weakens the forty
                               longest, and ``make check-eco-slew-damaged`` by hand then failed as it must,
                               13 pins over, worst 479.6 ps at ``tile_slot[6].tile_core/in_pair[18]``
make signoff                   01:06 onwards; at landing the IR maps were still running, with the hand-off
                               and its damaged input after them. Steps passed by then: every one but the
                               top's sign-off (``record``) and the self-test (``eco_slew``, above). The
                               power-up check, new in this run, ran by hand (``make check-powerup``, 04:01)
                               and its bad input failed it inside the self-test step
=============================  ===========================================================================

Sign-off's own ir check passes on r29 (0.76% and 0.60% against 1.6%). The flat functional hold at FF stays the listed weakness, now on a path from
tile 5 into the return path (+1.7 ps flat, +10.3 ps at sign-off). The trunk estimate check passed at its
limit, 5.0 ps on the ``clk`` branch to tile 0.

Completed on the same layout
----------------------------

The steps of ``make signoff`` that had not finished ran by hand on r29's databases, in this order, from 07:57
to 10:07 of the following day: ``make ir-maps POWER_THREADS=8`` (the activity of both peaks again, since
the shift activity had not been written), ``make handoff`` (the tile and the top current, not rebuilt),
``make handoff-views-damaged`` and ``make ir-maps-damaged``. The power-up check was also changed so that its
random trials run every clock (b4a4b99).

=============================  ===========================================================================
activity                       shift simulation on the netlists passed (405 s); functional window 3,512 ns
                               of full traffic with one table commit, 1,646,091 nets (build 1,635 s,
                               simulation 2,075 s); shift window 5,120 ns, 1,647,692 nets (build 1,141 s,
                               simulation 527 s)
IR maps                        PASS. Functional peak 51.36 mW at SS (r28: 51.42), at 1.25 times: VDD
                               2.11% (tile 2.98 mV in tile 2 plus top 10.31 mV), VSS 1.95% (2.82 plus
                               9.44 mV); shift peak 35.65 mW: VDD 1.00%, VSS 1.00%. The top's own drop at
                               1.0 times: VDD 8.25 mV (1.31%), VSS 7.55 mV (1.20%), against 1.6%
hand-off                       HANDOFF PASS: every listed file present, 18 views read without a message
                               (models of every mode and corner, SDC of every mode at both levels), 170 s
hand-off, damaged input        failed as it must: ``port 'in_pair_damaged[0]' not found``
IR maps, damaged input         failed as it must, on the drop: functional VDD 23.88% and VSS 26.64%
                               against 3%
power-up check                 the random trials now run with the tiles' clocks too, in eight shards of
                               25 (seed 1000 * seed + shard): POWERUP PASS on main's RTL (155 s beside the
                               activity build); on the RTL without the mend the reported and unknown cases
                               fail as before and 23 of the 200 random starts fail
=============================  ===========================================================================
