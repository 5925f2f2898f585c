r07: top to GDS with both rails in every row
============================================

The top ran again from synthesis, with the routed tile's views of r03 and the crossbar RTL before its retiming
(commit 1d35d32 holds the flow files, run from the working tree before that commit).

Changes against r06, each with the cause found:

* Row 0 had no VSS (PSM-0069): the core ran to the north and south die edges. The core now stops one stack step
  (8.64 um) short of both, and the die is 143.69 x 491.40 um.
* Hold buffers were 12.5% of cell area. Stripping r06's 3,505 hold buffers showed 848 endpoints missing hold at
  the ``pair_data`` ports by up to 101 ps: port delays count from the mean clock arrival, and with about 650 ps
  of insertion the 5% derate on each side takes about 65 ps. The tree now has about 130 ps less insertion, the
  margin is 10 ps on top of the 8 ps uncertainty, and hold repair alone uses the delay cell HB4xp67.
* Shift phases 1 to 3: each phase cell sat beside tile k and drove tile k + 4 242 um away. It now sits midway.
* scan_en in the flow's mode was timed against clk (-577 ps on clk_reg flops); it is now bounded from its pin to
  one clk_test period.

=============================  =======================================================
after the tree                 setup -15.9 ps, hold +9.4 ps, hold buffers 6.14%
global route                   overflow 0 (6.8% usage), setup -29.1 ps, hold buffers 6.26% (1,118)
detailed route                 0 violations, 0 antenna violations
final report, by corner        setup SS -16.4 ps (crossbar loop), hold SS +12.7 ps, FF +1.2 ps
=============================  =======================================================

Routed clock arrival spread at the slow corner, extracted, with the tile's range from its Liberty: clk
108.5 ps, clk_shift0 117.7 ps, clk_shift1 90.6, clk_shift2 89.0, clk_shift3 81.0 (limit 100). The eight tile clock
pins spread 38 ps after extraction against 20 ps estimated, and the tile's own range takes 71 ps.

Sign-off on r07 (not a release run, drc left out) failed on: func setup at SS -16.4 ps (5 endpoints, crossbar
loop); hold in shift and capture down to -6.8 ps at FF on ``regs.core_read_held`` into ``reg_rdata`` (the flow
repaired hold in the functional mode only); 41 pins over the 0.32 ns slew limit at SS and no port buffer on
``scan_clk``; clock slew 60.3 ps against 60 on one pin at TT; ``rtl`` (the RTL had changed since); ``equiv`` and
``rtl`` on the 32 tile ``scan_in`` pins behind the scan-only flops; ``crossings`` on the raw resets reaching
clock-gate enables and ``reg_ack``; ``lvs`` with 720 n-wells at the tiles' centre line reaching no tap; ``grid``
without power sources; ``power`` and ``ir``, whose workload named no bench run.
