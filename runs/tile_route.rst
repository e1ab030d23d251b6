.. ==========================================================================
.. tile_route.rst : clock tree, routing and views of the tile
.. ==========================================================================

=====================================================
Run record: clock tree, routing and views of the tile
=====================================================

1. Run
======

``make final-tile`` took the tile at ``QUEUE_DEPTH`` 20 from synthesis to
GDS with 8 threads: scan replacement, outline at 60% and 1.25:1, power grid
with the denser straps over the cores and queues, placement, the clock tree
with timing repair after it on the constraints read again, global and
detailed routing, fill and the stream. Figures are at SS (WC) and FF (BC) in
mode ``func``.

2. Global route overflow at the port band
=========================================

The first global route ended with a small overflow and stopped the flow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              164424        114029           69.35%             0 /  1 /  2
   M4              191038        102118           53.45%             0 /  1 /  1
   M5              194409         87282           44.90%             0 /  1 /  5
   Total           762607        377815           49.54%             0 /  3 /  8
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing cell of the congestion report lay in one row at
y = 5.7 to 6.3 um, in the port band, where the fetch bus and the feedback
inputs turn north from the south edge (``imem_rdata``, ``pair_data``,
``meas_result``, ``push_stamp``). Each was one track over on a vertical
layer, with the adjustments of 0.45 on M3 and 0.15 on M5. The adjustments
were lowered to 0.35 and 0.10. The second global route had no overflow, with
M3 at 63% and M5 at 38% of the resources, and the clock tree and placement
were kept.

3. Routed tile
==============

Detailed routing took 2 h 45 min of the run's 3 h 6 min on 8 threads. The
first pass left 13,779 violations, most of them end-of-line keep-outs and
spacing on M2 and M3 beside the grid's via stacks, and the router then
needed three full passes of about 35 minutes each (2,503, 1,947 and 64
violations) before its later passes cleared the rest::

   [INFO DRT-0199]   Number of violations = 13779.
   [INFO DRT-0199]   Number of violations = 2503.
   [INFO DRT-0199]   Number of violations = 1947.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The flow's own report of the routed tile read as follows.

.. code-block:: text

   setup WNS (WC)               -2.3 ps
   setup TNS (WC)               -5.6 ps
   hold WNS (BC)                17.5 ps
   clock skew (WC)              28.7 ps (5160 registers, arrival 234.4 to 263.1 ps)
   clock skew (BC)              25.5 ps (5160 registers, arrival 140.0 to 165.5 ps)
   logic cells                  32998
   utilization                  68.2%
   SLVT cells                   6666 (20.2%)

The three failing endpoints lie in the cores' next-PC and bypass logic
(``u_core1/u_fetch_buffer/decode_pc[7]`` from ``u_core1/ex_a_value[9]``,
``u_core0/ex_b_value[16]``).

4. Sign-off of the routed tile
==============================

The whole sign-off run of the routed tile (``signoff run
signoff/seq_tile.toml``) passed 24 checks, among them equiv, rtl, gatesim,
crossings, grid, routing, DRC, LVS, power and IR, and failed three::

   FAIL  structure    4 of 6 items passed
         fail unread_input: 22 unread inputs not listed ...: reg_wdata[10], ...
         fail drivers: 1 nets with drivers that can fight ...: scan_out[3]
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 242 pins over; worst u_queue1/_5951_/C 0.4308 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.002325 ns (at least 0) ...; 3 of 10398 endpoints miss

The static drop was 1.38 mV on VDD and 1.34 mV on VSS (0.198% of 0.7 V,
against the tile's share of 0.5%) at 3.46 mW of workload power. The flow
had repaired slew with no margin, and the routed wires of the queues' read
selects then ran up to 35% over the limit. The unread inputs are the bits
of ``reg_wdata`` above 9, which no tile register has, and they are now
listed with that reason. The second driver of ``scan_out[3]`` was a net
that kept the port's name after the scan reordering put a buffer between
the port and the net, so that the written netlist carried two nets called
``scan_out[3]``.

5. ECO on the routed tile
=========================

``flow/seq_tile/eco.tcl`` is a stage of its own between the fill cells and
the final report. On the routed database with its own extraction it
repairs slew and capacitance with 20% in reserve, setup with a margin of
10 ps and hold with 20 ps, legalizes, destroys the wires of every net whose
pins changed or moved, and routes them again. It then renames every net
that carries a port's name without that port. Its repair read::

   [INFO FLW-0901] before: setup WNS -9.0 ps, hold WNS 17.5 ps, 244 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 146 buffers in 117 nets.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   [INFO FLW-0902] eco: 2774 nets routed again

Its detailed routing then routed the whole tile again instead of the 2,774
touched nets: track assignment took every wire of the tile, and the first
pass stood at 296,741 violations at 30% after 14 minutes, so the run was
stopped. The stage stands apart from the chain to the GDS (``make
eco-tile``) until its routing keeps the wires of untouched nets, and the
tile's GDS, views and sign-off figures are those of the routed tile before
the ECO. The three failures of section 4 stay open in ``signoff/pending``.


6. Second build from the tree, with repair margins
===================================================

Repair after the tree (``flow/common/post_cts.tcl``) and after global
routing (``flow/seq_tile/global_route.tcl``) now keeps 15 ps of setup, 20%
of the slew limit and 20% of the capacitance limit in reserve; placement
stays as it was. The scan reordering's rename took effect with this build.
It ran from the tree to the views with 12 threads (commit 4cf24d6). After
the tree, repair met setup with its margin (+15.3 ps) and put in 3,270
hold buffers; at global routing the functional paths had +11.1 ps or more
(the flow's own view also times ``scan_en`` at the core period, which
sign-off does not, and read -4.3 ps there). Detailed routing took 2 h
22 min at 12 threads, about what 8 threads had taken (13,992 violations
after the first pass, 0 at the end). The flow's final report::

   setup WNS (WC)               -5.5 ps
   setup TNS (WC)               -12.5 ps
   hold WNS (BC)                17.1 ps
   clock skew (WC)              31.1 ps (5160 registers, arrival 234.2 to 265.3 ps)
   clock skew (BC)              25.1 ps (5160 registers, arrival 141.0 to 166.0 ps)
   logic cells                  33154
   utilization                  68.8%
   SLVT cells                   6674 (20.1%)

The four failing endpoints are ``u_core0/ex_b_value[16]`` to ``[19]``, from
``u_core0/u_fetch_buffer/count[1]`` through an AND2x6 that drives 67 loads
with 169 ps of slew. The routed wires took the 15 ps of margin and 5.5 ps
more.

A second driver of ``scan_out[3]`` remained: the synthesized net of that
name stays on the chain's former last flop when reordering moves the port,
and the reordering renamed only the new net. ``flow/common/port_names.tcl``
now renames such nets on the routed database as a step of its own (commit
4620d3e), which changes names only.

The whole sign-off run of this tile (commit 4620d3e) passed 24 checks,
DRC (0 violations), LVS, routing, grid, equivalence, crossings, gatesim,
coverage, mutants, power (3.46 mW) and IR (0.195%) among them. Structure
failed only on its pending row for the second driver, which had nothing
left to cover and is gone. Two checks stay open::

   OPEN  electrical   fail slew/func/SS: 36 pins over; worst u_core0/u_regfile/_2383_/C 0.3295 ns (at most 0.32)
                      fail slew/func/FF: 51 pins over; worst u_core0/u_regfile/_2383_/C 0.3367 ns
   OPEN  slack        fail setup/func/SS: -0.005535 ns, u_core0/u_fetch_buffer/count[1] to u_core0/ex_b_value[19]; 4 of 10398 endpoints miss

The slew misses fell from 242 pins (431 ps) to 36 (329.5 ps), on the
register files' read selects. Both are left for repair on the routed
database: the ECO stage of section 5 still routes the whole tile again,
so a repair that needs no new routing (a change of threshold voltage, same
footprint) comes first.

7. Repair by threshold voltage on the routed tile
=================================================

``flow/seq_tile/eco.tcl`` and ``eco_apply.tcl`` now repair the routed
tile without moving a cell or a wire. Every cell of the kit comes in
three threshold voltages with the same outline and pins, so a cell swapped
for its SLVT twin keeps its wires and only the GDS is streamed again. With
its own extraction and both corners loaded, in mode ``func``, the stage
swaps the driver of each net that has a pin over 300 ps of slew (the kit's
limit is 320 ps), then, one at a time, the slowest cell with a twin on the
worst path until every path has 12 ps of setup. Flops, latches, clock gates
and the clock network are left alone, and a cell whose output has less than
15 ps of hold slack is not swapped. The session writes the list of swaps,
and ``eco_apply.tcl`` applies it to the routed database in a session of its
own: written from the session that had extracted it, the database lost a
wire on M2 in the GDS (sign-off's ``lvs`` failed on ``gds/wires`` at
74.676, 69.777 um), since the extraction rewrites the wires that it reads.
``5_route.odb`` now comes from the stage (``make final-tile``, 12
threads)::

   [INFO FLW-0901] before: setup WNS -5.5 ps, hold WNS 17.1 ps, 51 slew violations
   [INFO FLW-0903] slew round 1: 3 nets over 300 ps, 3 drivers swapped
   [INFO FLW-0903] slew round 2: 2 nets over 300 ps, 0 drivers swapped
   [INFO FLW-0907] slew: 0 nets split, 2 over 300 ps after the swaps
   [INFO FLW-0905] setup: 3 cells swapped
   [INFO FLW-0901] after, functional mode: setup WNS 20.7 ps, hold WNS 17.1 ps, 49 slew violations

The swaps (``reports/.../5_4_eco.txt``)::

   u_core0/place2221             BUFx10_ASAP7_75t_L  -> BUFx10_ASAP7_75t_SL   slew
   u_core1/place2520             BUFx5_ASAP7_75t_L   -> BUFx5_ASAP7_75t_SL    slew
   u_queue0/place2816            BUFx2_ASAP7_75t_L   -> BUFx2_ASAP7_75t_SL    slew
   u_core0/u_regfile/_2679_      OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL  setup
   u_core0/u_regfile/_2770_      OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL  setup
   u_core0/u_fetch_buffer/_0911_ AND2x6_ASAP7_75t_R  -> AND2x6_ASAP7_75t_SL   setup

The flow's final report then read setup +20.7 ps at SS, hold +17.1 ps at
FF and skew 31.1 ps, as before the stage. Two nets of the register files'
read selects, ``u_core0/net2220`` (78 loads, 34 fF of wire, from a buffer at
the tile's south edge to loads 13 to 39 um north of it) and
``u_core1/net2519``, stay over the target after their drivers' swap: there
the wire's own resistance makes the slew (322.4 ps at SS on the worst pin
after the swap, from 329.5 ps).

For those, a trial version of the stage (commit c8f14bb) split the net:
its loads beyond 12 um from the driver went to a new SLVT buffer at their
centre, placed with every other cell locked, and only the split nets were
to be routed again. Its detailed routing failed twice. With the global router's new guides on
every net, the first pass of the detailed router read 470,928 violations
at 30%; with the guides of every other net dropped, 470,929 at 30% and
1,037,678 at 80%, and both runs were stopped. A trial without the stage's
extraction before routing (one net split) read 296 violations at 30% and
went on; that the extraction before routing, which rewrites the wires,
causes the failure is likely but not shown. The split was taken out of the
stage, and the slew misses stay open.

The whole sign-off run of this tile (commit 1377a67, ``-j 4``, 47 min)::

   SIGNOFF FAIL seq_tile (not signed off): 25 passed; failed: slack; open: electrical
   setup_slack_ns=0.02071 hold_slack_ns=0.017055 power_mw=3.4585 cell_area_um2=4800.6

Slack passed on every item and failed only on its pending row, which had
nothing left to cover and is gone; ``--only slack`` then passed on its
own. DRC passed (36 of the die's 80 windows drawn, markers only in the
rules that stock blocks break), as did LVS, with the wire of the earlier
attempt in place. Electrical stays open::

   fail slew/func/SS: 9 pins over; worst u_core0/u_regfile/_2383_/C 0.3224 ns (at most 0.32)
   fail slew/func/TT: 11 pins over; worst u_core0/u_regfile/_2383_/C 0.3229 ns
   fail slew/func/FF: 49 pins over; worst u_core0/u_regfile/_2383_/C 0.3347 ns

(the same in mode ``shift``): the two read-select nets above, whose wire
makes the slew. Their split is to come before routing, in the repair after
global routing, in the next build from the tree.

8. Split on the routed database, second trial
=============================================

A second trial of the split, not committed, ran on the routed tile of
section 7 with the stage's extraction in a session of its own and the
split applied in another, as the threshold-voltage swaps are. It found
three nets over 300 ps and put a ``BUFx6f_ASAP7_75t_L`` at the centre of
the loads beyond 15 um of each driver::

   u_core0/net2220   76 of 78 loads   buffer at 12.31, 36.34 um
   u_core1/net2519   53 of 54 loads   buffer at 79.71, 37.48 um
   u_queue0/net2815  22 of 22 loads   buffer at 21.57, 48.05 um

The buffers were legalised within 2.6 um of those points, with every other
cell locked, and only the touched nets lost their wires. The detailed
router on 8 threads read 879 violations after its first pass (37 min) and
698 after its second (33 min). The routed tile of section 7, read into the
detailed router unchanged (``-droute_end_iter 0``), shows 678 markers of
its own (253 on M1, 425 of metal spacing on M2), which sign-off's DRC
passes; so the split's own share was about 200 after the first pass and
about 20 after the second. Every pass reads the whole tile, since those
markers lie all over it, which makes each about half an hour. The trial
stopped in its second pass, when its run ended, and was not finished.

The split therefore comes before routing: the flow's design repair now
splits every net of more than 32 loads (``flow/common/fanout.tcl``), from
the repair after global placement through the repair after global routing.
The limit is the flow's alone, since sign-off reads the constraints
without it. Section 9 gives the build from synthesis with it.

9. Build from synthesis with the fanout limit
=============================================

``make final-tile tile-views`` (commit f30b6b4, 14 threads) built the tile
from synthesis. The repair after global placement found 276 nets over the
fanout limit of 32 and split them with 452 buffers (+0.8% of area); the
repair after the tree found one more. Global routing had no overflow (M2
at 70.9%, M3 at 64.9% of the resources) and read setup +15.1 ps at SS and
hold +20.0 ps at FF, at 69.2% utilization. Detailed routing took 2 h 4 min
(7,423 s) to no violation::

   [INFO DRT-0199]   Number of violations = 14084.
   [INFO DRT-0199]   Number of violations = 2846.
   [INFO DRT-0199]   Number of violations = 2158.
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The threshold-voltage stage, which now shares its session and its setup
loop with the top's trim, found no pin over the 320 ps limit and two nets
over its own target of 300 ps::

   [INFO FLW-0901] before: setup WNS -5.8 ps, hold WNS 14.4 ps, 0 slew violations
   [INFO FLW-0903] slew round 1: 2 nets over 300 ps, 2 drivers swapped
   [INFO FLW-0905] setup: 6 cells swapped
   [INFO FLW-0901] after, functional mode: setup WNS 12.3 ps, hold WNS 14.4 ps, 0 slew violations

The flow's final report read setup +12.3 ps at SS (``u_core0/ex_a_value[4]``),
hold +14.4 ps at FF, skew 29.1 ps at SS and 30.2 ps at FF, 33,616 cells
(4,855.0 um2 with taps, 69.2%) and 20.2% SLVT cells.

The whole sign-off run of this tile (commit f30b6b4, ``-j 4``, 46 min)
passed::

   SIGNOFF PASS seq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.012282 hold_slack_ns=0.014786 power_mw=3.4966 cell_area_um2=4826.5

Electrical passed on every item at SS, TT and FF: no pin is over the slew
limit, where the tile of section 7 had 9 at SS and 49 at FF. An earlier
run of the same build failed electrical only on its pending row, under
which nothing failed any more; the row was removed and the run repeated.
DRC passed (36 of the die's 80 windows drawn; 27,171 markers in 14 rules
that stock blocks break too, not judged), as did LVS, routing, equivalence,
gate-level simulation, bench, coverage, mutants and IR drop (0.20%).

10. Scan hops on their own hold margin, and the routing time
=============================================================

The routed tile of f30b6b4 grew from 60.0% at the floorplan to 69.2%. Its
cells by kind, counted by instance name in the databases of each stage, are
given in the following table (cells, with area in um2).

===================  ==============  ==============  ==============
Kind                 Placement       Tree            Routed
===================  ==============  ==============  ==============
synthesised logic    26,301 (3,975)  26,880 (4,225)  26,882 (4,225)
design repair        1,018 (93)      1,018 (94)      1,018 (94)
fanout splits        450 (33)        441 (33)        435 (34)
hold buffers         0               4,215 (307)     4,313 (315)
clock tree loads     0               453 (46)        453 (46)
slew and wire        2 (0)           87 (23)         211 (56)
===================  ==============  ==============  ==============

The hold buffers were the largest growth. 3,924 of the 4,313 lay on scan
hops: 3,464 drove a scan input and 460 more stood in chains in front of
them. Timed in shift mode at FF, the hops of that build read within 1.9 ps
of sign-off at global routing on 95% of them (median -0.2 ps); the
buffered hops ended with 31.6 ps at sign-off (median) and the unbuffered
with 23.5 ps, against 8 ps of hold uncertainty. A hop gets its buffer when
it reads under the flow's margin of 20 ps, so nearly every hop got one.

The tree stage and the global-route stage now leave the checks at the
scan inputs out of the stock repair (``set_disable_timing -from CLK -to
SI`` on the scan flops) and repair them afterwards to their own margin,
``SCAN_HOLD_MARGIN`` = 12 ps (``flow/common/post_cts.tcl``,
``flow/seq_tile/global_route_post.tcl``). The margin keeps the 4 to 6 ps
that hold inside a tile reads worse in flat timing and the routing loss
of about 7 ps. The ECO stage (``eco.tcl``) gained a hold pass by
threshold voltage to 8 ps at FF for the few hops that lose more.

``make final-tile tile-views`` (commit b9b2c8f, 14 threads, from the
tree; placement unchanged) inserted 636 hold buffers after the tree (104
functional, 532 on scan hops) and 62 after global routing. The routed
tile holds 1,067 hold buffers in place of 4,313, 30,322 cells in place of
33,616 and 4,607.0 um2 with taps, 65.6% in place of 69.2%. The ECO
stage::

   [INFO FLW-0901] before: setup WNS -2.2 ps, hold WNS 8.4 ps, 0 slew violations
   [INFO FLW-0905] setup: 2 cells swapped
   [INFO FLW-0906] hold: 0 cells swapped on paths under 8 ps
   [INFO FLW-0901] after, functional mode: setup WNS 12.2 ps, hold WNS 8.4 ps, 0 slew violations

The flow's final report read setup +12.2 ps at SS, hold +8.4 ps at FF,
skew 24.7 ps at SS and 22.2 ps at FF, and 22.3% SLVT cells.

Detailed routing did not get faster. The first pass left 12,544
violations in place of 14,084, but the router spent the same work::

   f30b6b4:  cpu time = 21:12:51, elapsed time = 01:59:38   (first pass 14,084)
   b9b2c8f:  cpu time = 21:18:57, elapsed time = 02:11:40   (first pass 12,544)

(the second run shared the machine with trial runs). Passes 1 and 2 rip
up and route every worker again, and each took as long as the first (25
to 34 min on 14 threads); the violations that they meet are pin access
on M2 (2,937 end-of-line keep-outs and 1,749 rechecks in the first pass)
and spacing on M3 (1,245), in the flop arrays of the cores and queues,
which the hold buffers barely touched. The tile's build took 2 h 44 min,
2 h 16 min of it in detailed routing, so the aim of 4 hours for the
whole sign-off from an empty build is not met (``signoff_run.rst``
section 2).

The whole sign-off run of this tile (commit 5eaacff, whose flow is that of
b9b2c8f, ``--record``, ``-j 6``, 30 min, beside the top's build) passed,
with power and drop over the power-virus window::

   SIGNOFF PASS seq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   power_mw=10.068 setup_slack_ns=0.012207 hold_slack_ns=0.00836 cell_area_um2=4578.4 die_area_um2=7389

Setup +12.2 ps at SS and hold +8.4 ps at FF, the worst hold a scan hop
between two stamp registers of queue 0 (+29.0 ps at SS), port
registers within 9.8 ps of the mean, clock slew at most 23.2 ps, worst
data slew 283.3 ps against 320 ps, IR drop 0.333% on ``VDD`` and 0.349% on
``VSS`` against 0.5%, and the planted REARM fault caught by the queue run.
