.. ==========================================================================
.. tile_trial_synthesis.rst : first synthesis of the tile and queue depth
.. ==========================================================================

================================================
Run record: tile trial synthesis and queue depth
================================================

1. Run
======

The tile was synthesized at full size from the first RTL (commit
``4e7f014``) with ``make synth-tile``: hierarchical Yosys through the flow,
LVT, RVT and SLVT allowed, ``DFFHQx4`` excluded, clock gates from the RTL's
``clock_gate`` wrappers. The flow's summary at ``QUEUE_DEPTH`` 16 read as
follows.

.. code-block:: text

   cells         27913
   area_um2      3547.6
   flops         4644
   clock_gates   70
   slvt          7833 (28.1%)

2. Queue depth
==============

The plan allows 8 to 24 entries and sets the depth that comes nearest the
planned 29,000 tile cells. The same RTL was synthesized again in a scratch
folder at other depths, with the results in the following table.

=======  ======  =========  =====
Depth    Cells   Area um2   Flops
=======  ======  =========  =====
16       27913   3547.6     4644
18       28514   3689.2     4904
19       28128   3718.1     5032
20       29217   3835.4     5160
21       29320   3864.0     5288
22       30258   3945.6     5416
24       30691   4004.6     5672
=======  ======  =========  =====

Depth 20 comes nearest (29,217 cells, 0.7% over the plan). The counts do
not rise steadily with depth, because synthesis restructures the level and
pointer logic differently at each size, so the estimate is good to about
600 cells. Depth 20 is the release's depth. The testbench takes its queue
fills from one constant of its own, and every run passed at depth 20
(``signoff run signoff/seq_top.toml --only lock,design,bench``). The flow's
synthesis at depth 20 gave the same figures as the scratch run above.

3. Notes
========

SLVT was 28.1% of cells straight after synthesis, just over the 28% limit,
and 21.9% after placement, where repair swaps many cells to LVT and RVT.
The limit applies to the placed and routed design and is checked there.
