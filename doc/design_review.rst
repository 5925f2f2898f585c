=============================
Moonstone-DWE design review
=============================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and the
changes that followed were reviewed the same way. Rows D1 to D9 come from the first review and rows S1 to S4
from the second. Every row was fixed in the plan. Bench runs are named by their test. The last column says what was run and with
what result; planned means it has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 14 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - D1
     - The clock muxes switched on ``test_mode`` and ``scan_en`` together. The divider always leaves two phases
       high, so raising ``scan_en`` for unload with the divider stopped moved the muxes of tiles 0, 1, 4 and 5,
       the top and the register block from a low ``clk`` to a high phase. That is an extra rising edge while
       ``scan_en`` settles, and every pattern was corrupted.
     - high
     - The muxes select on ``test_mode`` alone. Shift and capture both run on the phase clocks, ``scan_en``
       changes only with ``clk_test`` stopped, and capture runs at the shift rate.
     - make scan-sim, test=clocks
     - test=clocks passes; make scan-sim passes on the routed netlists of both levels, with no edge at any flop
       as ``scan_en`` moves and ``scan_en`` moving only with ``clk_test`` stopped (r09)
   * - D2
     - With synchronous resets only, ``rst_n`` falling early in a cycle left ``pair_ready`` high until the next
       edge. A lane's pair was then taken at the same edge that cleared the skid buffer and was lost.
       ``reg_ack`` had the same fault, and both were random after power-up.
     - high
     - ``pair_ready`` and ``reg_ack`` are ANDed after their flops with their domain's synchronized reset, which
       asserts asynchronously.
     - test=resets, test=registers
     - both pass, also at gate level in sign-off (r09)
   * - D3
     - The epoch bit flipped at every boundary. With a commit armed and 16 old pairs draining for one tile, a
       second boundary five cycles later flipped it back, and a pair accepted after the first boundary went out
       as old and read the old tables.
     - medium
     - The epoch flips only at a boundary that takes an armed commit, which clears the arm. A boundary while a
       drain is open takes no commit.
     - test=windows
     - test=windows passes (r05)
   * - D4
     - The lockup latches were on the launching clock. The latch on ``clk_shift0`` opened at 2.5 ns, just as
       tiles 2 and 6 captured on ``clk_shift2``, leaving 0 to 9 ps of hold margin at FF on 16 crossings before
       any skew between phases.
     - medium
     - Latches sit on the capturing side's clock, transparent low, at the start of each tile chain inside the
       tile and at the start of each east segment in the top. Every phase offset then has at least 1.25 ns
       each way.
     - shift-mode timing in sign-off, make check-flat-timing, make scan-sim
     - shift and capture timing pass sign-off at both levels (r08, r09) and flat timing (r09); make scan-sim
       passes
   * - D5
     - The scan ports were timed to ``clk_shift0``, but the divider had no reset and no pin carried the divided
       clock. After power-up the tester could not tell which ``clk_test`` edge raised ``clk_shift0``, and one
       start state in four put a ``scan_in`` change on the capture edge. The divider also stayed unknown in
       four-state simulation.
     - medium
     - The divider starts from a known state (now set by ``test_mode``, see S3), and ``clk_shift0`` is forwarded
       on the new output ``scan_clk``, against which the scan ports are timed.
     - test=clocks, make scan-sim
     - test=clocks passes, also at gate level from random starts (r08, r09); make scan-sim passes (r09)
   * - D6
     - ``tbl_commit`` travelled with the first new-epoch pairs and was registered with them at the tile input.
       The copy then happened on the edge that registered their reads, so those pairs read the old tables at
       every commit.
     - high
     - The tile drives the active copy's clock-gate enables from the ``tbl_commit`` pin without a register, so
       the copy is made on the edge that registers the last old pair's reads and the first new pair reads one
       cycle later.
     - test=windows
     - test=windows passes (r05)
   * - D7
     - The planned 95 x 48 um tile at 60% held 2,736 um2 of cells. Its 4,000 scan flops took 1,458 um2, which
       left less than a NAND2xp33 for each of the other 23,000 cells, and the tables alone filled 86% of the
       middle third.
     - high
     - The tile is sized from cell area with scan flops counted, at 104.76 x 52.38 um, and the tables and read
       muxes take the middle two thirds. The first synthesis confirms or replaces the figure.
     - scripts/check_targets.tcl, run r01
     - r01 set DEPTH; check_targets passes on the placed tile (r02)
   * - D8
     - Hop registers were to be added where routed timing needed them, so possibly on far tiles only. A lane
       sending to a tile with latency 10 and then to one with latency 9 got two results in one cycle on a port
       without ready, and one was lost. An unregistered commit would also have reached a registered tile
       together with its last old pair.
     - medium
     - A hop register goes on the pair, write, commit and return paths of all eight tiles together, and latency
       is then 11.
     - test=workload, test=contention
     - every run checks it; test=workload and test=contention pass (r05)
   * - D9
     - The plan gave each rail its own 50 um bump grid, but the chip has one array at 50 um pitch. With VDD and
       VSS alternating, each rail has half the bumps, 70.7 um apart, and a top grid sized for the denser supply
       would drop about twice its 1.6% share.
     - medium
     - The sources are the bumps of one 50 um array in a checkerboard, one point per bump on its rail's M9 strap,
       and the top grid is sized for that.
     - make ir-maps, IR drop in sign-off
     - make ir-maps passes on r10 (functional peak 2.51% VDD, 2.46% VSS at 1.25 times, tile and top added;
       shift peak 1.13% and 1.23%); sign-off's drop on r10 is 0.79%
   * - S1
     - Table writes were refused only while a commit was armed. The boundary that took the commit cleared the
       arm, so a write during the following drain was accepted and overwrote a shadow entry of the set still
       waiting to be copied. The committed tables then held a write issued after the commit.
     - high
     - Writes are refused from the edge that arms a commit until the copy is made, including the cycle of the
       commit pulse, and each refusal sets ``REFUSED``.
     - test=windows, test=loads
     - test=loads passes, one write in every drain cycle (r05)
   * - S2
     - At crossings from a ``clk_shift0`` segment into a tile on a later phase, the capture-side lockup latch lost
       one scan bit, so the unloaded data was one position off the recorded chain order.
     - high
     - Each west segment ends in a scan-only flop on ``clk_shift0`` beside the tile's scan pins, the chain order
       records that flop, and every shift and capture group starts on a ``clk_shift0`` edge.
     - scripts/check_targets.tcl, make scan-sim, make capture-sim-top-damaged
     - make scan-sim captures and unloads all 32 chains on the routed top (r09); with the three scan-only flops
       removed the capture simulation fails on those chains, which the shift simulation alone passes
   * - S3
     - The divider was reset by ``rst_n`` in test mode, so any pattern that pulsed ``rst_n`` stopped the shift
       clocks, and the reset logic could not be tested.
     - medium
     - The divider is held in reset by ``test_mode`` low and no reset reaches it. ``test_mode`` changes only
       with ``clk_test`` stopped, so the first pulse in test mode raises ``clk_shift0``.
     - test=clocks, make scan-sim
     - test=clocks and make scan-sim pass (r09)
   * - S4
     - Loads of two tables, each in index order but interleaved with the other, shared the single running
       accumulator. Both tables got wrong prefix sums and no flag was set.
     - high
     - A load is one unbroken sequence for one table and tile selection. Index 0 starts a new sequence, and any
       write that does not continue the open one is dropped and sets ``ORDER``.
     - test=loads, test=function
     - test=loads and test=function pass (r05)
