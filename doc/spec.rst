.. ==========================================================================
.. spec.rst : specification of the sequencer tile and top
.. ==========================================================================

======================================
Sialkota-SEQ sequencer: specification
======================================

1. Design
=========

Sialkota-SEQ is the timed instruction sequencer of a qubit control processor
in ASAP7 at 850 MHz. It drives 16 output channels (drive, flux and readout
tones) through waveform generators outside the block. The tile ``seq_tile``
serves two channels and is hardened once and placed eight times under the
top ``seq_top``. The top adds eight 256 x 64 instruction SRAMs, the host
bridge, memory BIST, the broadcast of measurement results and sync, and the
retiming of codewords to the generators.

Ports, registers, address maps and the outcome wherever requests meet are
given in the interface datasheet (Sialkota-SEQ sequencer: interface
datasheet) and are not repeated here.

1.1 Tile
--------

Each channel has an RV32E core without multiply. The core fetches a pair of
instructions (64 bits) from its tile's SRAM every other cycle and runs ahead
of the timeline. A store to the queue window adds its byte offset (0 to
2047) to the channel's 48-bit time register and then pushes bits 31:16 of
the store data as a codeword, stamped with the new time, into the channel's
event queue. The queue releases its head in the cycle in which the tile's
timeline counter reaches the stamp, and the codeword leaves through the top
to the generators. A load from a result address waits until that qubit's
measurement result has landed, and an ordinary branch on the loaded bit
picks the next fetch address.

An event with its own codeword and delay costs one ``lui`` and one ``sw``,
and an event whose codeword is already in a register costs one ``sw``. The
core issues one instruction per cycle and a pair every other cycle keeps it
supplied. Straight-line code therefore issues one timed event per channel
every two cycles, provided that the ``sw`` takes the result of the ``lui``
through the bypass without a stall and the queue has room.

1.2 Top
-------

The top holds the eight tiles and one SRAM per tile (``fakeram_256x64``
behind the wrapper ``imem_ram``), which holds 256 instructions for each of
the tile's two channels. The host loads the SRAMs and reaches the tile
registers through a four-phase request/acknowledge port on its own clock.
Measurement results and the sync pulse are captured at the pins and buffered
along the spine to all tiles with the same number of stages, so that all
timelines agree and all channels see a result in the same cycle. Each
codeword leaves through one output flop at the pins.

2. Clocks, modes and resets
===========================

The clocks are listed in the following table.

============  ========  =========  ============================================
Clock         Period    Levels     Notes
============  ========  =========  ============================================
``clk``       1.176 ns  both       core clock, 850 MHz
``host_clk``  8.0 ns    top only   host port, 125 MHz, asynchronous to ``clk``
============  ========  =========  ============================================

There are two modes. In ``func`` the clocks run at the periods above. In
``shift`` all clocks run at 10 ns (100 MHz) with ``scan_en`` at 1. Clock
gates are ICG cells behind the wrapper ``clock_gate``, with ``scan_en`` as
their test enable, at both levels.

Every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` and ``host_rst_n`` are asynchronous at the top's
pins, and each is synchronized by ``sync_2ff`` in its domain. The
synchronized core reset drives the ``rst_n`` input of each tile, which is
synchronous.

2.1 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other running, and no port accepts a
transfer while the logic behind it is in reset. Which registers each reset
clears is listed in the interface datasheet, section 9.

A core reset alone halts the cores, empties the queues, stops the timeline
with ``started`` at 0, clears the flags and stops BIST. The register files
keep their contents. The host domain keeps running. ``host_ack`` rises
during a core reset only for an access that completed by the edge that
asserts the reset (interface datasheet, section 9), and an access that is
waiting is carried out after the reset ends.

A host reset alone clears the host side of the bridge. ``host_req`` is
first registered in a ``host_clk`` flop that ``host_rst_n`` clears, and only
that flop feeds the core side, so no request is seen during the reset and
``host_ack`` is low. The tiles keep running and keep releasing events.

A core reset can arrive after an access has been carried out but before the
host has lowered ``host_req``. A host-side completion flop, cleared only by
``host_rst_n`` and by the fall of ``host_req``, records that the access is
done. The acknowledge on the core side follows the request that reaches it,
not the core reset, so the held request is not taken as a new access after
the reset ends. The rule is stated in the interface datasheet, section 6.2.

3. Tile
=======

3.1 Units
---------

The tile contains the units in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents
   * - ``seq_core`` (x2)
     - RV32E pipeline (section 3.2), fetch buffer of two pairs, register
       file of 15 x 32 flops, full bypass, time register
   * - ``fetch_port``
     - alternates the SRAM slot between the channels and retries a slot that
       the top does not grant
   * - ``event_queue`` (x2)
     - ``QUEUE_DEPTH`` entries of {stamp[47:0], codeword[15:0]} in flops, one
       push and one release per cycle
   * - ``timeline``
     - 48-bit counter and the ``started`` bit
   * - ``feedback``
     - 16 result bits and 16 landed flags per channel
   * - ``tile_regs``
     - register port (run and halt, start addresses, status, queue levels,
       late counts, timeline, rearm) and ``tile_idle``
   * - wrappers
     - ``clock_gate`` and ``sync_2ff``, the only cells instantiated by hand

``QUEUE_DEPTH`` is 20. The plan starts at 16 and accepts depths from 8 to
24 once trial synthesis gives the area. The queue depth moves the tile's
area more than any other parameter, and 20 entries come nearest the planned
29,000 cells.

3.2 Core pipeline
-----------------

The core is an in-order pipeline of six stages, listed in the following
table.

=====  =====================================================================
Stage  Work
=====  =====================================================================
IF     fetch address flop, which drives ``imem_addr``
IM     SRAM read in the top, pair captured in the tile's fetch register
ID     decode and register read
EX     ALU, branch decision and next fetch address
MEM    device access (queue push, time register, results, arming)
WB     register write
=====  =====================================================================

Channel 0 owns the even fetch slots and channel 1 the odd ones (interface
datasheet, section 2.1). A core asks for the next pair in each of its slots
while its fetch buffer has room, and a slot that the top does not grant is
retried in the channel's next slot. With two pairs in the buffer, the
two-cycle round trip through the SRAM and the two-cycle slot period leave
straight-line code without a fetch bubble.

A branch is decided in EX in one cycle. The operand arrives through the
bypass, the comparison is made, and the target is loaded into the fetch
address flop at the end of the cycle. Younger instructions and the contents
of the fetch buffer are then discarded.

The results in MEM and WB are bypassed into EX, and a result that WB is
writing is passed through to the register read in ID, so an instruction
can use the result of any of the three instructions ahead of it without
waiting. The register-file utilization study "Register Scoreboard and
Cache", section 3, finds that half of all register operands are used within
two instructions of being computed, and that the completeness of the bypass
decides how many operands the pipeline supplies. Its compute-to-use figures
put 50 to 67% of operands within three instructions, which is the reach of
this bypass. Most operands therefore come from the bypass, and the register
file needs no more than two read ports and one write port. In event code
the ``sw`` reads the ``lui`` directly ahead of it, and the bypass from EX is
what holds the rate at two cycles per event.

A load's result is bypassed from WB, so an instruction directly behind a
load waits one cycle. A store into a full queue and a load from a result
that has not landed wait in MEM, and the core stalls behind them.

3.3 Event queues
----------------

Each queue holds its entries in flops and accepts one push and one release
per cycle. When the head's stamp is reached and when a head counts as late
is defined in the interface datasheet, section 5.

To keep the 48-bit comparison out of the release path, due flags are
registered one cycle ahead. A flag is kept for the head, for the entry
behind it, and for an entry that is pushed into a queue that holds at most
one entry. Each is compared with the counter's true next value, which is 0
in the cycle of a sync pulse, the count plus one while ``started`` is 1, and
the count itself while it is stopped. When the head leaves, the entry behind
it already has its flag, so stamps n and n+1 leave in consecutive cycles.

A head whose stamp has already passed when it becomes the head is released
at once and counted in ``LATEc``, so a missed stamp does not stall the
queue. A push into a full queue stalls its core in MEM until a release makes
room.

A second run without a chip reset begins with a write of 1 to ``REARM``
(interface datasheet, section 4). The write clears ``started`` and the
counter and empties both queues, so the events of the new program wait for
the next sync pulse, as the first run does after reset. A push in the cycle
of the rearm is discarded.

3.4 Timeline
------------

The timeline holds a 48-bit counter and the ``started`` bit, which reset
and ``REARM`` clear. A sync pulse clears the counter and sets ``started``,
and a later pulse restarts the count at 0 and leaves queued events in
place. No head is due and none counts as late until ``started`` is set, so
events pushed before the pulse leave together after it in all tiles. The
cycle timing is given in the interface datasheet, section 2.3.

3.5 Feedback unit
-----------------

Each channel keeps 16 result bits and 16 landed flags. A result sets its
flag and stores its bit in both channels of the tile. A load from the
result address of qubit q waits in MEM until flag q is set, then returns
the bit and clears the flag. A store to the arm register clears the flags
that its data selects.

A result that lands in the same cycle as a consume or an arm of its flag
wins. The flag is set with the new bit, and a load that completes in that
cycle returns the old bit. If the consume won, the new result would be lost
and the next load would wait forever. The rule is stated in the interface
datasheet, section 3.4.

3.6 Starting and halting
------------------------

A core is started and halted through its ``RUN`` bit, and also halts on
``ecall``, ``ebreak`` or an illegal instruction (interface datasheet,
section 3.5). A halt cancels an instruction that waits in MEM, whether a
store on a full queue or a load on a result, with no effect on the queue,
the time register or the flags. An instruction in MEM that is not waiting
completes, and the younger ones are discarded. ``tile_idle`` rises within
4 cycles of the acknowledge of the halting write once both cores are
halted, so a core stuck on a queue that never drains cannot hold off BIST.

4. Top
======

The top contains the units in the following table, beside the eight tiles
and the eight SRAM wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``host_bridge``
     - four-phase crossing from ``host_clk`` to ``clk`` (section 2.1), with
       ``host_req`` and the acknowledge through ``sync_2ff``, and address and
       data held stable by the protocol and qualified by the request
   * - ``host_decode``
     - routes a host access to a tile's register port, to an SRAM half-word
       or to the top registers, and keeps the staged low half of an SRAM
       word with its valid bit
   * - ``imem_mux`` (x8)
     - gives each SRAM cycle to BIST first, then to a host access, then to
       the tile's fetch, and lowers ``imem_gnt`` when the slot is taken
   * - ``mbist``
     - March C- on all eight SRAMs in parallel, with a pass and fail result
       per SRAM in the top registers
   * - ``meas_broadcast``
     - input flop at the pins, buffered along the spine straight to the
       port flops of all tiles
   * - ``sync_broadcast``
     - the same stage count as ``meas_broadcast``, equal for all tiles
   * - ``cw_retime``
     - one output flop per channel at the pins, equal in stage count for
       all channels
   * - reset synchronizers
     - ``sync_2ff`` for ``rst_n`` in ``clk`` and for ``host_rst_n`` in
       ``host_clk``

An SRAM word is written as its low half and then its high half. A high half
commits only after a low half of the same word, and is otherwise dropped
with a sticky load error, so a reset between the halves cannot commit half a
word (interface datasheet, section 7). BIST starts only while all tiles are
idle, and host accesses to tiles and SRAMs are dropped and flagged while it
runs (interface datasheet, section 8). BIST leaves all words 0.

5. Feedback latency
===================

From a measurement result at the chip boundary to the first event of the
taken branch in its queue, at most 14 cycles may pass when no host access or
BIST takes the SRAM. The count is given edge by edge in the following table,
where edge n is the nth rising edge of ``clk`` after the result reaches the
pins. The branch follows a load from the result address, which waits in MEM
for the flag. The column "other slot" applies when the target is fetched in
a cycle that belongs to the other channel, and everything from the SRAM
onwards moves one edge later.

=================================================  =========  ==========
Step                                               Own slot   Other slot
=================================================  =========  ==========
top input flop captures the result                 1          1
tile port flop                                     2          2
landed flag set                                    3          3
waiting result load leaves MEM                     4          4
branch decided in EX, target in the address flop   5          5
SRAM captures the target address                   6          7
target pair in the tile's fetch register           7          8
``sw`` at the target writes the queue (MEM)        10         11
``lui`` at an even target, ``sw`` behind it        11         12
``lui`` at an odd target, ``sw`` in the next pair  12         13
=================================================  =========  ==========

The worst cases are 11 cycles for a codeword held in a register, 12 for a
``lui`` and ``sw`` in one pair, and 13 for a ``lui`` in the upper half of a
pair, whose ``sw`` comes with the next pair two cycles later. At least one
cycle of the bound of 14 is spare. The fetch round trip through the top
stays at two cycles and is not pipelined further. A spine stage in the
broadcast would raise the worst case to 14, which meets the bound with no
spare, so it is added only if the broadcast cannot reach all tiles in one
cycle. The top's share of the latency is given in the interface datasheet,
section 6.1.

6. Timing plan
==============

6.1 Period budget
-----------------

Setup is timed at SS, 0.63 V and 100 C, with 5% OCV derates and 30 ps of
setup uncertainty. Hold is timed at SS and FF with 8 ps. A path between two
flops on ``clk`` has the budget in the following table.

=============================================  ========
Item                                           ps
=============================================  ========
period at 850 MHz                              1176
setup uncertainty                              -30
left for the path, derated                     1146
left for the path before the 5% late derate    1091
=============================================  ========

The derate on clock paths beyond their common point also comes out of the
1091 ps. Placed timing at SS, with scan flops, clock gates, derates and
uncertainty included, must come within 5% of the period (59 ps) before
routing starts, and a long path is fixed in the RTL, not in the flow.

6.2 Binding paths
-----------------

The paths that set the clock are listed in the following table. Figures
that rest on the SRAM's typical-only view carry its 10% derate and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Path
     - Estimate at SS
     - Note
   * - EX operand bypass, branch compare, next fetch address, ``imem_addr``
       flop
     - 750 ps
     - 341 ps spare
   * - tile ``imem_addr`` flop, top mux, SRAM address setup (50 ps typical)
     - 350 ps
     - estimate, typical-only SRAM
   * - SRAM clock to ``rd_out`` (218 ps typical), wire, tile fetch register
     - 420 ps
     - estimate, typical-only SRAM
   * - queue head stamp against the timeline
     - one cycle
     - due flag registered a cycle ahead (section 3.3)

The two SRAM paths have room in the period, but they cross the tile's
boundary and are the two halves of the fetch round trip, which the feedback
bound keeps at two cycles. The broadcast of results and sync from the top's
input flops at the west end to the farthest tile runs up to about 380 um
along the spine, and it must fit in the 706 ps that the tile's input budget
leaves outside the tile. The SRAM also needs 50 ps of hold on its inputs
at all corners, so the column beside each SRAM pair leaves room for hold
buffers. Tile and top port budgets are given in the integration notes
(Sialkota-SEQ sequencer: integration notes, section 4).

6.3 Clocks and crossings
------------------------

Clock skew is at most 80 ps within a tile and 100 ps across the chip. The
top's tree reaches each tile's ``clk`` pin early by the tile's insertion
delay, taken from the tile's Liberty view, and clocks the SRAMs from the
same tree as the top's flops, so that tile flops, SRAMs and top flops share
one arrival. SLVT cells are at most 28% of the cells at each level.

Paths between ``host_clk`` and ``clk`` carry a maximum delay of one core
period and no hold check. The reason is that the address and data are held
stable by the four-phase protocol while the request passes two flops, so
they only need to arrive within the cycle.

7. Floorplan
============

7.1 Tile
--------

The tile is a rectangle of 1.25:1 with its wide side to the south, at 60%
starting utilization. Its size is derived in the following table from the
estimate of 29,000 cells. The flop count is that of the two queues (2 x
1,024 bits), the two register files (2 x 480), the fetch buffers, pipeline
registers, time registers, flags and port flops.

============  ===========================  ================
Quantity      Basis                        Value
============  ===========================  ================
scan flops    about 4,800 x 0.365 um²      1,750 um²
other cells   about 24,200 x 0.09 um²      2,180 um²
cell area     29,000 cells                 3,930 um²
core area     at 60%                       6,550 um²
core          at 1.25:1                    about 90 x 72 um
outline       margin of 1.08 um (4 rows)   about 92 x 74 um
============  ===========================  ================

The flop area is that of ``SDFHx1``, and 0.09 um² is taken as the mean of
the kit's gates and buffers. The flow sizes the core in the same way from
the synthesized cell area, with the 60% and the 1.25:1 as its settings. The
10 x 10 um keep-out takes 1.5% of the core and raises the starting
utilization of the rest to about 61%.

The tile is laid out in bands from south to north. The ports come first,
then the fetch register, the feedback unit, the timeline and the register
port. The two cores follow, channel 0 to the west and channel 1 to the
east, and the two queue arrays lie along the north edge. All ports sit on
the south edge facing the spine. The keep-out at the northeast corner holds
no cells, wires or straps on any tile layer, and leaves room for the
process and thermal monitor that the top places in each tile. It pushes
the queue of channel 1 toward the ports.

7.2 Top
-------

The top places tiles 0 to 3 in a north row (R0) and tiles 4 to 7 in a south
row (MX), with their south edges facing the spine between the rows. Tiles t
and t+4 form column t, and the spine holds the pair of SRAMs for column t
under the two tiles' ``imem_`` pins. The die is derived in the following
table.

============  ==========================================  ============
Quantity      Basis                                       Value
============  ==========================================  ============
width         4 tiles of 95.7 um on a 100.224 um pitch    396.36 um
spine         SRAM 42 um, 7.56 um each side, whole rows   57.24 um
height        2 tiles of 77.2 um, spine                   211.68 um
SRAM pair     2 x 16.72 um, common column of 10.8 um      44.24 um
============  ==========================================  ============

The tiles' pins are all on their south edges, so the channels between tiles
carry no signals. The columns stand on a 0.432 um grid, on which the sites
(0.054 um), the M3 tracks (0.036 um) and the M5 tracks (0.048 um) coincide,
so that every tile pin lies on the top's tracks. The channels are then
4.536 um wide, within the 12 um limit, and the tiles sit on the die's edges. The 7.56 um (28 rows) on each side of an SRAM
leave rows between the SRAMs and the tiles for the hold buffers of the SRAM
inputs and the wires from the common column to the tiles' pins. Beside the
SRAMs the spine keeps more than 12,000 um² for the top's 16,000 cells, which
need about 2,000 um² of cell area. Its height is set by the SRAM, not by
the logic, and the broadcast buffers can be placed where the wires need
them.

The SRAM is 16.72 um wide and 42 um tall, and its 139 signal pins lie on the
west edge in M4 under an obstruction of M1 to M4 over the whole macro. In R0
the read data occupies the southern 18 um of that edge and the address,
enables and clock its northern end. M4 runs horizontally, so a pin can only
be left by a horizontal wire. Turned by 90 degrees, the pin edge would face
north or south, no M4 wire could leave a pin, and a V4 landing would
overhang the obstruction. The SRAM is therefore placed in R0, MY, MX or R180
only, and the spine is 42 um tall plus halos.

In each pair the two SRAMs face their pin edges toward a common column of
multiplexer and BIST logic between them. The west SRAM has its pins to the
east (MY or R180) and the east SRAM to the west (R0 or MX). The SRAM of the
north tile puts ``rd_out`` at its north end (MX or R180), and that of the
south tile at its south end (R0 or MY), so that the 64-bit read bus is the
shortest wire of the round trip.

Host, measurement, sync, reset, clock and scan pins sit on the west end of
the spine. Codewords of tiles 0, 1, 4 and 5 leave at the west end and those
of tiles 2, 3, 6 and 7 at the east end, so that no codeword crosses more
than half the die. The west end carries 273 pins and the east end 136,
along the 57 um end of the spine.

7.3 Layers
----------

Tile signals use M2 to M6 and top signals M2 to M7. The layers are used as
in the following table.

=========  ==============================================================
Layer      Use
=========  ==============================================================
M1, M2     cell rails at both levels, and signals on M2
M3 to M6   signals at both levels, and M5 and M6 straps
M7         top signals, and top straps onto the tiles' M6 supply pins
M8, M9     top supply mesh, with no signals
=========  ==============================================================

8. Power
========

8.1 Grid
--------

The tile's grid is M1 and M2 rails, vertical M5 straps and horizontal M6
straps, which are the tile's supply pins. The straps are denser over the
queue arrays and register files, where the power-virus load draws the most
current. In the south band the strap pitch is wider, so that the 64-bit
fetch bus and the feedback fanout keep their M5 and M6 tracks.

The spine rows have M1 and M2 rails and M5 and M6 straps, and the
M5 straps cross the SRAMs' horizontal M4 supply bars. Above that, M7 straps
run over the tiles and the spine onto the tile pins and the spine's M6, and
an M8 and M9 mesh is fed from the bumps. The mesh is widened over the
spine, where the eight SRAMs draw 24 mW at 3 mW each.

VDD and VSS bumps lie on a 50 um pitch as a checkerboard over the whole die,
so each rail has one bump per 5,000 um². That is about 16 bumps per rail on
the die of about 396 x 212 um, and about 4 over the spine, which carry about
5.5 mW each from the SRAMs alone. Each bump is modelled as a set of source
points on the M9 straps under its pad's footprint, because one point per
bump overstates the drop in the thin M9.

8.2 IR-drop budget
------------------

The static drop per rail is limited to 3% of the supply at 1.25 times the
power-virus power. The drops of the tile and of the top add, so the limit
is split between them as in the following table.

=============================  ======  ======================================
Quantity                       Limit   Basis
=============================  ======  ======================================
at 1.25 x power-virus power    3.0%    requirement
at the power-virus power       2.4%    static drop follows current, 3.0/1.25
tile share                     0.5%    tile's M6 pins to its cells
top share                      1.9%    bumps to tile pins and spine cells
=============================  ======  ======================================

Sign-off takes the power and the drop over the power-virus window at the
end of the workload run (section 9.1), so 2.4% is the limit there. The
split is set once more from the measured drops of both levels, with the
total held at 2.4%.

9. Test and verification
========================

9.1 Testbench
-------------

One self-checking testbench of the top serves both levels, the tile through
its instance. It is written from this specification and the interface
datasheet, and checks the design against a reference model. Its runs are
listed in the following table. Each reset run resets its domain alone in
mid-traffic and makes an access in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Shows
   * - ``workload``
     - all channels issue, branch and release events with all codeword
       bits toggling, and prints ``FIGURE cycles_per_event`` for the
       worst channel over a straight-line section with distinct codewords
       and delays (at most 2.0). It ends with the power-virus window.
   * - ``feedback``
     - prints ``FIGURE feedback_cycles`` for both slot parities and the three
       target forms of section 5 (at most 14)
   * - ``queue``
     - consecutive stamps leave in consecutive cycles without a late count,
       a push into an empty queue due in the next cycle, full-queue stall,
       late events and their count, and a push in the cycle of a ``REARM``
   * - ``sync``
     - events pushed before the sync pulse leave together after it in all
       tiles, a second pulse in mid-traffic, and a second run after ``REARM``
   * - ``host``
     - loading of all SRAMs in halves, a high half without its low half,
       tile and top registers through the host port
   * - ``core_reset``
     - core reset alone, between the two halves of an SRAM word, and during
       the acknowledge phase of a host access
   * - ``host_reset``
     - host reset alone with a request held through it
   * - ``bist``
     - a start with a core running (refused), a core start during BIST
       (dropped), a full pass, and a bad cell planted in the SRAM's
       behavioural model (detected)
   * - ``halt``
     - a halt while a store waits on a full queue and while a load waits on
       a result, and ``tile_idle`` within 4 cycles
   * - ``flags``
     - a result landing in the same cycle as a consume and as an arm, and
       several results in one cycle
   * - ``isa``
     - the RV32E instructions, bypass and load-use cases, illegal
       instructions and device accesses of the interface datasheet,
       section 3
   * - ``datapath``
     - in every channel, each register written and read back with a pattern
       and its complement, link values, access widths, a push in the cycle
       of a release, illegal instructions, and the late counters cleared
       only at their own address

The power-virus window comes after the workload's own checks. Every channel
is loaded with a loop of 12 events two cycles apart, with codewords 0x5555
and 0xAAAA in turn, a load from its result address and a branch back on the
loaded bit, 28 cycles a pass, and runs 76 passes while the testbench lands
a result mid-way between two loads. The window holds passes 1 to 74 of every
channel (2,072 cycles), the run prints its first and last edge as
``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``, and the power settings
of both levels take that window.

Each event of the window is stamped to leave in the cycle in which its
channel pushes the next one, so every queue holds one event, and a core
that loses two cycles to a stall on a result, a fetch or a full queue makes
a later event late, while a core that runs ahead leaves two events queued.
The testbench therefore requires every event to leave exactly at its stamp
with the late counters unchanged, reads a level of 1 in both queues of
every tile through the host during the window, and checks a timeline read
that each core makes after its last pass, which moves with a single lost
cycle. The go result lands in the parity that puts each channel's branch
target in the other channel's slot (section 5), found from one late event
per channel before the window.

For the push in the cycle of a ``REARM``, channel 0 of tile 1 pushes in
every cycle and channel 1 reads the timeline in every cycle while the write
takes effect. The first read that gives 0 marks the edge, and the pushes
before it leave at once, the last one leaving in the ``REARM``'s own cycle.
The push made in that cycle must neither leave before the edge nor wait with
the later pushes for the next pulse.

9.2 Scan
--------

Both levels have full scan, and the test enable of each clock gate is
on ``scan_en``. The tile has 4 chains. Each of the top's 8 chains passes
through the 4 chains of one tile and a share of the top's own flops, with a
lockup latch at each tile boundary. No chain ends on the first stage of a
synchronizer.

9.3 Checks outside the sign-off command
---------------------------------------

The checks that the sign-off command does not make are covered by short
scripts of the project, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Holds
   * - scan shift simulation
     - a pattern shifted through each chain of the final netlist at both
       levels
   * - four-state simulation (Icarus)
     - no control output is unknown after reset
   * - flat timing
     - setup, hold, skew within each tile and skew across the chip, with
       each level's final netlist and parasitics
   * - floorplan and scan targets
     - utilization, outline ratio, keep-out, pin sides, channel widths, SRAM
       orientations, chains, routing layers and the SLVT share

9.4 Continuous integration
--------------------------

Each landing runs ``signoff run --only lock,design,bench,coverage,mutants``
on both configurations. It also runs the flow through global placement of
the tile, ``signoff run --early`` on the placed tile and on the top's
synthesized netlist, and the floorplan and scan check.

10. Sign-off
============

Sign-off is the installed ``signoff`` command with the configurations
``signoff/seq_tile.toml`` and ``signoff/seq_top.toml``, which include the
locked limits of each level. The tile is run first, because the top's
``levels`` check needs a passing run of the tile on the same GDS and RTL.
The command checks the testbench on the RTL and the netlists, coverage,
mutants, equivalence, crossings, timing in both modes at the slow and fast
corners, placement, routing, the grid, static IR drop, DRC and LVS.

``make signoff`` rebuilds both levels from a clean checkout to GDS, applies
the ECO of section 11, runs the command on the ECO's configurations
``signoff/seq_tile_eco.toml`` and ``signoff/seq_top_eco.toml`` and runs the
checks of section 9.3. ``make signoff-1.1`` signs off Release 1.1 with the
first two configurations. The design is signed off
when one such run gives ``SIGNOFF PASS`` at both levels and those checks
pass. Until then each miss stands in ``signoff/pending`` with its figure.
Measured figures are kept in the run records, and none is given here.

11. Release 1.2 ECO
===================

Release 1.2 adds the lost-issue counters ``STALL0`` and ``STALL1`` (interface
datasheet, section 4.1) as an ECO on the signed-off tile. A core that lost a
cycle and regained it between two samples of the testbench was not seen in
Release 1.1, and the fetch port's use of every slot rested on an argument
and not on a register.

11.1 Change
-----------

Each core gets one status output, ``issue_lost``, the AND of its run flop,
the inverse of its EX valid flop and the inverse of its MEM wait flop. It
loads no net of the branch decision, which is the tile's binding path, and
the count lags the pipeline by a cycle. ``tile_regs`` gets two 16-bit
saturating counters and two read addresses. The tile's ports, the top's RTL
and the host address map do not change. The RTL and testbench of Release
1.1 stay as they are, so that make still builds its databases. The change
is the patch ``eco/stall_counters.patch``, which make applies to a copy of
``rtl/`` and ``tb/``.

11.2 Patch of the routed tile
-----------------------------

No tool computes a functional patch. The patched RTL is synthesized with the
tile's flow and settings, and the ECO works on the routed tile of Release
1.1 in the stages listed in the following table, each in ``flow/seq_tile/``
with a database of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - ``7_1_patch``
     - The fan-in cones of the new registers are copied from the
       synthesized netlist, up to the registers and ports that the routed
       tile already has. ``reg_rdata[15:0]`` keep the old read multiplexer,
       which returns zero at 0x09 and 0x0A: a read delta of 40 gates
       decodes those two addresses in a read (reset, access strobe, no
       write) and ORs the counter's bit into each data input. ``equiv``
       proves the result against the synthesized patched RTL. Copying the
       new multiplexer's whole cone instead added 518 cells, read 154
       registers across the tile and did not route (``runs/eco_1_2.rst``).
       The new flops are scan flops.
       Each joins the chain whose stripe lies nearest, at least 5% of the
       chain's length from either end, and the chains stay within one flop
       of each other. Each is clocked from the nearest leaf of the
       free-running tree that drives no port flop.
   * - ``7_2_place``
     - New cells are placed beside ``tile_regs`` with every start cell
       locked, on sites where the fill is removed. A pin over the slew limit
       on a changed net gets a buffer at its driver, and each new or changed
       data and scan input is repaired to 20 ps of hold with delay buffers.
   * - ``7_3_route``
     - The wires of every net whose pins changed are removed; global route
       then routes those nets and the new ones around the wires that stay,
       and stops on any overflow; the detailed router routes them from
       their guides, and the fill and supplies are restored.
   * - ``7_4_repair``
     - What remains of slew, setup and hold is repaired by swaps in place, as
       in the tile's build.

The final report and stream of the flow then run on the result as the
variant ``eco``.

11.3 Top
--------

The top keeps its netlist, placement, clock tree and wires. Its routed
layout is read again from its DEF on the tile's new abstract, so that it
takes the tile's new views and layout; it is then timed on its own
parasitics and streamed again. Each pin of the tile's new views must keep its timing within 2 ps of
Release 1.1's, except the clock-to-output of ``reg_rdata``, whose cone
changes. ``make own-view-compare`` checks this.

11.4 Sign-off
-------------

Each ECO configuration includes the same locked limits and a ``[frozen]``
table whose start is that level's Release 1.1 database. The tile keeps its
pins, outline and placement; the cells that the patch removes are named
under ``except`` in ``signoff/seq_tile_eco.frozen.toml``, which make writes
from the patch's report. The top keeps its logic, placement, clock tree,
pins and outline. The tile's ``equiv`` takes the synthesized patched RTL.
The ECO's own targets are goals: no start cell moves, and at most 600 cells
are added, the copied cones and their repair.
