.. ==========================================================================
.. lookup-route-07.rst
.. Detailed route stuck at the pin edges
.. ==========================================================================

====================================================
Run lookup-route-07: violations at the pin edges
====================================================

1 Run
=====

The lookup tree of run ``partitions-cts-07`` was routed with
``make route-lookup FLOW_THREADS=4``: global route, repair at global-route
parasitics at both corners, fill of every row, then detailed route on M2 to
M6.

2 Result
========

Global routing converged with no overflow (17.1% of the M2 to M6 resources
used). Repair added 114 hold buffers and met setup at SS, with a slack of
+4.9 ps at global route. Detailed routing fell from 3,252 violations to 38 in
four iterations and then stopped improving, so the run was stopped in its
seventh iteration. The router's lines are below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3252.
   [INFO DRT-0199]   Number of violations = 515.
   [INFO DRT-0199]   Number of violations = 405.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 38.

The 38 markers of the fifth-iteration report lie on the east and west edges,
between signal pins and the supply nets.

.. code-block:: text

   violation type: Short
	srcs: net:rd_data[63] net:VDD
	bbox = (103.0400, 46.6800) - (103.1440, 46.6980) on Layer M4
   violation type: Short
	srcs: net:req_data[52] net:VSS
	bbox = (0.3450, 44.2630) - (0.3600, 44.2970) on Layer M3

3 Diagnosis
===========

The die is 103.302 um wide, and the last M5 strap of the grid (pitch 5.4 um,
offset 0.3 um) lies on the east edge. Its via stack down to the M2 rails puts
M3 and M4 pads at x = 103.047 to 103.137 um on every rail, 0.08 um from the
M4 pins at 103.218 um. The first strap at x = 0.3 um does the same on the west
edge under the request pins. No routing can clear a pin from a pad that close,
which is why the count stopped at 38.

4 Fix, not yet run
==================

No M5 strap may stand within about 1 um of an edge that carries pins. The
strap offset of each partition is to be derived from its width, or the grid
is to stop short of the pin edges, and the partition is to be rebuilt from
its floorplan.

5 Not checked
=============

No routed database was written, so there is no final timing, extraction, GDS
or view of the lookup from this run.
