.. ==========================================================================
.. lookup-route-03.rst
.. Trial route of the first lookup tree
.. ==========================================================================

======================================================
Run lookup-route-03: fill stop after a clean global route
======================================================

1 Run
=====

The lookup's tree of run ``partitions-cts-03`` (8 ps margin) was routed with
``make route-lookup FLOW_THREADS=4``, to try the routing stage while the
trees were reworked.

2 Result
========

Global routing converged with no overflow on any layer. The congestion report
is below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              168008         30781           18.32%             0 /  0 /  0
   M3              211292         53373           25.26%             0 /  0 /  0
   M4              163678         17361           10.61%             0 /  0 /  0
   M5              202103         21852           10.81%             0 /  0 /  0
   M6              168840         34246           20.28%             0 /  0 /  0
   Total           913921        157613           17.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 108533 um

Repair at global-route parasitics fixed 27 setup endpoints and added 158 hold
buffers. The filler then stopped.

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

3 Diagnosis and fix
===================

The fill list held only RVT fillers and decaps. A row segment beside an LVT or
SLVT cell must be filled with cells of the same implant. The list now holds
the filler and decap cells of every Vt flavour in use.

4 Not checked
=============

Detailed routing did not start, so no DRC figure exists for this run.
