.. ==========================================================================
.. bench-01.rst
.. First bench, coverage and mutant runs on the RTL
.. ==========================================================================

====================================================
Run bench-01: testbench, coverage and mutants on RTL
====================================================

1 Run
=====

``signoff run --only lock,design,bench`` at every level, then coverage and
mutants, on commit 7ae1577. The eleven runs of ``design.json`` were built by
Verilator and run with ``+period_ns=0.941``.

2 Result
========

Every run passed at every level. The two goals were measured in the runs
``workload`` and ``latency``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 32 s
   figures: bench_copy_rate_gcps=4.2508 bench_first_copy_cycles=15

Coverage passed at the top. Mutants passed at every level, with the survivors
below.

============  ========  ==================================================================
Level         Mutant    Change
============  ========  ==================================================================
mdf_top       90        a target-7 packet also sent down the pipeline
mdf_top       91        bit 31 of a copy counter stuck at 0
mdf_top       94        group-table read register loaded on every lookup
mdf_lookup    90        reset inverted in the table-clear counter's clock-gate enable
mdf_lookup    102       adjacency macros not enabled during the table clear
mdf_slice     17        clear of port 13's copy counter lost
mdf_slice     95        reset value of a stage-12 register inverted
mdf_slice     98        bit 14 of a copy counter stuck at 0
============  ========  ==================================================================

3 Follow-up
===========

Each survivor is given a better test, or a written reason where no short run
at the ports can reach it (doc/verification.rst).
