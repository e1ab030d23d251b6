.. ==========================================================================
.. integration.rst : notes for placing and connecting the sequencer
.. ==========================================================================

=========================================
Sialkota-SEQ sequencer: integration notes
=========================================

1. Design
=========

The sequencer is delivered as the top ``seq_top``, a block of 396.36 x
211.68 um that holds eight copies of the hardened tile ``seq_tile``, eight
``fakeram_256x64`` SRAMs and the top's own logic in the spine between the
two rows of tiles. The chip places ``seq_top``, feeds its supply from bumps,
and drops a process and thermal monitor into the keep-out of every tile.
Ports and registers are given in the interface datasheet (Sialkota-SEQ
sequencer: interface datasheet), and the floorplan in the specification
(Sialkota-SEQ sequencer: specification, section 7).

Figures below name the run that gave them. The tile and the top built
with the flow of ``b9b2c8f`` each passed a whole sign-off run
(``SIGNOFF PASS``) with power and drop over the power-virus window; the
tile and top of ``f30b6b4`` and ``c9bdc53`` had passed theirs on the whole
workload run. The clean run of Release 1.1 (commit ``b0d8d96``) rebuilt
both levels with the top's ports at their pins; its tile equals that of
``b9b2c8f``, and the figures of the top that it took again name it. Where
a figure names the older runs, it has not been taken again. Figures of the top rest on the SRAM's typical-only view and are
estimates (section 9).

2. Tile abstract
================

2.1 Outline and placement
-------------------------

The tile is a rectangle of 95.688 x 77.220 um. Tiles 0 to 3 form the north
row in R0 and tiles 4 to 7 the south row in MX, so that the south edge of
each tile faces the spine. Their origins are given in the following table,
in the top's coordinates, as the top's layout places them.

=========  ===========  ===========  =============
Tile       x (um)       y (um)       Orientation
=========  ===========  ===========  =============
0, 4       0            134.46, 0    R0, MX
1, 5       100.224      134.46, 0    R0, MX
2, 6       200.448      134.46, 0    R0, MX
3, 7       300.672      134.46, 0    R0, MX
=========  ===========  ===========  =============

Columns stand on a 0.432 um grid, on which sites and the M3 and M5 tracks
coincide. Channels between tiles are 4.536 um wide and carry no signals.

2.2 Signal pins
---------------

All 228 signal pins lie on the south edge, 114 on M3 and 114 on M5, on a
0.018 um (M3) or 0.024 um (M5) wide shape at the edge. The groups are
listed in the following table from west to east, in the tile's own
coordinates.

===============  =====  ============  ===================
Group            Pins   Layers        x (um)
===============  =====  ============  ===================
``scan_en``      1      M5            24.816
``scan_in``      4      M3, M5        25.020 to 25.776
``scan_out``     4      M3, M5        25.992 to 26.736
``meas_result``  16     M3, M5        27.684 to 31.296
``meas_valid``   16     M3, M5        31.500 to 35.136
``sync_pulse``   1      M3            36.072
``rst_n``        1      M5            37.056
``clk``          1      M3            37.980
``imem_addr``    8      M3, M5        38.952 to 40.656
``imem_gnt``     1      M3            40.860
``imem_rdata``   64     M3, M5        41.136 to 56.232
``imem_req``     1      M5            56.496
``reg_ack``      1      M3            57.420
``reg_addr``     8      M3, M5        57.696 to 59.364
``reg_rdata``    32     M3, M5        59.616 to 67.032
``reg_req``      1      M5            67.296
``reg_wdata``    32     M3, M5        67.500 to 74.976
``reg_we``       1      M3            75.204
``tile_idle``    1      M5            76.176
``cw_data``      32     M3, M5        77.112 to 84.576
``cw_valid``     2      M3, M5        84.780 to 85.056
===============  =====  ============  ===================

2.3 Supply pins and obstruction
-------------------------------

``VDD`` and ``VSS`` are the tile's horizontal M6 straps, 27 of each, from
x = 1.08 um to 94.608 um. One pair lies at y = 1.4 to 2.1 um and the other
26 pairs on a 2.7 um pitch from y = 6.1 um. The three pairs in the top
10 um end at x = 85.616 um, short of the keep-out. The LEF obstructs M1 to
M6 from x = 0.373 um to the east edge over the whole height.

2.4 Keep-out
------------

The keep-out of 10 x 10 um spans (85.688, 67.22) to (95.688, 77.22) um in
the tile's coordinates. It holds no cells, wires or straps on any tile
layer. The tile's layout has no shape there except a marker on layer 31/0
that covers it exactly and the die area on 235/0. In the top the keep-outs
lie at x = 85.688 to 95.688 um from each tile's origin, at y = 201.68 to
211.68 um in the north row and y = 0 to 10 um in the south row, so each
sits at the die's edge. The level that places the monitor also supplies
and connects it. The tile's LEF obstruction covers the keep-out as well
(section 9.2).

3. Clocks, modes and scan
=========================

The clocks and modes at the boundary are given in the following table.

=============  ==========  ==========  ===================================
Clock          ``func``    ``shift``   Ports
=============  ==========  ==========  ===================================
``clk``        1.176 ns    10 ns       tile and top
``host_clk``   8.0 ns      10 ns       top only, asynchronous to ``clk``
=============  ==========  ==========  ===================================

``clk`` and ``host_clk`` enter the top on M4 at its west edge, at
y = 110.124 um and y = 110.028 um. Each tile's ``clk`` pin is on M3 at
x = 37.980 um of its south edge. The top's tree reaches each tile's
``clk`` pin early by the tile's insertion delay, which the tile's Liberty
view gives as its clock tree path. The insertion delays and arrivals are
given in the following table, in ps, for the rising edge.

======  ===============  ===============  ==================  ============  ============
Corner  Tile Liberty,    Tile registers,  Tile ``clk`` pins   Top           Top
        min to max       mean             in the top, early   registers,    ``host_clk``
                                          to late             mean          registers
======  ===============  ===============  ==================  ============  ============
SS      192.9 to 233.9   244.8            360.7 to 434.8      604.8         220.1
TT      146.4 to 185.0   183.0            275.4 to 330.2      453.0         162.3
FF      120.5 to 157.8   148.8            227.5 to 270.8      366.8         131.8
======  ===============  ===============  ==================  ============  ============

The Liberty columns come from the tile's views (commit ``f30b6b4``), which
were written without a driver on the clock port. The tile's registers are
the mean of its sign-off run (``f30b6b4``), which drives its ``clk`` port
from ``BUFx4_ASAP7_75t_R``. The arrivals at the tile pins are those of the
hand-off read-back with the 5% derates (run record "Run record: hand-off
folder and read-back", section 3), and the top's registers are the mean of
the top's sign-off run (``c9bdc53``).

Skew at the registers is given in the following table, with its limit.

=================================  =====================  =============  ======================================
Scope                              Measured               Limit          Run
=================================  =====================  =============  ======================================
within a tile, tile sign-off       30.2 ps                80 ps          tile sign-off (``f30b6b4``)
within a tile, flat                29.3 ps SS, 31.9 FF    80 ps          own-skew on both sign-off runs
``clk`` chip-wide, flat            62.2 ps SS, 69.2 FF    100 ps         own-skew, clean run of ``b0d8d96``
``host_clk`` chip-wide, flat       24.1 ps SS, 19.6 FF    100 ps         own-skew, clean run of ``b0d8d96``
top port registers, ``clk``        30.7 ps at SS          58.8 ps        top sign-off, clean run of ``b0d8d96``
=================================  =====================  =============  ======================================

In ``shift`` mode ``scan_en`` is 1. The tile has 4 scan chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, and the top has 8. Each top chain
passes through the 4 chains of one tile with a lockup latch at each tile
boundary. In OpenSTA a clock gate whose test enable is held at 1 passes no
clock, so a timing run of the shift constraints frees ``scan_en`` to time
the gated registers.

4. Port budgets
===============

Budgets count from the mean clock arrival at the port registers. Each tile
port comes straight from or goes straight to a flop. The tile's inputs and
outputs have 60% of the period outside the tile, and the top's budgets are
those of the requirements. The remainder inside each level is given in the
following table, after the 30 ps of setup uncertainty.

==================================  ============  ==========  ===========
Ports                               Timed on      Outside     Inside
==================================  ============  ==========  ===========
tile inputs and outputs             ``clk``       706 ps      440 ps
top ``meas_`` inputs                ``clk``       640 ps      506 ps
top ``sync_pulse``                  ``clk``       590 ps      556 ps
top ``cw_`` outputs                 ``clk``       470 ps      676 ps
top ``host_`` inputs, outputs       ``host_clk``  3.6 ns      4.37 ns
top ``scan_`` ports, ``func``       ``clk``       470 ps      676 ps
top ``scan_`` ports, ``shift``      ``clk``       4.0 ns      5.97 ns
==================================  ============  ==========  ===========

The scan ports are budgeted in ``shift`` mode, where both clocks come from
one 100 MHz source and the tester has 40% of the period outside the top.
In ``func`` they keep 40% of the core period, so that the paths to the
tiles' scan pins stay timed. Top ports are driven by ``BUFx4_ASAP7_75t_R``
and loaded with 10 fF. The top's constraints also set a slew limit of
320 ps on the whole design. ``rst_n`` and ``host_rst_n`` are bounded to one
period of their own clock into the first stage of their synchronizer, with
no hold check, and paths between ``host_clk`` and ``clk`` carry a maximum
delay of one core period.

The project's constraints take the reference arrival from the sign-off
command's ``sdc.tcl`` (``at_mean_arrival``), which picks the register whose
clock arrival lies nearest the mean of its clock's registers at the
session's corner. The hand-off therefore also carries, for each level,
mode and corner, generated constraints in which that register stands as
the ``-reference_pin`` of each budget, as the sign-off run chose it, and
the clocks are propagated (``seq_top.func.SS.sdc`` and so on). They read in
a plain OpenROAD or OpenSTA session with that corner's Liberty and
parasitics and nothing else (section 8).

5. Layers, supply and power
===========================

5.1 Layers
----------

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

No top signal may use M8 or M9. The top's 409 signal pins are on M4, 273
at the west end of the spine and 136 at the east end.

5.2 Straps and bumps
--------------------

The top's grid above the tiles is given in the following table.

=====  ==============  ==========  ===========================================
Layer  Width           Pitch       Placement
=====  ==============  ==========  ===========================================
M7     0.544 um        10.8 um     over tiles and spine, onto the tiles' M6
M8     1.6 um          10 um       over the tile rows
M8     2.0 um          8 um        over the spine
M9     1.6 um          8 um        whole die, the top's supply pins
=====  ==============  ==========  ===========================================

Supply enters from ``VDD`` and ``VSS`` bumps on a 50 um pitch as a
checkerboard, 7 columns by 4 rows centred on the die, 14 bumps of each
net. The first column is at x = 48.18 um and the first row at
y = 30.84 um, and the bump at that corner is ``VDD``. Each bump pad of
16 um feeds the M9 straps of its net under its footprint, at points every
4 um along each strap, 112 points a net in all.

5.3 Power and static drop
-------------------------

Sign-off takes power at TT and the static drop over the power-virus window
at the end of the testbench's ``workload`` run (2,436.7 ns, 2,072 cycles),
in which all 16 channels issue, branch, load results and release events.
The figures of the whole ``workload`` run, which is mostly program loading,
are given beside them in the following table. The virus column comes from
the sign-off runs of the tile and top built with the flow of ``b9b2c8f``,
the workload column from those of ``f30b6b4`` and ``c9bdc53``.

=================================  ============================  ==============================
Quantity                           Workload run                  Power virus
=================================  ============================  ==============================
tile power                         3.50 mW                       10.07 mW
top power, all of it               73.96 mW                      128.32 mW
of which 8 tiles                   27.97 mW, 3.497 mW each       80.54 mW, 10.07 mW each
of which 8 SRAMs                   43.35 mW                      43.45 mW
of which the top's own cells       2.64 mW                       4.33 mW
tile drop, worst rail              0.20% (1.415 mV, ``VSS``)     0.349% (2.45 mV, ``VSS``)
top drop, worst rail               1.23% (8.60 mV, ``VSS``)      1.539% (10.8 mV, ``VDD``)
sum, at 1.25 times the power       1.79%                         2.36%
=================================  ============================  ==============================

Each SRAM counts as the power of its typical-only Liberty view (2.43 mW)
plus the 3 mW that the sign-off configuration adds to every instance, so
the SRAMs' share is an estimate and lies above the 3 mW a copy that the
specification states. The tile's Liberty view has no power, and each tile
counts with the power of the tile's own run. The limits are 0.5% for the
tile and 1.9% for the top at 0.7 V, and 3% at 1.25 times the power-virus
power for their sum. The drop maps of both levels and the record of hot
spots are part of the hand-off (section 8).

6. Resets
=========

6.1 Sequencing
--------------

``rst_n`` and ``host_rst_n`` are active low and asynchronous at the top's
pins, and each is synchronized in its domain. Each reset acts through its
clock, so that clock must run while the reset is asserted. Each reset must
be held low for at least 8 cycles of its own clock. The two resets may be
applied and released in either order, and either may be applied alone.
What each clears is given in the interface datasheet, section 9.

The core domain leaves reset within 8 cycles of ``rst_n`` rising, and the
host domain within 3 cycles of ``host_rst_n`` rising. After a core reset
the cores are halted, the queues are empty and the timeline waits for a
sync pulse. The SRAM contents and the core register files are kept.

6.2 One domain alone, at the ports
----------------------------------

The edges at which each reset is asserted and at which the top's ports
take their reset values are given in the interface datasheet, section 9.
What the top's ports do while one domain alone is in reset is given in the
following table.

==========================  ====================================  ================================
Port                        ``rst_n`` low alone                   ``host_rst_n`` low alone
==========================  ====================================  ================================
``cw_data``                 0                                     codewords go on leaving
``cw_valid``                0                                     events go on leaving
``meas_``, ``sync_pulse``   not taken, flags and timeline         taken as usual
                            cleared
``host_ack``                rises only for an access completed    0
                            by the edge that asserts the reset,
                            and a high acknowledge stays until
                            ``host_req`` falls
``host_rdata``              holds its value                       0
``host_req``                held, carried out after the reset     ignored
==========================  ====================================  ================================

A host access that is waiting when the core reset starts is carried out
once after it ends. A request that is still held when ``host_rst_n`` rises
again is a new access and is carried out once more (interface datasheet,
section 9).

7. Host loading sequence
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

8. Hand-off views
=================

``make`` builds both levels to GDS and their views, applies the Release 1.2
ECO to both, and ends with ``make handoff``, which gathers the ECO's views,
the sign-off parasitics, the drop maps and the timing and skew reports into
``build/handoff``. Each level's views are first written into its folder
under the build folder (``build/seq_tile/views_eco`` and
``build/seq_top/views_eco``; Release 1.1's in ``views``), and sign-off
writes its reports into ``build/signoff/seq_tile_eco`` and
``build/signoff/seq_top_eco``. The ECO's tile views must keep the pins and
outline of Release 1.1 and its port timing within 2 ps, except the
clock-to-output of ``reg_rdata`` (specification, section 11.3). Release
1.2 is not signed off yet, and until it is, the hand-off of Release 1.1 is
made by ``make handoff SIGNOFF_TILE=seq_tile SIGNOFF_TOP=seq_top``.
None of these files is kept in the repository. The folder holds the files
in the following table.

===================================  =============================================================
File                                 Contents
===================================  =============================================================
``seq_tile/seq_tile.lef``            tile abstract: pins, supply pins and obstructions
``seq_tile/seq_tile_SS.lib``         tile timing at SS, TT and FF (also ``_TT``, ``_FF``), each
                                     written with only its own corner loaded
``seq_tile/seq_tile.v``              tile netlist, as routed
``seq_tile/seq_tile_SS.spef``        tile parasitics of the sign-off run, one file a corner
``seq_tile/seq_tile.gds``            tile layout
``seq_tile/seq_tile.func.sdc``       tile constraints, one file a mode (also ``.shift.sdc``), as
                                     sign-off reads them with the sign-off command's ``sdc.tcl``
``seq_tile/seq_tile.func.SS.sdc``    generated tile constraints for one mode and corner (also
                                     ``TT``, ``FF`` and ``shift``), which read alone
``seq_top/seq_top.v``                top netlist
``seq_top/seq_top_SS.spef``          top parasitics of the sign-off run, one file a corner
``seq_top/seq_top.gds``              top layout, the tiles included
``seq_top/seq_top.func.sdc``         top constraints, one file a mode (also ``.shift.sdc``), as
                                     sign-off reads them with the sign-off command's ``sdc.tcl``
``seq_top/seq_top.func.SS.sdc``      generated top constraints for one mode and corner (also
                                     ``TT``, ``FF`` and ``shift``), which read alone
``ir/``                              drop maps of each rail at both levels, their key
                                     (``ir_maps.txt``) and the record of hot-spot fixes
``timing/``                          worst setup paths at SS and hold paths at FF of each level
                                     and mode from sign-off, and flat timing of the chip
``skew/``                            skew within each tile and chip-wide, at SS and FF
``MANIFEST``                         each file with its size, hash, source, date and commit
===================================  =============================================================

The hand-off stops, and copies nothing, when an input is missing or
empty, or when a view is not the one that its level's sign-off run read.
The kit has one set of extraction rules, so the three SPEF files of a
level are identical. ``make handoff-readback`` reads each level back in a
fresh OpenROAD session for each corner and mode, from the folder and the
kit alone: the netlist, the parasitics and the generated constraints of
that mode and corner, with the top's netlist linked on the tile's LEF and
Liberty. Every port path's slack must equal the sign-off run's within
0.5 ps. The kit's clock-gate cells carry an arc condition that stops the
clock where a mode holds the test enable at 1; the read-back, like
sign-off, reads a run-time copy of the kit's Liberty without it, which an
integrator timing the shift mode needs too. It also reads both layouts in
KLayout, counts each stream's cell definitions against its unique names,
and requires the tile inside the top to hold no shape more often than the
tile's own layout.
Its results are kept in the run record "Run record: hand-off folder and
read-back".

9. Estimates and limits of the views
====================================

9.1 Estimates
-------------

The figures below rest on the SRAM's typical-only view or on the tile's
abstract, and are therefore estimates.

* Timing of the top at every corner: the SRAM's delays and checks come
  from its typical view with a derate of 10% either way.
* Power of the top, and with it the top's static drop: the SRAMs' power
  is their typical view plus the 3 mW each that sign-off adds.
* Timing of the top across the tile boundary, which uses the tile's
  Liberty view. Flat timing with both netlists and parasitics reads func
  setup +12.2 ps at SS and hold +5.5 ps at SS and +8.4 ps at FF, with
  shift met (own-flat in the clean run of Release 1.1, commit b0d8d96).

9.2 Limits of the tile abstract
-------------------------------

The tile's views are written from its routed layout with
``write_timing_model`` and ``write_abstract_lef``, and have the limits
below. The top covers each as given.

* Each input pin has one scalar setup and one scalar hold value per edge,
  with no dependence on slew (for example ``imem_gnt`` holds 67.1 ps rise
  and 76.2 ps fall at FF). A slow edge at a tile pin is therefore not seen
  by the top's own timing. Flat timing of the whole chip times these paths
  with the tile's netlist and parasitics.
* Each input pin carries a slew limit of 320 ps (``max_transition``), the
  limit that the kit gives every cell input inside the tile, and each
  output pin the capacitance limit of the cell that drives it less the
  load already on its net inside the tile, at most the largest load of its
  own delay tables (``max_capacitance``). Repair and timing at the top
  therefore see both at the tile's pins. The top's constraints also set the
  limit of 320 ps on the whole design, which holds it at the top's ports.
* The clock insertion delay is a scalar minimum and maximum, and the model
  holds no power. The top's tree is balanced on those values, and flat skew
  is measured to the tile's registers.
* The LEF obstructs M1 to M6 over the whole outline, the keep-out
  included, although the layout holds nothing there (section 2.4). A
  monitor placed by LEF needs that obstruction cut back over the keep-out.
* The top's layout holds one copy of each shape in every cell that it
  shares with the tile's layout, with the tile's geometry (run record
  "Sialkota-SEQ: the fixes of Release 1.1", section 4).
