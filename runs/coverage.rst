.. ==========================================================================
.. coverage.rst : line and branch coverage at both levels
.. ==========================================================================

===============================================
Run record: line and branch coverage of the RTL
===============================================

1. Run
======

Coverage was measured on commit ``61582f5`` with the change to
``QUEUE_DEPTH`` 20 applied to ``rtl/tile/seq_tile.sv`` and to the
testbench. The 12 runs of ``tb/seq_tb.sv`` were built by the command with
Verilator line and branch coverage and run once each. The tile is measured
through its instance ``dut.u_tile_0`` of the top-level testbench, and every
module counts once however often it is placed. The commands were as follows,
each with its own output folder outside the repository.

.. code-block:: text

   signoff run signoff/seq_tile.toml --only coverage -j 4 --out <folder>
   signoff run signoff/seq_top.toml --only coverage -j 4 --out <folder>
   signoff run signoff/seq_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out <folder>
   signoff run signoff/seq_top.toml --only lock,design,bench,coverage,mutants -j 4 --out <folder>

The first pair gave the figures before any change, and the second pair
repeated them with the bench and mutants. The tile's first report read as
follows.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 67 s
   lines     100 % (at least 90), 453 of 453 covered
   branches  100 % (at least 90), 218 of 218 covered

2. Result
=========

The runs reach every counted line and both arms of every branch at both
levels, and ``coverage/uncovered.txt`` is empty. No stimulus was added and
no ``[[coverage.exclude]]`` entry was needed. The figures of each level are
given in the following table.

=====  ===========  ==========  ========  =========  ====================
Level  Lines        Branches    Line %    Branch %   Exclusions
=====  ===========  ==========  ========  =========  ====================
tile   453 of 453   218 of 218  100       100        none
top    611 of 611   295 of 295  100       100        none
=====  ===========  ==========  ========  =========  ====================

The figures before and after are the same, because nothing in the
testbench or the configurations was changed for coverage. Coverage now
runs in ``ci-function-tile`` and ``ci-function-top`` of ``flow/ci.mk``.

The complete runs of the second pair passed lock, design, bench, coverage
and mutants at both levels. Their figures are given in the following
table. The simulation time is the sum of the 12 runs on a shared machine.

=====  ==========  ==========  ==============  ===============  ===============
Level  Mutants     Control     RTL runs (s)    Cycles/event     Feedback cycles
=====  ==========  ==========  ==============  ===============  ===============
tile   30 of 30    20 of 20    28.2            2.0              13
top    29 of 30    20 of 20    26.6            2.0              13
=====  ==========  ==========  ==============  ===============  ===============

3. Open
=======

One mutant of the top survives, ``~forwarded`` stuck at 1 in ``host_load``
of ``rtl/top/host_bridge.sv``. It reloads the host request registers in
every cycle of a held request instead of once. The host must hold
``host_we``, ``host_addr`` and ``host_wdata`` until ``host_ack`` is high,
so no legal access tells the two apart, and the bar of 26 of 30 is met.

The command measures lines and branches only. Expression, toggle and FSM
coverage of the RTL were not measured, and no coverage was taken on the
netlists.
