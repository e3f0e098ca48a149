.. ==========================================================================
.. signoff-01.rst
.. The clean make signoff run and its sign-off figures
.. ==========================================================================

=====================================================
Run signoff-01: make signoff from a clean checkout
=====================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` was started at 18:03 in a
fresh clone of commit 70a9b3d, with ``build/`` linked to an empty folder and
an empty home folder. It stopped three times on faults of the new flow, each
fixed by a commit and followed by the same command in the same checkout and
build. Make then rebuilt only the stages whose inputs had changed.

===========  ==============================================================  =========
Pass         Stop, and what was rebuilt after the fix                        Fix
===========  ==============================================================  =========
1 (18:03)    Both partitions built to GDS in 51 minutes. The top's           063f869
             tree stage stopped in repair_design (signal 11) after 27
             unloaded buffers were removed from its hierarchical netlist.
2 (19:10)    The partitions' sign-off failed on thousands of min-area        1b85a1e
             markers. The ECO stage, with nothing to repair, had written
             its database after extraction, which drops the router's
             patches. Partitions rebuilt from the ECO stage.
3 (19:18)    The top's ECO stage set the partitions free, and its            88d1593
             final stage failed its macro check. Partitions kept, their
             final databases equal by SHA-256, and the top rebuilt from
             its ECO stage at 20:34.
===========  ==============================================================  =========

In pass 3 the slice's sign-off failed only on its two pending rows, which
nothing failed under any more, and the pending list was emptied (b8668df).
The slice's ``signoff run`` was made again from the same build and passed.
The top's ``signoff run``, the hand-off, the own checks and the negative cases
were then started by hand with the commands of ``scripts/signoff_all.sh``,
because the script's own copy of the slice's verdict was stale. The release
runs of the three levels were made from the same build.

2 Result
========

The table gives the sign-off figures of each level (runs/signoff.csv).

=============================  =============  =============  ==================
Figure                         mdf_slice      mdf_lookup     mdf_top
=============================  =============  =============  ==================
Verdict                        PASS (27)      PASS (27)      FAIL (26 passed)
Release verdict                PASS (28)      PASS (28)      FAIL (27 passed)
Setup, worst mode and corner   +13.0 ps       +153.9 ps      +38.1 ps
Hold, worst mode and corner    +6.8 ps        +6.2 ps        +13.6 ps
Clock latency, mean            230.3 ps       227.5 ps       361.2 ps
Port-register skew to mean     17.0 ps        18.4 ps        14.2 ps
Clock skew                     38.6 ps        38.3 ps        35.4 ps
Static IR drop                 0.38%          0.96%          0.98% VDD, 0.82% VSS
Power, workload, TT            17.8 mW        28.9 mW        102.5 mW (block)
Placed cells                   18,678         8,800          5,408
=============================  =============  =============  ==================

The top passed setup, hold, clocks, IR drop, LVS, equivalence, gate-level
simulation, mutants and the partitions' levels, and failed on three checks of
its own layout:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst _4399_/A 0.3559 ns (at most 0.32), u_collect.g_source[4].data_q[31]$_DFF_P_/SI 0.3209 ns (at most 0.32)
   fail top_layer: 128 nets above M7: _0245_ on M8 at 126.864 114.596 um, _1370_ on M8 at 129.104 112.596 um, ... and 123 more
   fail rule/M8.S.5: 17 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (40.80, 116.16) in mdf_top, ... and 14 more; stock blocks have none
   SIGNOFF FAIL mdf_top (not signed off): 26 passed; failed: routing, drc, electrical

Against top-route-02, setup went from -24.3 to +38.1 ps, hold from -13.0 to
+13.6 ps, the reset synchronizer's clock slew at TT from 133 to under 21.2
ps, and the IR drop from 2.81% and 3.33% to 0.98% and 0.82%.

The ECO stage of the top found 7 pins over the slew limit after routing
(worst 331 ps), repaired them, and routed every net again. The new routes
left 3 pins over, worst 356 ps. The specification's top routing layer is M7,
and the flow routes the west clock branch and the west-east signals over the
lookup on M8, so the top cannot pass its routing check with this clock
structure.

3 Own checks
============

Every own check passed except the port budget, as listed below.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Clock tree             SS: insertion 439.5 ps, 259.6 ps inside a slice, skew 67.5
                       ps. FF: 274.9 ps, 164.9 ps, skew 52.5 ps. Both pass.
Flat timing            func SS setup: top +22.5, lookup +153.9, every slice
                       +82.9 ps. func FF hold: top +13.6, lookup +8.1, every
                       slice +6.8 ps. shift passes at both corners.
Scan shift             8, 8 and 48 chains pass on the final netlists
Four-state simulation  No control output unknown from cycle 8 to 796
SLVT share, channels   Pass
View trust             24 groups, the views up to 81.4 ps optimistic at SS
Hand-off read-back     26 passed, 0 failed
Negative cases         All six pass, the clock-tree case included
Port budget            Fails: the return outputs of u_slice1 and u_slice3 take
                       209.1 and 206.8 ps of top share against 200 ps
=====================  ==========================================================
