.. ==========================================================================
.. top-route-04.rst
.. Top clock branch round the lookup within M7, in trial to global route
.. ==========================================================================

=====================================================
Run top-route-04: the west branch round the lookup
=====================================================

1 Runs
======

The top's tree and global route were run by hand in a build folder of their
own (the flow's own scripts, 8 threads for the tree and 10 for the route),
from the placement of signoff-01 and against the views of its routed
partitions. The route script was the flow's route stage up to its report
after global routing, followed by per-corner path reports. These runs judge
the clock structure and the layer limit only, so their figures are the
flow's, on placement and global-route estimates.

2 Cause
=======

The specification's top routing layer is M7, and the lookup takes every
layer up to M6. In signoff-01 the top's west clock branch crossed the lookup
on M8, and the top's signals were allowed M8 as well: 128 nets went above M7
and 17 DRC markers of rule M8.S.5 followed. The branch must go round the
lookup, which top-route-02 did through the region south of it with 376 um of
wire and five buffers (strip registers at 496.3 ps against the partitions'
404.8 ps).

3 Changes
=========

- The branch is one path of evenly spaced BUFx16f cells, at most 80 um
  apart: from the tap west along the spine row, up the lookup's east channel,
  round the lookup's north corner (the side of the west sinks' centroid) and
  along the free top region to that centroid at (24.6, 122.6) um, 295.8 um
  in all, with 4 buffers.
- Signals route on M2 to M7 and the clock on M6 and M7.
- The route and ECO stages of the top legalize with a reach of 120 um.

4 Result
========

The first global-route session stopped in legalization after the repair at
global route: ``DPL-0036`` on the repair buffer ``wire2385``, which repair had
placed on the straight line of a west-east net over the lookup, further from
its edge than the legalizer's default reach of 500 sites and 100 rows
(27 um). With the 120 um reach the session ended.

=================================  ==================  ==================
Figure (flow, SS)                  top-route-02        top-route-04
=================================  ==================  ==================
Branch length and buffers          376 um, 5           295.8 um, 4
Strip mean, before balance         496.3 ps            423.0 ps
Partition mean register arrival    404.8 ps            374.8 ps
Delay buffers, spine root          7                   4
Delay buffers, lookup port         5                   2
Delay buffers, slice ports         3 each              1 or 2
Top flops, earliest to latest      476.4 to 541.2 ps   406.8 to 440.7 ps
Setup WNS after the tree           not recorded        +3.2 ps
=================================  ==================  ==================

Global routing on M2 to M7 had no overflow (159,724 um of wire). Repair at
global route added 92 slew buffers and 169 hold buffers. Setup was +3.5 ps
at SS, on ``u_slice3/scan_en``, which the flow's own constraints leave free
and sign-off holds by case analysis; the first path that sign-off also times
was the enable of ``u_intake.u_skid_gate`` at +10.1 ps. Hold was +12.2 ps
(``u_lookup/scan_in[0]`` at FF).

5 Ideas judged at the tree and dropped
======================================

- Splitting the branch at the lookup's east channel into a north and a south
  half put the strip's registers at 459.9 ps, since the west sinks stand near
  the middle of the strip and both halves went round a corner; one path is
  shorter and keeps the strip's registers on one common branch.
- A strong buffer at each clock gate's output, to unload the ICGx1 cells:
  the tree builder already puts one BUFx12f there, and it skips a net that a
  buffer drives (``CTS-0105``), so the gated banks got no tree and the tree
  stage balanced on wrong arrivals (flop skew 119.3 ps). Dropped.
- One BUFx16f for each gate's bank of at most 64 registers, in place of the
  builder's two levels: the gate's clock still came about 96 ps ahead of its
  registers, and the top's estimated share of the slices' return outputs
  fell only where a gate's delay chain happened to end lower. Dropped.

The top's share of the slices' return group is mostly the response
collector's clock gates: the enable's setup (60 to 70 ps at SS) and the
gate's clock coming about 90 ps ahead of its registers, of which no change
of the top's tree above takes much. With this tree the flow's estimate of
that share is 179.9 to 193.5 ps, against 175.1 to 191.6 ps for the tree of
signoff-01, whose flat figures were 197.3 to 209.1 ps.
