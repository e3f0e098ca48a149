.. ==========================================================================
.. slice-route-10.rst
.. Slice routing with and without the tree's spacing rules
.. ==========================================================================

======================================================
Run slice-route-10: the router and the tree's rules
======================================================

1 Runs
======

The slice was rebuilt from synthesis at placement density 0.55 (commit
2e927b7, with the adjustments of ecbed22) and routed three times from the
same tree database.

- ``slice-route-10a``: 8 threads, global-route adjustments of 0.6 on M2, 0.45
  on M3 and 0.2 to 0.15 above, the tree's double-spacing rules kept.
- ``slice-route-10b``: 12 threads, the same, with the rules taken off every
  net before routing and the router stopped after two passes.
- ``slice-route-10c``: as ``10b``, with no limit on the passes.

2 Result
========

Run ``10a`` was stopped in its fourth pass. The table gives the violations
after each pass and its time.

=========  ======================  ======================
Pass       10a (rules kept)        10b (rules off)
=========  ======================  ======================
First      7,138 in 27 min         5,346 in 5 min
Second     1,075 in 43 min         634 in 6 min
Third      768 in 36 min           not run
=========  ======================  ======================

In ``10a`` most of the violations sat in 15 x 10 um at (55 to 65, 15 to 25)
um, beside the per-port MAC and VLAN clock gates of ``u_config`` and their
delay buffers, where 4 um bins reached 90% of cell area after the tree. A
fifth of the markers of the second pass lay on one of the 233 nets with the
tree's rule.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7138.
   [INFO DRT-0267] cpu time = 03:15:21, elapsed time = 00:27:53
   [INFO DRT-0199]   Number of violations = 1075.
   [INFO DRT-0267] cpu time = 04:45:07, elapsed time = 00:42:57

3 Fix
=====

The tree's double-spacing rules are taken off every net before the slice is
routed, as at the top. The rules are not needed for the tree's slew, which
the sign-off clock checks bound, and they made every pass five to seven
times slower in the dense region. Run ``10c`` is the slice's layout of this
release.
