.. ==========================================================================
.. handoff.rst : hand-off folder and its read-back
.. ==========================================================================

=========================================
Run record: hand-off folder and read-back
=========================================

1. Runs
=======

The hand-off folder was gathered and read back on checkout ``2f4969f``
with the scripts of this record, from the views and sign-off runs that
stand in the build folder: the tile of commit ``f30b6b4`` and the top of
commit ``c9bdc53``, both with ``SIGNOFF PASS``. Each read-back session ran
on one thread, three at a time. The commands are listed in the following
table.

==============================================  =======================================
Command                                         Result
==============================================  =======================================
``make handoff``                                stops: the hot-spot record is missing
``make handoff`` into a folder of its own       38 files, 437.6 MB, in 5 s
``make -j3 handoff-readback`` on that folder    6 sessions and the layouts pass, 74 s
``make handoff-selftest``                       4 checks fail on their bad inputs
==============================================  =======================================

2. Hand-off folder
==================

The record of IR hot-spot fixes (``runs/ir_hotspots.rst``) is a required
input and does not exist yet, so the hand-off stops before it copies
anything, and ``build/handoff`` was not written::

   missing input: runs/ir_hotspots.rst (the record of IR hot-spot fixes)
   FAIL handoff: 1 input missing or empty, nothing gathered: runs/ir_hotspots.rst (the record of IR hot-spot fixes)

To read the views back, the folder was gathered once more into a folder
outside the build, with a one-line stand-in for that record
(``HANDOFF_DIR`` and ``HANDOFF_HOTSPOTS`` set on the command line). Every
other file is the one that ``make handoff`` takes::

   PASS handoff: 38 files, 437.6 MB, in .../handoff (checkout 2f4969f)

Every view matched the sign-off run that judged it, by content. Lines of
the manifest::

   sign-off  seq_tile  PASS     build/signoff/seq_tile/report.json
   sign-off  seq_top   PASS     build/signoff/seq_top/report.json
   seq_tile/seq_tile.gds  55761178   831ed3c3b09cfbb58d4647d1c9c826bf6664efe698c6ac3cc6f1b7fbad0bf870  ...  seq_tile sign-off input build/seq_tile/results/asap7/seq_tile/base/6_final.gds
   seq_tile/seq_tile.lef  37298      b49fc6717122feb4b069a6ba544e05b996fac16b5b30d914259d06d6583be0b6  ...  seq_top sign-off input build/seq_tile/abstract/seq_tile.lef
   seq_tile/seq_tile.v    5709411    56b027a2ae8048a73bc0b18606836ede2e756827a8f7938cc5ec14aec788e459  ...  equal to build/signoff/seq_tile/layout/final.v
   seq_top/seq_top.gds    103364978  48981dba9777c00ab08adc573192df03907c8cde502be6bebce729f3d68b13af  ...  seq_top sign-off input build/seq_top/results/asap7/seq_top/base/6_final.gds
   seq_top/seq_top.v      1158732    b21cf7f0e67403b44907ca2d5c783a0b958ab528883d458751a8ff175e04aca0  ...  equal to build/signoff/seq_top/layout/final.v

The three SPEF files of each level are identical (one hash per level),
because the kit has one set of extraction rules for every corner.

3. Read-back in OpenROAD
========================

Each session read the kit's technology and cell LEF, the SRAM's LEF, the
tile's LEF from the folder, the kit's Liberty of its corner, the SRAM's
typical-only Liberty and the tile's Liberty of its corner, then the top's
netlist, ``link_design seq_top``, the top's SPEF of that corner and the
top's constraints of one mode. Every session bound all eight tiles::

   READBACK bind u_tile_0 LEF seq_tile Liberty seq_tile_SS.lib 228 signal pins connected
   ...
   READBACK macros 8 fakeram_256x64 with LEF and Liberty
   READBACK parasitics seq_top_SS.spef: every loaded driver annotated, 26 drivers without a load

The 26 drivers without parasitics are the clock tree's dummy loads
(``clkload0`` to ``clkload25``), whose outputs drive nothing. The slack of
each session is given in the following table, in ps. It equals the
sign-off run of the top (``c9bdc53``) at every corner and mode to the
tenth of a ps, and rests on the SRAM's typical-only view, so it is an
estimate.

======  =====  ==========  ==========  =================  ======================
Corner  Mode   Setup WNS   Hold WNS    Tile clk pins      Unconstrained
                                       (early to late)    endpoints
======  =====  ==========  ==========  =================  ======================
SS      func   +45.9       +14.0       360.7 to 434.8     0
TT      func   +177.0      +10.0       275.4 to 330.2     0
FF      func   +256.8      +2.8        227.5 to 270.8     0
SS      shift  +4316.4     +14.0       360.7 to 434.8     587
TT      shift  +4494.7     +10.0       275.4 to 330.2     587
FF      shift  +4593.6     +2.8        227.5 to 270.8     587
======  =====  ==========  ==========  =================  ======================

The worst setup path at SS runs from ``u_tile_3`` to ``scan_out[3]``
under the 40% budget of the functional constraints. The worst hold path at
FF is the scan path into ``u_cw/cw_data[130]``, as in sign-off.

In shift mode the constraints hold ``scan_en`` at 1, and OpenSTA then
passes no clock through a clock gate, so a first reading left 1,020
endpoints unconstrained and read hold at FF as +5.7 ps instead of +2.8 ps.
The read-back now frees ``scan_en`` in shift mode, as flat timing does. The
587 endpoints left are the scan enable pins of the top's flops, which only
``scan_en`` reaches and which the shift constraints give no input delay.

4. Read-back in KLayout
=======================

Both layouts read, each with one top cell::

   GDS seq_tile.gds: top cell seq_tile, bounding box (0,0;95.688,77.22) um, dbu 0.00025 um, 188 cells
   GDS seq_top.gds: top cell seq_top, bounding box (0,-0.009;396.36,211.689) um, dbu 0.00025 um, 235 cells
   GDS seq_top: 8 placements of seq_tile: r0 *1 200.448,134.46; r0 *1 300.672,134.46; r0 *1 0,134.46; r0 *1 100.224,134.46; m0 *1 100.224,77.22; m0 *1 0,77.22; m0 *1 200.448,77.22; m0 *1 300.672,77.22
   GDS seq_tile in seq_top: same geometry and placements as .../seq_tile/seq_tile.gds over 188 cells; 184 of them hold repeated shapes
   PASS handoff-gds: seq_top holds 8 placements of seq_tile, with the tile's geometry

The tile uses 37 layer and datatype pairs, up to M6 and V5. The top uses
47, and adds M7 to M9 and V6 to V8. The top's M9 straps (90/0 and their
pin shapes on 90/251) reach 9 nm past the die at its south and north
edges, which is why its bounding box is taller than the die of 211.68 um.

A first comparison of shape counts found the tile inside the top
different from the tile's own layout. Every cell that both layouts share
(the kit's cells and the via cells) holds its shapes twice in the top,
because the stream merges the cells of the top and of the tile's layout
by name. The geometry of every cell, compared layer by layer, is the same,
and so are the tile's own shapes and its 526,812 instances. The check now
compares geometry. The repeated shapes passed the top's DRC and LVS in
sign-off, but they make the top's layout larger than it needs to be.

In the tile's layout the keep-out at the northeast corner, from
(85.688, 67.22) to (95.688, 77.22) um, holds no shape on any layer except
a marker on 31/0 that covers it exactly and the die area on 235/0.

5. Checks on bad inputs
=======================

Each check of the hand-off failed on its bad input in ``tests/cases``::

   FAIL handoff: 1 input missing or empty, nothing gathered: tests/cases/handoff/ir_hotspots_empty.rst is empty (the record of IR hot-spot fixes)
   FAIL handoff: 1 view not matching the sign-off runs, nothing gathered: seq_tile/seq_tile.gds is not among the inputs of the seq_tile sign-off run
   FAIL handoff-readback SS func: binding faults: u_tile_1: 1 of 2 signal pins unconnected, clk
   FAIL handoff-gds: cell seq_tile in .../top_stale_tile.cif differs from .../tile_small.cif: seq_tile on M1

Neither failed gathering wrote a folder.

6. Hand-off of the virus sign-off
=================================

``make handoff`` and ``make -j3 handoff-readback`` ran again at commit
8418a48 on the tile and top built with the flow of b9b2c8f and their
sign-off runs, with the record of hot spots in place::

   PASS handoff: 38 files, 413.4 MB, in build/handoff (checkout 8418a48)
   READBACK timing SS func: setup WNS 39.4 ps (TNS 0.0), hold WNS 26.2 ps (TNS 0.0), 0 unconstrained endpoints
   READBACK timing FF func: setup WNS 319.7 ps (TNS 0.0), hold WNS 7.0 ps (TNS 0.0), 0 unconstrained endpoints
   PASS handoff-gds: seq_top holds 8 placements of seq_tile, with the tile's geometry

All six sessions bound the eight tiles and equal the top's sign-off
figures (setup +39.4 ps at SS, hold +7.0 ps at FF, +19.6 ps at TT). The
clock reaches the tiles' ``clk`` pins between 278.1 and 328.8 ps at SS,
210.6 and 249.0 ps at TT and 173.0 and 205.4 ps at FF, early to late with
the derates.

7. Open items
=============

* The hand-off checks the views against the sign-off runs by content, but
  the flat timing and skew logs only by date (19:07 and 19:00, after both
  runs). Their sessions record no hash of what they read.
* The constraints of both levels source the sign-off command's
  ``sdc.tcl`` for the port budgets' reference arrival, so they read only
  where that command is installed.
* The tile's LEF obstructs M1 to M6 over its whole outline, the keep-out
  included, although the layout is empty there.
* ``make`` runs the whole sign-off before the hand-off, since the folder
  takes the sign-off runs' parasitics and reports.
