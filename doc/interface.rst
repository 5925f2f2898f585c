=========================
Moonstone-DWE interface
=========================

``dwe_top`` takes defect pairs from eight lanes and returns one result per pair on the result port of the same
lane. Tables are loaded and committed through a register port on its own clock. ``dwe_tile`` is the hardened
tile that the top places eight times. Function, pipeline, clocks and resets are specified in the plan, and
this document gives what is seen at the ports and registers.

Bit 0 is the least significant bit of every field.


Top ports
=========

Timing budgets of the functional ports are in the plan, section Port budgets. Pins on the west edge enter and
leave there, and the east edge carries only results and scan outputs.

=================  =====  ======  ============  ======  ===================================================
port               dir    width   clock         edge    use
=================  =====  ======  ============  ======  ===================================================
``clk``            in     1                     west    core clock
``clk_reg``        in     1                     west    register port clock
``clk_test``       in     1                     west    test clock, divided into the shift phases
``rst_n``          in     1                     west    core reset, asynchronous
``rst_reg_n``      in     1                     west    register port reset, asynchronous
``test_mode``      in     1                     west    static in each mode
``scan_en``        in     1                     west    static in each mode
``scan_in``        in     32      ``scan_clk``  west    chain inputs, chain c on bit c
``scan_out``       out    32      ``scan_clk``  east    chain outputs, chain c on bit c
``scan_clk``       out    1                     west    ``clk_shift0`` forwarded, low in func
``pair_valid``     in     8       ``clk``       west    one bit per lane
``pair_ready``     out    8       ``clk``       west    one bit per lane
``pair_data``      in     384     ``clk``       west    lane i at [48i+47:48i]
``pair_window``    in     1       ``clk``       west    window boundary
``res_valid``      out    8       ``clk``       east    one bit per lane
``res_data``       out    224     ``clk``       east    lane i at [28i+27:28i]
``reg_req``        in     1       ``clk_reg``   west    request
``reg_we``         in     1       ``clk_reg``   west    1 for a write
``reg_addr``       in     16      ``clk_reg``   west    word address
``reg_wdata``      in     32      ``clk_reg``   west    write data
``reg_ack``        out    1       ``clk_reg``   west    one-cycle acknowledge
``reg_rdata``      out    32      ``clk_reg``   west    read data
=================  =====  ======  ============  ======  ===================================================

In shift and capture every clocked port is timed against ``scan_clk`` at the pins, the pair and register ports
as well as ``scan_in`` and ``scan_out``. An input changes between 0.5 ns and 2.5 ns after a rising edge of
``scan_clk``. An output is valid from 2.5 ns after a rising edge of ``scan_clk`` until the next rising edge. The
shift and capture constraints carry exactly these windows, and sign-off closes them at every corner.


Field layouts
=============

Pair, one lane of ``pair_data``:

=========  ========  ==================================================
field      bits      meaning
=========  ========  ==================================================
xa         [5:0]     row of defect a
ya         [11:6]    column of defect a
ta         [17:12]   time of defect a
xb         [23:18]   row of defect b
yb         [29:24]   column of defect b
tb         [35:30]   time of defect b
patch      [38:36]   tile that evaluates the pair
tag        [46:39]   returned unchanged
check      [47]      0 for a Z check (boundary on rows), 1 for an X check
                     (boundary on columns)
=========  ========  ==================================================

Result, one lane of ``res_data``:

=========  ========  ==================================================
field      bits      meaning
=========  ========  ==================================================
weight     [15:0]    path weight, all ones for an invalid pair
class      [19:16]   path class
tag        [27:20]   tag of the pair
=========  ========  ==================================================

Path classes:

===========  ==============================================================
class        meaning
===========  ==============================================================
0            Manhattan candidate M
1            diagonal candidate G
2            via-boundary candidate B
3 to 7       never produced
8 to 15      invalid pair, with bit 0 set for a bad row, bit 1 for a bad
             column and bit 2 for a bad time coordinate
===========  ==============================================================


Pair lanes
==========

A pair is accepted at a rising edge of ``clk`` at which ``pair_valid`` and ``pair_ready`` of its lane are both
high. ``pair_ready`` comes from a flop. It is high whenever the lane's two-entry skid buffer holds fewer than
two pairs, and it is low while the core is in reset. A lane can present a new pair every cycle. ``pair_valid``
may fall and ``pair_data`` may change while ``pair_ready`` is low, and only the pair on the pins at an accepting
edge is taken.

The crossbar takes at most one pair from each lane per cycle, the oldest one. Each tile k has a round-robin
arbiter over the lanes whose oldest pair asks for tile k and may be dispatched. It grants the first such lane at
or after its pointer, in increasing lane order modulo 8, and the pointer then moves to one past the granted
lane. Pointers start at lane 0 after reset.

The result of a pair appears on ``res_valid`` and ``res_data`` of its own lane, high for exactly one cycle. A pair
accepted at edge 0 that does not wait is sampled by the receiver at edge 9, and every cycle it waits in the
skid buffer adds one. Results of one lane leave in the order their pairs were accepted. The result port has no
ready, and the receiver must take every result.


Window boundaries
=================

Every rising edge of ``clk`` at which ``pair_window`` is high is a window boundary, which applies an armed
commit as the plan's section The commit describes. What the ports show is this.

* A pair accepted before the boundary that takes a commit gets a weight from the old tables, and a pair
  accepted at that edge or later from the new ones.
* Without contention, ``pair_ready`` stays high and results keep their latency through the commit.
* While old pairs wait for a busy tile, new pairs wait too, even for an idle tile, for at most 16 cycles.
  Their latency grows by the wait, and ``pair_ready`` falls on lanes whose buffers fill.


Register port
=============

Handshake
---------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four stable until
it samples ``reg_ack`` high. ``reg_ack`` is high for one ``clk_reg`` cycle per request, and in that cycle
``reg_rdata`` carries the read data (0 for a write). ``reg_rdata`` is defined only while ``reg_ack`` is high. In
the cycle after the acknowledge the requester may present the next request, and ``reg_req`` may stay high for
it. The port ignores ``reg_req`` at the edge that ends an acknowledge cycle, so every request is acknowledged
exactly once.

Registers of the register domain (``ID``, ``PARAMS``, ``SCRATCH`` and every unmapped address) acknowledge in
the cycle after the first edge that samples the request. Core registers cross to ``clk`` with a four-phase
handshake, and ``reg_ack`` rises within 10 ``clk_reg`` cycles of the edge that samples the request, or of the
first ``clk_reg`` edge after ``rst_n`` rises when the access meets a core reset. The core performs each access
exactly once on one ``clk`` edge, and a read returns the state before that edge. The next core access starts
only after the core's acknowledge of the last one has been seen low.

Register map
------------

Addresses are word addresses in a 16-bit space.

==========  =============  ============  ======  ==============  ==========================================
address     name           access        domain  reset           contents
==========  =============  ============  ======  ==============  ==========================================
0x0000      ``ID``         read          reg     32'h4457_4501   block identity
0x0001      ``PARAMS``     read          reg                     [7:0] ``DEPTH``, [11:8] tiles (8),
                                                                 [15:12] lanes (8)
0x0002      ``SCRATCH``    read, write   reg     0               32 bits
0x0010      ``TBL_WRITE``  write         core                    one edge weight, fields below
0x0011      ``COMMIT``     write         core                    bit 0 = 1 arms a commit, bit 0 = 0 does
                                                                 nothing
0x0012      ``STATUS``     read, W1C     core    0               fields below
0x0013      ``LOAD``       read          core    0               fields below
0x0014      ``COMMITS``    read          core    0               [15:0] copies made since core reset,
                                                                 each counted at the edge that makes it,
                                                                 wrapping
==========  =============  ============  ======  ==============  ==========================================

Bits not listed read as 0 and are ignored on write. Reads of ``TBL_WRITE`` and ``COMMIT`` return 0, and writes
to read-only registers are ignored, both through the core handshake. Every other address reads as 0, ignores
writes and is acknowledged in the register domain.

``TBL_WRITE``:

=========  ========  =================================================
field      bits      meaning
=========  ========  =================================================
weight     [7:0]     edge weight
index      [13:8]    edge index along the table's axis
table      [17:16]   0 R, 1 C, 2 T, 3 D
tile       [22:20]   target tile
all tiles  [23]      1 writes every tile
=========  ========  =================================================

The selection of a write is the three fields table, tile and all tiles as written, compared field by field, so
software should write the tile field as 0 when all tiles is set.

``STATUS``:

=========  ========  =================================================
field      bits      meaning
=========  ========  =================================================
armed      [0]       a commit is armed and not yet taken
drain      [1]       a drain is open, from the edge that takes a
                     commit to the edge that sets the commit pulse
ORDER      [2]       sticky, a table write was dropped by the load rules,
                     cleared by writing 1
REFUSED    [3]       sticky, a table write was refused during a commit,
                     cleared by writing 1
=========  ========  =================================================

Only table writes set the two flags, and they are core accesses like the clearing write, so a set and a clear
never meet on one edge.

``LOAD``:

==============  ========  ============================================
field           bits      meaning
==============  ========  ============================================
expected index  [5:0]     index that continues the sequence
table           [7:6]     selection of the last accepted write
tile            [10:8]    selection of the last accepted write
all tiles       [11]      selection of the last accepted write
open            [12]      a sequence is open
running sum     [29:16]   prefix sum of the last accepted write
==============  ========  ============================================

When arming a commit closes the sequence, open reads 0 and the other fields keep their values.

Table writes
------------

A ``TBL_WRITE`` is handled in this order.

1. While a commit is armed, while a drain is open, and in the cycle of the commit pulse, the write is refused.
   It sets ``REFUSED`` and changes nothing else.
2. A write with index 0 is accepted and starts a new sequence with its selection. Entry 0 gets its weight.
3. A write whose selection equals the open sequence's and whose index is the expected one, below ``DEPTH``, is
   accepted. Its entry gets the running sum plus its weight. After entry ``DEPTH`` - 1 the sequence stays open
   with expected index ``DEPTH``, so only a write with index 0 is accepted.
4. Any other write is dropped. It sets ``ORDER`` and leaves the sequence as it was.

An accepted write lands in the shadow copy of the selected tile, or of every tile, and has no effect on results
until a commit. Arming a commit and core reset close the sequence.


What is seen where requests meet
================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - requests that meet
     - what is seen
   * - two lanes whose oldest pairs ask for one tile in the same cycle
     - The arbiter grants the first of them at or after its pointer, and the other waits at least one cycle
       with the pair behind it. Each result returns on its own lane with latency 9 plus its wait. The order
       between lanes follows the stated pointer rule exactly, and the order within a lane is kept.
   * - results of one lane from two tiles
     - Never in one cycle, because a lane dispatches at most one pair a cycle and every tile has the same
       latency.
   * - a pair and a boundary on the same edge
     - If the boundary takes the commit, the pair is new and uses the new tables. Otherwise it uses the tables
       in force.
   * - a boundary that takes a commit while old pairs wait for a busy tile
     - New pairs wait until every old pair is dispatched, at most 16 cycles. ``STATUS`` shows drain 1 meanwhile.
       Every result still follows the commit rule.
   * - a boundary while a drain is open
     - No commit is taken, even if a commit was armed again meanwhile. The arm stays and is taken by the first
       boundary after the drain closes. ``COMMITS`` counts one copy for the first commit only.
   * - a ``COMMIT`` write against a boundary
     - The order is free. An arm performed after the boundary's edge waits for the next boundary. An arm
       performed on the edge at which the boundary takes an earlier arm is absorbed by it, as is any arm while
       armed. ``STATUS`` read after the acknowledge shows which, and ``COMMITS`` counts copies, not writes.
   * - a ``COMMIT`` write during an open drain (re-arm)
     - Accepted. ``STATUS`` shows armed 1 until a boundary after the drain takes the commit, and table writes
       stay refused.
   * - a ``TBL_WRITE`` against a ``COMMIT``
     - A write acknowledged before the ``COMMIT`` request is presented is part of the committed tables. A write
       presented after the ``COMMIT`` acknowledge is refused, and sets ``REFUSED``, until the copy is made. A
       write presented after a ``STATUS`` read that shows armed 0 and drain 0 is not refused. For a write
       presented between, while the copy is being made, the order is free and the write is either accepted or
       refused, never both, as ``STATUS`` and ``LOAD`` show.
   * - a ``TBL_WRITE`` against pairs reading the same entry
     - No effect on the pairs, since writes go to the shadow copy only.
   * - interleaved loads, two selections alternating
     - The later sequence to start (index 0) closes the earlier one. Every further write of the earlier
       selection is dropped with ``ORDER`` set, unless it is index 0, which starts that table again and closes
       the other. A write to one tile and a write to all tiles are different selections.
   * - a register access to a core register against ``rst_n``
     - Not performed while the core is in reset, and acknowledged only once the core has performed it after
       the release. ``reg_ack`` falls with the reset, even in an acknowledge cycle. An access that the core had
       performed before the reset and whose acknowledge was not sampled is performed again after the release.
       The reset clears its effect on reset state, and only a table entry it wrote remains. A table write that
       the core has performed always reaches its shadow entry, even when ``rst_n`` falls within its three edges.
       A ``TBL_WRITE`` performed again after the release finds its sequence closed by the reset, so unless its
       index is 0 it is dropped with ``ORDER`` set. An access presented during the reset is performed once after
       the release.
   * - a register access against ``rst_n`` for a register-domain address
     - Acknowledged as usual, since the register domain is not in reset.
   * - a register access against ``rst_reg_n``
     - ``reg_ack`` falls with the reset and the access is never acknowledged, so it must be presented again. A
       core write in flight is performed at most once, and never when ``rst_reg_n`` falls before the core's
       synchronizer has taken its request. Pairs, results and commits are not affected.
   * - an access in the first cycle after a reset ends
     - After ``rst_n``, ``pair_ready`` is high from the cycle after the synchronizer's second edge and a pair
       presented then is accepted. After ``rst_reg_n``, a request presented in the cycle after the
       synchronizer's second edge is sampled at the next edge and acknowledged as usual.
   * - a core reset against an armed commit, an open drain or the commit pulse
     - The reset clears armed, the drain and ``COMMITS``, and the shadow tables keep their contents. A copy
       not yet made is not made; a reset that asserts in the cycle of the commit pulse lets the copy be made or
       not, the order is free, and every table of every tile then agrees. A later commit applies the shadow
       tables as they stand.
   * - both resets together
     - Everything with a reset is cleared and the block behaves as after power-up, with the tables unchanged.
       At power-up ``rst_reg_n`` must fall before ``rst_n`` rises, so that a core request that the register
       side powered up with is never performed. The order of the two releases is free. While one reset lasts after the other has ended, the row of that
       reset alone applies, so a core write in flight when ``rst_n`` is released first can still be performed
       once.


Tile ports
==========

============== ===== ====== ====== =====================================================
port           dir   width  edge   use
============== ===== ====== ====== =====================================================
``clk``        in    1      west   tile clock from its own mux in the top
``rst_n``      in    1      west   synchronous reset, active low, from the top register
``scan_en``    in    1      west   shift enable, also holds the clock gates open
``scan_in``    in    4      west   chain inputs
``in_valid``   in    1      west   a pair is on ``in_pair``
``in_pair``    in    48     west   pair with its lane
``tbl_we``     in    1      west   shadow write
``tbl_sel``    in    2      west   table, 0 R, 1 C, 2 T, 3 D
``tbl_index``  in    6      west   entry
``tbl_data``   in    14     west   prefix sum for the entry
``tbl_commit`` in    1      west   copy shadow to active
``out_valid``  out   1      east   a result is on ``out_result``
``out_result`` out   31     east   result with its lane
``scan_out``   out   4      east   chain outputs
============== ===== ====== ====== =====================================================

Module port order is ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``in_valid``, ``in_pair``, ``tbl_we``,
``tbl_sel``, ``tbl_index``, ``tbl_data``, ``tbl_commit``, ``out_valid``, ``out_result``, ``scan_out``.

``in_pair``:

=============  ========  ==========================================
field          bits      meaning
=============  ========  ==========================================
coordinates    [35:0]    xa, ya, ta, xb, yb, tb as in ``pair_data``
tag            [43:36]   tag
check          [44]      check type
lane           [47:45]   lane that sent the pair
=============  ========  ==========================================

``out_result``:

=============  ========  ==========================================
field          bits      meaning
=============  ========  ==========================================
weight         [15:0]    path weight
class          [19:16]   path class
tag            [27:20]   tag
lane           [30:28]   lane of the pair
=============  ========  ==========================================

A pair on the tile's pins in the cycle that ends with edge n has its result on ``out_valid`` and
``out_result`` in the cycle after edge n + 4. Its reads see the active copy as it stands after edge n.

A table write on the pins in the cycle that ends with edge n is written to the shadow entry at edge n + 1.
When ``tbl_commit`` is high in the cycle that ends with edge m, the active copy of every table takes the shadow
contents as they were before edge m. A shadow write at edge m is therefore not copied. The top never drives the
two that close together.

While ``rst_n`` is low at a rising edge, the tile clears its valid bits at that edge, and the tables keep their
contents. The top drives no pair, write or commit to a tile while its reset is low.

Inputs must arrive by 60% of the clock period and outputs leave by 45%, as the plan's port budgets state. Scan
chain j runs from ``scan_in[j]`` through a lockup latch on the tile clock, transparent while it is low, to the
tile's flops and on to ``scan_out[j]``.
