.. ==========================================================================
.. eco_1_2.rst : record of the Release 1.2 ECO
.. ==========================================================================

==========================================
Sialkota-SEQ: the Release 1.2 ECO
==========================================

Release 1.2 adds the lost-issue counters ``STALL0`` and ``STALL1`` to the
signed-off tile as an ECO (specification, section 11). Release 1.1 could not
show a core that lost a cycle and regained it between two samples of the
testbench, and the fetch port's use of every slot rested on an argument.
This record gives the change, the patch of the routed tile, the runs that
decided the flow, and the clean run that signed it off. Figures of the top
rest on the SRAM's typical-only view and are estimates.

1. The change
=============

``eco/stall_counters.patch`` changes three RTL files by 38 lines: one status
output of ``seq_core`` (``issue_lost``, from the run, EX valid and MEM wait
flops), its wiring in ``seq_tile``, and two counters and read addresses in
``tile_regs``. The rest of the patch (576 lines) is the testbench: the
checks listed in the design review under E4, in the runs ``host``,
``halt``, ``queue``, ``core_reset`` and ``datapath``, and the model's reads
of both counters. The counts that the bench checks are given in the
interface datasheet, section 4.1.

The bench found one count that the plan did not state: a wait in MEM of odd
length, followed by straight-line code, leaves one fetch bubble, since the
core's fetch slots then lag its pipeline by a cycle. The wait's own cycles
are not counted. The datasheet gives this count, and the review's row E4
says so.

On the patched sources, the ECO configuration passed ``lock``, ``design``,
``bench``, ``coverage`` (100% of lines and branches), ``mutants`` (30 of 30
and 20 of 20) and ``faults``; the top's passed ``bench``, ``coverage``,
``mutants`` and ``faults``. One mutant in the new logic survived the first
draw (``address_q[2]`` held at 0 in the ``STALL1`` address compare); the
``datapath`` run now writes every address one bit away from 0x09 and 0x0A
and reads both counters back, which catches it.

2. The patch of the routed tile
===============================

The patched RTL is synthesized by the tile's flow with its settings. Of the
5,192 registers of the patched netlist, 32 are new and 16
(``reg_rdata[15:0]``) have a new cone; 1,704 others have cones that
synthesis built differently, mostly those that cross the changed core, and
keep the routed tile's gates, which ``equiv`` proves. The stages, with the
figures of the release run (section 4), are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Result
   * - ``7_1_patch``
     - 118 gates copied for the counters' cones, read from 49 nets of the
       routed tile, and 32 scan flops. ``reg_rdata[15:0]`` keep the old
       read multiplexer and take a read delta of 40 gates: 4 decode the
       part of addresses 0x09 and 0x0A that they share with the reset, the
       access strobe and the write flag, 2 inverters and 2 NAND3 give each
       address's select low-active, and each bit has an OAI22 of both
       counters' bits and an OR2 onto its old data input. 6 cells swept:
       the hold buffers of split scan hops. Each chain takes 8 flops (4 x
       1,298). The new flops sit on three leaves of the free-running tree
       (15, 15 and 2), none of them a leaf of the 17 that clock port flops.
   * - ``7_2_place``
     - 230 cells placed with every start cell locked. 2 slew buffers on
       scan hops that cross half the tile to their chain (35.4 and 4.1 ps
       over the limit), and 30 hold buffers on 128 new or changed data and
       scan inputs: 262 cells added in all.
   * - ``7_3_route``
     - wires of the 351 changed and new nets' 89 routed ones removed,
       global route of those 351 nets around the wires that stay (no
       overflow, 14.3 mm), detailed route, fill and supplies
   * - ``7_4_repair``
     - swaps in place for slew, setup and hold

3. Runs that decided the flow
=============================

3.1 Congestion at the patch
---------------------------

The new cells went first onto the free sites nearest their neighbours in
``tile_regs``, which lies along the south edge, in the port band. Global
routing then overflowed in 379 gcells (552 tracks), around x = 76 to 94 um
and below y = 15 um. Four free sites on each side of every new cell spread
them and cut the overflow to 168 gcells (187 tracks). Eight sites on each
side left 44 cells without a legal place, and twelve left 286, because the
free sites of the tile lie in short gaps between locked cells. The stage
keeps four.

3.2 Guides of the new nets
--------------------------

A global route started incrementally in a fresh session gave the new nets
no guides. The detailed router kept every routed net in its first three
passes, as it does on a routed database, rerouted the 245 nets that had lost
their wires (4,765 violations after the first pass, 0 after the seventh)
and left all 558 new nets unrouted, which the stage's last check caught
(``FLW-0962``). The stage now routes every net globally first, so that the
new nets have guides; the detailed router still keeps the routed nets in
its first passes.

The first passes of the detailed router cover the whole tile even when
they change little: each took about 8 minutes on 13 threads, as long as a
first pass of the full route. The patch therefore costs most of a detailed
route's time, though it changes 803 nets.

3.3 Frozen start of the top
---------------------------

The top's final report, run on the top's own database, wrote a database
equal to Release 1.1's, and ``frozen`` refused it as its own start. The
top's database still held the tile's old abstract, while the top is to
take the new views. The top's routed layout is now read again from its DEF
on the new abstract, with its core area set again (DEF gives none; without
it the core read as the rows' extent and ``outline`` failed). ``frozen``
then passed logic, placement, clock tree, pins and outline on the
development build.

3.4 The read multiplexer kept
------------------------------

The first form of the patch copied the whole cone of ``reg_rdata[15:0]``
from the patched netlist: 486 gates that read 154 registers across the
tile, in place of 159 swept ones, brought into the port band (sections 3.1
and 4.1). Release 1.1's multiplexer returns zero at 0x09 and 0x0A, so the
new read data is the old one ORed with each counter's bit in a read of its
address. The stage now builds that delta (section 2) and copies only the
new registers' cones: 230 cells in place of 518, 6 swept in place of 159,
and 351 changed nets in place of 803. ``equiv`` proved the placed patch
against the synthesized patched RTL on the development build (5 of 5
items).

3.5 Guides of the changed nets
------------------------------

The route stage of the first form routed globally before it removed the
changed nets' wires. Global routing routes only nets without wires and
takes the wires of the others as obstacles, so the 89 changed nets that
still had wires got no guides and kept their old wires as obstacles until
they were removed. The stage now removes those wires first: global routing
then routes all 351 nets, the new and the changed, around the wires that
stay, and stops on any overflow. On the first form's placement it had
overflowed in 168 gcells; on the delta's it has none.

4. Clean run
============

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran in a new clone of c17d9ae
with an empty build, from 02:34. The base tile came out equal to Release
1.1's (``6_final.odb`` SHA-256 ``9b7575f1...45ec``, the hash of the clean run
of Release 1.1), and the patch, placement and hold stages repeated the
development build's figures (section 2). The top's build reached its
final report.

The ECO's detailed route did not converge. The global route overflowed in
168 gcells (187 tracks) around the patch, and the detailed router's
violations fell slowly, as the following table shows. The run was in its
eighth pass when the time for this record ran out, and nothing after
``7_3_route`` ran. No sign-off of the ECO ran.

====  ==========  =======================
Pass  Violations  Time (13 to 14 threads)
====  ==========  =======================
0     15,337      9 min 38 s
1     5,115       15 min 57 s
2     4,181       9 min 36 s
3     2,810       17 min 52 s
4     2,457       15 min 40 s
5     2,347       15 min 34 s
6     2,314       16 min 7 s
====  ==========  =======================

The last violations were shorts (764), end-of-line keep-outs (822), metal
spacing (373), cut spacing (182) and end-of-line spacing (173), mostly on
M2 to M4. The total wire length rose from 208,701 um to 235,426 um: the
copied cones read 154 registers across the tile and bring their nets to
one region in the port band, and the scan hops of half the new flops
cross half the tile to their chains.

5. Open
=======

The ECO is not signed off; Release 1.1 remains the signed-off release.
Causes and the next steps, each to be judged at global route before a
detailed route is started:

- The patch's cells sit in the port band, the tile's most crowded region
  (section 3.1). They can go into the free sites north of ``tile_regs``
  with fill removed over a region that leaves global routing without
  overflow.
- The read multiplexer's copied cone duplicates the selects of the 154
  registers that it reads. Only the 16 bits whose cone changed need new
  gates; the unchanged part of the old multiplexer could stay and feed the
  new one.
- The new flops that join the western chains could sit on those chains'
  stripes, nearer their hops, within the same chain balance.

The figures of the ECO's sign-off, the pin timing table of the views, the
top's timing on them, the ECO's run time beside a full build's and the
picture of the patch's region stand open with the sign-off.
