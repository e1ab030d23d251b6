.. ==========================================================================
.. interface.rst : ports, registers and ordering rules of tile and top
.. ==========================================================================

===========================================
Sialkota-SEQ sequencer: interface datasheet
===========================================

1. Conventions
==============

Every port and register below belongs to the core clock ``clk`` unless it is
marked ``host_clk``. An edge is a rising edge of that clock. A cycle is the
interval that starts at an edge, and "cycle k" holds the values that the
registers took at edge k. Widths are in bits, addresses are in hexadecimal,
and every register is 32 bits wide with unnamed bits reading 0.

The tile has two channels, 0 and 1. Top channel ``2t + c`` is channel ``c``
of tile ``t``. ``QUEUE_DEPTH`` is the number of entries of each event queue
(20 in this release).

2. Tile ports
=============

Every tile port is registered on the tile side: an input goes straight to a
flop and an output comes straight from one. The tile ports are listed in
the following table.

===================  =====  =====  ==========================================
Port                 Dir    Width  Function
===================  =====  =====  ==========================================
``clk``              in     1      core clock
``rst_n``            in     1      synchronous reset, active low
``imem_req``         out    1      fetch request in this cycle
``imem_addr``        out    8      SRAM word; bit 7 is the channel
``imem_gnt``         in     1      the SRAM is free for ``imem_req`` now
``imem_rdata``       in     64     instruction pair, one cycle after capture
``reg_req``          in     1      register port request
``reg_we``           in     1      1 for a write
``reg_addr``         in     8      register number (section 4)
``reg_wdata``        in     32     write data
``reg_ack``          out    1      one-cycle acknowledge
``reg_rdata``        out    32     read data, valid with ``reg_ack``
``meas_result``      in     16     measurement result of qubit q in bit q
``meas_valid``       in     16     bit q lands ``meas_result[q]``
``sync_pulse``       in     1      chip-wide timeline start
``cw_data``          out    32     codeword of channel c in bits 16c+15:16c
``cw_valid``         out    2      bit c marks a released event of channel c
``tile_idle``        out    1      both cores halted
``scan_en``          in     1      scan shift enable
``scan_in``          in     4      scan chain inputs
``scan_out``         out    4      scan chain outputs
===================  =====  =====  ==========================================

2.1 Fetch port
--------------

Channel 0 owns the even fetch slots and channel 1 the odd ones. A slot is
one cycle in which ``imem_req`` and ``imem_addr`` are valid. The parity is
kept by a tile flop that reset clears, so channel 0 owns the first cycle
after reset.

In a cycle k with ``imem_req`` high, the top drives ``imem_gnt`` from its
own registers only. When ``imem_gnt`` is high the SRAM captures
``imem_addr`` at edge k+1 and the pair arrives on ``imem_rdata`` in cycle
k+1, so the tile captures it at edge k+2. When ``imem_gnt`` is low the
request is lost and the channel asks again in its next slot.
``imem_rdata[31:0]`` is the instruction at the lower address of the pair.

SRAM word ``{c, p}`` (channel c, pair p of 128) holds the instructions at
byte addresses ``8p`` and ``8p + 4`` of channel c.

2.2 Register port
-----------------

The requester drives ``reg_req`` high with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds all four until it sees ``reg_ack`` high. It lowers
``reg_req`` in the cycle after ``reg_ack`` and keeps it low for at least
one cycle before the next request. The tile samples the four inputs in port
flops and acknowledges a request two to four cycles after ``reg_req``
rises, with ``reg_ack`` high for exactly one cycle. After an acknowledge the
tile accepts no new request until it has sampled ``reg_req`` low. A read
returns its data on ``reg_rdata`` in the ``reg_ack`` cycle, and
``reg_rdata`` then holds that value until the next read is acknowledged. A
write leaves ``reg_rdata`` unchanged, and takes effect at the edge that
raises ``reg_ack``. The cycle of a write, in the tables of sections 4 and 5,
is the cycle that ends at that edge.

While the tile is in reset it accepts nothing and ``reg_ack`` is low. A
request held through a reset is accepted in the first cycle after the reset
ends.

2.3 Measurement results and sync
--------------------------------

A result of qubit q lands when ``meas_valid[q]`` is high at the tile port
in cycle k. The landed flag of q is then set, and the result bit stored, in
both channels at edge k+2. Several results may land in one cycle.

When ``sync_pulse`` is high at the tile port in cycle k, the timeline
counter holds 0 and ``started`` is 1 in cycle k+2. The counter then
increments by one every cycle. A second pulse restarts the count at 0 in the
same way. Until the first pulse after reset or after a rearm (section 4),
``started`` is 0 and the counter holds 0.

2.4 Codewords
-------------

An event released in cycle k appears on ``cw_valid[c]`` and
``cw_data[16c+15:16c]`` in cycle k+1. ``cw_valid[c]`` is high for exactly
one cycle per event. ``cw_data`` holds the last released codeword of each
channel between events, and is 0 after reset.

3. Channel programs
===================

3.1 Instruction set
-------------------

Each channel runs RV32E (the RV32I base with registers x0 to x15) without
multiply. Its instruction space is the 1024 bytes of its half of the SRAM,
so the program counter keeps bits 9:2 and wraps. The following table lists
what differs from the base specification.

=============================  ================================================
Instruction                    Behaviour here
=============================  ================================================
``ecall``, ``ebreak``          halts the core after all older instructions
``fence``, ``fence.i``         no operation
register number 16 to 31       illegal
``csr*``, other opcodes        illegal
illegal instruction            halts the core and sets its ``ILLEGAL`` bit
byte and halfword loads        return the low byte or half of the device
                               register, extended as the instruction says
byte and halfword stores       write the whole of ``rs2``, as ``sw`` does
misaligned addresses           accepted, no trap
link of ``jal``, ``jalr``      the next PC in bits 9:2 (0 after 1020)
=============================  ================================================

There is no data memory. A load or store reaches the devices of section 3.2.
A load from an address that no device claims returns 0, and such a store is
ignored. A load from ``QUEUE`` or ``TIME_ADD`` also returns 0, and a store
to ``TL_LO``, ``TL_HI``, ``STATUS`` or ``RESULT`` is ignored. The register
file is not reset, so a program writes a register before it reads it.

3.2 Device addresses
--------------------

The devices are at the addresses below, which code usually reaches with
``x0`` as the base register. Each is one 32-bit register unless a range is
given.

===========================  ============  ====  ================================
Address                      Name          Acc.  Function
===========================  ============  ====  ================================
0x0000_0000 to 0x0000_07FF   ``QUEUE``     W     timed event (section 3.3)
0xFFFF_FF00                  ``TIME_LO``   RW    time register bits 31:0
0xFFFF_FF04                  ``TIME_HI``   RW    time register bits 47:32 in 15:0
0xFFFF_FF08                  ``TIME_ADD``  W     time register += data (unsigned)
0xFFFF_FF10                  ``TL_LO``     R     timeline counter bits 31:0
0xFFFF_FF14                  ``TL_HI``     R     timeline counter bits 47:32
0xFFFF_FF18                  ``STATUS``    R     own queue level in bits 4:0,
                                                 ``started`` in bit 8
0xFFFF_FF1C                  ``ARM``       RW    write: clear landed flags whose
                                                 data bit is 1; read: the flags
0xFFFF_FF40 + 4q, q < 16     ``RESULT``    R     result of qubit q (section 3.4)
===========================  ============  ====  ================================

Device registers are decoded on address bits 31:2, and ``QUEUE`` on its byte
offset, so ``TIME_LO + 1`` reaches ``TIME_LO``, where ``lw`` returns the
whole register and ``lbu`` its low byte. A write to ``TIME_LO`` or
``TIME_HI`` replaces only those bits. The time register is cleared by reset
and by every start of the core.

3.3 Event issue
---------------

A store to ``QUEUE`` with byte offset d (0 to 2047) first adds d to the time
register. It then pushes one event into the channel's queue, with the new
time register as its stamp and bits 31:16 of the store data as its codeword.
So ``lui`` and ``sw`` make any event with any delay, and one ``sw`` issues a
codeword already held in a register.

A store into a full queue waits in MEM, and the core stalls behind it, until
the queue has room. The queue is judged full from its level at the start of
the cycle, so a release in the same cycle lets the store proceed only in the
next cycle.

3.4 Results and arming
----------------------

A load from ``RESULT`` q waits in MEM until the landed flag of q is set. It
then completes with the stored result bit in bit 0 and clears the flag.
A store to ``ARM`` clears every landed flag whose data bit is 1. Reset
clears every flag and result bit. A start of the core leaves them as they
are.

A landing result wins over a consume or an arm in the same cycle. The flag
is then set with the new bit, and a load that completes in that cycle
returns the old bit. A result that lands while its flag is set replaces
the stored bit.

3.5 Starting and halting
------------------------

A core is started by a write of 1 to its ``RUN`` bit while it is halted.
It then fetches from its ``START`` address with the time register cleared.
Registers x1 to x15, the landed flags and the queue keep their contents.

A core is halted by a write of 0 to its ``RUN`` bit, by ``ecall`` or
``ebreak``, or by an illegal instruction. For a write, the core issues
nothing after the ``reg_ack`` cycle. An instruction that is waiting in MEM
(for a full queue or a result) is cancelled with no effect on the queue,
the time register or the flags. An instruction in MEM that is not waiting
completes, and every younger one is discarded. ``tile_idle`` is high by the
fourth cycle after ``reg_ack`` once both cores are halted.

4. Tile registers
=================

The tile registers are reached through the register port. Unlisted
addresses read 0 and ignore writes.

=======  ===========  ==========  ==============================================
Addr     Name         Acc.        Bits
=======  ===========  ==========  ==============================================
0x00     ``CTRL``     RW          0 ``RUN0``, 1 ``RUN1``; read: 1 while that
                                  core runs
0x01     ``START0``   RW          9:2 start address of core 0
0x02     ``START1``   RW          9:2 start address of core 1
0x03     ``STATUS``   R           0 ``HALTED0``, 1 ``HALTED1``, 2 ``tile_idle``,
                                  3 ``started``, 4 ``ILLEGAL0``, 5 ``ILLEGAL1``,
                                  12:8 queue 0 level, 20:16 queue 1 level
0x04     ``LATE0``    RW          15:0 late events of channel 0; any write
                                  clears
0x05     ``LATE1``    RW          15:0 late events of channel 1; any write
                                  clears
0x06     ``TL_LO``    R           timeline counter bits 31:0
0x07     ``TL_HI``    R           timeline counter bits 47:32
0x08     ``REARM``    W, reads 0  bit 0 = 1: clear ``started`` and the counter,
                                  and empty both queues
0x09     ``STALL0``   RW          15:0 lost issue cycles of core 0; any write
                                  clears
0x0A     ``STALL1``   RW          15:0 lost issue cycles of core 1; any write
                                  clears
=======  ===========  ==========  ==============================================

``ILLEGALc`` is sticky until core c is started again. The late and
lost-issue counters saturate at 0xFFFF. ``LATEc`` counts a late release one
cycle after it, as ``STALLc`` lags by one cycle, so a late release in the
cycle before that of a clearing write is also counted after the clear.
``STALL0`` and ``STALL1`` are part of Release 1.2; in Release 1.1 their
addresses read 0. ``REARM`` lets a second run without a reset wait for the
next sync pulse, as the first run does after reset. A push in the cycle of a
rearm is discarded. Reset clears every register, so ``tile_idle`` and both
``HALTEDc`` bits read 1 after reset.

4.1 Lost-issue counters
-----------------------

``STALLc`` counts the cycles in which core c runs and its EX stage holds no
valid instruction, and its MEM stage did not wait in the cycle before. An
empty EX slot is therefore counted once, in its first cycle, and the cycles
of a wait in MEM (a store into a full queue, a load of a result that has
not landed, the one-cycle store to another device) add nothing. The count
is taken from the core's registers and lags the pipeline by one cycle. A
lost cycle in the cycle of a clearing write is counted after the clear, so
the counter then reads 1, as ``LATEc`` does.

A core's instruction pairs arrive only in its own fetch slots, every second
cycle, so most counts depend on the slot phase. The counts of the usual
events are given in the following table.

=============================================  =============================
Event                                          Count added
=============================================  =============================
straight-line code, fetch buffer kept full     0
start, core owns the slot of its first cycle   4
start, other slot                              5
taken branch, ``jal`` or ``jalr`` decided in   3
its own slot
the same, decided in the other slot            4
the same, target second in its pair            1 more
load followed by a use of its result           2 in straight-line code
fetch slot not granted (``imem_gnt`` low)      2 in straight-line code
wait in MEM of even length                     0
wait in MEM of odd length                      1 in straight-line code
halted cycles                                  0
=============================================  =============================

A load-use pair costs two cycles because the held decode skips one fetch
slot, which the buffer cannot make up in straight-line code. Two such pairs
with at most one instruction between them cost 2 in all, because the second
held decode puts the core back in phase with its fetch slots. With two
instructions between them they cost 2 or 4 by slot phase, and further apart
2 each. A wait of odd length moves the core's pipeline against its fetch
slots by one cycle, which leaves one fetch bubble behind it. A core that
spins on a jump to itself loses three cycles in four.

5. Event queues
===============

Each queue holds up to ``QUEUE_DEPTH`` events of ``{stamp[47:0],
codeword[15:0]}`` in order of issue. At most one event is pushed and one
released in a cycle.

The head is released in the first cycle k in which it is the head,
``started`` is 1 and the counter is at or above its stamp, and it is never
released in the cycle of its own push. It is late when the counter is
above its stamp in cycle k, and is then counted in ``LATEc``. Stamps n and
n+1 queued back to back therefore leave in consecutive cycles, and an
event pushed into an empty queue with a stamp that the counter has already
reached leaves in the cycle after its push. No event leaves while
``started`` is 0.

The outcomes where requests meet are given in the following table.

================================================  ===============================
Case                                              Outcome
================================================  ===============================
push and release in one cycle, queue not full     both take place
push into a full queue                            waits, even if a release frees
                                                  an entry in that cycle
push in the cycle of a ``REARM``                  discarded; the queue is empty
second sync pulse with events queued              they stay, and leave when the
                                                  restarted count reaches them
landing and consume of one flag in one cycle      flag set, new bit stored, load
                                                  gets the old bit
landing and ``ARM`` of one flag in one cycle      flag set with the new bit
halt while a store waits on a full queue          store cancelled, no push
sync pulse and ``REARM`` in one cycle             sync wins: count 0, ``started``
release in the cycle of a ``REARM``               the released event still leaves
late release in the cycle of a ``LATEc`` write    ``LATEc`` reads 1 afterwards
lost issue cycle in the cycle of a ``STALLc``     ``STALLc`` reads 1 afterwards
write
================================================  ===============================

6. Top ports
============

The top's ports are listed in the following table. Top channel ``2t + c``
uses bits ``16(2t+c)+15:16(2t+c)`` of ``cw_data`` and bit ``2t + c`` of
``cw_valid``.

=================  =====  =====  ============  ==================================
Port               Dir    Width  Clock         Function
=================  =====  =====  ============  ==================================
``clk``            in     1                    core clock
``rst_n``          in     1      async         core-domain reset, active low
``host_clk``       in     1                    host clock
``host_rst_n``     in     1      async         host-domain reset, active low
``host_req``       in     1      host_clk      four-phase request
``host_we``        in     1      host_clk      1 for a write
``host_addr``      in     16     host_clk      word address (section 7)
``host_wdata``     in     32     host_clk      write data
``host_ack``       out    1      host_clk      four-phase acknowledge
``host_rdata``     out    32     host_clk      read data, valid with ``host_ack``
``meas_result``    in     16     clk           results, as at the tile
``meas_valid``     in     16     clk           result strobes, as at the tile
``sync_pulse``     in     1      clk           timeline start
``cw_data``        out    256    clk           codewords of the 16 channels
``cw_valid``       out    16     clk           event strobes of the 16 channels
``scan_en``        in     1                    scan shift enable
``scan_in``        in     8                    scan chain inputs
``scan_out``       out    8                    scan chain outputs
=================  =====  =====  ============  ==================================

6.1 Latency through the top
---------------------------

Each broadcast input is captured by a top flop at its pin and goes straight
to the tile port flops, and each codeword leaves through one top flop at its
pin. Counted in edges from the edge E that samples the pin:

* a result sampled at E sets its landed flags at E+2;
* a sync pulse sampled at E gives counter 0 in the cycle that starts at
  E+2, so an event with stamp S is released in the cycle that starts at
  E+2+S and is on the top's ``cw_`` pins in the cycle that starts at E+4+S.

The fetch round trip adds no top register: ``imem_addr`` reaches the SRAM
through the mux, and ``rd_out`` goes straight to the tile.

6.2 Host port
-------------

The host raises ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` and holds them until ``host_ack`` is high. It then lowers
``host_req``, and ``host_ack`` falls after that. A new request may start
once ``host_ack`` is low. ``host_rdata`` carries a read's data while
``host_ack`` is high and holds it until the next read is acknowledged.
Writes leave it unchanged, and ``host_rst_n`` clears it to 0.

Every access is carried out exactly once and acknowledged once. A completed
access is never repeated, also not when the core domain is reset while
``host_req`` is still high.

7. Host address map
===================

Host addresses select a word. The regions are given in the following table.

=================  ======================================================
Address            Target
=================  ======================================================
0x0000 to 0x07FF   tile t = ``host_addr[10:8]``, register ``host_addr[7:0]``
0x1000 to 0x1FFF   SRAM s = ``host_addr[11:9]``, word ``host_addr[8:1]``,
                   half ``host_addr[0]`` (0 for bits 31:0)
0x2000 to 0x2004   top registers (section 8)
=================  ======================================================

Any other address reads 0 and ignores writes.

An SRAM word is written as its low half and then its high half. A low-half
write stages the data and sets the staged-low valid bit, replacing any
staged half. A high-half write to the same SRAM and word commits the
64-bit word and clears the bit. A high-half write without a matching staged
low half is dropped and sets ``LOAD_ERR``. It leaves the staged-low valid bit as
it is. Reset clears the staged-low
valid bit. A read of either half returns that half of the stored word.

An SRAM access takes the SRAM for one cycle. A fetch in that cycle sees
``imem_gnt`` low and is retried in its channel's next slot. The SRAM serves
memory BIST first, then the host, then the tile's fetch.

8. Top registers
================

The top registers are listed in the following table.

========  ================  ====  ============================================
Addr      Name              Acc.  Bits
========  ================  ====  ============================================
0x2000    ``ID``            R     0x5351_0001
0x2001    ``BIST_CTRL``     RW    write bit 0 = 1: start; read bit 0: running
0x2002    ``BIST_STATUS``   R     0 running, 1 done, 15:8 fail of SRAM 7:0
0x2003    ``ERROR``         RW1C  0 ``LOAD_ERR``, 1 ``BIST_DROP``,
                                  2 ``BIST_REFUSED``
0x2004    ``IDLE``          R     7:0 ``tile_idle`` of tiles 7:0
========  ================  ====  ============================================

Memory BIST runs March C- on all eight SRAMs in parallel, with all-zero and
all-one words, for 10 accesses a word, one access a cycle (2,560 cycles). It
leaves every word 0. A start is refused, with ``BIST_REFUSED`` set, unless
every ``tile_idle`` is high. A start that is not refused clears ``done`` and
the fail bits. While BIST runs, host accesses to tiles and SRAMs are
acknowledged and dropped, reads return 0, and ``BIST_DROP`` is set. SRAM s
fails when any read differs from its expected word. A start while BIST runs
restarts the test.

9. Resets
=========

``rst_n`` and ``host_rst_n`` are asynchronous at the top's pins. Each is
synchronized in its own domain and acts synchronously. A reset of one domain
leaves the other running.

* ``rst_n`` clears every core-domain register of the top and every tile
  register except the core register files: cores halt, queues empty, the
  timeline stops with ``started`` 0, flags clear, BIST stops and its status
  clears, ``LOAD_ERR`` and the staged-low valid bit clear. A host access
  that is waiting when the reset starts is carried out after it ends, and
  none is acknowledged during it.
* ``host_rst_n`` clears the host side of the bridge. While it is asserted
  ``host_ack`` is low and ``host_req`` is ignored. An access whose request
  was withdrawn by the reset is either completed or not started on the core
  side, and is not acknowledged.

The core domain leaves reset at most 8 core cycles after ``rst_n`` rises at
the pin, and the host domain 3 host cycles after ``host_rst_n`` rises.
Each reset must be held low for at least 8 cycles of its own clock, so that
the synchronizer and every stage behind it see it.

Each reset is asserted in its domain at the second edge of its own clock
after the pin falls, and the top's ports take their reset values at the
third. An access that completes at or before the second edge counts as done
and is acknowledged. A host request that is still held when ``host_rst_n``
rises again is a new access and is carried out once more.
