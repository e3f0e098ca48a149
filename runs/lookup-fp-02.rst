.. ==========================================================================
.. lookup-fp-02.rst
.. Lookup floorplan with full-height macro columns
.. ==========================================================================

=====================================================
Run lookup-fp-02: lookup at 53% starting utilization
=====================================================

1 Run
=====

The lookup was placed on a new floorplan in a scratch checkout of commit
e3e2617 with the floorplan script of this run, through the clock tree and
global routing (4 threads). The first floorplan (run place-01) stood at 29.6%
with 13.5 um rows between the stacked nickname macros, both misses of the
specification.

2 Diagnosis and fix
===================

The first outline, 103.3 x 101.5 um, was set by six macro columns with 8 um
pin channels and 10 um edge strips, at half the height of the top. Its logic
needs only 1,152 um2 of cells. The new outline is as tall as the adjacency
macros plus the core margin (86.4 um), so every macro spans the height and
touches the north or south edge, and no row stands beside a macro. The width
follows from the area: 1,152 um2 / 0.53 gives 2,174 um2 of free area, a 25.5
um logic column over the 85.3 um core height. Pin channels and edge strips are
cut to the halos (4 um and 2 um). Global routing showed that wide enough,
because wires from pins that face a macro's back cross it on M5 and M6.

3 Result
========

The figures of the floorplan check and of the flow's reports are listed below.

=======================  ===============  ===============
Item                     place-01         lookup-fp-02
=======================  ===============  ===============
Outline                  103.3 x 101.5    92.8 x 86.4 um
Starting utilization     29.6%            52.9%
Rows beside macros       13.5 um          none
Placed setup WNS         +48.1 ps         +114.1 ps
Setup WNS after tree     -1.3 ps          +0.8 ps
Global-route overflow    0                0
=======================  ===============  ===============

Detailed routing was stopped in its first pass (1,465 violations open) to
keep within the session, so routing on this floorplan is not yet shown. The
top's floorplan now places the lookup one plain channel west of the slice
columns, which the narrower lookup requires to keep that channel at 12 um.
