.. ==========================================================================
.. signoff-03.rst
.. The third make signoff run, from a clean checkout
.. ==========================================================================

=====================================================
Run signoff-03: make signoff from a clean checkout
=====================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` was started at 04:10 in a
fresh clone of commit e982802, with ``build/`` linked to an empty folder
and an empty home folder. It was stopped once by hand and started again with
the same command in the same checkout and build, after one commit. Make then
rebuilt only the stages whose inputs had changed, by the content of those
inputs.

===========  ================================================================  =========
Pass         What was built, and the outcome                                   Commit
===========  ================================================================  =========
1 (04:10)    Both partitions to GDS and their views in 53 minutes, and their   e982802
             whole sign-off runs. The top to the end of its route stage. The
             run was stopped when the top's ECO stage had just started,
             because the trial top-route-05 had read a hold miss of -0.9 ps
             after the same ECO.
2 (05:51)    The ECO stage's script had changed (hold repaired 10 ps above     00d40b0
             the route margin), so both partitions ran it again; it found
             nothing to repair and copied their routed databases. The top
             was rebuilt from its ECO stage. Every step passed.
===========  ================================================================  =========

The partitions' final databases are equal by SHA-256 to those of
signoff-01 and signoff-02, so a clean build gives the same partitions. The
top's tree stage gave the database of the trial top-route-05 exactly.
Commit 00d40b0 changed only the ECO script, which is not an input of the
stages before the ECO, so pass 2 kept the top's route stage of pass 1 by its
unchanged stamp; one uninterrupted run at 00d40b0 builds those stages from
the same inputs. That was not run as one invocation.

In pass 2 the partitions' ECO stage ran twice, once in the partitions' step
and again under the top's make, and copied the same routed database both
times. The kept database is copied with the routed database's date, which is
older than the stage's stamp, so make runs the stage again on every call.
This costs about two minutes a call and changes no result; it is left for a
later change to the ECO script, which would change the ECO stage's inputs of
every level.

2 Top
=====

At global route the flow read setup -6.6 ps at SS, on the flow's own bound
of the data path into ``u_lookup/rst_n`` (236.6 ps against 230 ps, the
lookup's budget less 20 ps), which the sign-off constraints do not hold;
the first path of the clock group was ``u_lookup/scan_en`` at +23.4 ps, which
the flow leaves free and sign-off holds by case analysis, and the first that
sign-off also times the enable of ``u_intake.u_head_gate`` at +40.4 ps. Detailed routing ended with 0 violations.
Before the ECO, extraction read 40 pins over the slew limit, setup +26.3 ps
and hold -0.7 ps at the flow's corners. The ECO found no hold delay cell to
take out (the descriptor inputs had +41.0 ps of setup, above the 40 ps
margin), added 169 slew buffers and 992 hold buffers against its hold
margin of 22 ps, changed 1,161 cells in all and routed every net again with
0 violations. The final stage read setup +34.1 ps and hold +12.2 ps.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 53 s
   PASS  slack        30 of 30 items passed, 58 s
   PASS  routing      6 of 6 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 860 s
   PASS  drc          3 of 3 items passed, 2767 s
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Result
========

The table gives the sign-off figures of each level (runs/signoff.csv).

=============================  =============  =============  ==================
Figure                         mdf_slice      mdf_lookup     mdf_top
=============================  =============  =============  ==================
Verdict                        PASS (27)      PASS (27)      PASS (29)
Setup, worst mode and corner   +13.0 ps       +153.9 ps      +35.5 ps
Hold, worst mode and corner    +6.8 ps        +6.2 ps        +12.2 ps
Clock latency, mean            230.3 ps       227.5 ps       385.6 ps
Port-register skew to mean     17.0 ps        18.4 ps        38.3 ps
Clock skew                     38.6 ps        38.3 ps        63.9 ps
Clock slew, TT                 29.3 ps        27.9 ps        20.7 ps
Static IR drop                 0.38%          0.96%          0.98% VDD, 0.82% VSS
Power, workload, TT            17.8 mW        28.9 mW        102.7 mW (block)
Placed cells                   18,678         8,800          6,923
=============================  =============  =============  ==================

The top's port-register skew went from 23.2 ps (signoff-02) to 38.3 ps
against 47.05 ps. Its farthest register is ``u_collect.g_source[1].data_q[59]``
at 423.9 ps against the mean of 385.6 ps at SS, one of the registers behind
the read gates that now have one more delay buffer. The top has 1,022 more
placed cells than in signoff-02; its ECO added 992 hold buffers and 169 slew
buffers.

4 Own checks
============

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Clock tree             SS: insertion 461.0 ps, 259.0 ps inside a slice, skew
                       70.5 ps. FF: 290.4 ps, 164.5 ps, skew 51.3 ps. Both pass.
Flat timing            Passes in both modes at both corners. func SS setup: top
                       +24.0, lookup +153.9, every slice +82.9 ps. func FF
                       hold: top +11.4, lookup +8.1, every slice +6.8 ps.
Scan shift             8, 8 and 48 chains pass on the final netlists
Four-state simulation  No control output unknown from cycle 8 to 796
SLVT share             3.1% of the design's 90,435 cells (top 0.5%)
Channels               Pass (11.96 and 11.99 um)
View trust             24 groups; the views up to 73.6 ps optimistic at SS
Port budget            Passes at SS and FF for every group and instance
Hand-off read-back     26 passed, 0 failed
Negative cases         All six pass
=====================  ==========================================================

``make signoff`` ended with 8 passed, 0 failed.

``signoff run --release`` was then made on every level from the same build,
each with its own ``--out``: SIGNOFF PASS for mdf_slice (28), mdf_lookup (28)
and mdf_top (30).

5 Before and after
==================

=========================================  ===================  ===================
Figure                                     signoff-02           signoff-03
=========================================  ===================  ===================
Flat timing, func SS, setup at the top     -1.4 ps              +24.0 ps
Flat timing, func FF, hold at the top      +11.0 ps             +11.4 ps
Lookup reset, top share at SS              281.9 ps of 250      202.5 ps
Slice return, top share at SS              194.1 to 204.5 ps    169.6 to 176.5 ps
Slice reset, top share at SS               220.9 to 269.4 ps    181.9 to 226.8 ps
Top setup and hold, sign-off               +15.0, +11.0 ps      +35.5, +12.2 ps
Top port-register skew                     23.2 ps              38.3 ps
Skew over both levels, SS and FF           72.0, 51.0 ps        70.5, 51.3 ps
=========================================  ===================  ===================
