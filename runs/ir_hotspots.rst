.. ==========================================================================
.. ir_hotspots.rst : power and static IR drop under the power virus
.. ==========================================================================

=====================================================
Sialkota-SEQ: power and IR drop under the power virus
=====================================================

Sign-off takes power and static IR drop over the power-virus window at the
end of the bench's ``workload`` run (specification, section 9.1), 2,072
cycles in which all 16 channels push, branch, load a result and release
codewords whose 16 bits all toggle. Before that window existed, both levels
were judged on the whole ``workload`` run, which spends most of its time
loading programs through the host port with the cores halted. Figures of
the top rest on the SRAM's typical-only view and on the tile's own run, so
they are estimates.

1. Runs
=======

The runs of the following table decided the grid. The first two are the
last whole sign-off runs on the whole workload. The two virus runs are
``signoff run --only power,ir`` on copies of the same signed-off layouts,
with the bench of commit 373b7f4 and the window as ``[power]`` settings;
the top's second run gives each tile the power of the tile's own virus run
(``macro_mw``), as the whole sign-off does once the tile's run holds the
window.

===============================  ========  ===========  ===========  =========
Run                              Window    Power (mW)   VDD drop     VSS drop
===============================  ========  ===========  ===========  =========
tile f30b6b4, sign-off           workload  3.50         0.200%       0.202%
tile f30b6b4, virus              virus     10.18        0.342%       0.372%
top c9bdc53, sign-off            workload  73.96        1.166%       1.228%
top c9bdc53, virus, tiles 3.50   virus     75.51        1.186%       1.236%
top c9bdc53, virus, tiles 10.18  virus     128.99       1.549%       1.515%
===============================  ========  ===========  ===========  =========

2. Power by kind
================

Power is at TT over each run's window. The tile's power by kind is given
in the following table.

=================  ===========  ========
Kind (mW)          Workload     Virus
=================  ===========  ========
clock              1.83         2.18
sequential         1.34         2.57
combinational      0.33         5.44
total              3.50         10.18
=================  ===========  ========

The virus raises the tile's power 2.9 times, mostly in the cores' datapath
and the queue arrays (combinational 16 times, sequential 1.9 times); the
clock tree gains little, since the gated branches of the queue entries and
register rows open only on their writes.

The top's power is given by part in the following table. Each SRAM is
counted as its Liberty's own power (2.29 mW internal, 2.43 mW in all, the
same in both windows, since the view's power does not follow activity)
plus the 3 mW of the specification, which sign-off adds to every instance.
The SRAM figure is therefore conservative by 2.43 mW a copy against the
specification's 3 mW.

==========================  ===========  ========
Part (mW)                   Workload     Virus
==========================  ===========  ========
eight tiles (own runs)      27.97        81.46
eight SRAMs                 43.35        43.46
top's own logic             2.64         4.08
total                       73.96        128.99
==========================  ===========  ========

3. Drop and hot spots
=====================

Under the virus the summed drop is 0.372% + 1.549% = 1.92% at the virus
power, or 2.40% at 1.25 times it, against 2.4% and 3%. Each level keeps its
share (tile 0.5%, top 1.9%), so the grid of both levels stands as it was,
and the tracks of the fetch bus and the feedback fanout on M5 and M6 are
unchanged. The hot spots are listed in the following table with their
cause.

=====  =====  ===============================  ====================================================
Level  Rail   Place (um)                       Cause
=====  =====  ===============================  ====================================================
tile   VSS    u_core1/place2182 (68.85, 4.86)  south band, where the M6 straps stand 10.8 um apart
                                               to leave tracks to the fetch bus; 2.60 mV
tile   VDD    clkbuf_leaf_57 (30.73, 5.67)     the same band, under a clock leaf; 2.39 mV
top    VDD    u_tile_3 (348.02, 173.23)        the tile's current, drawn at its M6 pins through
                                               the M7 straps and the M8 and M9 mesh over the
                                               north-east corner tile; 10.8 mV
top    VSS    u_tile_4 (47.34, 38.71)          the same over the south-west corner tile; 10.6 mV
=====  =====  ===============================  ====================================================

With the workload, the top's worst points lay at clock delay cells in the
spine (8.2 and 8.6 mV), which the SRAMs' current sets; under the virus the
tiles' current moves them into the tile rows.

4. Sign-off of both levels under the virus
==========================================

The whole sign-off runs of the rebuilt tile and top (flow of b9b2c8f,
bench of 373b7f4) took power and drop over the window, each tile at the
10.07 mW of the tile's own run. Their figures are given in the following
table.

=====  ==========  ===============================  ===============================
Level  Power (mW)  VDD drop                         VSS drop
=====  ==========  ===============================  ===============================
tile   10.07       0.333% at clkbuf_leaf_57         0.349% at clkbuf_leaf_57
top    128.32      1.539% at u_tile_3 (348, 173)    1.498% at u_tile_4 (47, 39)
=====  ==========  ===============================  ===============================

The top's power is eight tiles at 80.54 mW, the SRAMs at 43.45 mW and the
top's own cells at 4.33 mW. The summed drop is 0.349% + 1.539% = 1.89% at
the virus power, 2.36% at 1.25 times it, against 2.4% and 3%. The maps of
both rails of both levels are ``ir_*.png`` beside this record, described
in ``ir_maps.txt``.

4.1 Release 1.1
---------------

In the clean run of Release 1.1 (commit b0d8d96) the tile is unchanged
and the top's port buffers and output registers stand at the die's edges.
The top drew 127.99 mW (own cells 4.00 mW) and dropped 1.545% on ``VDD``
at ``u_tile_3`` (348.02, 173.23) and 1.504% on ``VSS`` at ``u_tile_4``
(47.34, 38.71), the same places as above; the summed drop is 0.349% +
1.545% = 1.89% at the virus power and 2.37% at 1.25 times it. The maps
``ir_seq_top_*.png`` and ``ir_maps.txt`` are those of this run.

5. Hot-spot fixes
=================

No level misses its share, so no hot spot was fixed. Should a later build
miss, the levers in order are the tile's south-band M6 pitch (which costs
fetch-bus tracks), M7 strap width over the corner tiles, and more source
points per bump over the tile rows.
