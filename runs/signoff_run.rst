.. ==========================================================================
.. signoff_run.rst : record of the clean sign-off run of both levels
.. ==========================================================================

=============================================
Sialkota-SEQ: the clean sign-off run
=============================================

This record gives the run that signs the design off: ``make signoff``
from a clean clone of commit 8d91765 with an empty ``build/``, so that
every stage of both levels was made in this one run. Figures are taken
from its logs and reports. The top's figures rest on the SRAM's
typical-only view and are estimates.

1. The run
==========

The command, in a new clone whose ``build/`` was an empty folder::

   make -j2 signoff SIGNOFF_FLAGS=--record

Thread counts were those pinned in the Makefile: 14 for the tile's flow,
10 for the top's, 8 for each sign-off run. ``-j2`` lets the tile's
sign-off run beside the top's build, and two own checks run at a time.
The machine has 15 cores. CI ran beside it in other clones twice: of
8d91765 from the tile's placement to its global routing, stopped once it
was seen to build the tile's whole flow, and of 2050a4b (21 min) during
the first pass of the tile's detailed routing.

The commit before it left the choice of the tile's abstract for the top
to the files present when make started: from an empty build the top
would have been built on the placed tile's abstract. Commit 8d91765 makes
the top always read the routed tile's views. Commit 2050a4b then gives CI
goals alone the placed tile's abstract (CI never routes the tile); the
commands that ``make -n signoff`` lists from an empty build differ
between the two commits only in the copy of the views, which 2050a4b
repeats whenever their content differs.

2. Stage times
==============

Wall-clock times, from the stamps of the run's files and the flow's own
log summary (``run_times.txt`` of each level):

==========================================  ============  ================
Stage                                       Time          Ends at
==========================================  ============  ================
tile: synthesis                             2 min 32 s
tile: floorplan, taps, power grid           2 min 22 s
tile: placement                             8 min 16 s
tile: clock tree and its repair             5 min 54 s
tile: global route and its repair           8 min 33 s
tile: detailed route                        1 h 57 min
tile: fill, ECO, report, GDS, views         10 min 25 s   2 h 35 min
tile: sign-off run (beside the top)         22 min        2 h 58 min
top: synthesis to placement                 7 min 32 s
top: clock tree and balance                 10 min 13 s
top: global route, balance and repair       6 min 7 s
top: detailed route                         37 min 22 s
top: trim, fill, report, GDS, views         13 min 53 s   3 h 51 min
top: sign-off run                           44 min        4 h 35 min
own checks and IR maps                      21 min 8 s    4 h 56 min
==========================================  ============  ================

The run started at 02:38:48 and ended at 07:34:52 (UTC). The flow's
own sums are 8,909 s for the tile (of them 7,041 s in detailed routing,
16.1 GB peak) and 3,946 s for the top (2,242 s in detailed routing).
The whole run took 4 h 56 min (``time``: 4 h 56 min 4 s real, 37.1 h of
user CPU) against the aim of 4 hours, which it misses by 56 min. The
tile's build takes 2 h 35 min, almost 2 hours of it in detailed routing,
whose passes rip up every worker on M2 pin access and M3 spacing in the
flop arrays (``tile_route.rst`` section 10). The top's build and sign-off
follow in 2 h 0 min, since they need the routed tile's views, and the own
checks in 21 min; the tile's sign-off runs beside the top's build.

3. Tile
=======

The run reproduced the earlier build of the flow of b9b2c8f: every
database of the tile's flow from synthesis on carries the same hash as
in that build, and so does every one of the top's but its global-route
database, whose difference was not traced (the routed database after it
is equal). Every figure below equals that build's. The first pass of detailed routing left 12,544 violations; the router
ended with none. The ECO stage::

   [INFO FLW-0901] before: setup WNS -2.2 ps, hold WNS 8.4 ps, 0 slew violations
   [INFO FLW-0905] setup: 2 cells swapped
   [INFO FLW-0906] hold: 0 cells swapped on paths under 8 ps
   [INFO FLW-0901] after, functional mode: setup WNS 12.2 ps, hold WNS 8.4 ps, 0 slew violations

Its sign-off run (``--record``, ``-j 8``, 22 min)::

   SIGNOFF PASS seq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   power_mw=10.068 setup_slack_ns=0.012207 hold_slack_ns=0.00836 cell_area_um2=4578.4 die_area_um2=7389

* Setup +12.2 ps at SS, hold +8.4 ps at FF; 20,958 endpoints timed. The
  worst setup path runs from ``u_core0/u_fetch_buffer/decode_pc[2]`` to
  ``u_core0/ex_b_value[19]``, the worst hold path is a scan hop from
  ``u_queue0/g_entry[8].stamp[8]`` to the scan input of
  ``u_queue0/g_entry[15].stamp[14]``, and hold at SS reads +29.0 ps, on
  a scan hop in queue 1.
* IR drop under the power-virus window, 74,058 to 76,494.7 ns: 0.333% on
  ``VDD`` and 0.349% on ``VSS``, against 0.5%, both at the leaf buffer
  ``clkbuf_leaf_57_clk_regs``.
* Port registers within 9.8 ps of their mean at FF (limit 58.8 ps).
* DRC, LVS, routing, equivalence, gate simulation, bench, coverage,
  mutants and the planted REARM fault pass.

4. Top
======

The top was built on the routed tile's views (tile insertion 194.8 to
236.2 ps at SS) and reproduced the top of ``top_route.rst`` section 18.
The trim swapped one clock buffer on ``host_clk`` and three output
drivers for slew; its setup and hold passes swapped nothing::

   [INFO FLW-0112] clk before, WC 469.4 to 545.3 ps (75.9), BC 279.1 to 347.2 ps (68.1), setup WNS 39.4 ps, hold WNS 7.0 ps
   [INFO FLW-0114] setup: 0 cells swapped on paths under 15 ps
   [INFO FLW-0115] hold: 0 cells swapped on paths under 5 ps

Its sign-off run (``--record``, ``-j 8``, 44 min, DRC included)::

   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   power_mw=128.32 setup_slack_ns=0.039394 hold_slack_ns=0.006967 cell_area_um2=977.38 die_area_um2=83901

* Setup +39.4 ps at SS, hold +7.0 ps at FF, met by the flow before the
  trim. The worst setup path runs from the tile pin ``u_tile_3/tile_idle``
  to the enable of the memory BIST's clock gate (``u_bist/u_gate``); the
  worst hold path is a scan hop in the codeword retiming, from
  ``u_cw/cw_data[238]`` to the scan input of ``u_cw/cw_data[108]``. The
  SRAMs' minimum period leaves 1.019 ns of slack.
* Worst slew 313.4 ps at SS on ``cw_data[36]`` against 320 ps.
* Port registers within 36.5 ps of the mean at SS (limit 58.8 ps),
  ``host_clk`` within 10.7 ps.
* Power 128.3 mW over the power-virus window (eight tiles at 10.07 mW of
  the tile's own run, SRAMs 43.45 mW, the top's own cells 4.33 mW). IR
  drop 1.539% on ``VDD`` at ``u_tile_3`` and 1.498% on ``VSS`` at
  ``u_tile_4``, against 1.9%.
* DRC, LVS, routing, grid, macros, crossings, equivalence, gate
  simulation, bench, coverage, mutants, the planted SRAM fault and levels
  pass. The levels check read the tile's own SIGNOFF PASS of this run.

5. Own checks
=============

``make -k own-checks own-ir-maps``, run by the same ``make signoff``::

   PASS own-scan      seq_tile 4 chains of 1,290 flops; seq_top 8 chains, 41,853 of 41,853 scan flops
   PASS own-scan4     the same chains from every flop unknown, in Icarus with four states
   PASS own-xreset    seq_tile 64 cycles, seq_top 171 core and 18 host cycles, no control output unknown
   PASS own-halt-idle 156 halting writes, tile_idle 1 cycle after reg_ack (bound 4)
   PASS own-late-saturation 66,537 late events, LATE0 held at 0xFFFF until cleared
   PASS own-slvt      seq_tile 22.3% (6,776 of 30,322), seq_top 1 of 8,429
   PASS own-util      seq_tile 60.0% at the floorplan, 65.2% routed; seq_top 5.1%
   PASS own-skew      clk chip-wide 90.6 ps, within blocks 28.0 ps, host_clk 23.0 ps
   PASS own-ir-sum    tile 0.35% + top 1.54% = 1.89% at the sign-off runs' power, 2.36% at 1.25 times it
   PASS own-feedback  13 cycles, at most 14
   PASS own-flat      func setup +12.2 ps at SS, hold +7.0 ps at FF; shift met

The IR maps were drawn again from both sign-off runs.

6. Pictures and figures
=======================

``seq_tile_routed.png`` and ``seq_top_routed.png`` came out of this run
byte for byte equal to the committed ones, and so did ``signoff.csv``,
written by both levels' ``--record``. The IR maps
(``ir_seq_tile_VDD.png`` and the rest) are those of this run.
