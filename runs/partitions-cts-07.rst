.. ==========================================================================
.. partitions-cts-07.rst
.. Trees balanced by the flow
.. ==========================================================================

===============================================
Run partitions-cts-07: trees balanced by the flow
===============================================

1 Run
=====

Both partitions were rebuilt from placement with ``make cts-slice`` and
``make cts-lookup`` at 4 threads each, on the scan stitching that removes the
``scan_out`` tie drivers. The tree steps are listed below.

======  ====================================================================
Step    Action
======  ====================================================================
1       SRAM clock pins detached from ``clk``
2       Tree built with SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``, clusters
        of 12 sinks within 25 um, clock wire RC of M5
3       The tree builder's own delay buffers removed
4       ``BUFx12f`` entry buffer at the clock pin
5       Flops of nets that also drive tree buffers moved behind a buffer of
        their own
6       Each clock gate, then each leaf, delayed up to the arrival of the
        latest tenth of the flops, with ``BUFx4`` delay buffers
7       SRAM clock pins hung on the nearest ungated net that arrives early,
        with delay buffers up to the flops' mean
8       SDC read again with the tree built, repair at both corners with a hold
        margin of 8 ps, detailed placement
======  ====================================================================

2 Result
========

The tool's own lines for the slice are below.

.. code-block:: text

   [INFO FLW-0056] Removed 26 delay buffers of the tree builder.
   [INFO FLW-0055] Delayed 83 clock gates and 35 of 482 leaf nets towards 232.9 ps, 0 leaves split.
   [INFO FLW-0050] Mean flop clock arrival 239.1 ps.
   [INFO RSZ-0046] Found 2997 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3596 hold buffers.

The figures after repair are listed below against the first trees. Arrivals
are at SS from the partition clock pin, on placement parasitics.

============================  ==============  ==============  ==============  ==============
Figure                        slice cts-03    slice cts-07    lookup cts-03   lookup cts-07
============================  ==============  ==============  ==============  ==============
Earliest flop arrival         255.8 ps        224.1 ps        278.4 ps        222.5 ps
Mean flop arrival             300.1 ps        242.8 ps        328.6 ps        262.8 ps
Latest flop arrival           331.6 ps        265.0 ps        356.9 ps        293.3 ps
SRAM clock pins               299 to 337 ps   231 to 245 ps   335 to 382 ps   257 to 315 ps
Flop skew                     75.8 ps         40.9 ps         78.5 ps         70.7 ps
Hold buffers                  3,666           3,596           2,487           2,258
Setup WNS                     -52.0 ps        -24.5 ps        -0.9 ps         -1.3 ps
Hold WNS                      7.6 ps          7.7 ps          6.6 ps          7.8 ps
Std cells                     20,636          20,623          10,120          10,115
Utilization of rows           62.6%           62.5%           36.8%           36.9%
============================  ==============  ==============  ==============  ==============

3 Diagnosis
===========

Every flop and SRAM clock pin now lies within the specification's 350 ps of
the partition clock port, and the means are near the planned 250 ps. The
worst setup paths are still those from ``scan_en`` to the SE pins of clock
gates. All other paths meet at SS.

The lookup's skew stays at 71 ps. Its earliest leaves are gated banks of
``stage6`` and ``stage7``, which were delayed but came out early again after
legalization moved their delay buffers. The hold buffers are mostly on scan
paths, where QN drives the next SI directly and the clock-to-output at FF is
below the hold time, the 10 ps uncertainty and the margin together.

4 Not checked
=============

Skew and insertion here rest on placement parasitics. The routed figures are
in the partitions' final reports.
