.. ==========================================================================
.. signoff-02.rst
.. The second clean make signoff run: the top routed within M7
.. ==========================================================================

=====================================================
Run signoff-02: make signoff with the top within M7
=====================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran twice in the clone of
signoff-01, whose build folder already held both partitions and the top
from that run. Make rebuilt only the stages whose inputs had changed, by the
content of those inputs.

===========  ================================================================  =========
Pass         What was rebuilt, and the outcome                                 Commit
===========  ================================================================  =========
1 (22:42)    The ECO stage's script had changed, so both partitions ran it     6926bd0
             again; it found nothing to repair and copied their routed
             databases, so their final databases, GDS and views were
             unchanged. The top was rebuilt from its tree stage with the
             west branch round the lookup and routing on M2 to M7. The top's
             sign-off failed on slew only, and flat timing on one top path.
2 (00:29)    The top rebuilt from its route stage with the chains of buffers   2106894
             along the lookup's detour and a setup margin of 40 ps.
===========  ================================================================  =========

Both partitions' ``signoff run`` were made in each pass, from the same
partition databases.

2 Pass 1
========

The top's tree stage gave the figures of the trial top-cts-04 exactly
(strip 423.0 ps against the partitions' 374.8 ps). Detailed routing ended
with 0 violations. Before the ECO, extraction read 12 pins over the slew
limit, setup +1.6 ps and hold +2.5 ps at the flow's corners; the ECO changed
186 cells and routed every net again with 0 violations.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 2433 s
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst place146/A 0.4099 ns (at most 0.32), place145/A 0.4002 ns (at most 0.32)
   SIGNOFF FAIL mdf_top (not signed off): 28 passed; failed: electrical

The routing layer and the M8 spacing of signoff-01 were gone, and setup
(+3.1 ps), hold (+12.8 ps), IR drop (0.98%) and LVS passed. All twelve slew
pins were inputs of buffers in the west strip, each driven by a repair buffer
(BUFx2) that stood at the lookup's east edge and drove about 240 um round the
lookup to the strip. Repair had put those buffers on the straight line over
the lookup, and the legalizer had moved them to its nearest edge. The ECO's
repair at 25% inside the limit put its new buffers on the same line, with
the same outcome.

Flat timing failed at SS in func: -14.8 ps from ``desc_valid`` into the
enable of ``u_intake.u_skid_gate``, where the top's own analysis read
+9.7 ps. Flat timing counts the block pins' external delay from the mean
arrival of every register, which the slices' registers dominate (427.0 ps
at the reference register), and the top's own constraints from that of the
top's registers. Every other flat figure passed; the clock tree passed at SS
(insertion 461.0 ps, skew 72.3 ps) and FF (290.6 ps, 51.9 ps). The port
budget failed on the return outputs of u_slice1 and u_slice3 (210.3 and
207.1 ps against 200) and on the lookup's reset input (272.7 ps against
250).

Two fixes went into pass 2, both in the top's route script: after each
repair of slew, every net whose straight line crosses the lookup gets a
chain of BUFx6f cells along the detour (34 nets, 101 buffers), and setup is
repaired 40 ps inside the limit.

3 Pass 2
========

The top was rebuilt from its route stage. Global routing had no overflow,
the chains took 34 nets and 101 BUFx6f cells, and setup was +40.5 ps at
global route. Detailed routing ended with 0 violations. Before the ECO,
extraction read 4 pins over the slew limit (worst ``_4319_/A`` at 342.9 ps),
setup +19.0 ps and hold +2.5 ps at the flow's corners; the ECO changed 161
cells and routed every net again with 0 violations. The final stage read no
slew miss, setup +22.6 ps and hold +11.0 ps.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 2613 s
   PASS  lvs          7 of 7 items passed, 862 s
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the sign-off figures of each level (runs/signoff.csv).

=============================  =============  =============  ==================
Figure                         mdf_slice      mdf_lookup     mdf_top
=============================  =============  =============  ==================
Verdict                        PASS (27)      PASS (27)      PASS (29)
Setup, worst mode and corner   +13.0 ps       +153.9 ps      +15.0 ps
Hold, worst mode and corner    +6.8 ps        +6.2 ps        +11.0 ps
Clock latency, mean            230.3 ps       227.5 ps       381.6 ps
Port-register skew to mean     17.0 ps        18.4 ps        23.2 ps
Clock skew                     38.6 ps        38.3 ps        50.2 ps
Clock slew, TT                 29.3 ps        27.9 ps        21.4 ps
Static IR drop                 0.38%          0.96%          0.98% VDD, 0.82% VSS
Power, workload, TT            17.8 mW        28.9 mW        102.7 mW (block)
Placed cells                   18,678         8,800          5,901
=============================  =============  =============  ==================

``signoff run --release`` was then made on every level from the same build,
each with its own ``--out``: SIGNOFF PASS for mdf_slice (28), mdf_lookup (28)
and mdf_top (30).

4 Own checks of pass 2
======================

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Clock tree             SS: insertion 460.3 ps, 258.9 ps inside a slice, skew
                       72.0 ps. FF: 289.9 ps, 164.5 ps, skew 51.0 ps. Both pass.
Flat timing            Fails in func at SS: setup at the top -1.4 ps, from
                       ``desc_data[78]`` into ``head_word[78]`` through three
                       HB2xp67 hold delay cells; lookup +153.9, every slice
                       +82.9 ps. func FF hold: top +11.0, lookup +8.1, every
                       slice +6.8 ps. shift passes at both corners.
Scan shift             8, 8 and 48 chains pass on the final netlists
Four-state simulation  No control output unknown from cycle 8 to 796
SLVT share, channels   Pass (channels 11.96 and 11.99 um)
View trust             24 groups, the views up to 78.8 ps optimistic at SS
Hand-off read-back     26 passed, 0 failed
Negative cases         All six pass
Port budget            Fails: the lookup's reset input takes 281.9 ps of top
                       share against 250, and the return outputs of u_slice1
                       and u_slice3 take 204.5 and 202.9 ps against 200
=====================  ==========================================================

The flat miss is a path that the top's own sign-off passes at +15.0 ps or
more. The descriptor inputs' minimum external delay is 0, and hold repair
put three delay cells on ``desc_data[78]``; flat timing then counts the
maximum external delay of 425 ps from the mean arrival of every register,
427.0 ps at the register that it picks inside u_slice3, where the top's
constraints count it from the mean of the top's own registers. The three
delay cells are named by hold repair (``hold1827``, ``hold1828``,
``hold2666``), which runs after the setup repair at 40 ps in the route stage
and again in the ECO, with no setup margin of its own. The
port-budget misses are listed with the flat miss in the pending list; the
next step for both is a margin on the top's input paths that hold repair
must keep, and a budget for the return group that counts the collector's
clock gates.
