.. ==========================================================================
.. lookup-route-09.rst
.. Routed lookup and its first sign-off timing and layout runs
.. ==========================================================================

==========================================================
Run lookup-route-09: routed lookup, sign-off timing, layout
==========================================================

1 Run
=====

``make gds-lookup FLOW_THREADS=10`` on commit 61708c1 rebuilt the lookup from
the clock tree with the corrected delay-buffer names, through detailed
routing, extraction and GDS. ``signoff run signoff/mdf_lookup.toml`` then ran
with ``--only timing`` and with ``--only layout``, each with its own ``--out``.
No whole sign-off run, and so no DRC, LVS, equivalence or gate-level
simulation, was made.

2 Result
========

Detailed routing ended with no violation. The sign-off figures are listed
below (SS, TT and FF, both modes, parasitics extracted by sign-off, fakeram
timing derated 10% and marked as an estimate).

============================  ===============================================
Figure                        Value
============================  ===============================================
Setup slack, func, SS         +127.3 ps
Setup slack, shift, SS        +4,593 ps
Hold slack, every mode        -6.0 ps (SS), -4.4 ps (TT), -5.6 ps (FF)
Clock latency (mean)          221.5 ps from the partition clock port
Clock skew                    29.2 ps
Clock slew at TT              27.2 ps (limit 60 ps)
Router violations             0
Static IR drop                0.84% (limit 1%)
Power, workload               28.9 mW, of which 25.2 mW in the macros
============================  ===============================================

The checks placement, macros, grid, routing, power, ir, parasitics, corners,
clocks, sdc, constrained and exceptions pass. Two checks fail:

.. code-block:: text

   fail hold/func/SS: -0.006033 ns (at least 0), scan_in[3] to u_drops.counter[117]$_SDFF_PP0_/SI; 3 of 4127 endpoints miss
   fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_in[3], scan_in[4], scan_out[0] and 7 more

3 Diagnosis
===========

Both misses sit at the scan ports. The flow buffers no port, and a scan input
with its minimum budget of 0 ps reaches the SI pin of its chain's first flop
directly, 6 ps short of its hold time at every corner. Port buffers on every
port, placed before the clock tree, are the fix for both, and the hold repair
then covers the port paths. Both misses stand in the pending list.
