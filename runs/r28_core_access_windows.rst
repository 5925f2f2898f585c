r28: the core access raced by a core reset, the tester windows and the hand-off views
=======================================================================================

Cause. Three faults of the laid-out design, taken together so that the block is laid out once.

* A core register access raced by ``rst_n`` was performed twice after the release. An acknowledge from before
  the reset still crossed into ``clk_reg`` after the reset had started, finished the access while ``reg_ack``
  was masked, and the core, out of reset with the request still high, performed it again; the register side,
  having masked its acknowledge, then started the held request a third time. A COMMIT write with
  ``pair_window`` high and a minimum-length ``rst_n`` pulse left COMMITS at 2.
* The shift and capture constraints timed every input from 2.5 to 3.0 ns after ``scan_clk`` rose and every
  output to 4.0 ns, while the interface specification lets the tester change an input from 0.5 ns and read an
  output from 2.5 ns, so 2.0 ns of input hold and 1.5 ns of output setup were checked nowhere. The wait after
  each change of ``scan_en`` rested on a bound of the flow's own mode, which no signed-off mode times.
* ``make handoff`` copied one flow-mode SDC and no LEF or Liberty of the top, per-corner Liberty of the tile
  from the flow-mode SDC, and no list of the flops kept off the chains.

Change.

* 04c6d91: ``rtl/dwe_regs.sv`` finishes a core access only while ``core_ready`` (the core reset as ``clk_reg``
  sees it) is high and holds the request until that finish, so the core performs the access after the release
  and only then is it acknowledged. The bench's ``resets`` run sweeps minimum-length ``rst_n`` pulses across a
  COMMIT write with ``pair_window`` high and checks COMMITS after each; on the RTL before the mend it failed
  (``COMMITS 2 after a core reset falling 17407 ps after the edge that samples a COMMIT write, expected 1``).
* 6b76bed: the shift and capture constraints take the interface's windows (inputs ``-min 500 -max 2500``,
  outputs ``-max 2500 -min 0`` against ``scan_clk``), and ``make check-scan-en-settle`` times ``scan_en`` from
  its pin to every scan flop and clock gate of the flat block at SS against the tester's 1.25 ns wait.
* b270323: ``make handoff`` writes a Liberty model for each mode and corner and an SDC for each mode at both
  levels, the top's LEF abstract and its list of flops kept off the chains, and checks them.

How it ran. On a replaced machine with an empty build folder: ``make tile`` (16:40 to 19:00, 8 threads), then
``make signoff`` from 19:00, the top rebuilt from its synthesis at 12 threads (19:00 to 21:17), the tile's
sign-off and checks beside it, the top's sign-off (21:17 to 21:58) beside the checks across both levels.
The top's sign-off failed ``record`` alone against r26's figures, and ``signoff run signoff/dwe_top.toml
--record`` (21:58 to 22:46, beside the IR maps) then wrote r28's, with the same figures as the first run
(SIGNOFF OPEN, 28 checks passing, ``lvs`` open on its tool row). No later run compared them.

Findings
--------

=============================  ===========================================================================
tree                           ``clk`` branch centres within 3.3 ps after the fine trim (r26: 3.3);
                               estimated spread of ``clk`` 53.6 ps at SS and 47.1 ps at FF (r26: 53.6 and
                               46.3)
global route                   no overflow (7.43% used); 151 hold endpoints repaired with 122 buffers
                               (r26: 121 and 67); the flow's own view ended 13.3 ps short of setup on
                               ``tile_slot[0].tile_core/scan_in[3]``, a shift path that the flow's mode
                               times on ``clk``
detailed route                 0 violations (41 min at 12 threads)
ECO                            before it, by the ECO's multi-corner reading, setup +3.4 ps and hold +2.5 ps;
                               14 buffers for slew on 11 nets; its first slew pass clean at 277.4 ps on
                               ``test_clocks.tile_clock[0].mux.select_gate/A1`` (r26: 274.6 ps)
tile sign-off                  SIGNOFF PASS, 27 checks, ``record`` against r26's figures among them
top sign-off                   SIGNOFF FAIL before the record was written: 28 pass, ``lvs`` open on its
                               tool row (744 n-wells, signoff 1.6d), ``record`` failed on
                               ``synth_cells`` 9,807 (r26: 9,399), ``excepted_endpoints`` 1,986 (1,854) and
                               ``wire_length_um`` 175,594 (170,746)
top timing (sign-off)          54 of 54 items; func SS setup +20.9 ps (r26: +51.7) from
                               ``lane_port[1].port.eligible_request[1]`` to ``lane_port[3].port.ready_state``;
                               func FF hold +3.0 ps (r26: +8.8) from ``pair_data[70]`` to
                               ``lane_port[1].port.slot_fields[67]``; shift and capture FF hold +5.9 ps
                               (r26: +7.3)
clocks (sign-off)              port skew 19.1 ps (r26: 25.9); clock slew at TT 40.2 ps (r26: 43.0)
cells                          top 12,416 cells, 1,907.06 um2 (r26: 12,296 and 1,932.86); hold buffers
                               5.95% (r26: 6.95%); SLVT 0%; the tile's as r26's
flat timing                    every mode and corner met: func SS setup +20.9 ps on the sign-off path,
                               func FF hold +0.8 ps (r26: +1.3) from ``pair_data[70]`` to
                               ``lane_port[1].port.slot_fields[67]``, shift and capture FF hold +5.5 ps
flat clock spread              ``clk`` 59.3 ps at SS and 50.9 ps at FF (r26: 57.4 and 43.8); the shift
                               phases at most 57.7 ps (``clk_shift1`` at SS)
scan_en settle                 42,720 SE pins, the latest 966.9 ps after the pin at SS, at tile 7's
                               ``diagonal_table.entry[18].shadow[5]`` (limit 1,250 ps); the check fails
                               at a 100 ps limit, as it must
trunk estimate                 passes: at most 2.8 ps at SS and 2.2 ps at FF (r26: 4.7 and 3.8)
IR maps                        functional (51.42 mW at SS) VDD 2.10%, VSS 1.84% (r26: 2.09% and 2.11%);
                               shift (35.69 mW) VDD 1.06%, VSS 0.98% (r26: 1.00% and 0.97%); sign-off's
                               ir check 0.70% and 0.59% against 1.6%
hand-off                       ``make handoff`` in ``make signoff`` failed: the top's shift and capture
                               models held no register arc (OpenSTA's model writer gives none for a
                               register whose clock is generated inside the block), and the check stopped
                               them, as it must; once the top was given models of func alone, its shift
                               and capture SDC were left unwritten, since only the models' steps asked for
                               them. With both mended (``flow/handoff.mk``), ``make handoff`` ran again by
                               hand (23:21 to 23:24) and passed its check, 12 Liberty models and 6 SDC files, and
                               its bad input failed it as it must
make signoff                   19:00 to 23:27: ``25 passed, 0 open, 2 failed``, the failed steps the top's
                               sign-off (``record``, before it was rewritten) and the hand-off
=============================  ===========================================================================

The 132 further excepted endpoints were not traced one by one. The mend brings ``core_ready`` into the
register block's acknowledge, request and read-data registers, and in shift and capture, where the reset
synchronizers are bypassed, that puts them behind ``rst_n``'s bound to one shift period, which we take to be
the cause. The setup margin at SS fell to +20.9 ps on a path between two
lane ports, of the top alone, and the flat functional hold at FF to +0.8 ps on a pair input; both are met,
and the second stays listed as a weakness in the README.
