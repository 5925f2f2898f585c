=====================
Moonstone-DWE plan
=====================

Moonstone-DWE returns, for each pair of surface-code defects, a path weight between them on the space-time
decoding lattice, the least of a Manhattan, a diagonal and a via-boundary candidate. The lattice is a product of
one-dimensional chains, so a path weight is a sum of per-axis offsets that we read from prefix-sum tables. One
engine serves eight matcher lanes with eight tiles, one per logical patch, and the ASIC carries four engines. We
build it in ASAP7 at 1.125 GHz and sign it off at two levels, ``dwe_tile``, hardened once and placed eight times,
and ``dwe_top``, which holds the tiles, the crossbar, the return path, the table update pipeline and the register
port.

This document is the specification. Ports, field layouts and registers are in the interface specification,
and the reference model in ``model/`` follows both.


Function
========

A pair carries two defects, a and b, each with row, column and time coordinates (x, y, t) of 6 bits, a patch
number, an 8-bit tag and a check type. Each tile keeps four tables of ``DEPTH`` entries of 14 bits.

==========  ==============  ==========
table       axis            index
==========  ==============  ==========
R           rows            x
C           columns         y
T           time            t
D           diagonal        t
==========  ==============  ==========

Entry i holds the sum of the edge weights 0 to i along its axis, where edge 0 is the edge to the near boundary.
``DEPTH`` is set in ``dwe_pkg``. It was planned at 32 and is 40, the value in the allowed range of 24 to 40 that
comes nearest the planned instance count (see Measured sizes below). Every unit works for any value in that
range.

A coordinate v is valid when v is at most ``DEPTH`` - 2. Entry ``DEPTH`` - 1 is only read as the far end of
its table. For a valid pair we read every table twice, at the two defects, and form:

* the offsets oR = \|R[xa] - R[xb]\|, and oC, oT and oD in the same way (14 bits each)
* the boundary distance of each defect, bd(v) = min(P[v], P[DEPTH-1] - P[v]), on R with v = x for a Z check
  (check 0) and on C with v = y for an X check (check 1)
* the Manhattan candidate M = oR + oC + oT
* the diagonal candidate G = oD + oC, which counts only when xb - xa equals tb - ta as signed differences and
  xb differs from xa
* the via-boundary candidate B = bd(a) + bd(b)

The weight is the least candidate that counts, and ties go to M, then G, then B. A path that mixes diagonal and
row or time steps is not a candidate, so for such a pair the weight can exceed the cheapest path's. Three 14-bit
terms sum to at most 49,149, so every candidate fits the 16-bit weight without saturation. The far-end difference
is taken modulo 2^14, which matters only for tables that bad loads left out of order, and the model does the same.

A pair with any coordinate at or above ``DEPTH`` - 1 is invalid. Its weight is all ones and its class names the
axes that failed. The patch number selects the tile (patch k goes to tile k), and every patch value is legal.


Pipeline and latency
====================

A pair is accepted at edge 0 and leaves on ``res_valid`` after edge 8. Every tile has the same latency.

=====  =====  ===========================  ======================================================================
edge   stage  place                        work
=====  =====  ===========================  ======================================================================
0      P1     top, middle of west spine    lane port with two-entry skid buffer, registered ``pair_ready``, old
                                           bits, patch decoded to a one-hot tile request
1      P2     top, middle of west spine    per-tile round-robin arbiter over the eight lanes, 8:1 mux, crossbar
                                           output register and commit pulse register
2      T0     tile, west edge              second crossbar hop, tile input register, read addresses, diagonal
                                           test, coordinate checks
3      T1     tile                         eight table reads, registered with P[DEPTH-1] of R and C
4      T2     tile                         four offsets and two boundary distances
5      T3     tile                         candidates M, G and B
6      T4     tile, east edge              min-tree, class, tile output register
7      R1     top, middle of east spine    return hop, return register
8      R2     top, middle of east spine    steering by lane, result port register
=====  =====  ===========================  ======================================================================

The receiver samples the result at edge 9, so a pair that does not wait has a latency of 9 cycles, port
registers included, against the specification's bound of 12. A pair that waits w cycles in its skid buffer has
a latency of 9 + w.

The three spare cycles are kept for hop registers, if routed timing needs them, and for nothing else. A hop
register always goes on the pair, table-write, commit and return paths of all eight tiles together, because the
return path and the commit both rely on equal tile latency. With both hops registered the latency is 11.

The lane number (3 bits) travels through the tile with the pair, so the return path keeps no tracking state.
Each lane sends at most one pair a cycle and every tile has the same latency, so two results never meet at one
result port, and each lane's results leave in the order its pairs were accepted.


Throughput and contention
=========================

With the lanes presenting a permutation of patches every cycle, each tile takes one pair a cycle, which is 8
pairs a cycle or 9.0 billion a second at 1.125 GHz. The bench run ``test=workload`` measures this as
``pairs_per_cycle``.

With random patches, two lane heads can ask for the same tile in one cycle. The arbiter grants one and the
other waits, and the lane behind it stalls, so throughput falls. For independent uniform patches the usual
head-of-line limit of an eight-port input-queued switch is about 62% of the permutation rate, near 5 pairs a
cycle. That figure is an estimate from queueing theory. The run ``test=contention`` measures ours, and the
results stay correct at any load.


Units
=====

Top units, one module per file:

* ``dwe_top``, the level itself
* ``dwe_lane_port``, the skid buffer, ready, old bits and registered request of one lane
* ``dwe_crossbar``, the arbiters, muxes, drain and commit pulse
* ``dwe_return``, the return registers and steering
* ``dwe_update``, the accumulator, load sequence, write bus, commit arm and core registers
* ``dwe_regs``, the register port and its crossing to the core
* ``dwe_test_clocks``, the shift phase divider and the clock muxes
* ``dwe_reset_sync``, one reset synchronizer

Tile units are ``dwe_tile``, ``dwe_table`` (active and shadow copy, two read ports), ``dwe_offsets``,
``dwe_candidates`` and ``dwe_min_tree``. Kit cells sit behind the wrappers ``dwe_clock_gate`` (ICGx1, with SE on
``scan_en``), ``dwe_clock_mux``, ``dwe_lockup`` (DLLx1) and ``dwe_sync`` (two flops).


Table updates
=============

Edge weights are 8 bits and enter through the register ``TBL_WRITE``. The update pipeline keeps one running
accumulator and turns the weights of one table into prefix sums, so entry n gets the previous entry plus the
new weight, and entry 0 gets the weight alone. At most 40 entries of 255 sum to 10,200, so an entry never
overflows 14 bits. Every write lands in the shadow copy of one tile or of all tiles, and the pairs keep reading
the active copy.

Load rules
----------

A load is one unbroken sequence for one table and one tile selection. The update unit stores the selection
(table, tile and all-tiles bit) and the index it expects next.

* A write with index 0 starts a new sequence with its own selection, closing any open one.
* A write continues the open sequence when its selection is the same and its index is the expected one.
* Any other write is dropped and sets the sticky ``ORDER`` flag, and a dropped write leaves the sequence as it
  was. An index at or above ``DEPTH`` is dropped the same way.
* After entry ``DEPTH`` - 1 the sequence stays open with expected index ``DEPTH``, so only a write with index 0
  is accepted.
* Core reset and the arming of a commit close the sequence.

Interleaving two loads therefore never mixes their sums. The second one to start closes the first, and every
later write of the first is dropped and flagged.

The commit
----------

A write of 1 to bit 0 of ``COMMIT`` arms a commit, which is applied at the next window boundary. The decoder
marks a boundary by driving ``pair_window`` high, and every edge at which it is sampled high is a boundary.

The commit rule is this. A pair accepted before the edge that takes the commit is evaluated with the old
tables, and a pair accepted at that edge or later with the new ones.

* A boundary takes the commit when the commit is armed and no drain is open. It then clears the arm, and
  every pair held in a skid buffer after that edge is old; pairs accepted at that edge or later are new.
* Each skid entry keeps an old bit, and each lane registers the tile its head asks for, cleared while an old
  pair waits and its head is new. Until no old pair waits in any skid buffer, the crossbar dispatches only old
  pairs. At most 16 old pairs can wait, so a drain lasts at most 16 cycles.
* Whether an old pair still waits after an edge is registered too, and found without the grants: a held second
  entry never leaves at the edge, and an eligible head stays exactly when its tile has another eligible head.
  The arbiters therefore start from flops alone, with one-hot pointers.
* The drain is open from the edge that takes the commit until the edge after the last old pair leaves its skid
  buffer. That edge sets the commit pulse for one cycle and may already dispatch the first new pairs.
* The pulse drives ``tbl_commit`` on all eight tiles in the same cycle as those first new pairs reach the tile
  pins. The tile uses the pin without a register as the enable of the active copy's clock gates, so the active
  copy takes the shadow copy at the edge that ends the pulse cycle.

That edge also registers the reads of the last old pair, which still see the old values, and the first new
pair reads one cycle later. Without contention nothing waits. If the boundary is edge B, the old pairs leave at
B, the pulse is set at B + 1 with the first new pairs, the copy is made at B + 2, and the tiles take a pair
every cycle throughout.

A boundary while a drain is open takes no commit, even when a commit has been armed again meanwhile, and the
arm waits for a later boundary. A boundary with nothing armed does nothing. Arming while armed changes nothing.

Table writes are refused while a commit is armed, while a drain is open, and in the cycle of the commit pulse.
A refused write is dropped and sets the sticky ``REFUSED`` flag. The writes that a commit applies are therefore
exactly those accepted before it was armed.

A write reaches the shadow copy three core edges after the core performs it (the write bus register, the tile
input register and the entry). Two core accesses are at least several ``clk_reg`` cycles apart, so a write
acknowledged before the ``COMMIT`` access starts is always in the shadow copy when the copy is made.


Clocks and modes
================

==============  ===============================  ============================  ====================================
clock           period                           source                        reaches
==============  ===============================  ============================  ====================================
``clk``         888.9 ps                         port                          every core flop of the top and the
                                                                               tiles, through the clock muxes
``clk_reg``     10 ns, asynchronous to ``clk``   port                          the register block
``clk_test``    1.25 ns                          port                          the shift phase divider only
``clk_shiftN``  5 ns, rising at N x 1.25 ns      divider, on a kit buffer or   tiles N and N + 4, and for
                                                 inverter after each flop      ``clk_shift0`` also the top's core
                                                                               flops and the register block
==============  ===============================  ============================  ====================================

The divider is a two-flop Johnson counter on ``clk_test``. ``clk_shift0`` and ``clk_shift1`` are buffered
copies of its two flops, and ``clk_shift2`` and ``clk_shift3`` their inverses. The divider is held at 00 while
``test_mode`` is low, so the first ``clk_test`` rising edge in test mode raises ``clk_shift0``, and four edges
bring it back to 00. Neither reset reaches the divider.

Each tile's clock comes from its own ``dwe_clock_mux``, placed in the west spine beside the tile's clock pin,
which selects ``clk_shift[k mod 4]`` when ``test_mode`` is high and ``clk`` otherwise. One more mux feeds the
top's core flops (``clk`` or ``clk_shift0``) and one the register block (``clk_reg`` or ``clk_shift0``).

=========  =============  ===========  ==========================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ==========================================
func       0              0            ``clk``, ``clk_reg``
shift      1              1            ``clk_test``, ``clk_shift0`` to ``clk_shift3``
capture    1              0            ``clk_test``, ``clk_shift0`` to ``clk_shift3``
=========  =============  ===========  ==========================================

The muxes select on ``test_mode`` alone, which changes only while ``clk_test`` is stopped. A mux on
``scan_en`` would put an extra edge on every flop whose phase is high at the switch, since the divider always
leaves two phases high. Shift and capture therefore both run on the phase clocks, ``scan_en`` also changes only
while ``clk_test`` is stopped, and capture runs at the shift rate.

``clk_shift0`` is forwarded on ``scan_clk``, which is low in func, and the scan ports are timed against it.

In shift and capture, a path between two phases has at least 1.25 ns for setup and for hold. A path from
``clk_shift0`` into tile k (k of 1 to 3) is launched at 0 and captured at k x 1.25 ns, and the capture edge
before it lies 5 - k x 1.25 ns before the launch. Paths back from tile k to ``clk_shift0`` are the mirror
image.

In func, ``clk`` and ``clk_reg`` are asynchronous and meet only in the register crossing. Its request and
acknowledge pass through ``dwe_sync``, and its address, data and read data sit in flops that stay unchanged for
the whole handshake, so they are stable for at least two cycles of the receiving clock before use.


Resets
======

``rst_n`` resets the core and ``rst_reg_n`` the register port. Both are asynchronous and active low. Each goes
through a ``dwe_reset_sync`` in the top (two flops, asynchronous assertion, release on the second edge of its
own clock), which is bypassed in test mode so that the tester drives the reset directly. The tiles take their
reset from one top register fed by the synchronized core reset, so all eight leave reset in the same cycle.

Tables and datapath registers have no reset. Valid bits, old bits, arm, drain, arbiter pointers, accumulator and
sequence state, flags and handshakes are reset synchronously, since no ASAP7 scan flop has a reset pin. No port
accepts a transfer while the logic behind it is in reset. ``pair_ready`` and ``reg_ack`` are each the AND of
their flop and their domain's synchronized reset, so they fall as the reset arrives.

Minimum lengths
---------------

=============  ======================================  ==========================================================
reset          minimum low time                        reason
=============  ======================================  ==========================================================
``rst_n``      4 cycles of ``clk``                     The synchronized reset clears the top at its first edge,
                                                       and the tile reset register passes it to the tiles for
                                                       the second. Two more cycles cover a reset that starts
                                                       just after an edge.
``rst_reg_n``  3 cycles of ``clk_reg``                 The core sees the request fall as the reset asserts,
                                                       and the first edge clears the request flop. The core
                                                       lowers its acknowledge within about 3 core cycles, well
                                                       inside the next two ``clk_reg`` cycles, so the
                                                       acknowledge synchronizer's reset value is true at
                                                       release.
=============  ======================================  ==========================================================

The clock of a domain must run while its reset is low. In test mode the synchronizers are bypassed and the
core runs on the phase clocks, so a reset that clears the whole block needs 4 cycles of ``clk_shift0`` (16
``clk_test`` pulses). A capture pattern may hold ``rst_n`` low over a single group to test the reset paths. After ``rst_n`` rises, the synchronizer releases the
core at its second edge, ``pair_ready`` rises after that edge, and the first pair can be accepted at the third.
The tiles leave reset one edge later, before that pair reaches them.

A reset of ``rst_n`` alone
--------------------------

* Every pair in flight is lost without a result. ``pair_ready`` is low from the fall of ``rst_n`` until the
  release. A result already on the result ports when the reset falls is still sampled at the next edge, and no
  other result appears until pairs accepted after the reset come through.
* Arm, old bits, drain, flags, load sequence and commit count are cleared. The tables and their shadow copies keep
  their contents.
* The register port keeps working for its own registers. An access to a core register is not performed while
  the core is in reset, and the register side holds its request.
* An access presented during the reset is performed once after the release and then acknowledged.
* The register side finishes a core access only while the core is out of reset as ``clk_reg`` sees it, and
  ``reg_ack`` falls with the reset, even in an acknowledge cycle. An access that the core had performed before
  the reset and whose acknowledge was not sampled is therefore performed again after the release and then
  acknowledged. The reset cleared the first execution's effect on reset state, so only a table entry written
  by it remains.

A reset of ``rst_reg_n`` alone
------------------------------

* ``reg_ack`` is low from the fall of ``rst_reg_n``, ``SCRATCH`` returns to 0, and the register side's
  handshake state is cleared.
* An access in flight gets no acknowledge and must be presented again after the release.
* A core access in flight is performed at most once. The request that the core's synchronizer takes is the AND
  of the request flop and the register side's synchronized reset, so it falls with ``rst_reg_n``. Whether the
  access is performed depends on whether its request had reached the core's synchronizer before then.
* The core keeps running, and pairs, results and commits are not affected. The core lowers its acknowledge once
  it sees the request fall, and the next core access waits until that acknowledge is seen low.

Both resets together
--------------------

Everything with a reset is cleared, and after both releases the block behaves as after power-up except that
the tables keep their contents. The order of the two releases is free. While one reset lasts after the other
has ended, the rule of that reset alone applies, so a core write in flight when ``rst_n`` is released first can
still be performed once.

At power-up the register side's flops may hold a core request that no requester presented, and the core would
perform it after its release. ``rst_reg_n`` must therefore fall before ``rst_n`` rises. The request is hidden
from the core from that fall, and the first ``clk_reg`` edge in reset clears it. A power-up in which
``rst_reg_n`` falls only after the core has left reset cannot be told apart from a core reset alone with an
access in flight, and is outside the sequence of the integration notes.


Scan
====

Scan flops are SDFHx1 (inverting). The project's scan script swaps them in after floorplan and stitches the
chains by location after global placement. Each tile has four chains running west to east, and the top joins
them into 32 chains. Chain c = 4k + j runs:

1. ``scan_in[c]`` at the west edge of the top
2. a west segment of top flops on ``clk_shift0``, ending in a scan-only SDFHx1 on ``clk_shift0`` beside tile
   k's scan pins
3. a lockup latch on the tile's clock, transparent while that clock is low, inside the tile
4. tile k's chain j
5. a lockup latch on ``clk_shift0``, transparent while it is low, at the start of the east segment
6. an east segment of top flops on ``clk_shift0``
7. ``scan_out[c]`` at the east edge

The latches sit on the capturing side's clock, so data passes at least 1.25 ns after the launching edge and
1.25 ns before the next capturing edge whatever the phase offset. A latch on the launching clock would race at
tiles 2 and 6, whose phase is half a period from ``clk_shift0``.

Every shift and every capture group of ``clk_test`` pulses starts from the divider at 00, so that its first edge
is a ``clk_shift0`` edge, and is a multiple of four pulses long. The scan-only flop makes every tile chain start
behind a ``clk_shift0`` flop whatever the placement gives, and the chain order records it, so the tester's bit
count per chain includes it.

The divider flops and the four reset synchronizer flops stay off the chains, and the chain order lists them.


Floorplan
=========

Tile
----

The tile is a 2:1 rectangle, long side east-west, at 60% utilization, routed on M1 to M6. Data flows west to
east. The input register and read addresses lie along the west edge, the tables and their read muxes across
the middle two thirds, then the offset and candidate adders, and the min-tree and output register against the
east edge.

Pins are on M4. The clock pin is at the middle of the west edge with the pair and table inputs beside it and
the scan inputs further out. Results and scan outputs are at the middle of the east edge. The tile pitch in
the top (see Top outline below) keeps M4 tracks aligned at all eight positions, which M6 tracks would not, so
one abstract serves every copy.

The clock tree starts at the clock pin and reaches the per-entry clock gates of the shadow copies, the clock
gates of the active copies (enabled by ``tbl_commit``), and the pipeline flops, all balanced to one latency,
which the tile's timing model carries to the top.

Top
---

The top stacks tile 0 (north) to tile 7 (south), all in R0, in one column between a west spine of 25 um and an
east spine of 15 um. The pair, register and test pins and the crossbar sit at the middle of the west spine, and
the result pins and the return steering at the middle of the east spine, so each hop spans at most half the
stack. Each tile's clock mux and reset fan-out sit beside its west edge.

Spines stay at least 15 um wide, since rows shorter than 14 um beside a macro get no taps. The top routes
signals up to M7. Over a tile only M7 is free to it and M7 runs north-south, so everything that crosses between
the spines (the core clock for the east spine, resets and test controls) goes through the channels between
tiles.

The top's clock trees start at the ``clk`` and ``clk_test`` pins at the middle of the west spine. The ``clk``
tree reaches the ten clock muxes, and behind the top's core mux it reaches the top's flops in both spines,
balanced against the tiles' own latency so that arrival differs by at most 100 ps across the block. The core
mux drives one clock buffer beside it, from which the top's own tree starts, so that the mux's load does not
depend on where placement leaves the tree. The tree stage counts each tile's latency at the transition that its
mux gives the tile's clock pin, from a table by pin transition that the tile's views stage writes, since the
Liberty models' clock tree path is taken with no transition at the pin. Every net from a clock's source to a
mux input is routed at twice the kit's spacing, so that the trunks' delay depends little on their neighbours,
and the tree stage balances the mux inputs with those trunks at the wire figures that they are extracted at,
not at those of a wire at the least spacing; ``make check-trunk-estimate`` compares the two at every mux.
Each phase
buffer drives its own tree to the muxes of its two tiles, and ``clk_shift0`` also to the core and register
muxes, each phase held to the same 100 ps spread.


Power grid
==========

Both levels have M1 rails, M2 over the rails, M5 straps and M6 straps, and the tile's supply pins are its M6
straps. The top adds M7 straps, which land on the tiles' M6 straps and on the spines' M6 straps, then M8 and
M9. The supply comes from one bump array at 50 um pitch, VDD and VSS alternating in a checkerboard. Each bump
is a source point on an M9 strap of its own rail. The strap pitches are set in the grid scripts and checked
against the IR maps of both peaks.

The functional peak is every tile taking a random pair each cycle during a table commit, with the activity of
the ``test=workload`` run. The shift peak is every chain loading random data with every clock gate held open.


Sizes and margins
=================

These figures are derived from the architecture. The ones that rest on cell counts were the plan before the
first synthesis; the measured figures that replace them come first, with the runs that gave them.

Measured sizes
--------------

* The first synthesis at ``DEPTH`` 32 gave 10,185 cells per tile (r01), against the 27,000 planned, because the
  tables and their read multiplexers are a larger share of the tile than the plan assumed. At 24 and 40 it gave
  8,402 and 11,424, so no ``DEPTH`` in range comes within 10% of the plan, and we set ``DEPTH`` to 40, the
  nearest. Nothing was padded or cut.
* At ``DEPTH`` 40 the flow synthesizes the tile to 17,985 cells with 4,889 flops. The tile is 101.52 x 50.76 um
  (core 99.36 x 48.60 um) at 59.9% after placement, with 17,406 cells and 633 taps (r02), and has 21,528 cells
  at 69.1% after routing (r03). The corrected planned size of a tile is 21,500 instances.
* The top's own logic is 9,964 standard cells and 7,171 taps and endcaps after placement (r04), against
  17,000 planned. The block then holds about 190,000 instances instead of 233,000.
* The tiles stand 60.48 um apart, 50.76 um of tile and a 9.72 um channel, so that every tile sits on the row,
  M4 and M6 grids together. With channels of about 4 um the tiles' clock pins lay off the top's M4 tracks and
  had no access point. The die was 143.69 x 474.12 um, with a west spine of 26.08 um and an east spine of
  16.09 um (r04). Row 0 then lay on the die edge without its ground rail, so the core now stops 8.64 um, one
  step of that grid, short of the north and south edges, and the die is 143.69 x 491.40 um (r07).
* The tile chains hold 1,222 or 1,223 flops, and the 32 block chains 1,287 or 1,288 (r04).
* Sized at 60% of its synthesized cells, the tile was 69.3% full after routing (r08): taps, the clock tree and
  hold repair add about 9 points. It is therefore sized at 56%: 104.76 x 52.38 um (core 102.60 x 50.22 um),
  55.7% after placement and 64.6% with 21,659 instances after routing and its ECO (r16). At 52.38 um it still
  fits the tile pitch of 60.48 um, so the channels are 8.10 um and the die is 146.93 x 493.02 um (r16, r17).

The subsections below keep the planned derivation.

Tile outline
------------

* Flops per tile. The tables hold 4 x 2 x ``DEPTH`` x 14 flops, 3,584 at ``DEPTH`` 32, and the pipeline and
  write port add about 420, so we plan 4,000 scan flops.
* Cell area. The 4,000 SDFHx1 at 0.3645 um2 take 1,458 um2, and the other 23,000 of the 27,000 planned cells
  at about 0.08 um2 take 1,840 um2, which gives 3,298 um2.
* Outline. At 60%, 3,298 um2 needs 5,497 um2, a 2:1 rectangle of 104.8 x 52.4 um. On the site grid we plan
  1,940 sites of 0.054 um by 194 rows of 0.27 um, 104.76 x 52.38 um, at 60.1%.
* Tables. The table flops take 1,306 um2 and their read muxes about 3,500 cells more, about 1,600 um2 in all,
  which needs the middle two thirds of the tile (about 70 um) at 60%.

Top outline
-----------

* Tile pitch. We place the tiles 56.16 um apart (26 x 2.16 um), so every tile origin is a whole number of
  rows (0.27 um) and of M4 tracks (0.048 um) from the first. The channels are then 3.78 um (14 rows), under the
  specification's 12 um.
* Outline. The stack is 8 x 52.38 + 7 x 3.78 = 445.5 um tall, and 25 + 104.76 + 15 = 144.8 um wide.
* Spine area. The top's own 17,000 planned cells, 2,500 of them scan flops, take about 2,070 um2, about 12% of
  the two spines. The spines are set by wiring and taps, not by area.

Hop lengths and wiring
----------------------

* The outer tiles' pins lie 3.5 x 56.16 = 196.6 um north and south of the stack's middle. With the crossing of
  the spine, the second crossbar hop is about 210 um, and about 230 um for the outermost bits of a pin group.
  The return hop is about 205 um.
* North of the crossbar the west spine carries four tiles' pair buses (49 bits), write enables and scan inputs
  and the shared write bus, reset and test controls, about 250 wires. The 25 um spine has about 520 M5 and
  390 M7 tracks.
* The east spine carries four tiles' results and scan outputs, about 150 wires, on about 310 M5 and 230 M7
  tracks.

Pins
----

* The top has 524 pins on its west edge and 264 on its east edge. In the middle half of the west edge (about
  220 um) that is one pin per 0.42 um, or one per 0.84 um on each of M4 and M6, which is 17 M4 tracks or 13
  M6 tracks.
* The tile has 80 pins on its west edge and 36 on its east edge. In the middle two thirds of the west edge
  (about 35 um) that is one M4 pin per 0.44 um, or 9 M4 tracks.

Port budgets
------------

The setup uncertainty of 25 ps is taken off every internal figure.

=========================================  ====================  ==================================================
path                                       outside               inside
=========================================  ====================  ==================================================
``pair_valid``, ``pair_data``,             355 ps input delay    508.9 ps from the pin to the lane port register
``pair_window``
``pair_ready``, ``res_valid``,             400 ps output delay   463.9 ps from the clock pin through the clock tree
``res_data``                                                     and the register to the output pin
register port, each way                    4.0 ns                5.975 ns of the 10 ns ``clk_reg`` period
tile inputs, including ``tbl_commit``      arrive by 60% of the  330.6 ps from the tile pin to its register or to
                                           period (533.3 ps)     the active copy's clock-gate enables
tile outputs                               leave by 45% of the   463.9 ps for the return hop to the return register
                                           period (400 ps)
=========================================  ====================  ==================================================

``tbl_commit`` is the one tile input with logic after it before a register, since it fans out to the active
copy's clock-gate enables. The crossbar stage P2 (arbiter, eligibility, 8:1 mux) is the tightest stage of the
top, at about 850 ps in RVT at SS by hand count, which is why the patch is decoded in P1 and why the arbiter
may need LVT cells.

IR drop
-------

Static IR drop scales with power, so the specification's 3% per rail at 1.25 times either peak is 2.4% at the
peak's own power. The tile and top drops add, and we share them out as follows.

=========  ==============  ==============
level      share           at 0.63 V
=========  ==============  ==============
tile       0.8%            5.0 mV
top        1.6%            10.1 mV
sum        2.4%            15.1 mV
=========  ==============  ==============

In a checkerboard at 50 um pitch, each rail's nearest bumps are 70.7 um apart, and every point of the block lies
within 50 um of a bump of each rail. The block's 64,500 um2 holds about 26 bumps, about 13 per rail, so each
tile has about one bump of each rail above it. The top grid is sized for that density, not for a full array
per rail.

Scan chains
-----------

* Each tile chain holds a quarter of the tile's flops, about 1,000 at ``DEPTH`` 32.
* The top's 2,500 planned flops give each chain about 80 in its west and east segments, so the chains are near
  1,080 flops and one load takes about 5.4 us at 200 MHz.
* At ``DEPTH`` 40 a tile holds about 4,900 flops and the chains are near 1,300, still under the
  specification's 1,700.

Latency and throughput
----------------------

* Latency is 9 of the 12 cycles allowed, and 11 with both hop registers.
* Throughput is 8 pairs a cycle at 1.125 GHz, 9.0 billion a second, for permutation traffic.
* The instance plan is 8 x 27,000 + 17,000 = 233,000.
