===========================
Moonstone-DWE integration
===========================

``dwe_top`` is a hardened block with its pair, register and test pins at the middle of its west edge and its
result and scan outputs at the middle of its east edge. It holds eight copies of the hardened ``dwe_tile`` and
takes its supply from the chip's bump array on its own M9 straps. The chip carries four of these blocks. The
plan gives the outline and the reasons behind the figures used here, and the interface specification gives
every port.


Clocks
======

=============  ===========  ===========================================  =============================================
port           frequency    source on the chip                           notes
=============  ===========  ===========================================  =============================================
``clk``        1.125 GHz    the decoder's core clock                     must run while ``rst_n`` is low
``clk_reg``    100 MHz      the clock of the register bus that drives    asynchronous to ``clk``, must run while
                            ``reg_req``                                  ``rst_reg_n`` is low
``clk_test``   800 MHz      the tester's shift clock                     stopped in func, started and stopped only as
                                                                         described below
=============  ===========  ===========================================  =============================================

The block makes its four shift phases from ``clk_test`` and its clock muxes inside, so the chip provides no
other clock and no mux. ``scan_clk`` is an output and goes to the tester as the reference for ``scan_in`` and
``scan_out``.

The pair and result ports are timed to ``clk`` at the block's pins with the input and output delays that the
plan's port budgets give. The driver of ``pair_*`` and ``reg_*`` and the receiver of ``res_*`` and ``pair_ready``
must sit close enough to the block's edge to meet them.


Reset sequencing
================

At power-up we expect this sequence.

1. Hold ``test_mode`` and ``scan_en`` low and keep ``clk_test`` stopped.
2. Hold ``rst_n`` and ``rst_reg_n`` low with ``clk`` and ``clk_reg`` running, for at least the minimum lengths in
   the plan. ``rst_reg_n`` must fall before ``rst_n`` rises, and beyond that the two may overlap in any way.
   The register side's flops can power up holding a core request, which the core would perform once it
   leaves reset. The core no longer sees that request from the moment ``rst_reg_n`` falls.
3. Release both, in either order.
4. Load every table of every tile through ``TBL_WRITE``, one unbroken sequence per table, arm a commit through
   ``COMMIT``, and let the decoder mark a window with ``pair_window``. ``COMMITS`` reads 1 once the tables are in
   force.
5. Start sending pairs.

The tables have no reset, so every result before the first commit is meaningless. The same holds after a scan
test, which leaves the tables with the last pattern's data.

Either reset may be applied alone at any time afterwards. A core reset drops the pairs in flight and keeps the
tables, and a register-port reset drops the access in flight. The plan lists the full outcome of each, and the
software that drives the register port must present an unacknowledged access again after ``rst_reg_n``.


Test-mode sequencing
====================

``test_mode`` and ``scan_en`` change only while ``clk_test`` is stopped. While ``test_mode`` is low the shift
divider is held at its start state, and neither reset affects it.

1. Stop ``clk_test`` low, and hold ``clk`` and ``clk_reg`` low so that the clock muxes switch without a short
   pulse.
2. Raise ``test_mode``. The synchronizers are now bypassed, so ``rst_n`` and ``rst_reg_n`` act directly. Hold both
   high unless a pattern tests the reset logic. Phases 2 and 3 are high in the divider's start state, so the
   registers of tiles 2, 3, 6 and 7 take one rising edge as their muxes switch (the capture simulation counts
   it). It comes before the first load, so no pattern depends on it.
3. Raise ``scan_en``, wait at least 1.25 ns, one ``clk_test`` period, and shift the first load. Every change of
   ``scan_en`` takes this wait before the next ``clk_test`` pulse. ``make check-scan-en-settle`` holds the
   latest arrival of ``scan_en`` from its pin at every scan flop and clock gate of both levels to that wait at
   SS, on the routed block.
4. Lower ``scan_en`` and apply the capture group.
5. Raise ``scan_en`` and shift out the response while shifting in the next load, then repeat from step 4.
6. To leave, stop ``clk_test``, lower ``scan_en`` and then ``test_mode``, start ``clk`` and ``clk_reg``, and go
   through the power-up sequence above from step 2.

Every group of ``clk_test`` pulses, whether it shifts or captures, starts with the divider in its start state,
so that its first pulse raises ``clk_shift0``, and is a whole multiple of four pulses. A capture group is
therefore four pulses, in which the top and the tiles on ``clk_shift0`` capture first and the tiles on
``clk_shift1`` to ``clk_shift3`` follow, 1.25 ns apart. Each group of four pulses shifts every chain by one
position, so a load of N positions takes 4N pulses, and shorter chains are padded at their start. The chain
order gives each chain's flops and includes the scan-only flop at the end of each west segment. On the 24
chains through tiles on ``clk_shift1`` to ``clk_shift3``, that flop and the tile's first flop hold the same bit
after every shift, so those chains have one position fewer at the pins than they have flops (for example
1,286 positions for 1,287 flops). The chains through tiles 0 and 4 have one position per flop.

Change ``rst_n`` and ``rst_reg_n`` in test mode only while ``clk_test`` is stopped, and hold them over a whole
group.

scan_clk
--------

``scan_clk`` is ``clk_shift0`` brought to the pin. It is low in func and while ``clk_test`` is stopped at the end
of a group, has a period of four ``clk_test`` cycles, rises on the first, fifth and every fourth further pulse
of a group, and is high for two ``clk_test`` cycles. The tester drives ``scan_in`` and strobes ``scan_out`` within
the windows that the interface specification gives against its rising edge.


Power and bumps
===============

The block's supply is on its M9 straps, which run north-south. The bumps of the chip's array, at 50 um pitch with
VDD and VSS alternating in a checkerboard, land on them, and each bump is one source point on its own rail's
strap. The block places the bumps of each rail on its straps from the array origin that the chip team gives, and
the IR maps of both peaks are computed for that origin. A change of origin or pitch needs the maps to be run
again.

The block's static drop stays within the specification's 3% per rail at 1.25 times either peak, counted from the
bumps. Drop in the package and bumps is outside that figure and belongs to the chip's budget. Nothing of the chip
may be routed over the block below the bump layer.


Placing the tile
================

The top places ``dwe_tile`` eight times from one set of views, and nothing in a tile depends on its position.

* All eight copies are in R0, one above the other, at a pitch that keeps rows and M4 tracks aligned at every
  copy, so the same pin positions and abstract serve each one.
* A tile has no identity of its own. The patch-to-tile mapping, the shift phase and the table-write selection
  all live in the top.
* Every copy has its own clock mux and the same latency, and its four chains are joined to the top's segments in
  the top.
* The top's M7 straps cross every tile at the same positions and land on the tile's M6 supply straps.

The chip team places only ``dwe_top`` and never places or edits a tile.


Hand-off views
==============

``make handoff`` builds both levels where they are not current and writes the views into ``build/handoff``, one
folder a level and one for the IR maps.

====================================  ===============================  ===============================
view                                  ``dwe_tile``                     ``dwe_top``
====================================  ===============================  ===============================
layout                                ``6_final.gds``                  ``6_final.gds``
LEF abstract                          ``dwe_tile.lef``                 ``dwe_top.lef``
Verilog netlist                       ``6_final.v``                    ``6_final.v``
SPEF                                  ``6_final.spef``                 ``6_final.spef``
Liberty, each corner                  ``dwe_tile_MODE_CORNER.lib``     ``dwe_top_func_CORNER.lib``
SDC, each mode                        ``dwe_tile_MODE.sdc``            ``dwe_top_MODE.sdc``
clock latency by pin transition       ``dwe_tile_clock_CORNER.txt``
scan chain order and lengths          ``scan_chains.txt``              ``scan_chains.txt``
flops kept off the chains                                              ``unchained_flops.txt``
IR maps, functional and shift peak                                     ``ir_maps/``
====================================  ===============================  ===============================

MODE is ``func``, ``shift`` or ``capture`` and CORNER is ``slow``, ``typical`` or ``fast``. The top has no
Liberty model of shift or capture. In those modes its registers are clocked by the shift phases, which are
generated inside the block, and OpenSTA's model writer gives no check or clock-to-output arc of a register whose
clock enters at no port, so such a model would hold combinational arcs alone. The chip team times the top's test
modes by ``dwe_top_shift.sdc`` and ``dwe_top_capture.sdc``, whose windows against ``scan_clk`` sign-off closes.

* The SDC files are the mode's constraints as read on the final database with the tree built, written out by
  OpenSTA. The port delays that the constraints count from the mean clock arrival keep their reference pin, a
  register clock pin of the level's netlist, and cells are named without their library, so that a session
  with the netlist and any corner's Liberty reads them.
* Each Liberty model is written in a session with its corner alone, from the mode's SDC without
  ``set_driving_cell`` and with no source latency. In the shift models the scan flops' SE pins, and at the top
  the tiles' ``scan_en`` pins, are held at 1 in place of the port, since OpenSTA passes no clock edge through a
  clock gate whose SE is held at 1. ``scan_clk``, a clock on an output port, clocks no register and is left out
  of the top's models.
* The tile's models limit the slew at every input pin to 320 ps less the largest slew that the tile's own wire
  adds behind a pin (305, 304 and 303 ps at SS, TT and FF), so that the top's design repair and sign-off read
  the tile's pins against the kit's 320 ps.
* The clock latency files give, for each corner, the earliest and latest early, late and mid arrival over the
  tile's register clock pins by the transition at its clock pin, since the Liberty models take the clock tree
  path with no transition at the pin (at SS the tile's registers are clocked 14 to 16 ps later with the 90 ps
  that the top's muxes give the pin).
* The flops kept off the chains are the top's flops with an asynchronous reset, the reset synchronizers and
  the shift divider, with each one's master and clock net.
* The top's own flow and sign-off time the tile by its flow views (``dwe_tile_slow.lib``, ``_typical`` and
  ``_fast``), written from the flow's constraints with ``scan_en`` free, so that one model serves every mode.
  They are not part of the hand-off.

The last step of ``make handoff`` checks that every file is there and not empty, that a plain OpenSTA session
reads every Liberty model, and that one reads each SDC on its level's netlist without an error or a warning.
