.. ==========================================================================
.. release_1_1.rst : record of the fixes of Release 1.1
.. ==========================================================================

==============================================
Sialkota-SEQ: the fixes of Release 1.1
==============================================

Release 1.1 changes the flow and the hand-off, not the RTL. This record
gives each fix with its figures before and after. Figures of the top rest
on the SRAM's typical-only view and are estimates.

Three builds are compared. *Before* is the top of commit afd2ef9 (the flow
of the clean run of 8d91765) rebuilt on the routed tile of the development
build below; it reproduced the signed-off top of 8d91765 figure for figure
(setup +39.4 ps at SS, hold +7.0 ps at FF, 8,429 cells, 977.4 um2, worst
port slew 313.4 ps on ``cw_data[36]``), so that its figures stand for that
top. The *development build* (section 5) made both levels in the working
checkout while the commits of this release were written: the tile at
afd2ef9 (its flow up to the views is unchanged since), its views with the
view script of 03bb46f, and the top at 2678916 with the stream step of
a062528. The *clean run* is section 6.

1. Slew reserve at the top's ports
==================================

1.1 Cause
---------

The flow puts a buffer at every port before global placement. The
timing-driven placer then left the port buffers of the codeword, host read
and scan outputs next to the logic that feeds them, about 100 um from
their pins at the die's west and east edges, so that each port buffer
drove 100 um of wire to its pin. In the before build (routed database,
distances between cell centres along x and y):

==================  ==========================  ===================
Port                Port buffer                 From its pin
==================  ==========================  ===================
``cw_data[36]``     ``BUFx2_ASAP7_75t_SL``      97 um, register 4 um behind it
``scan_out[5]``     ``BUFx2_ASAP7_75t_R``       113 um
``cw_data[34]``     ``BUFx2_ASAP7_75t_R``       95 um
``scan_out[1]``     ``BUFx2_ASAP7_75t_L``       112 um
``cw_data[40]``     ``BUFx2_ASAP7_75t_R``       76 um
==================  ==========================  ===================

The buffers of ``cw_data[36]`` and ``scan_out[1]`` had been made faster by
the trim's late slew pass (RVT to LVT, and to SLVT for ``cw_data[36]``).
The scan outputs' buffers were placed beside the tiles' scan outputs, and
the scan stitch then moved the ports onto the chains' last registers.
Repair at global routing aims at 256 ps (the limit less 20%), and routing
added up to 22% on such wires.

1.2 Fix
-------

``flow/seq_top/port_place.tcl``, sourced after global placement and before
the scan stitch, places every port buffer at its pin, and the codeword and
host read registers (with the inverter behind each register's QN) in a
row behind their port buffer. Each output port buffer becomes the kit's
``BUFx4_ASAP7_75t_R``, which at SS drives the constraints' 10 fF board
load with about 50 ps of transition, where the ``BUFx2`` that the flow
picks gives 87 ps (kit Liberty, 10 ps input slew). A long wire now runs
into a register or a port buffer, where the placement stage's repair with
its wire length limit and the global-route stage's repair buffer it. The
scan stitch then orders the chains by the registers' new locations.

In the development build the step placed 407 port buffers at their pins,
305 of them with their output register, and moved 1,105 cells by 49 um on
average; detailed placement displaced no cell by more than 11.2 um. The
ports ``clk`` and ``host_clk`` have no buffer of their own.

1.3 Slew of the ten worst output ports
--------------------------------------

Slew at SS, ps, read by the final stage report of each build
(``flow/seq_top/report_stage.tcl`` on the routed database with the flow's
extraction, which gave the same 313.4 ps as the sign-off run of 8d91765
for its worst port):

=====  ==================  ======  ==================  ======
Rank   Before (port)       Slew    After (port)        Slew
=====  ==================  ======  ==================  ======
1      ``cw_data[36]``     313.4   ``cw_data[25]``     58.0
2      ``scan_out[5]``     290.4   ``cw_data[9]``      57.4
3      ``cw_data[34]``     281.3   ``cw_data[5]``      57.2
4      ``scan_out[1]``     267.5   ``cw_data[2]``      56.9
5      ``cw_data[40]``     204.8   ``cw_data[151]``    56.6
6      ``cw_data[161]``    200.6   ``cw_data[27]``     56.5
7      ``cw_data[33]``     188.5   ``cw_data[7]``      56.5
8      ``cw_data[160]``    184.4   ``cw_data[30]``     56.2
9      ``cw_data[164]``    178.5   ``cw_data[172]``    56.0
10     ``cw_data[167]``    175.7   ``cw_data[24]``     55.4
=====  ==================  ======  ==================  ======

The worst port slew falls from 98% to 18% of the 320 ps limit. The trim
stage's slew pass found no driver over 300 ps on the new top (it had
swapped three before).

2. Slew and capacitance limits of the tile's timing view
========================================================

``write_timing_model`` gives each pin of the view its capacitance but no
limit. ``flow/common/views.tcl`` now adds them to each corner's view: each
input pin takes ``max_transition`` 320 ps, the limit that the kit gives
every cell input inside the tile, and each output pin ``max_capacitance``,
the limit of the cell that drives it less the load already on its net
inside the tile, at most the largest load of the pin's own delay tables.
On the routed tile::

   VIEW limits: 149 input pins max_transition 320.0 ps; 81 output pins max_capacitance, least 92.16 fF at imem_req (driver output167/Y)

Every output's limit is the 92.16 fF at which its tables end, since each
driver allows more. The top's stage reports now list the view's limits and
the slew check at the tile data pin with the most slew, as the top's
timing and repair read it. Final stage, both builds::

   before  tile pin slew limits       0 input pins of the WC view with max_transition
           tile pin, most slew        u_tile_4/reg_addr[6]   320.00  248.01   71.99 (MET)
   after   tile pin slew limits       149 input pins of the WC view with max_transition
           tile pin, most slew        u_tile_4/reg_addr[6]   320.00  251.75   68.25 (MET)

Before, the limit that the top checked at a tile pin came only from the
top's own ``set_max_transition 320`` on the whole design; now the view
carries it, so that a parent that does not set it still sees it. The top
keeps its own setting, which also holds the top's ports.

3. Constraints that read alone
==============================

The project's SDC of both levels sources the sign-off command's
``sdc.tcl``, whose ``at_mean_arrival`` picks, at each corner, the
register whose clock arrival lies nearest the mean as the reference pin
of the port budgets. ``make handoff`` now writes, for each level, mode and
corner, a copy of the committed SDC (``scripts/handoff/resolve_sdc.py``)
in which the source line is replaced by ``set_propagated_clock
[all_clocks]`` and each ``[at_mean_arrival CLOCK]`` by that register as
the sign-off run chose it (its facts list it for each mode and corner),
with a header that marks the file as generated. The registers differ by
corner: in the tile, ``u_queue1/g_entry[6].stamp[34]$_DFF_P_/CLK`` at SS
and ``u_queue0/g_entry[16].stamp[31]$_DFF_P_/CLK`` at FF.

``make handoff-readback`` reads each level's netlist and parasitics from
the hand-off folder with one of these files and the kit's views alone
(the top also with the tile's abstract and Liberty and the SRAM's views),
in a plain OpenROAD session a mode and corner, and lists every endpoint's
worst path. ``scripts/handoff/port_slacks.py`` then compares the port
paths (those that end at an output port or start at an input port) with
the sign-off run's: each must be timed, with a slack within 0.5 ps, and no
other port path may be timed. The kit's clock-gate cells carry an arc
condition that stops the clock when a mode holds the test enable at 1;
sign-off times the gated registers from Liberty without that condition,
and the read-back does the same in a run-time copy of the kit's files
(``scripts/handoff/open_gate_liberty.py``).

On the development build's tile, before the top's sign-off (sessions run
by hand with the same scripts)::

   PASS handoff-ports seq_tile func SS: 408 port paths (204 setup, 204 hold), largest difference 0.000 ps
   PASS handoff-ports seq_tile shift SS: 408 port paths (204 setup, 204 hold), largest difference 0.000 ps
   PASS handoff-ports seq_tile func FF: 408 port paths (204 setup, 204 hold), largest difference 0.000 ps
   PASS handoff-ports seq_tile shift FF: 408 port paths (204 setup, 204 hold), largest difference 0.000 ps

The read-back itself read setup +12.2 ps at SS and hold +8.4 ps at FF, as
sign-off did. With the line that gives the tile's codeword and idle
outputs their hold budget dropped from the generated file (``-min`` of
``set_output_delay`` on ``cw_data``, ``cw_valid`` and ``tile_idle``), the
comparison fails::

   not timed in the read-back: min cw_data[0] (sign-off 193.755 ps)
   FAIL handoff-ports seq_tile func SS: 408 port paths (204 setup, 204 hold), ...; 35 not timed, 0 timed only here, 0 over 0.5 ps

``make handoff-readback`` repeats that case on every run
(``handoff-readback-dropped``), and the self-test runs the checks of the
generated constraints and of the comparison on small bad inputs.

4. The top's layout with each cell once
=======================================

The flow's stream reads the kit's cell layouts and then the tile's own
stream into one layout, and a cell that both define takes the shapes of
both under its one name. The before build's top GDS defines each of its
234 cell names once, but the layout check now fails on it::

   GDS .../seq_top.gds: 234 cell definitions, 234 unique names
   FAIL handoff-gds: 182 cells of seq_tile in .../seq_top.gds hold more shapes than in .../seq_tile.gds: AND2x2_ASAP7_75t_L, ...

``flow/common/gds_unique.py`` now follows the stream and keeps one copy of
each shape and instance in every cell below the top. The hand-off's layout
check counts the cell definitions in the stream against the unique names,
and each cell of the tile's layout in the top against the tile's own
shapes, and fails on either.

5. Development build
====================

The development build ran on a new machine with an empty build folder:
``make final-tile`` (14 threads) from 16:54 to 18:03, the tile's detailed
routing taking 50 min; then ``make -j2 signoff SIGNOFF_FLAGS=--record``.
The tile came out as in the clean run of 8d91765, figure for figure (setup
+12.2 ps, hold +8.4 ps, 30,322 cells), and its sign-off passed::

   SIGNOFF PASS seq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

The top's stream then stopped, since KLayout takes a layout's format from
its file name and the step wrote to ``6_final.gds.partial`` (fixed in
a062528, which names the format). A change of message numbers in
``port_place.tcl`` (2678916) had made the top's placement stamp new, so
``make final-top top-views`` rebuilt the top from placement, with the same
figures as the first build, and the stream step removed 20,676 repeated
shapes from 186 cells. The top's sign-off (``signoff run ... --record``,
``-j 8``, 25 min) and the own checks then passed::

   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   setup +40.2 ps at SS, hold +5.5 ps at SS and +12.0 ps at FF, power 128.0 mW, IR 1.545%

   PASS own-skew     worst skew clk chip-wide 69.2 ps, clk within blocks 28.0 ps, host_clk chip-wide 24.1 ps
   PASS own-flat     func SS setup 12.2 hold 5.5, func FF setup 300.9 hold 8.4, shift met
   PASS own-ir-sum   tile 0.35% + top 1.54% = 1.89% at the power of the sign-off runs, 2.37% at 1.25 times it
   PASS own-scan     seq_top 8 chains of 5362, 5186, 5180, 5228, 5266, 5209, 5192, 5230 flops

(the other own checks passed as well). Sign-off's electrical check read no
pin over its limit at any corner; the worst slew at SS is 294.6 ps at the
inner pin ``u_decode/_1776_/B``, and the top's port registers lie within
30.7 ps of the mean clock arrival at SS (limit 58.8 ps). Hold at SS became
the top's worst hold (+5.5 ps); the trim's hold pass swapped two cells to
reach it.

``make handoff`` gathered 50 files, and ``make handoff-readback`` passed
all twelve read-backs with port slacks equal to sign-off's (largest
difference 0.000 ps; 408 port paths a session at the tile, 812 or 813 at
the top), the dropped-constraint case, and the layout check::

   PASS handoff-ports seq_top func SS: 813 port paths (408 setup, 405 hold), largest difference 0.000 ps at min u_tile_7/scan_in[0], within 0.5 ps
   PASS handoff-ports seq_top func FF: 812 port paths (408 setup, 404 hold), largest difference 0.000 ps at min u_tile_7/scan_in[0], within 0.5 ps
   GDS .../seq_top.gds: 234 cell definitions, 234 unique names
   GDS seq_tile in seq_top: same geometry and placements as .../seq_tile.gds over 186 cells, no shape more often

A first form of the layout check compared shape counts for equality, and
failed on the new top in 28 cells whose layouts in the kit hold some shapes
twice, of which the stream step keeps one (fixed in c65c456).

6. The clean run
================

6.1 The run
-----------

A new clone of commit b0d8d96 with an empty ``build/`` ran::

   make -j2 signoff SIGNOFF_FLAGS=--record

at the pinned thread counts (14 for the tile's flow, 10 for the top's, 8
for each sign-off run), from 18:53:30 to 21:04:42, 2 h 11 min. Beside it
on the same 15 cores ran the development build's top, its sign-off, own
checks and hand-off, and the before build at the lowest priority. The
stages:

================================================  ==========
Stage                                             Time
================================================  ==========
tile: synthesis to GDS (detailed route 49 min)    64 min
tile: views, one session a corner                 1 min
tile: sign-off, beside the top's build            10 min
top: synthesis to GDS (detailed route 15 min)     33 min
top: views                                        3 min
top: sign-off                                     18 min
own checks and drop maps                          12 min
================================================  ==========

The run reproduced the development build: the tile's routed database has
the same hash as the development build's (and its figures are those of
the clean run of 8d91765), and every figure of both sign-off reports is
equal to the development build's but the RTL simulation time::

   SIGNOFF PASS seq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The tile's check ``lock`` had nothing to judge in this run, since the
locked copy of the limits was not reachable from the clone's folder when
it started; it passed in the top's run and in both release runs below.
Every own check passed, with the figures of section 5 (own-scan, own-scan4,
own-xreset, own-halt-idle, own-late-saturation, own-slvt, own-util,
own-skew 69.2 ps, own-flat, own-ir-sum 1.89% and 2.37%, own-feedback 13
cycles).

6.2 Release bars
----------------

On the databases of that run, in the same clone::

   signoff run signoff/seq_tile.toml --release -j 6 --out build/release/seq_tile
   signoff run signoff/seq_top.toml --release -j 8 --out build/release/seq_top

The tile's ran from 20:12 to 20:27, beside the top's build and sign-off,
and the top's from 20:57 to 21:19, beside the own checks::

   SIGNOFF PASS seq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS seq_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both compared their figures with the record that the run had written
(``signoff.csv``, committed with this record).

6.3 Hand-off
------------

The clone was then moved to commit c65c456, whose only changes since
b0d8d96 are the hand-off's layout check and its self-test case (section
5), and ``make handoff`` and ``make -j6 handoff-readback`` ran on the
run's build (66 s): 50 files gathered, twelve read-backs with port slacks
equal to sign-off's (largest difference 0.000 ps), the dropped-constraint
case failing as it must, and the layout check::

   GDS .../seq_top.gds: 234 cell definitions, 234 unique names
   GDS seq_tile in seq_top: same geometry and placements as .../seq_tile.gds over 186 cells, no shape more often
   PASS handoff-gds: seq_top holds 8 placements of seq_tile, with the tile's geometry

7. Open items
=============

* The top's hold at SS is +5.5 ps, and its worst slew at an inner pin is
  294.6 ps (8% in reserve) at ``u_decode/_1776_/B``, where the top's
  record aims at 20%; its ports keep 82%.
* The tile's timing view still gives scalar setup and hold at its inputs.
* The clean run's tile check ``lock`` had nothing to judge (section 6.1).
