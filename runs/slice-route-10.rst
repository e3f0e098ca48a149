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

4 Result of run 10c
===================

Run ``10c`` routed the slice with no violation after 8 passes, the first two
as in ``10b`` (5,346 and 634), then 11, 4, 4 and 0, in about 20 minutes.
Its whole sign-off run passed every check but two, which are listed in the
pending list.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst place1761/A 0.3294 ns (at most 0.32), _21490_/A 0.3276 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.072814 ns (at most 0.04705), init_done$_SDFFE_PP0P_/CLK at 0.3038, mean 0.231; 1 of 308 port registers over

=============================  ==================
Figure (sign-off)              slice-route-10c
=============================  ==================
Setup, func, SS                +16.3 ps
Hold, worst                    +1.6 ps
Clock latency, mean            231.0 ps
Clock skew                     91.1 ps
Router violations              0
Static IR drop                 0.31%
Power, workload                17.8 mW (14.2 mW in the macros)
=============================  ==================

The clock tree came out later after routing than the tree stage estimated:
the latest flop moved from 265 to 330 ps and the west pruning macro's clock
pin to 337 ps, against a 350 ps limit inside the partition. Without the
spacing rules the router took longer paths for some clock nets through the
dense region. The slice's views for the top were written from the tree
database, so the top was balanced to the estimated latency (259.6 ps in the
slow view), not to this one.
