.. ==========================================================================
.. top-cts-01.rst
.. First clock trees of the top in a trial build
.. ==========================================================================

==================================================
Run top-cts-01: the top's tree in a trial build
==================================================

1 Run
=====

The top was synthesized, floorplanned, placed and given its tree in a build
folder of its own, against trial views: the lookup's from its routed
database of lookup-route-09, and the slice's from its tree database of
slice-cts-08 with parasitics estimated from placement. The flow was that of
commit 2e927b7, and each stage was started by hand, so its figures are for
the tree's shape only. Three rounds were made, each restarted from
placement.

2 Causes and fixes
==================

The first round stopped in the tree builder.

.. code-block:: text

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The net names of the clock gates carry escaped brackets
(``g_station\[0\].u_station.slot_clk``), and a Tcl list braces such names,
which the tree builder then read as part of the name. The list now goes in as
one string.

In the second round the tree builder skipped the spine and west roots, since
a trunk buffer already drives each of them (CTS-0105). The 26 sinks of the
spine and the 19 of the west strip hung on one buffer each, the west strip's
registers came 170 ps after the partitions' and the skew at the top's flops
was 222 ps. The roots now get buffers by location, like scan_en, and the
west branch ends in the middle of the strip instead of at its south end.

In the third round the clock wires were estimated on M7 (13 ohm/um) instead
of M5 (19 ohm/um), and the top's clock routing was kept to M6 and M7 to
match. The west strip still came later than the partitions (488.9 ps against
374.6 ps), so the partition ports were delayed to the west strip's arrival.

3 Result
========

The table compares the second and third rounds (flow constraints, SS).

=============================  ===============  ===============
Figure                         second round     third round
=============================  ===============  ===============
Earliest top flop arrival      383.4 ps         478.9 ps
Latest top flop arrival        605.7 ps         552.4 ps
Top flop skew                  222.2 ps         73.6 ps
Setup WNS (flow)               -44.1 ps         +15.0 ps
Hold buffers                   1,479            925
=============================  ===============  ===============

The insertion delay from ``clk`` now comes to about 490 ps at the
partitions' registers and 552 ps at the latest top register, against the
595 ps limit, which leaves about 40 ps for routing to add. The figures rest
on trial views and were not taken further than the tree.
