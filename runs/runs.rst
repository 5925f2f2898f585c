Runs
====

One row per run that decided something. Slack is in ps at the slow corner (setup) and the fast corner (hold),
with 5% OCV and 25 ps (setup) or 8 ps (hold) of uncertainty. Placement rows use ideal clocks and placement
parasitics; routed rows use extracted parasitics as sign-off reads them.

=====  ========  =====================  =========  ========  ========  ========  =====  ============  ==========
run    level     stage reached          WNS        TNS       hold      overflow  DRC    area (um2)    record
=====  ========  =====================  =========  ========  ========  ========  =====  ============  ==========
r01    dwe_tile  synthesis, DEPTH 32    n/a        n/a       n/a       n/a       n/a    2,114         r01
r02    dwe_tile  detailed placement     +158       0         -0.3      n/a       n/a    2,900         r02
r03    dwe_tile  detailed route, GDS    0 (latch)  0         -0.7      0         0      3,320         r03
r04    dwe_top   detailed placement     -42.0      -2,064    0         n/a       n/a    1,594 + 8     r04
r05    dwe_top   bench, RTL             n/a        n/a       n/a       n/a       n/a    n/a           r05
r06    dwe_top   detailed route, GDS    -113.8     n/a       n/a       0         0      n/a           r06
r07    dwe_top   detailed route, GDS    -16.4      -48.3     -6.8      0         0      1,804 + 8     r07
r08    dwe_tile  ECO, views, sign-off   0 (latch)  0         +5.5      0         0      3,346         r08
r09    dwe_top   detailed route, GDS    0 (latch)  0         +6.2      0         0      1,824 + 8     r09
r10    dwe_top   ECO, GDS, sign-off     0 (latch)  0         +6.0      0         0      1,825 + 8     r10
r11    dwe_tile  sign-off rerun         0 (latch)  0         +5.5      0         0      3,346         r11
r12    dwe_top   route, ECO, sign-off   +15.2      0         +7.2      0         0      1,804 + 8     r12
r13    both      make signoff, empty    +18.0      0         +4.2      0         0      1,811 + 8     r13
r14    dwe_top   grid, make signoff     +14.8      0         +5.5      0         0      1,814 + 8     r14
r15    both      make signoff, clone    +14.8      0         +5.5      0         0      1,814 + 8     r15
r16    both      tile at 56%, signoff   +49.0      0         +5.6      0         0      1,858 + 8     r16
r17    dwe_top   ECO sizing, signoff    +48.3      0         +5.5      0         0      1,866 + 8     r17
r18    both      make signoff, clone    +48.3      0         +5.5      0         0      1,866 + 8     r18
r19    both      ECO slew passes        +45.0      0         +5.8      0         0      1,866 + 8     r19
r20    both      tile pin limit, trial  +14.2      0         +3.8      0         0      2,001 + 8     r20
r21    both      tile pin limit, GP     +44.5      0         +4.5      0         0      1,925 + 8     r21
r22    both      core mux buffer        +45.2      0         +6.4      0         0      1,927 + 8     r22
r23    both      tile latency, trunks   +49.0      0         +5.5      0         0      1,932 + 8     r23
r24    both      trunk estimate         +42.4      0         +5.7      0         0      1,934 + 8     r24
r25    both      stamps, top synth      +42.4      0         +5.7      0         0      1,934 + 8     r25
r26    both      fine trim, 12 masters  +51.7      0         +7.3      0         0      1,933 + 8     r26
r27    dwe_top   pair budgets, trial    +20.5      0         +7.1      0         0      1,938 + 8     r27
r28    both      access mend, windows   +20.9      0         +3.0      0         0      1,907 + 8     r28
r29    both      stale request mend     +40.6      0         +5.9      0         0      1,911 + 8     r29
=====  ========  =====================  =========  ========  ========  ========  =====  ============  ==========

In r03 the latch entry is the lockup latch at each scan input, which borrows time and so shows zero slack;
the worst flop endpoint has +83.9 ps. In r04 the area is the top's own cells plus the eight tiles, and the slack
is func mode at SS read by scripts/mode_timing.tcl.

In r06 the slack is the flow's global-route estimate in its own mode; the final report stopped (PSM-0069).
r07's hold figure is sign-off's in shift and capture at FF. From r08 on, the figures are sign-off's, the worst over
all modes and corners, and the DRC column counts markers outside the deck's stock rules.
r13 is one ``make signoff`` from an empty build folder; its slack and hold are the top's sign-off figures (the
tile's equal r08's), and its area is the top's cells plus the eight tiles.
r15 repeats r13 and r14 from a fresh clone on a new machine. r16 sized the tile at 56% on a branch that did
not land: its top breaks the data slew limit on two pins (0.326 ns against 0.32), which the table's columns
do not show. r17 keeps r16's tile and sizes the top's long-net drivers in its ECO
against the reroute's coupling; its top meets the slew limit, and both land. r18 repeats r17 from a fresh clone.
r19 adds the ECO's slew passes, on a replaced machine; its slack and hold are the top's sign-off figures.
r20 tries a slew limit on the tile's input pins; its top's sign-off fails (clocks, record) and its hold buffers
reach 12.55%, so its change was taken back and the design is r19's. Its experiment C, with global placement
reading the views without the limit, met the tile pins and kept hold buffers at 6.69%; it is recorded there,
not as a row, since it ran partly by hand at other thread counts.
r21 builds r20's limit with global placement reading the views without it, and meets the tile pins; its slack
and hold are the top's sign-off figures, and its figures were recorded with ``signoff run --record``.
r22 puts a buffer at the core clock mux's output, with the top rebuilt from its tree stage; its slack and hold are
the top's sign-off figures, which passed ``record`` against r21's and were then recorded with ``signoff run
--record``.
r23 reads the tile's latency at its pin's transition and routes the clock trunks at double spacing, with the top
rebuilt from its tree stage; its slack and hold are the top's sign-off figures, which passed ``record`` against
r22's and were then recorded with ``signoff run --record``.
r24 balances the clock mux inputs with the trunks at their routed wire figures, with the top rebuilt from its
tree stage; its slack and hold are the top's sign-off figures, which passed ``record`` against r23's and were
then recorded with ``signoff run --record``.
r25 hashes the top's stamps without the checkout's path, with the top rebuilt from its synthesis; every database
of the top came out byte for byte r24's, and its sign-off passed ``record`` against r24's figures, which were
kept.
r26 trims the clock branches over twelve buffer masters, with the top rebuilt from its tree stage; its slack and
hold are the top's sign-off figures, which passed ``record`` against r24's and were then recorded with
``signoff run --record``.
r27 times the pair inputs from the measured references, with the top rebuilt from its synthesis on a branch that
did not land: its slack and hold are the top's sign-off figures, which passed ``record`` against r26's, and its
trunk estimate check fails, so the design and the record stay r26's.
r28 mends the core access raced by a core reset, takes the tester windows into the shift and capture
constraints and builds the hand-off views, with both levels rebuilt from an empty build folder: its slack and
hold are the top's sign-off figures, which failed ``record`` against r26's on synthesized cells, excepted
endpoints and wire length and were then recorded with ``signoff run --record``.
r29 mends the register port's stale core request at power-up, with the top rebuilt from its synthesis and the
tile as r28's: its slack and hold are the top's sign-off figures, which failed ``record`` against r28's on
synthesized cells, excepted endpoints and wire length and were then recorded with ``signoff run --record``.
