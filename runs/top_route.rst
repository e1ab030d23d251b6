.. ==========================================================================
.. top_route.rst : clock tree, routing and layout runs of the top
.. ==========================================================================

==========================================
Sialkota-SEQ top: clock tree and routing
==========================================

The top ``seq_top`` was taken from placement through the clock tree, global
and detailed routing, fill and the stream in the runs below. Figures are at
SS (WC) and FF (BC) in mode ``func`` unless stated. Figures that rest on the
tile's Liberty view and on the SRAM's typical-only view are estimates.

1. Runs
=======

The runs that decided something are listed in the following table.

=============================  ==========  =====================================================
Run                            Stage       Outcome
=============================  ==========  =====================================================
stock tree (earlier build)     clock tree  tiles 1.3 to 2.6 ns late, 1,961 hold buffers, RSZ-0060
trial on the placed tile view  clock tree  balance aimed at 2,650 ps, unusable (section 3)
trial on the tile's tree view  global rt.  DRT-0073 at two tile pins (section 4)
trial, columns on the grid     routed      0 violations; sign-off findings of section 5
final, on the routed tile      routed      0 violations; sign-off of section 6
=============================  ==========  =====================================================

2. Stock clock tree
===================

The stock tree builder put the eight tiles and the four clock gates of the
top on one macro tree and the top's flops on a register tree, and then
balanced the two with delay chains::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 272 delay buffers

The tiles' clk pins then arrived between 1.3 and 2.6 ns and the top's flops
between 1.8 and 2.9 ns at SS. The tile view of the placed tile carries
693 fF on its clk pin, which the tree drove as one load. Timing repair after
the tree started from 1,651 failing endpoints (WNS -3,052 ps, hold
-1,520 ps) and stopped at its buffer limit::

   [INFO RSZ-0032] Inserted 1961 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tiles and the SRAMs are now taken off the clk net before the tree is
built, so that the tree builder sees the top's registers alone. Afterwards
the tiles get a trunk of their own (``tile_trunk.tcl``): a root buffer at
the clk port, a trunk along the middle of the spine, one buffer between the
two columns of each half and one in the mux column of each tile column,
which drives the north and south tile. Each SRAM gets a copy of its nearest
ungated register leaf buffer, placed at its clk pin. ``clock_balance.tcl``
then delays each group of sinks on one net (a register leaf, an SRAM, or a
tile pin counted with the middle of the tile's insertion delay from its
view) until it meets the latest group at SS, first at the roots for a delay
that a whole side needs and then group by group.

3. Balance on estimates and on global routes
============================================

The balance needs the tile's insertion delay, which it reads from the tile's
slow view. A view written from the placed tile, before its tree, has an
unbuffered clk pin of about 690 fF and no insertion delay, so the trunk
reached the tiles at about 2.4 ns and the balance delayed every register
leaf towards that (``latest group 2654.3 ps``, 1,598 delay buffers). The
trial runs that followed used a view written from the tile's clock-tree
database instead (clk pin 11.3 fF, insertion 206 to 259 ps at SS). On it the
balance converged in 11 root rounds and 4 trim rounds on 558.7 ps with 222
buffers after the tree, and in 4 trim rounds with 77 more after global
routing. At global route the trial read a chip-wide skew of 82.6 ps at SS
and 62.4 ps at FF, setup +8.0 ps at SS and hold +9.2 ps at FF. The final
top is balanced on the routed tile's views.

4. Routing
==========

The first trial global route stopped on two tile pins::

   [ERROR DRT-0073] No access point for u_tile_1/cw_data[11] (seq_tile).
   [ERROR DRT-0073] No access point for u_tile_5/cw_data[11] (seq_tile).

Tiles 1 and 5 stood at x = 100.008 um, which is 2,083.5 M5 pitches of
0.048 um, so the tile's M5 pins fell between the top's M5 tracks. Sites
(0.054 um), M3 tracks (0.036 um) and M5 tracks (0.048 um) coincide every
0.432 um, and the tile columns are now placed on that grid (pitch
100.224 um, channels 4.536 um). The trial then routed with no violation
after 4 iterations (1,967, 320, 2, 0 violations), which also showed that
the SRAMs' pins are reached from their mux columns (design review R7).

5. Sign-off on the trial layout
===============================

The sign-off command was run on the routed trial top, for the checks that
need no GDS, before the final run. It found the following, each mended
before the final run.

* ``crossings``: the host bridge's crossings had no ``[[crossing]]``
  entry. The request and acknowledge are listed as synchronizers, address,
  data and read data as qualified by them, and both resets.
* ``constrained``: a full false path from ``scan_in`` to ``host_clk`` left
  that crossing without a bound. It became a bound of one host period with
  no hold check, and moved to ``scan_out[0]`` with the next change.
* ``equiv`` and ``rtl``: eight tile inputs (``u_tile_k/scan_in[0]``)
  differed from the RTL, because the top's flops had been stitched ahead of
  each tile. They are now stitched behind each tile's last chain.
* ``electrical``: 39 pins over the slew limit at SS (worst 374 ps against
  320 ps on a 140 um net from a BUFx3 to two mux columns). Repair now keeps
  20% of the slew and capacitance limits in reserve.
* ``slack``: hold at FF missed by 2.3 ps on one scan path. Hold repair now
  aims 20 ps above the limit.

Structure, placement, grid, parasitics, corners, clocks, sdc, routing and
macros passed on the trial.

5. Constraints of the flow's view
=================================

The flow reads the functional constraints with ``scan_en`` free. Three
paths there were counted from the core clock's mean arrival, which had grown
to about 500 ps at SS with the balance onto the tiles, and no repair could
meet them: ``scan_en`` into every scan-enable pin (-132 ps at a tile's
``scan_en``), ``scan_en`` into the ``host_clk`` flops (-245 ps), and
``scan_in[0]`` into the ``host_clk`` flops at the head of chain 0 (-4.7 ps).
None of them carries a function in ``func``, and shift mode times them at
its own period. The functional constraints now keep only the hold of
``scan_en`` in the flow's view and hold ``scan_in`` apart from ``host_clk``
in both. In shift mode the host bridge's request reached the data input of
the core synchronizer with -281 ps of hold, a path that a scan flop ignores
while ``scan_en`` is high, so that mode has no hold check from ``host_clk``
to ``clk``. The chain crosses there through the host lockup latch, which
opens half a shift period after the ``host_clk`` edge.

6. Final top and its sign-off
=============================

The final top was built by ``make final-top`` on commit ``6a031b5`` with the
routed tile's views (insertion 195.7 to 241.3 ps at SS), 10 threads, from
synthesis to GDS in 70 minutes. Detailed routing ended with no violation
after 1,755, 200, 4 and 0. The flow's report of the routed top read as
follows.

.. code-block:: text

   setup WNS (WC)                -40.7 ps   (u_tile_7/scan_in[0])
   hold WNS (BC)                   6.5 ps
   SRAM input hold (BC)           20.1 ps
   top cells                  7570 (3175 buffers)
   SLVT cells                 0 (0.0%)
   top registers (WC)            526.3 to   565.4 ps (495)
   SRAM clock pins (WC)          533.8 to   555.9 ps (8)
   tile registers (WC)           528.9 to   597.6 ps
   chip-wide skew, worst corner   71.3 ps against 100 ps

The sign-off command then ran every check but coverage, mutants (both run
in CI on the same RTL) and DRC, which ran in a run of its own::

   SIGNOFF FAIL seq_top (not signed off): 22 passed; failed: crossings, slack, clocks, constrained, levels

Grid, macros, routing, LVS, equivalence, the RTL comparison, gatesim,
power (73.2 mW) and IR (1.20% against the top's share of 1.9%) passed. The
failures and their causes are listed below and in ``signoff/pending``.

* ``slack``: -42.1 ps at SS on ``scan_in[7]`` into ``u_tile_7/scan_in[0]``.
  Since the top's flops follow each tile, the tile's first chain comes
  straight from its port at the west end of the spine, about 340 um away,
  and the functional constraints time that path at half the period.
* ``crossings`` and ``constrained``: the host_clk flops end chain 0, so
  ``scan_out[0]`` is driven from host_clk while its constraints are on clk,
  with hold cut. They are to move ahead of the clk flops of chain 0.
* ``clocks``: 11 clock pins over 60 ps at TT (worst 83.4 ps), behind the
  host bridge's capture gate, an ICGx1 that drives the captured address,
  data and write flag with no tree below it.
* ``levels``: the tile's own run fails (``runs/tile_route.rst``).

The project's own checks were run on both sign-off runs' netlists and
parasitics. Scan shift passed through all 8 chains (41,853 flops), the
summed drop was 1.40% at the workload's power (1.75% at 1.25 times it,
against 3%), the feedback latency 13 cycles, and the chip-wide skew read
flat 79.3 ps (31.9 ps within a tile). Flat timing of the whole hierarchy
missed setup by 224.7 ps at SS and 7.4 ps at FF in mode func, with hold met,
and its failing paths were not read before this record was written. Its
first run had stopped on 3,608 unannotated drivers, all of them the clock
tree's dummy loads, whose nets have no load and no extraction; the check
now leaves such drivers out.

7. Open items
=============

* Flat timing's setup miss of 224.7 ps at SS, whose paths are to be read.
* The four failures of section 6, and the tile's three.
* The DRC run of the top had not finished when this record was written.
* The top's fill list takes the platform's decap cells after routing, which
  the tile's flow avoids; DRC and routing are to show whether they break
  spacing.

8. Flat timing read, and a trial on the tile's earlier views
============================================================

Flat timing now prints its worst endpoints and paths. The setup miss of
224.7 ps at SS was ``scan_in[7]`` into tile 7's first scan flop: one
BUFx12f drove 48 fF, about 340 um of wire, with 291 ps of wire delay and
879 ps of slew at the tile's pin. The second worst, -24.9 ps, was the same
on ``scan_in[2]``; the rest were the tile's own three endpoints, in every
copy. The tile's timing view gives its input pins no slew limit and scalar
setup and hold values, so neither the top's repair nor its sign-off saw
the slew (sign-off read -42.1 ps on the same path). The FF miss of 7.4 ps
was the same path.

The clock-slew miss of the earlier run was read again on a trial's
extracted layout at TT: the far registers of register leaves that spread
over up to 135 um along the sparse spine, such as
``u_decode/load_error`` behind ``clkbuf_leaf_3_clk_regs`` (eight
registers, 30 fF, 95 ps at the pin), not a gate without a tree as the
earlier record supposed.

Changes (commits 4cf24d6 to d39c058):

* Both modes' constraints set the sign-off slew limit of 320 ps on the
  whole design, and ``long_wires.tcl`` repairs after placement with a wire
  length limit of 120 um; repair after the tree keeps the repeaters
  (``SKIP_BUFFER_REMOVAL``), since buffer removal had taken two of the
  four off ``scan_in[7]``'s wire in the trial.
* Chain 0 takes the host_clk flops first, behind the clk lockup latch, and
  hands their last bit to the clk flops through a lockup latch on
  host_clk, so that ``scan_out[0]`` is driven from clk. The func
  exceptions on ``scan_out[0]`` are gone; shift mode cuts the hold from
  host_clk only at the D pins of clk registers.
* ``leaf_split.tcl`` cuts every register leaf whose registers span more
  than 50 um in two after the tree (18 splits on the trial's tree).
* The fill list goes on make's command line, so that no decap cells are
  placed after routing.

A trial of the top on the earlier tile's views, with the first two
changes but buffer removal still on, read at sign-off (``--only
crossings,constrained,clocks,electrical,slack,sdc,exceptions``)::

   slack: setup +50.7 ps at SS, hold +3.9 ps at FF, 6,100 endpoints
   crossings, constrained: pass (their pending rows then had nothing left)
   electrical: u_tile_3/scan_in[0] 354 ps and u_tile_7/scan_in[0] 324 ps at SS
   clocks: 5 of 582 pins over 60 ps at TT, worst 95.0 ps

The electrical misses come from the removed repeaters, and the clock misses
from the spread leaves; the last two changes above answer them.

9. Top on the rebuilt tile
==========================

``make final-top`` (commit 4620d3e, 10 threads) rebuilt the top from
synthesis on the tile of ``runs/tile_route.rst`` section 6. Scan stitching
put 573 top flops behind the tiles, 87 of them on host_clk, at the head of
chain 0; the long-wire repair and 9 leaf splits (widest leaf 88.7 um) took
effect, and the balance put 344 delay buffers in. After global routing,
func setup read -23.3 ps at SS (``u_tile_3/scan_in[0]``,
``u_tile_7/scan_in[0]``, ``u_tile_0/reg_addr[2]``) with hold -4.3 ps at
FF; detailed routing (54 min, 0 violations) left the flow's final report
at::

   setup WNS (WC)                 34.3 ps
   hold WNS (BC)                  -3.9 ps  (u_bridge/host_address[14], u_bridge/host_write: host_clk inputs)
   top cells                      8331 (3940 buffers), 951.6 um2, spine 8.1%
   chip-wide skew (WC)           105.0 ps against 100 ps
   chip-wide skew (BC)            83.9 ps

The flow's own skew check stopped ``make final-top`` at that report, so the
GDS and picture were made by their own targets after it. The estimate
counts each tile's registers at its pin's arrival plus the insertion delay
of its timing view (195.1 to 243.3 ps at SS): the tile pins arrived at
414.1 to 444.7 ps and the top's registers at 582.9 to 636.5 ps, so the
tiles' registers stand about 40 ps late. The balance had set them equal
on the global routes (the registers needed 159 ps at their root after the
tree); the routed tile trunk came out slower than its global-route
estimate. The flat figure with the tile's extraction is own-skew's.

The sign-off run of this top (every check but coverage and mutants, which
run in CI, and DRC, which runs apart) passed 22 checks, among them slack
(setup +25.9 ps at SS, hold +7.0 ps at FF, 6,098 endpoints), electrical,
crossings, constrained, grid, macros, routing, LVS, equivalence, gatesim,
power (73.5 mW) and IR (1.13% against the top's share of 1.9%)::

   SIGNOFF FAIL seq_top (not signed off): 22 passed; failed: crossings, slack, constrained; open: clocks, levels

Crossings, slack and constrained failed only on their pending rows, which
had nothing left to cover and are gone. Two items stay open:

* ``clocks``: 40 of 581 clock pins over 60 ps at TT, worst 140.0 ps at
  ``u_decode/staged_sram[1]``. Its leaf, ``clkbuf_2_0_0_u_decode/staged_clk``,
  drives ten registers through 27.7 fF with 46.7 ps of wire delay: a span
  of 50 um of half-perimeter still lets a leaf of ten registers route about
  100 um. The split is to be judged on the leaf's estimated slew instead.
* ``levels``: the tile's own run is open (``runs/tile_route.rst``).

The flow's hold figure of -3.9 ps at FF on the host_clk inputs was not
seen by sign-off, whose worst hold at FF was +7.0 ps.

The project's own checks on both sign-off runs (commit 4620d3e)::

   PASS own-scan   tile 4 chains of 1,290 flops; top 8 chains, 41,853 of 41,853 scan flops
   PASS own-xreset seq_tile 64 cycles, seq_top 171 core and 18 host cycles, no control output unknown
   PASS own-slvt   seq_tile 20.1%, seq_top 0.0%
   PASS own-util   seq_tile 60.0% at the floorplan, 68.4% routed; seq_top 5.0%
   PASS own-ir-sum tile 0.19% + top 1.13% = 1.32% at the workload's power, 1.65% at 1.25 times it
   PASS own-feedback 13 cycles, at most 14
   FAIL own-skew   chip-wide skew of clk 115.1 ps at SS (87.3 ps at FF); 34.7 ps within a tile
   FAIL own-flat   func setup -31.5 ps at SS; shift hold -3.9 ps at FF

Flat timing's setup miss is now 31.5 ps, on ``scan_in[3]`` and
``scan_in[7]`` into the first scan flop of tiles 3 and 7 (the slew at the
tile pins is within the limit); the tile's view, with scalar checks, read
+42.9 ps at the pin. The tile's own four endpoints follow at -5.5 ps. The
shift-mode hold miss of 3.9 ps at FF is ``host_addr[14]`` into
``u_bridge/host_address[14]``, which sign-off reads at +7.0 ps and the
flow's final report at -3.9 ps. The chip-wide skew follows from the tiles'
registers standing late after routing, as the flow's estimate showed.

10. Open items
==============

* Clock slew at TT: leaves to be split on their estimated slew.
* Chip-wide skew: the balance to be made again on the routed clock nets.
* Flat setup on the scan inputs of the east tiles, and flat shift hold on
  one host input.
* The tile's setup and slew misses (``runs/tile_route.rst`` section 6).
* The top's DRC: its run apart (``signoff run --only drc``, 3 threads) had
  read 60 of its 176 windows in 40 minutes when it was stopped, so the top's
  DRC is not judged.

11. Top on the repaired tile, with a trim of the routed clock
=============================================================

Three changes answer section 10 (commit 863b684):

* ``leaf_split.tcl`` had skipped every leaf that held one of the tree
  builder's dummy loads (an inverter that drives nothing), which was most
  of them; the leaf of 140 ps above was one. Dummy loads now stay with the
  leaf buffer, and the span is 35 um of half-perimeter.
* ``clock_trim.tcl`` is a stage between the fill cells and ``5_route.odb``.
  With its own extraction, it walks each clock's tree from its port and
  swaps a clock cell for its RVT twin (slower, same outline and pins, so no
  cell moves and no wire changes) where every sink below it arrives more
  than the target before the clock's latest sink and none comes within
  4 ps of it; a swap that makes a sink the latest, or takes setup under
  20 ps or hold under what it was, is undone. Tiles count at their pin
  plus the insertion delay of their view, as in the flow's skew report.
  Targets: 75 ps for clk, 20 ps for host_clk, whose port budgets count
  from its registers' mean arrival. On the routed top of section 9 it took
  clk from 105.0 to 75.0 ps at SS with 5 swaps and host_clk from 54.1 to
  26.8 ps with 11, which lifted the hold of the host inputs from -3.9 to
  +4.3 ps.
* The func mode gives the scan ports 40% of the period outside, as the
  shift mode does (SDC and ``[[timing.port]]``): at half the period, flat
  timing had missed setup by 31.5 ps into the first scan flops of tiles 3
  and 7, behind the tile's own hold buffers on ``scan_in``.

``make final-top top-views`` (commit 1377a67, 10 threads, 100 min) rebuilt
the top on the tile of ``runs/tile_route.rst`` section 7, whose views have
the same clock insertion (195.1 to 243.3 ps at SS). The tree took 62 leaf
splits (widest leaf 115.5 um) and 439 delay buffers, the balance after
global routing 316 more; detailed routing took 51 min to 0 violations.
The trim then read::

   clk before, WC 560.0 to 639.6 ps (79.6), BC 333.8 to 403.2 ps (69.3), setup WNS 4.4 ps, hold WNS 6.3 ps
   clk pass 1: 1 buffers swapped, WC 564.5 to 639.6 ps (75.1), BC 335.3 to 403.2 ps (67.9)
   host_clk before, WC 160.4 to 187.7 ps (27.3), BC 88.9 to 108.1 ps (19.3)
   host_clk pass 1: 1 buffers swapped, WC 165.8 to 187.6 ps (21.8), BC 90.8 to 108.1 ps (17.3)

and the flow's final report::

   setup WNS (WC)                  4.4 ps  (u_bridge/u_read_gate/u_icg/ENA; next 40.6 ps)
   hold WNS (BC)                   6.3 ps  (func), 12.2 ps (shift)
   top cells                    8694 (4305 buffers), 998.2 um2, spine 8.4%
   chip-wide skew (WC)            75.1 ps, (BC) 67.9 ps, against 100 ps

A sign-off run of this top (commit 1377a67, every check but coverage,
mutants and DRC) passed slack, clocks (no clock pin over 60 ps at TT) and
all else but electrical: ``cw_data[40]`` read 351.9 ps of slew at SS,
behind a BUFx2 RVT with 22 fF of wire to the port. The trim stage now also
swaps the driver of each signal net over 300 ps for its faster twin (RVT
to LVT, then LVT to SLVT, while its output keeps the hold floor); on this
top it took ``output285`` to BUFx2_ASAP7_75t_SL in two rounds (commit
dade814). The run after that passed electrical, slack and clocks, but
failed ``lvs`` (a wire on M2 missing from the GDS at 190.374, 97.857 um) and
``routing`` (8,326 minimum-area misses on M2, corner spacing on M2 to M6):
the stage had written the database from the session that extracted it,
and ``extract_parasitics`` drops the wires' patches. The trim now writes
its list of swaps, and the tile's ``eco_apply.tcl`` applies them to the
routed database in a session of its own, as the tile's ECO does.

The sign-off run of the top on commit 6dee32f (every check but coverage
and mutants, which run in CI, and DRC; ``-j 10``, 23 min)::

   SIGNOFF PARTIAL seq_top (not signed off): 26 passed; open: levels; not run: coverage, mutants, drc
   setup_slack_ns=0.004434 hold_slack_ns=0.00634 power_mw=73.981 cell_area_um2=998.18

* slack: setup +4.4 ps at SS, on ``u_bridge/access_address[8]`` to the
  clock gate ``u_bridge/u_read_gate/u_icg/ENA`` (the next path has 40 ps);
  hold +6.3 ps at FF.
* clocks: clock slew 28.7 ps at TT at most (was 140 ps), 0 of 582 pins
  over; port registers within 24.8 ps of the mean at SS.
* electrical: worst slew 298 ps at SS, on ``cw_data[165]``.
* routing, LVS, grid, macros, IR (1.24% against 1.9%), power (74.0 mW),
  crossings, constrained, equivalence and gatesim pass.
* levels: open on the tile's verdict (``runs/tile_route.rst`` section 7).

The top's DRC has not run on this build.

The project's own checks on both sign-off runs (tile 1377a67, top
6dee32f)::

   PASS own-scan     tile 4 chains of 1,290 flops; top 8 chains, 41,853 of 41,853 scan flops
   PASS own-xreset   seq_tile 64 cycles, seq_top 171 core and 18 host cycles, no control output unknown
   PASS own-slvt     seq_tile 20.1% (6,680 of 33,154), seq_top 1 of 8,694
   PASS own-util     seq_tile 60.0% at the floorplan, 68.4% routed; seq_top 5.2%
   PASS own-skew     clk chip-wide 82.5 ps (was 115.1), within a tile 34.7 ps, host_clk 24.6 ps
   PASS own-flat     func setup +4.0 ps at SS, hold +6.3 ps at FF; shift met
   PASS own-ir-sum   tile 0.19% + top 1.24% = 1.43% at the workload's power, 1.79% at 1.25 times it
   PASS own-feedback 13 cycles, at most 14

12. Setup by threshold voltage in the trim, and the top's DRC
=============================================================

A DRC run of its own on the routed top of section 11 (commit 6dee32f,
``signoff run --only drc``, ``-j 6``, 66 min) passed::

   PASS  drc          3 of 3 items passed, 3967 s
         note: the deck ran on 176 of the die's 880 windows; --seed draws others
         note: 134709 markers lie in 16 rules that stock blocks break too, and are not judged

The trim stage now also repairs setup (commit cb111bb): after the clock
and slew swaps, while some path has less than 15 ps of setup at SS, the
cell with the largest stage delay on the worst path that has a faster twin
(RVT to LVT, LVT to SLVT) takes it, off the clock network and while its
output keeps 10 ps of hold, and the parasitics are read again after each
swap (``flow/common/vt_setup.tcl``). The session's set-up with its
extraction is ``flow/common/eco_session.tcl``. ``make final-top
top-views`` (6 threads, the tile unchanged) reran only the trim and the
stages after it::

   [INFO FLW-0114] setup: 2 cells swapped on paths under 15 ps
   host_clk after the setup swaps, ..., setup WNS 20.2 ps, hold WNS 6.3 ps

   u_decode/_3206_  OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL  setup
   place2363        BUFx5_ASAP7_75t_R   -> BUFx5_ASAP7_75t_L     setup

The whole sign-off run of this top (commit cb111bb, ``-j 8``, about
60 min, DRC included)::

   SIGNOFF OPEN seq_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record
   setup_slack_ns=0.02023 hold_slack_ns=0.00634 power_mw=73.981 cell_area_um2=998.18

* slack: setup +20.2 ps at SS (was +4.4), hold +6.3 ps at FF.
* drc passed (3,033 s), as did routing, LVS, electrical, clocks, IR, grid,
  macros, crossings, bench, coverage and gatesim.
* mutants passed; the top's one survivor is the one of
  ``runs/coverage.rst`` section 3.
* levels: open on the tile's verdict (``runs/tile_route.rst`` section 7).

13. Top on the tile of the fanout limit
=======================================

``make final-top top-views`` (commit 9b0b8b4, 10 threads) rebuilt the top
from synthesis on the views of the signed-off tile of
``runs/tile_route.rst`` section 9. Global routing had no overflow, and its
hold repair ended with 19.7 ps to spare against a margin of 20 ps
(RSZ-0064). Detailed routing took 93 min to no violation (2,270, 395, 232,
8, 2, 1, 1 and 0 after each pass). The trim read, with its own extraction
and both corners loaded::

   [INFO FLW-0112] clk before, WC 558.2 to 643.5 ps (85.2), BC 328.0 to 413.0 ps (85.1), setup WNS 29.8 ps, hold WNS -5.7 ps
   [INFO FLW-0112] clk pass 1: 1 buffers swapped, WC 570.4 to 643.3 ps (72.9), BC 332.5 to 413.0 ps (80.5), setup WNS 43.0 ps, hold WNS -5.7 ps
   [INFO FLW-0112] host_clk pass 1: 6 buffers swapped, WC 202.1 to 231.3 ps (29.2), BC 112.0 to 146.6 ps (34.7), setup WNS 43.0 ps, hold WNS -5.7 ps
   [INFO FLW-0113] slew round 1: 3 drivers of nets over 300 ps, 3 swapped
   [INFO FLW-0114] setup: 0 cells swapped on paths under 15 ps

Two findings stop this top short of sign-off:

* The trim's list could not be applied: one of its clock buffers is named
  after a net inside the bridge (``clkbuf_0_u_bridge\/rdata_clk``), and
  the list's lines were read back as Tcl lists, which drop the escape
  (FLW-0908). The list is now written one Tcl list a line (commit of this
  record); the rewritten list of this run applied all ten swaps to the
  routed database in a trial session, and the stage's own rerun on commit
  3a7638b did the same (FLW-0912, ``10 swaps applied``).
* Hold at FF misses at the first scan flops of tiles 0 and 4, on the path
  from ``scan_in[0]`` and ``scan_in[4]`` through one input buffer to the
  tile's ``scan_in[0]``, whose hold time in the tile's fast view is
  80.9 ps. With the FF corner alone loaded, as sign-off times it, and the
  trim's parasitics::

     scan_in[0] -> u_tile_0/scan_in[0]   arrival 350.2 ps, required 359.5 ps, slack -9.4 ps
     scan_in[4] -> u_tile_4/scan_in[0]   arrival 353.1 ps, required 359.7 ps, slack -6.6 ps

  Global routing's repair, with both corners in one session, had read
  these checks met; the difference between the two readings has not been
  traced yet. The next path, inside the bridge, has 19.8 ps.

The top has therefore had no sign-off run on this tile: its last whole run
is that of section 12, on the tile of ``runs/tile_route.rst`` section 7.

14. Open items
==============

* Hold at the scan inputs of tiles 0 and 4 on the new tile (section 13):
  delay on the two input paths, and the reason why the flow's repair read
  them met.
* The top's build, trim and whole sign-off run on the signed-off tile.

15. Hold at FF on the routed top, mended by threshold voltage
==============================================================

A timing run of sign-off's own (``signoff run --only timing``, its own
output folder) on the top of section 13 (trim and final of 3a7638b) read
setup +45.9 ps at SS and hold -5.7 ps at FF, with 10 of 2,680 endpoints
under zero (-30.0 ps in all)::

   fail hold/func/FF: -0.005738 ns, u_bridge/access_write_data[9]$_DFF_P_/QN to u_ram_0/u_macro/wd_in[41]; 10 of 2680 endpoints miss

The misses are paths from the bridge's write and address registers, whose
clock arrives earliest (310 to 323 ps at FF), through one SRAM mux into
the write data and address of SRAM 0 (clock 416 ps), and scan paths from
the same registers into codeword and reset registers (413 to 423 ps), most
of them already behind three to five hold buffers.

The scan inputs of tiles 0 and 4, listed in section 13, do not miss.
Sign-off extracts first and reads the constraints after, so the port
budget's reference register is chosen on the extracted clock arrivals
(``u_cw/cw_data[0]``, 342.8 ps at FF). The reading of section 13 read the
constraints before the parasitics and so chose ``u_decode/staged_data[21]``
(332.3 ps once extracted): ``scan_in[0]`` to ``u_tile_0/scan_in[0]`` reads
+5.4 ps in sign-off's order and -5.2 ps in the other, on the same
extraction. The trim's session (``flow/common/eco_session.tcl``) also reads
the constraints before its extraction, and therefore sees these two port
paths worse than sign-off does.

The global-routing database of the same build, timed at FF alone in
sign-off's order on the stage's own estimate (``5_1_grt_BC.spef``),
already misses: -5.4 ps at ``u_ram_0`` ``addr_in[6]`` and six endpoints
under zero, where the flow's hold repair in that stage had ended at
19.7 ps. Part of the loss therefore lies inside the global-routing stage,
between the repair's reading with both corners loaded and the end of the
stage, after the legalisation and incremental routing that follow the
repair (``grt_balance.tcl``). Detailed routing then moved single paths
both ways: ``addr_in[6]`` from -5.4 to -3.9 ps, ``wd_in[41]`` from +16.5
to -5.7 ps. Neither step has been traced further.

The trim stage now mends hold last (``flow/seq_top/vt_hold.tcl``, called
from ``clock_trim.tcl``): while some path has less than 5 ps of hold, the
cell with the largest stage delay on it that has a slower twin (SLVT to
LVT, LVT to RVT), or else its launching flop, takes that twin, where the
cell's output keeps 40 ps of setup at SS; the parasitics are read again
after each swap, and a swap that takes setup under the floor is undone.
A path with no such cell gives way to the next. No cell moves and no wire
changes.

``make final-top top-views`` (commit c9bdc53, 10 threads, the tile
unchanged) reran the trim and the stages after it. The trim, with its own
extraction and both corners loaded::

   [WARNING FLW-0941] hold: no cell left to swap on the path to u_tile_0/scan_in[0] (-0.5 ps)
   [WARNING FLW-0941] hold: no cell left to swap on the path to u_tile_4/scan_in[0] (2.3 ps)
   [WARNING FLW-0941] hold: no cell left to swap on the path to u_cw/cw_data[130]$_SDFF_PN0_/SI (2.8 ps)
   [INFO FLW-0115] hold: 17 cells swapped on paths under 5 ps
   [INFO FLW-0912] eco_apply: 27 swaps applied

The 17 hold swaps are nine AO21 gates and one AND2 of the SRAM muxes 0
and 1 and seven registers of the bridge, six of its write data and one of
its address (``SDFHx1``), each from LVT to RVT; with the ten clock and
slew swaps of the trim, 27 swaps were applied. The
two port paths that the session reads under the target are those of the
reading order above; sign-off reads them met.

The whole sign-off run of this top (commit c9bdc53, ``-j 10``, 41 min,
DRC included)::

   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   setup_slack_ns=0.045918 hold_slack_ns=0.002839 power_mw=73.957 cell_area_um2=968.46

* slack: setup +45.9 ps at SS (register paths +52.6 ps), hold +2.8 ps at
  FF, +10.0 ps at TT and +14.0 ps at SS; shift mode met. The worst hold
  path at FF, a scan path whose launching register the trim slowed
  (sign-off's ``timing/func/FF/hold.rpt``, times in ns, clock tree
  abridged)::

     0.3107 ^ u_bridge/access_write_data[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.3426 v u_bridge/access_write_data[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.3561 v hold5390/Y (BUFx2_ASAP7_75t_R)
     ...      three more hold buffers
     0.4105 v hold4317/Y (BUFx2_ASAP7_75t_R)
     0.4107 v u_cw/cw_data[130]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
              data arrival 0.4107, required 0.4079: slack +0.0028
* electrical: no pin over at any corner; worst slew 292.7 ps at SS, on
  ``cw_data[167]``.
* clocks: port registers within 34.4 ps of the mean at SS (limit
  58.8 ps); clock slew at most 40.6 ps.
* IR drop 1.23% on VSS and 1.17% on VDD (limit 1.9%); power 74.0 mW at
  the workload, 71.3 mW of it in the SRAMs' typical-only view.
* drc passed (2,317 s, 176 of 880 windows); routing, LVS, grid, macros,
  crossings, equivalence, gatesim, bench, coverage, faults and levels pass.
* mutants passed; the one survivor is that of ``runs/coverage.rst``
  section 3.

With the tile's run of ``runs/tile_route.rst`` section 9, both levels are
signed off.

The project's own checks on both sign-off runs (tile f30b6b4, top
c9bdc53), ``make -k own-checks own-ir-maps``::

   PASS own-scan     seq_tile 4 chains of 1,290 flops; seq_top 8 chains, 41,853 of 41,853 scan flops
   PASS own-xreset   seq_tile 64 cycles, seq_top 171 core and 18 host cycles, no control output unknown
   PASS own-slvt     seq_tile 20.2% (6,776 of 33,616), seq_top 2 of 8,596
   PASS own-util     seq_tile 60.0% at the floorplan, 68.8% routed; seq_top 5.1%
   PASS own-skew     clk chip-wide 84.6 ps, within a tile 31.9 ps, host_clk 38.4 ps
   PASS own-flat     func setup +12.3 ps at SS, hold +2.8 ps at FF; shift met
   PASS own-ir-sum   tile 0.20% + top 1.23% = 1.43% at the workload's power, 1.79% at 1.25 times it
   PASS own-feedback 13 cycles, at most 14

The drop maps of both runs are ``runs/ir_*.png``.

16. Open items
==============

* Both ECO sessions read the constraints before their extraction, so
  their port budgets count from another reference register than
  sign-off's (section 15). Done in section 18.
* The hold lost inside the global-routing stage after its repair, and in
  detailed routing (section 15), is mended only by the trim, with 2.8 ps
  left at FF. Traced in section 17 and fixed in the flow (section 18).

17. Hold lost after global routing, traced
==========================================

The global-routing database of c9bdc53 (``5_1_grt.odb`` with the stage's
``5_1_grt_BC.spef``) was timed at FF in four sessions: both corners
loaded or FF alone, and the constraints read before or after the
parasitics. All four read hold -5.4 ps at ``u_ram_0/u_macro/addr_in[6]``,
so neither the corners loaded nor the reading order explains the loss.

The stage's hook (``grt_balance.tcl``) was then run again on the tree
database of the same build, with a reading after each step (trial, 4
threads, its own work folder)::

   [INFO FLW-0990] stock repair done: hold WNS 20.0 ps, setup WNS 6.6 ps
   [INFO FLW-0990] after balance: hold WNS -14.5 ps, setup WNS -43.5 ps
   [INFO FLW-0990] after balance, rerouted: hold WNS -9.0 ps, setup WNS -43.8 ps
   [INFO FLW-0990] after repair: hold WNS 20.0 ps, setup WNS 10.9 ps
   [INFO FLW-0990] after repair, rerouted: hold WNS 20.0 ps, setup WNS 10.9 ps

The clock balance of the stage changes clock nets, which the timer then
holds on placement estimates until they are routed; the old hook repaired
straight after the balance on those estimates and routed the changes
afterwards. The hook now routes the changed nets and reads the global
routes again before each repair, and repeats repair and routing once
more. A first trial stopped with ``EST-0104 inconsistent parasitics
state`` where ``global_connect`` came between the routing and the next
repair, so it runs once at the end. The stage's database, timed at FF
alone in sign-off's order, then read +16.8 ps, at ``u_tile_0/scan_in[0]``
(was -5.4 ps).

Detailed routing was measured by endpoint: the hold of each endpoint on
the global-routing database of c9bdc53 against the same endpoint in that
build's sign-off run at FF (888 endpoints under 60 ps in both). The
change has a median of -0.2 ps and a 5th percentile of -9.3 ps; the
largest losses, up to 18.9 ps, are at the SRAMs' write data pins (18 of
the 29 endpoints that lost more than 8 ps are on ``u_ram_5``, and most of
the rest on other SRAMs and the bridge). Repair in the stage therefore
adds 10 ps to the 8 ps of hold uncertainty at the SRAMs' clock pins
(``set_clock_uncertainty -hold`` on those pins, removed before the stage
writes its constraints). In the trial it added 139 hold buffers there.

18. Top on the tile of the scan hold margin
===========================================

``make final-top top-views`` (commit 5eaacff, whose flow is that of
b9b2c8f, 10 threads) rebuilt the top from synthesis on the tile of
``runs/tile_route.rst`` section 10 (tile insertion 194.8 to 236.2 ps at
SS). The tree stage inserted 565 hold buffers and the global-route stage
289 (182 in the stock repair, 107 in the hook's first round, none in its
second). Detailed routing took 43.7 min, 5.9 h of CPU, against 91 min and
9.5 h for the top of c9bdc53; its first pass left 1,828 violations
(2,270). The flow took 72 min to the final report.

The trim's session now reads the constraints after its extraction. It
found hold +7.0 ps at FF and setup +39.4 ps at SS on the routed top, and
applied one clock buffer swap on ``host_clk`` and three slew swaps at the
output buffers; its hold pass swapped nothing::

   [INFO FLW-0112] clk before, WC 469.4 to 545.3 ps (75.9), BC 279.1 to 347.2 ps (68.1), setup WNS 39.4 ps, hold WNS 7.0 ps
   [INFO FLW-0114] setup: 0 cells swapped on paths under 15 ps
   [INFO FLW-0115] hold: 0 cells swapped on paths under 5 ps

The flow's final report read hold 18.4 ps at the SRAMs' inputs at both
corners, 8,429 cells of the top's own (4,034 buffers) and 977.4 um2.

The whole sign-off run (``--record``, ``-j 10``, 43 min, DRC included)::

   SIGNOFF PASS seq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   power_mw=128.32 setup_slack_ns=0.039394 hold_slack_ns=0.006967 cell_area_um2=977.38 die_area_um2=83901

* slack: setup +39.4 ps at SS, hold +7.0 ps at FF (a scan path from
  ``u_cw/cw_data[238]`` to ``u_cw/cw_data[108]``), +19.6 ps at TT and
  +26.2 ps at SS; shift mode met.
* electrical: no pin over at any corner; worst slew 313.4 ps at SS on
  ``cw_data[36]`` against 320 ps.
* clocks: port registers within 36.5 ps of the mean at SS (limit
  58.8 ps), ``host_clk`` within 10.7 ps; clock slew at most 31.5 ps.
* power 128.3 mW over the power-virus window: eight tiles at 10.07 mW of
  the tile's own run, SRAMs 43.45 mW, the top's own cells 4.33 mW. IR drop
  1.539% on ``VDD`` at ``u_tile_3`` and 1.498% on ``VSS`` at ``u_tile_4``
  against 1.9% (``runs/ir_hotspots.rst``).
* drc (no violation beyond the stock markers), LVS, routing, grid, macros,
  crossings, equivalence, gatesim, bench, coverage, mutants, faults and
  levels pass.

Hold at FF is now met by the flow before the trim, with 7.0 ps at the
worst scan path and 18.4 ps at the SRAM inputs, where the trim of c9bdc53
had to swap 17 cells to reach 2.8 ps.

The project's own checks on both sign-off runs (``make -k own-checks
own-ir-maps``, in parts)::

   PASS own-scan     seq_tile 4 chains of 1,290 flops; seq_top 8 chains, 41,853 of 41,853 scan flops
   PASS own-scan4    the same chains from every flop unknown, in Icarus with four states
   PASS own-xreset   seq_tile 64 cycles, seq_top 171 core and 18 host cycles, no control output unknown
   PASS own-slvt     seq_tile 22.3% (6,776 of 30,322), seq_top 1 of 8,429
   PASS own-util     seq_tile 60.0% at the floorplan, 65.2% routed; seq_top 5.1%
   PASS own-skew     clk chip-wide 90.6 ps, within blocks 28.0 ps, host_clk 23.0 ps
   PASS own-flat     func setup +12.2 ps at SS, hold +7.0 ps at FF; shift met
   PASS own-ir-sum   tile 0.35% + top 1.54% = 1.89% at the sign-off runs' power, 2.36% at 1.25 times it
   PASS own-feedback 13 cycles, at most 14

The halt and saturation benches (``own-halt-idle``,
``own-late-saturation``) run on the RTL and passed in CI's set.
