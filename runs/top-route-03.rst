.. ==========================================================================
.. top-route-03.rst
.. Top clock branch over the lookup on M8, in trial
.. ==========================================================================

=====================================================
Run top-route-03: the west branch over the lookup
=====================================================

1 Runs
======

The top's tree (top-cts-02) and route (top-route-03) were run by hand in a
build folder of their own, from the placement of top-route-02 and against the
same partition views, with the clock and routing scripts of commit 70a9b3d
before its last edits. They judge the clock structure only, so their
figures are the flow's.

2 Cause
=======

In top-route-02 the west branch ran round the lookup, 376 um and five
BUFx16f cells, and the west strip's registers came at 496.3 ps against the
partitions' 404.8 ps. The spine's registers were held back by seven BUFx4
cells and the lookup's port by five, and the setup and hold misses of that
run came from the mismatch between those chains and the branch's wire.

3 Fix
=====

The branch runs straight west along the spine row and crosses the lookup on
M8, which the lookup leaves free, with BUFx16f cells midway, in the lookup's
east channel and in the strip. The top's signals and clock may route on M8.
The reset synchronizer in the lookup's east channel joins the spine's tree.

4 Result
========

The table gives the flow's figures at SS.

===============================  ==================  ==================
Figure                           top-route-02        top-cts-02
===============================  ==================  ==================
West strip mean, before balance  496.3 ps            389.9 ps
Delay buffers, spine root        7                   3
Delay buffers, lookup port       5                   2
Delay buffers, slice ports       3 each              0
Top flops, earliest to latest    476.4 to 541.2 ps   391.7 to 424.3 ps
Setup WNS after the tree         not recorded        +9.4 ps
===============================  ==================  ==================

Global routing had no overflow, with 2.1% of M8 in use, and setup was
+31.5 ps at global route. Detailed routing ended with 0 violations after 54
minutes at 4 threads (1,980, 331, 372, then down to 0). Its session then
stopped with ``invalid command name "arkers"`` after writing the database, the
same kind of error as in top-route-01 (``"file4"``). Both names are parts of
values that route.tcl had just used, the handle of the violation report and
the tail of ``drc_markers``, so a Tcl object was read after it had been
freed. The route stage now ends after its check of the violation count.

The first extraction of the ECO stage read 28 pins over the slew limit at
SS (worst ``_4329_/A`` at 376 ps, the same pin as in top-route-02), setup
+54.1 ps and hold +2.0 ps. The ECO's repair was stopped before its detailed
route to free the cores for the clean run.
