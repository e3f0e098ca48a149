.. ==========================================================================
.. bench-02.rst
.. Bench, coverage and mutants after the survivor tests
.. ==========================================================================

=====================================================
Run bench-02: survivor tests, coverage and mutants
=====================================================

1 Run
=====

``signoff run --only design,bench,coverage,mutants`` at every level on commit
f46fff8, with the twelve runs of ``design.json`` (the ``counters`` run added).

2 Result
========

Every run passed at every level, with ``copy_rate_gcps`` 4.2508 and
``first_copy_cycles`` 15 as before. Coverage and mutants are listed below.

============  ============  ==============  =========  ==========  ===================
Level         All mutants   Control mutants  Lines      Branches    Survivors
============  ============  ==============  =========  ==========  ===================
mdf_top       30 of 30      17 of 20        511/511    168/168     90, 91, 94
mdf_lookup    27 of 30      19 of 20        245/245    78/78       5, 12, 22, 90
mdf_slice     30 of 30      20 of 20        189/189    66/66       none
============  ============  ==============  =========  ==========  ===================

The bars are 26 of 30 and 14 of 20. The new tests catch lookup 102 and slice
17, 95 and 98. The remaining survivors and the reason for each are given in
the verification note, section 4. Lookup 90 survives the reset-in-clear test
that was written for it and stays listed as a weakness.
