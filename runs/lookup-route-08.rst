.. ==========================================================================
.. lookup-route-08.rst
.. First detailed route of the lookup to zero violations
.. ==========================================================================

=======================================================
Run lookup-route-08: lookup routed, extraction unread
=======================================================

1 Run
=====

``make gds-lookup FLOW_THREADS=8`` on commit f557d28: the lookup on its
full-height floorplan (run lookup-fp-02) with the M5 straps kept 1.5 um from
the partition edges, from synthesis through the final stage.

2 Result
========

Detailed routing ended clean in 25 minutes, and the final stage stopped when
it read back its own parasitics:

.. code-block:: text

   [INFO FLW-0060] Detailed route: 0 violations.
   [INFO DRT-0267] cpu time = 02:57:45, elapsed time = 00:25:06, memory = 4306.60 (MB), peak = 6552.37 (MB)
   [ERROR STA-1670] /work/main/build/mdf_lookup/6_final.spef line 8278, syntax error

At the route stage, on estimated parasitics, the lookup had the figures below.

=======================  ==========
Item                     Value
=======================  ==========
Setup WNS at SS          +1.0 ps
Hold WNS                 +8.0 ps
Cells (fill aside)       9,352
Standard-cell area       1,371.7 um2
Row utilization          63.1%
SLVT share               3.0%
Router violations        0
=======================  ==========

3 Diagnosis and fix
===================

The failing SPEF line names a net of the delay buffers that bring the SRAM
clock pins up to the register tree's arrival:

.. code-block:: text

   *8264 u_adjacency\.g_macro\[0\]\.u_sram/u_adjacency_g_macro\_0\__u_sram_u_macro_clock_delay_01039

The buffer names were made from the macro's instance name with its dots,
slashes and brackets mapped to underscores, but the escapes of the brackets
stayed in, and the SPEF reader rejects an escaped underscore. The escapes are
now dropped too, and the lookup is rebuilt from the clock tree on.
