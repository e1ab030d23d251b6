.. ==========================================================================
.. integration.rst : notes for placing and connecting the sequencer
.. ==========================================================================

=========================================
Sialkota-SEQ sequencer: integration notes
=========================================

1. Hardened tile
================

The tile ``seq_tile`` is hardened once, as a rectangle of 95.688 x 77.220 um,
and placed eight times in the top. Tiles 0 to 3 form the north row in R0
and tiles 4 to 7 the south row in MX, so that the south edge of each tile
faces the SRAM spine between the rows. The mirrored copies are placed on the
same row and track grid as the others, with columns on a 0.432 um grid, on
which sites and the M3 and M5 tracks coincide. Channels between tiles are
4.536 um wide and carry no signals.

Every signal pin of the tile is on its south edge. The tile's floorplan and
the derivation of its size are given in the specification (Sialkota-SEQ
sequencer: specification, section 7).

A keep-out of 10 x 10 um at the tile's northeast corner holds no cells,
wires or straps on any tile layer. It is kept for the process and thermal
monitor that is placed in each tile. In the south row the corner lies on
the tile's east side at the edge away from the spine, as in the north row.
The level that places the monitor also supplies and connects it.

2. Layers and supply
====================

The metal layers at each level are used as in the following table.

=========  ================================  ==================================
Layer      Tile                              Top
=========  ================================  ==================================
M1, M2     rails, signals on M2              spine rails, signals on M2
M3, M4     signals                           signals
M5         signals, vertical straps          signals, straps over the SRAMs
M6         signals, supply pins              signals, straps in the spine
M7         not used                          signals, straps onto tile pins
M8, M9     not used                          supply mesh only
=========  ================================  ==================================

The tile's ``VDD`` and ``VSS`` pins are its M6 straps, and the top reaches
them from its M7 straps. No top signal may use M8 or M9. Supply enters the
top from ``VDD`` and ``VSS`` bumps on a 50 um pitch in a checkerboard over
the whole die, and each bump feeds the M9 straps under its pad's footprint.

3. Clocks, modes and scan
=========================

The clocks and modes at the boundary are given in the following table.

=============  ==========  ==========  ===================================
Clock          ``func``    ``shift``   Ports
=============  ==========  ==========  ===================================
``clk``        1.176 ns    10 ns       tile and top
``host_clk``   8.0 ns      10 ns       top only, asynchronous to ``clk``
=============  ==========  ==========  ===================================

In ``shift`` mode ``scan_en`` is 1. The tile has 4 scan chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, and the top has 8. Each top chain
passes through the 4 chains of one tile with a lockup latch at each tile
boundary. The top's clock tree reaches each tile's ``clk`` pin early by the
tile's insertion delay, which the tile's Liberty view gives.

4. Port budgets
===============

Budgets count from the mean clock arrival at the port registers. Each tile
port comes straight from or goes straight to a flop. The tile's inputs and
outputs have 60% of the period outside the tile, and the top's budgets are
those of the requirements. The remainder inside each level is given in the
following table, after the 30 ps of setup uncertainty.

==============================  ============  ==========  ===========
Ports                           Timed on      Outside     Inside
==============================  ============  ==========  ===========
tile inputs and outputs         ``clk``       706 ps      440 ps
top ``meas_`` inputs            ``clk``       640 ps      506 ps
top ``sync_pulse``              ``clk``       590 ps      556 ps
top ``cw_`` outputs             ``clk``       470 ps      676 ps
top ``host_`` inputs, outputs   ``host_clk``  3.6 ns      4.37 ns
top ``scan_`` ports             shift mode    4.0 ns      5.97 ns
==============================  ============  ==========  ===========

The scan ports are budgeted in ``shift`` mode, where both clocks come from
one 100 MHz source and the tester has 40% of the period outside the top.
Top ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

5. Reset sequencing
===================

``rst_n`` and ``host_rst_n`` are active low and asynchronous at the top's
pins, and each is synchronized in its domain. Each reset acts through its
clock, so that clock must run while the reset is asserted. ``rst_n`` is held
low for at least 8 cycles of ``clk`` and ``host_rst_n`` for at least 3
cycles of ``host_clk``. The two resets
may be applied and released in either order, and either may be applied
alone. What each clears is given in the interface datasheet (Sialkota-SEQ
sequencer: interface datasheet, section 9).

The core domain leaves reset within 8 cycles of ``rst_n`` rising, and the
host domain within 3 cycles of ``host_rst_n`` rising. A host access that is
waiting when a core reset starts is carried out after it ends. During a host
reset ``host_req`` is ignored, so the host starts its first access after the
host domain has left reset. After a core reset the cores are halted, the
queues are empty and the timeline waits for a sync pulse. The SRAM contents
and the core register files are kept.

6. Host loading sequence
========================

The host loads and starts the sequencer in the steps below. Addresses and
register fields are given in the interface datasheet, sections 4, 7 and 8.

#. Read ``IDLE`` and check that all tiles are idle.
#. If BIST is wanted, start it now and wait for ``done``. BIST starts only
   with all tiles idle, and it leaves all SRAM words 0, so it comes before
   loading.
#. Write each SRAM word as its low half, then its high half, with no other
   SRAM write between them. Check ``LOAD_ERR`` afterwards.
#. Write ``START0`` and ``START1`` of each tile, then set the ``RUN`` bits.
#. Give the sync pulse. Events issued before it wait for it, so the cores
   may be started in any order and at any time before the pulse.

A second run without a chip reset halts the cores, waits for ``tile_idle``,
writes ``REARM`` in each tile, loads and starts as above and gives a new
sync pulse. A host access to an SRAM while its tile runs takes the SRAM
for one cycle, and a fetch in that cycle is retried in its channel's next
slot, so loading during a run can add to the feedback latency.

7. Hand-off views
=================

``make`` builds the hand-off views of both levels from the checkout and
the installed tools, and writes each level's views into its folder under
the build folder, ``build/seq_tile`` for the tile and ``build/seq_top`` for
the top. The views are listed in the following table. None of them is kept
in the repository.

===========  =================================================================
View         Contents
===========  =================================================================
GDS          the routed layout of each level, the top with the tiles in it
LEF          the abstract of each level, with pins, supply pins and
             obstructions
Liberty      timing of each level, one file per corner, each written with
             only its own corner loaded and with no driving cell on the clock
netlist      the final gate-level netlist of each level
SPEF         the parasitics extracted from the routed layout
SDC          the constraints of each level, one file per mode
===========  =================================================================

Sign-off writes its reports for each level, including the timing and skew
figures and the static drop of each supply net, into that level's sign-off
folder under the build folder (``build/signoff/seq_tile`` and
``build/signoff/seq_top``).
