.. ==========================================================================
.. signoff-06.rst
.. Release 1.4: reset window repair and its release run
.. ==========================================================================

===================================================
Release 1.4: reset window repair and run signoff-06
===================================================

1 Runs
======

Release 1.4 mends two faults of the RTL (design review rows L10 and L11) and
lays the design out again with the flow of commit 748ca28, whose ECO repairs
hold in two rounds. Three runs were made in one clone, with ``build/`` linked
to a folder under ``/var/cache`` that was empty at the start of run 1, and an
empty home folder. The partitions' flow steps ran first, as the first step of
``make signoff`` does (``make -j 3 gds-slice gds-lookup synth-top THREADS=8
THREADS_mdf_lookup=6``), and each later run found their stages up to date:
the RTL commits change the partitions' synthesis inputs, but synthesis gave
the same netlists, so no later stage of a partition ran again. The top was
built afresh in each run.

==============  =======  ==========================================================
Run             Commit   Outcome
==============  =======  ==========================================================
1 (09:51)       f1e963c  The partitions' flow steps, 09:51 to 10:22. Then
                d392fa1  ``make signoff`` from 10:22: both partitions' whole and
                         release runs SIGNOFF PASS (27 and 28 checks). The top
                         was stopped by hand at 11:04 in its first ECO round,
                         since its reset path into the lookup read 273.1 ps at
                         global route against the flow's 230 ps bound
                         (section 2).
2 (11:04)       9aca25f  Stopped by hand at 11:28 in the top's route stage:
                         ``u_slice1/rst_n`` read 386.3 ps at global route
                         against the flow's 290 ps bound (section 2).
3 (11:28)       fde259d  signoff-06, the release run (section 3).
==============  =======  ==========================================================

2 Reset paths of the three mends
================================

Each mend clears ``desc_ready`` and ``resp_valid`` ahead of the top's local
reset. They differ in where that earlier reset comes from, and placement put
the reset registers where their loads drew them. The top's flow bounds the
data path into each partition's ``rst_n`` to the partition's reset budget less
20 ps (specification, section 8.4), so each mend is judged by that path at
global route. The table below gives the placed position of the distribution
register and the data arrival at SS without clock latency.

=========  ==========================  =====================  =========  ===========  ==============
Commit     Cleared by                  Distribution register  Lookup     Worst slice  Lookup, routed
=========  ==========================  =====================  =========  ===========  ==============
f1e963c    Distribution register       (135.1, 126.6) um      273.1 ps   279.3 ps     245.4 ps
9aca25f    First synchronizer          (30.4, 115.6) um       175.1 ps   386.3 ps     not routed
fde259d    Synchronizer of their own   (132.5, 123.1) um      235.1 ps   249.1 ps     218.6 ps
=========  ==========================  =====================  =========  ===========  ==============

The bounds are 230 ps for the lookup and 290 ps for a slice. At f1e963c the
two gates of the west strip joined the lookup's branch of the distribution
register's net, which the repair left at 273.1 ps:

.. code-block:: text

   partition_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    80.8    80.8 ^
   _4582_/Y (INVx3_ASAP7_75t_SL)                       14.3    95.1 v
   place1686/Y (BUFx6f_ASAP7_75t_SL)                   24.0   119.1 v
   wire3634/Y (BUFx12f_ASAP7_75t_SL)                   24.0   143.1 v
   wire3633/Y (BUFx12f_ASAP7_75t_SL)                   57.0   200.1 v
   place1685/Y (BUFx12f_ASAP7_75t_SL)                  62.2   262.3 v
   u_lookup/rst_n (mdf_lookup)                         10.8   273.1 v

On that run's routed extraction the path read 245.4 ps, and the ECO's first
round ran no setup repair, since no setup path missed. The port budget check
counts from the lookup's mean register arrival and was not reached. At
9aca25f the first synchronizer's output took the gates instead: placement
drew the synchronizer to (30.4, 131.8) um, beside ``desc_ready``, and the
distribution register followed it to the west edge, 106 um from the nearest
slice. With a synchronizer of their own, the first synchronizer and the
distribution register stay between the lookup and the slices, where run 1
had them. The second
synchronizer's first stage sits beside the first one, at (126.8, 135.0) um,
and its second stage in the west strip, at (30.4, 129.1) um.

3 Release run signoff-06
========================

Run 3 is one ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` at commit
fde259d in the clone of runs 1 and 2, from 11:28 to 13:42. The partitions'
step found their stages up to date (section 1), so it ended in 18 s, and the
top was built from synthesis. The step summary:

.. code-block:: text

   [signoff] 11:28:35 start partitions
   [signoff] 11:28:53 PASS  partitions
   [signoff] 11:28:53 start flow-top
   [signoff] 11:28:53 start signoff-slice
   [signoff] 11:28:53 start signoff-lookup
   [signoff] 11:55:26 PASS  signoff-lookup
   SIGNOFF PASS mdf_lookup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mdf_lookup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   [signoff] 12:08:22 PASS  signoff-slice
   SIGNOFF PASS mdf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   [signoff] 12:30:58 PASS  flow-top
   [signoff] 12:30:58 start signoff-top
   [signoff] 12:30:58 start handoff
   [signoff] 12:30:58 start own-checks
   [signoff] 12:49:38 PASS  own-checks
   [signoff] 13:07:59 PASS  signoff-top
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   [signoff] 13:07:59 PASS  handoff
   [signoff] 13:07:59 start release-top
   [signoff] 13:07:59 start checks-negative
   [signoff] 13:42:22 PASS  release-top
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [signoff] 13:42:22 PASS  checks-negative
   9 passed, 0 failed

The top's flow reads, at its final stage:

.. code-block:: text

   corner      setup WNS    setup TNS     hold WNS     hold TNS     data setup      data hold
   SS            35.5 ps       0.0 ps      22.7 ps       0.0 ps       834.6 ps        22.7 ps
   FF           186.3 ps       0.0 ps      10.8 ps       0.0 ps       880.8 ps        10.8 ps

Its ECO rounds read, before each round:

.. code-block:: text

   [INFO FLW-0080] Before the ECO round 1: 22 slew pins over, setup 41.5 ps, hold 2.5 ps.
   [INFO FLW-0088] Delay cells to take out: 0 (setup margin 40.0 ps, hold margin 10.0 + 5.0 ps).
   [INFO FLW-0080] Before the ECO round 2: 0 slew pins over, setup 35.5 ps, hold -1.4 ps.

The project's own checks passed in the same invocation. Flat timing, worst
slack in ps by owner:

.. code-block:: text

   mode   corner  setup:top setup:lookup setup:slice0 setup:slice1 setup:slice2 setup:slice3  hold:top hold:lookup hold:slice0..3
   func   SS           25.5        122.5         63.5         33.9         63.5         63.5      25.8        30.7          19.2
   func   FF          211.8        416.0        347.0        307.5        339.2        340.8      10.8         8.7           6.5
   shift  SS          834.6       6330.3       6366.1       6292.9       6371.5       6325.6      25.8        30.7          19.2
   shift  FF          880.8       6539.5       6588.4       6536.3       6592.2       6540.2      10.8         8.7           6.5

The clock tree over both levels reads 462.3 ps of insertion and 71.0 ps of
skew at SS (290.4 ps and 52.0 ps at FF). The views stay within 30 ps of flat
timing on every group, the largest difference being +26.6 ps (copy links,
hold at FF). Port budgets at SS, worst instance of each group:

.. code-block:: text

   level      group    dir  budget   share   setup    hold  inside     gap
   mdf_lookup request  in    230.0   192.4   488.0   153.9   382.0     7.8
   mdf_lookup reset    in    250.0   215.9   471.8   234.7   425.2    12.6
   mdf_lookup result   out   410.0   354.4   395.3   168.0   285.3     7.0
   mdf_lookup return   out   290.0   212.1   338.3    91.9   209.0    -6.0
   mdf_slice  station  in    320.0   314.7   320.8   103.9   318.5   -14.8
   mdf_slice  reset    in    310.0   241.6   474.5   160.6   413.6    -9.1
   mdf_slice  credit   in    520.0   518.2   179.7    91.7   210.0   -32.1
   mdf_slice  link     out   700.0   663.7    66.0   119.8    11.8   -23.8
   mdf_slice  return   out   200.0   199.5   478.3    25.8   458.0   -10.7

4 Figures
=========

The partitions were laid out again from RTL that synthesizes as in release
1.3, since the slice's change lies in code that synthesis leaves out. Their
sign-off figures equal release 1.3's but for the lookup's power; their
databases were not compared by hash, since release 1.3's build is not kept.
The figures of each level, from the whole sign-off runs, against release 1.3
(signoff-04):

=============================  ==================  ==================  ==================
Figure                         mdf_slice           mdf_lookup          mdf_top
=============================  ==================  ==================  ==================
Setup, worst, ps               +11.8 (same)        +122.5 (same)       +44.3 (+29.8)
Hold, worst, ps                +6.5 (same)         +6.7 (same)         +10.8 (+17.0)
Placed cells                   18,746 (same)       8,856 (same)        6,754 (7,681)
Cell area, um2                 3,032.5 (same)      1,347.2 (same)      1,084.7 (1,147.8)
Wire, um                       149,748 (same)      78,675 (same)       149,696 (150,289)
Power at TT, mW                17.7839 (same)      28.9045 (28.9029)   102.862 (102.911)
Static IR drop, VDD and VSS    0.52%, 0.33%        0.78%, 0.90%        0.98%, 0.82%
Port registers to mean, ps     19.3 (same)         18.9 (same)         30.6 (38.5)
Clock slew at TT, ps           31.3 (same)         30.0 (same)         26.7 (17.2)
=============================  ==================  ==================  ==================

Release 1.3's figure follows in parentheses where it differs. The top's
power is that of the block. ``runs/signoff.csv``, as the whole runs renewed
it, differs from release 1.3's in the lookup's power and in the top's cell
area, slack, power, synthesized cells, timed and excepted endpoints and wire.
The top's excepted endpoints went from 4 to 8; the only new path from
``rst_n``, which the two exceptions of the top name, is into the second
synchronizer's first stage.

Hold delay cells, counted by ``make check-hold-cells`` on the final databases
of this run, against release 1.3 (``runs/release-14.rst``, section 2):

==========  ===========  ===========
Level       Release 1.3  Release 1.4
==========  ===========  ===========
mdf_top     1,692        686
mdf_lookup  813          813
mdf_slice   1,334        1,334
Design      7,841        6,835
==========  ===========  ===========

By path class, the top's 686 cells sit on its west inputs (550), scan hops
inside the level (126), paths inside the level (9) and one scan input from a
block pin.

5 Not run
=========

Runs 1 and 2 were stopped by hand, as section 1 lists, and their tops went
no further than the stages named there. Run 1's partition steps ran at
commit f1e963c, and ``make signoff`` at d392fa1 and fde259d reused them;
commits d392fa1 and fde259d change no partition netlist, as the unchanged
stamps of every partition stage after synthesis show. A second whole
``make signoff`` in the same build was not made. The sign-off runs'
gate-level simulation ran the two new testbench runs with the others on the
synthesized and final netlists of every level, from three random starts and
from all ones, and they passed. The lookup's power changed with its layout unchanged, and the cause was not
traced. CI (``.ci/run`` with an empty home folder, clean clone) passed with
9 passed, 0 failed on commit d392fa1 (442 s), on commit 8692b9e (472 s),
which carries the RTL of fde259d, and on commit e3abf88, which adds this
record (370 s).
