.. ==========================================================================
.. slice-cts-08.rst
.. Scan chains threaded by clock group after the tree
.. ==========================================================================

=====================================================
Run slice-cts-08: scan hops by clock group, delay cells
=====================================================

1 Run
=====

``make cts-slice THREADS=8`` on the flow of commit 2e927b7 (before the
density change) rebuilt the slice from synthesis with four changes: every
port but ``clk`` buffered after placement, the chains threaded again after
the tree by clock group, ``HB1xp67`` and ``HB2xp67`` (RVT) freed for hold
repair only, and hold repaired 5 ps past zero instead of 8. scan_en got a
300 ps flow budget in place of 500 ps.

2 Cause
=======

In slice-cts-07, 2,786 of the 3,596 hold buffers drove a scan flop's SI pin.
The chains had been threaded by location before the tree, so neighbours on a
chain sat under different clock gates and leaves, and a hop whose capture
clock came later than its launch clock missed hold by up to the tree's skew.
At FF the SDFHx1 clock-to-QN is about 28 ps, and with 10 ps of uncertainty
and an 8 ps margin little was left for skew between branches.

3 Fix
=====

After the tree, each chain keeps its flops and is threaded through groups of
flops that share a clock net, in a serpentine over the group centres. Inside
a group the flop with the later clock goes first, so no hop inside a group
can miss hold. Only the hops between groups can still need a buffer.

.. code-block:: text

   [INFO FLW-0042] Scan chains threaded again through 1152 clock groups.
   [INFO RSZ-0046] Found 797 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 820 hold buffers.

4 Result
========

The table compares the tree stage of the two runs (flow constraints, SS for
setup, both corners repaired).

=======================  ===============  ===============
Figure                   slice-cts-07     slice-cts-08
=======================  ===============  ===============
Hold buffers inserted    3,596            820
Buffers in all           5,655            2,935
Std cells                20,623           18,150
Utilization of rows      62.5%            59.0%
Setup WNS (flow)         -24.5 ps         +1.3 ps
Flop skew                41 ps            49.4 ps
=======================  ===============  ===============

The setup change comes from the scan_en budget, since the misses of
slice-cts-07 were all scan_en paths to clock-gate SE pins. Detailed routing
of this database, at 8 threads, still took 28 minutes for its first pass and
left 8,887 violations, so the run was stopped and the placement density
was lowered (slice-route-10).
