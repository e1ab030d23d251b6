.. ==========================================================================
.. design_review.rst : findings of the plan's design review
.. ==========================================================================

======================================
Sialkota-SEQ sequencer: design review
======================================

The plan was reviewed by reviewers who had no part in it, in passes that
each worked concrete cases through the design step by step and reported
only faults that a failing case could show, first on the plan (R1 to R10)
and then in a second review of the rules where requests meet (S1 to S4).
The plan of Release 1.2, an ECO on the signed-off tile, was reviewed in
the same way (E1 to E5). The findings are listed in the following table
with the fix now in the plan and the testbench run or flow run that covers
each. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stamps 1000 and 1001 are queued. Only the head had a due flag, so the
       second entry was tested a cycle late, left at 1002 and counted as
       late, and a burst of 16 consecutive stamps ended 15 cycles late.
     - serious
     - Due flags registered a cycle ahead for the head, the entry behind it
       and a push into a queue of at most one entry, against the counter's
       next value.
     - ``queue``
   * - R2
     - Cores started one tile at a time, about 40 cycles apart, released
       their first events (stamped 0) at once, before time 0 and hundreds
       of cycles apart. At a second sync pulse the look-ahead, taken
       against the old count, released a head stamped one past it.
     - serious
     - A ``started`` bit set by the sync pulse. Nothing is due or late
       before it, and the look-ahead takes 0 as the next count on a pulse.
     - ``sync``
   * - R3
     - ``host_rst_n`` is held low for 32 ns while the host holds a write.
       ``host_req`` went straight into the core-side synchronizer, so the
       write landed about 3 ns into the reset.
     - serious
     - ``host_req`` registered first in a ``host_clk`` flop that
       ``host_rst_n`` clears.
     - ``host_reset``
   * - R4
     - The low half of word 5 is staged and acknowledged, then a core reset
       clears the staging register. The high half committed {high, 0}
       without an error, and the lower instruction became the illegal
       word 0.
     - serious
     - A staged-low valid bit, cleared by reset and by each commit. A high
       half without it is dropped and sets a sticky load error.
     - ``core_reset``
   * - R5
     - A BIST start during a run held ``imem_gnt`` low for 2,560 cycles and
       left all words 0, which the core then fetched and executed while
       its queue kept releasing.
     - serious
     - A start is refused and reported unless every ``tile_idle`` is high.
       Host writes to tiles and SRAMs during BIST are acknowledged, dropped
       and flagged.
     - ``bist``
   * - R6
     - The top grid was M7 to M9 only. The spine's cells had no M1 rails,
       and no strap crossed the SRAMs' M4 supply bars.
     - serious
     - Spine rows with M1 and M2 rails and M5 and M6 straps, the M5 straps
       crossing the SRAMs' M4 bars, tied up to M7.
     - ``signoff run --only grid,macros`` on the placed top
   * - R7
     - Turned R90 or R270 to face its tile, the SRAM's pin edge runs east
       to west. No horizontal M4 wire can leave a pin, and a V4 landing
       overhangs the obstruction.
     - serious
     - R0, MY, MX or R180 only, in pairs facing a common column, with the
       spine 42 um tall plus halos.
     - the top's global and detailed route, without pin-access errors at
       the SRAMs
   * - R8
     - With one store to advance time and one to push, events with distinct
       codewords and delays needed five instructions each, so 5 cycles per
       event against 2.0.
     - serious
     - One store to the queue window adds its offset (0 to 2047) to the
       time register and pushes bits 31:16 as the codeword.
     - ``workload`` (cycles per event)
   * - R9
     - Each rail has one bump per 5,000 um², and the SRAMs alone put about
       6 mW on each spine bump. The top's drop came to about 4% with one
       source point per bump and 2% with the pad's footprint, above a 1.6%
       share, while the tile's 0.8% share was loose.
     - serious
     - Bumps modelled as their pad's footprint on M9, M8 and M9 widened
       over the spine, and the budget split as 0.5% tile and 1.9% top,
       set again at RTL freeze with the total held at 2.4%.
     - the top's IR run on the real bump sources
   * - R10
     - Every tile port goes straight to a flop, so the landed flag could be
       set only one edge after the port flop, a cycle more than counted.
     - minor
     - The count now has top input flop, tile port flop and flag, and the
       spine stage is removed. The worst cases are 11, 12 and 13 cycles
       against 14.
     - ``feedback``
   * - S1
     - A second run is started without a chip reset. The timeline was still
       counting from the first pulse, so the new program's first events
       left at once as late events, before the next sync pulse.
     - serious
     - ``REARM`` clears ``started`` and the counter and empties both
       queues, so new events wait for the next sync pulse.
     - ``sync``
   * - S2
     - The high half of an SRAM word is committed and acknowledged on the
       core side, and a core reset comes before the host lowers
       ``host_req``. The held request looked new after the reset, and the
       repeated high half set a false load error.
     - serious
     - A host-side completion flop records the finished access, and the
       core-side acknowledge follows the request, not the core reset.
     - ``core_reset``
   * - S3
     - The result of qubit 3 lands in the cycle in which a load consumes
       the previous one. The consume cleared the flag, the new result was
       lost and the next load waited forever.
     - serious
     - The landing wins. The flag is set with the new bit, and the
       completing load gets the old bit. An arm in that cycle also loses.
     - ``flags``
   * - S4
     - A core is halted while its store waits on a full queue before the
       sync pulse. The core did not leave MEM, ``tile_idle`` stayed low and
       each BIST start was refused.
     - serious
     - A halt cancels a store waiting on a full queue or a load waiting on
       a result, with no side effect, and ``tile_idle`` rises within 4
       cycles.
     - ``halt``
   * - E1
     - "No instruction enters EX" needs ``redirect``, which comes from the
       branch compare, the tile's worst path. The copied cone would put a
       compare and a 16-bit saturating increment 40 to 60 um away, on nets
       that swaps cannot recover.
     - serious
     - The count is taken from the run, EX valid and MEM wait flops, one
       cycle late.
     - ``own-worst-path`` on the tile's ECO sign-off: worst setup path
       with the same endpoints and its slack within 2 ps. Open: in the
       clean run of 7ee1a6e the slack held (+12.4 ps against +12.2 ps) and
       the endpoint moved (``runs/eco_1_2.rst`` section 4.2)
   * - E2
     - ``reg_rdata[15:0]`` changes its read cone, and the new flops split
       scan hops, so start cells are removed (the hold buffers of split
       hops, and the old multiplexer's gates where its cone is copied), and
       the frozen placement counts every removed start cell.
     - serious
     - The removed cells are named under ``except`` with the reason.
     - tile's ECO sign-off, ``frozen``
   * - E3
     - New sinks on the port flops' leaves move their clock arrival, so the
       tile's pin timing changes under a top whose hold is +5.5 ps at SS
       and whose netlist is frozen.
     - serious
     - New flops stay off the port flops' leaves. The views keep every pin
       within 2 ps except the clock-to-output of ``reg_rdata``, and the top
       keeps its logic rather than its netlist, so that sizes, swaps and
       buffers stay allowed.
     - ``own-view-compare``; top's ECO sign-off. Open: in the clean run
       of 7ee1a6e, 10 arcs moved more than 2 ps, at worst 19.77 ps
       (``runs/eco_1_2.rst`` section 4.2)
   * - E4
     - A core runs ahead of the timeline, so each push waits about 848
       cycles in MEM. Counting those waits saturates ``STALLc`` after about
       77 events, and a single lost fetch slot is never seen.
     - serious
     - A wait in MEM is not counted, and the datasheet gives the count of a
       start, a branch and the other events. A wait of odd length leaves
       one fetch bubble behind it, which is counted, since the fetch slots
       then lag the pipeline by a cycle.
     - ``host``, ``halt``, ``queue``, ``core_reset`` and ``datapath``:
       counts over straight-line code, waits, starts, branches, load-use,
       a withheld grant, saturation and a clear in a lost cycle
   * - E5
     - The build put 594 hold buffers on scan hops. The new flops add about
       36 hops at a tile hold margin of 8.4 ps at FF, and their flops are
       already LVT, so swaps after routing cannot repair them.
     - minor
     - Delay buffers on the placed patch, before routing; each new flop
       joins the chain nearest its place.
     - stage ``7_2_place``; tile's ECO sign-off, hold
