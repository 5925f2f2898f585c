r19: slew passes after the top's ECO, on a replaced machine
===========================================================

Change (commit 24b806c). The top's ECO routes every signal net again, and the new neighbours can double a long
net's coupling capacitance (r17). After its first pass, the ECO now checks its own routed result
(``flow/dwe_top/eco_slew.tcl``, procedures in ``flow/dwe_top/eco_lib.tcl``). Each slew pass extracts the result
with the extraction rules of the flow's final parasitics (``flow/dwe_top/eco_extract.tcl``) and accepts it when
no pin of the kit's cells is over 288 ps at either corner, 10% under the 320 ps limit. Otherwise every
combinational driver with such a pin over 256 ps on its net takes at least twice its drive, hold is repaired
and the top is routed again. Of three passes the last only checks, and the stage fails when a pin is still over
288 ps. ``make check-selftest`` now also runs the check once on a bad input: the result with the driver of its
longest signal net given the weakest cell of its family (``tests/cases/weaken_long_driver.tcl``).

How it ran. The machine was replaced, so ``build/`` started empty. ``make signoff`` started at 15:08 on commit
b11783d with these changes in the work tree. The tile's branch ran to its end: the tile built by 16:50, its
sign-off read SIGNOFF PASS (27 checks, ``record`` among them against r17's recorded figures) and its checks
passed by 17:09. The top's ECO ran its first pass at 17:39 to 18:21, with the same figures as r17.

The first version of the check read every pin, the tile's input pins and the ports among them. It found 164
pins over 288 ps, nearly all tile inputs, up to 573.3 ps (tile 0's ``tbl_data[10]``). Those are wire-bound
slews at the far end of long hops, which sign-off does not check (see below), and upsizing drivers cannot meet
them. The run was stopped at 18:34 during that pass's reroute, before it wrote anything. The check was limited
to the pins that carry a slew limit, the kit's cells, as sign-off's ``electrical`` check reads them, and
committed (24b806c). The stage was then resumed by hand from its first slew pass, on the first pass's
unchanged database. It ran the recipe's commands in order (three slew passes, the finish report, the GDS)
through ``make`` with the top's ORFS settings, and wrote the stage's stamp from the committed inputs, so that
``make top`` found the top current. The rest of ``make signoff`` after the top's build, its second half, then
ran as the script's own steps, with the same commands and thread counts, from 19:36.

=============================  ===========================================================================
ECO, first pass                as r17: 257 drivers upsized, 556 changed nets, 0 routing violations
slew pass 1                    2 pins over 288 ps: ``_13955_/Y`` 293.5 ps (r17's worst pin at sign-off,
                               the same figure) and ``_13981_/A`` 290.9 ps; 3 drivers upsized
                               (``_13955_`` INVx2 to INVx4, ``place2813`` and ``place2911`` BUFx3 to
                               BUFx6f); no hold violations; 6 changed nets; routed again with 0 violations
                               (18:38 to 19:26)
slew pass 2                    clean: worst pin ``test_clocks.tile_clock[0].mux.select_gate/A1`` 258.6
                               ps; the flow's estimate setup +10.5 ps, hold +5.8 ps
slew pass 3                    not needed
top cells                      11,869 cells, 1,866.05 um2; SLVT 0%; hold buffers 7.11%; targets pass
flat timing                    every mode and corner: func SS setup +30.4 ps, hold +5.5 ps (shift and
                               capture at FF), func FF hold +6.1 ps
flat clock spread, SS          clk 96.0 ps, clk_shift0 90.0, clk_shift1 69.6, clk_shift2 50.3, clk_shift3
                               63.2 (limit 100)
=============================  ===========================================================================

Top sign-off (``signoff run signoff/dwe_top.toml``, every check, 19:36 to 20:10): SIGNOFF OPEN, 29 checks
pass, ``record`` among them (19 of 19, every figure within its margin of r17's recorded ones, so
``runs/signoff.csv`` is unchanged). ``lvs`` stays open on the tool row. It was tried again on signoff 1.6d,
and 744 tile n-wells are still counted without the tile's taps; ``make check-wells`` passed. Slack 54 of 54:
func SS setup +45.0 ps (``crossbar.arbiter[6].pointer[0]`` to ``crossbar.output_register[6].registered[5]``),
hold +5.8 ps (shift and capture at FF), func FF hold +9.4 ps. ``electrical`` 19 of 19: the worst slew is
258.6 ps at SS on ``test_clocks.tile_clock[0].mux.select_gate/A1``, the same pin and figure as the ECO's last
pass (r17: 293.5 ps). Clock slew 48.1 ps at TT, power 23.16 mW, ir 0.77%, DRC 0 markers outside the deck's
stock rules.

Project checks after the top's build, each a step of ``make signoff``'s second half: targets, cells, the
top's clock spread, wells and its bad input, flat timing, flat clock spread, the self-tests (among them the
new one: the weakened driver ``place2788``, BUFx12 to BUFx2 on a net spanning 425.3 um, reached 701.9 ps and
the check failed with its own line), scan and capture simulation of all 32 chains and the damaged capture
check all pass. The IR maps (``make ir-maps``) started at 19:55 and had not ended when this record was
written; their figures are not given here.

Weakness found. On the top's final database and SPEF, read with OpenSTA (a probe, not a committed check),
125 of the 640 tile input pins are over 320 ps at SS. The worst is 573.3 ps at tile 0's ``tbl_data[10]``,
where the driver's own output is far faster: the slew comes from the wire of the long crossbar and
table-update hops from the spines. The tile's Liberty view carries no slew limit on its pins, and the top's
constraints set none, so the ``electrical`` check of neither level reads them; the tile's own sign-off assumes
a BUFx4 at each input. The README's Status lists it as open; ``signoff/pending`` cannot hold it, since sign-off takes only rows
that name one of its checks (a row named ``dwe_top:tile_input_slew`` stopped the early sign-off with SIGNOFF
ERROR). Buffering those hops
near the tiles, or a slew limit on the tile's pins that design repair then meets, would close it. Neither is
done.
