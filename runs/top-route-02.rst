.. ==========================================================================
.. top-route-02.rst
.. Routed top after the chain-end fix, and its whole sign-off run
.. ==========================================================================

===================================================
Run top-route-02: routed top and its sign-off run
===================================================

1 Run
=====

``make gds-top THREADS=12`` on commit 23969e3 rebuilt the top from its tree
stage, on the placement of top-route-01, with the scan chain end moved only
at the port's own buffer. The partitions' databases, GDS and views were kept
(``make -o``). ``signoff run signoff/mdf_top.toml -j 8 --record`` then ran in
full.

2 Result
========

Detailed routing ended with no violation after six passes (2,117, 341, then
2 and 0), and the route stage ended without the Tcl error of top-route-01.
Equivalence, gate-level simulation of every bench run, crossings, LVS,
routing, power, mutants and coverage pass. The misses below are listed in
the pending list.

.. code-block:: text

   fail setup/func/SS: -0.024284 ns (at least 0), u_collect.rd_valid_q[4]$_SDFF_PN0_/QN to u_response.u_resp_gate/u_icg/ENA; 5 of 3362 endpoints miss
   fail hold/func/SS: -0.012975 ns (at least 0), resp_data[15]$_SDFF_PN0_/QN to u_collect.g_source[3].data_q[0]$_DFF_P_/SI; 2 of 3361 endpoints miss
   fail slew/func/SS: 31 pins over; worst _4329_/A 0.37 ns (at most 0.32), _4569_/A 0.3691 ns (at most 0.32)
   fail slew/func/TT: 133.07 ps (at most 60), u_reset.u_sync/stage1_q$_DFF_P_/CLK; 1 of 1376 pins over
   fail drop/VDD: 2.8056 % (at most 2), 19.6 mV at u_lookup (79.245, 112.833)
   fail drop/VSS: 3.3316 % (at most 2), 23.3 mV at u_lookup (79.245, 112.449)

The table compares the two top runs (sign-off figures at SS).

=============================  ==================  ==================
Figure                         top-route-01        top-route-02
=============================  ==================  ==================
Equivalence                    1 register differs  pass
Workload on the final netlist  fails (bit 28)      passes
Setup, func                    -41.2 ps            -24.3 ps
Hold, worst                    -13.3 ps            -13.0 ps
Slew, pins over 320 ps         22                  31
Router violations              0                   0
=============================  ==================  ==================

3 Diagnosis
===========

The setup miss and the hold miss both come from the tree's balance at the
top. The west strip's registers arrive about 100 ps after the partitions'
own mean, so the spine's registers and the partition ports are delayed by
chains of BUFx4 cells, which are fast at FF and slow at SS against the
strip's wire-dominated branch. The spine registers that launch into the
strip's response clock gate therefore come late at SS, and the scan hop from
the strip into the spine misses hold. An ECO on the routed database (delay
cells on the hold endpoints, buffers on the long nets, a local buffer for the
synchronizer's clock) was not made in this run. The IR drop is read at the
lookup's cells, so it adds the lookup's own 0.79% to the top's share; the
partitions are joined from M7 straps every 10.8 um only.
