.. ==========================================================================
.. release-13.rst
.. Release 1.3 attempts and trials on their layout
.. ==========================================================================

======================================================
Release 1.3: make signoff attempts and their trials
======================================================

1 Runs
======

Release 1.3 changes the partitions' input edge, their views and the top's
buffering of partition inputs, the hand-off SDC, the view comparison and the
top's unloaded buffers, and then the top's scan chain ends and the ECO's
estimate of the nets that it changes. Eight ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` runs were started in clean clones with ``build/``
linked to an empty folder and an empty home folder. The first five were
stopped, the sixth, signoff-04, built the release and signed every level off
but for the top's release run (section 7), the seventh was cut short by the
kernel's out-of-memory killer, and the eighth, signoff-05, is the release run
in one invocation (section 8). The top
of the first run was carried on by hand in its own build folder as trials,
and later trials built the top in folders of their own on run 1's
partitions; they are listed after the runs.

=========  =======  ===========================================================
Run        Commit   Outcome
=========  =======  ===========================================================
1 (10:52)  c91d62c  Both partitions to GDS and views in 48 minutes, both
                    partitions' whole runs SIGNOFF PASS (27 checks each) and
                    the lookup's release run PASS (28). The top's ECO stage
                    stopped with DRT-0222 on eight pins, see section 2.
2 (12:21)  ab76d18  Stopped by hand in the top's route stage, when trial 13a
                    showed that the view comparison's negative case of this
                    commit no longer tripped the check.
3 (13:35)  7e22971  Stopped by hand in the partitions' step, when trial 13a's
                    sign-off timing failed on the top's port-register skew and
                    on two slew pins.
4 (16:31)  1b3cf56  Stopped by hand in the partitions' step, when trial 13d
                    passed the port-register skew, since the pending row of
                    that item would then have failed the top's run.
5 (17:37)  d5d97d8  Stopped by hand in the partitions' step, when trial 13e
                    left one slew pin over with the ECO change of that commit.
6 (18:31)  cb93962  signoff-04, section 7: 8 steps passed, 1 failed (the top's
                    release run, on its record check alone).
7 (22:20)  595d6e0  The partitions' steps and sign-off runs passed; the top's
                    route stage was killed by the kernel's out-of-memory
                    killer at 00:18 (13.6 GiB resident), while release 1.4's
                    trials ran beside it (``runs/release-14.rst``), and the
                    invocation ended with 3 steps passed and 6 failed.
8 (00:27)  595d6e0  The release run, signoff-05, section 8.
=========  =======  ===========================================================

The partitions were built alike in every run, and the trials use those of
run 1: in run 6 their final databases and views are equal to run 1's by
SHA-256.

=========  =======  ===========================================================
Trial      Commit   What was run, in the build folder of run 1
=========  =======  ===========================================================
13a        a74aac4  The top's ECO and final stages again from the route stage
                    of run 1; flat timing, the port budget, the view
                    comparison and its negative cases, and ``signoff run``
                    with ``--only electrical,slack,clocks``.
13b        3dd98c8  The top from its tree stage with the chain-tail and
                    second-ECO changes of section 4, then ``signoff run`` with
                    ``--only electrical,slack,clocks`` and the hand-off.
13c        e281593  The top's ECO and final stages again from the route stage
                    of trial 13b, with one ECO pass whose slew repair runs a
                    second time on the legal places of its buffers (not
                    committed), then the same sign-off timing.
13d        1b3cf56  The top from its tree stage at 8 threads, in a folder of
                    its own on run 1's partitions and placement, then the same
                    sign-off timing (section 5).
13e        d5d97d8  The top's ECO and final stages again from the route stage
                    of trial 13d, at 6 threads.
13f        cb93962  The top from its tree stage at 10 threads as in ``make
                    signoff`` (tree and route stages of d5d97d8, which do not
                    differ from cb93962), then the same sign-off timing and
                    ``make check-hold-cells``.
=========  =======  ===========================================================

2 Unloaded buffers
==================

The ECO stage now takes out the buffers that drive nothing. In run 1 it took
out the eight that the tree stage counts, and the router then stopped:

.. code-block:: text

   [INFO FLW-0099] Buffers without a load to take out: 8.
   [INFO RSZ-0026] Removed 8 buffers.
   [ERROR DRT-0222] Pin wire2825/Y is not visited by any guide

Each of the eight was the last of a chain of three repair buffers that led to
a scan port's old chain end, so the buffer before it was left without a load,
and its net without a guide. The stage now takes out every buffer that drives
only such buffers (24 in trial 13a), and the ECO's detailed route ended with
0 violations.

3 Views against flat timing
===========================

Trial 13a is the first layout with the partitions hardened at the 80 ps edge
and the top buffered to it. The view comparison passes at its bound of 30 ps
in both modes. The largest differences are the hold of the copy links at FF
(+26.2 to +28.8 ps) and the setup of the scan ports in ``shift`` (up to
+26.7 ps), which come mostly from the reference register of the block pins
(integration notes, section 8.4).

.. code-block:: text

   func   hold   FF     u_slice3   link        130       89.5       60.7      +28.8
   shift  setup  SS     u_slice2   scan         17     6367.0     6340.3      +26.7
   PASS view_trust: every timed group within 30 ps of flat timing

Three bad inputs were tried on the same layout.

=============================================  ==============================================
Slice views                                    Outcome
=============================================  ==============================================
Written with an ideal edge at every input      Fails: credits +46.3 to +47.8 ps in ``func``
                                               and ``shift``, scan ports +33.9 to +36.4 ps
Written from the tree stage                    Passes: every group within the bound, so the
                                               case was dropped
Fast view carrying the slow corner's delays    Fails: link and return hold +140.3 to
                                               +175.3 ps, kept as the negative case
=============================================  ==============================================

The views before the change (run signoff-03) read up to +73.6 ps against flat
timing, so the bounded check fails on them too.

4 Port-register skew and slew
=============================

``signoff run --only electrical,slack,clocks`` on trial 13a failed on two
items:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst wire361/A 0.3852 ns (at most 0.32), place1889/A 0.3592 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.056888 ns (at most 0.04705), u_collect.g_source[1].data_q[63]$_DFF_P_/CLK at 0.4194, mean 0.3625; 2 of 448 port registers over

``u_collect.g_source[1].data_q[63]`` is the last flop of scan chain 4, so it
is a register of the port ``scan_out[4]``. The tree stage threads each chain
through its clock groups in a serpentine, and chain 4 ended on a group behind
a delayed read gate, 41 ps after the median arrival of the top's flops. The
top's chains now end on the group nearest that median, where the last group
is more than 10 ps later than it. In trial 13b this moved the ends of chains
3, 4 and 6:

.. code-block:: text

   [INFO FLW-0045] Chain 4 ends on clock_leaf_42943 (422.9 ps) instead of clknet_3_7__leaf_u_collect.g_source\[1\].data_clk (464.0 ps), median 423.0 ps.

The skew fell from 56.9 to 49.7 ps, and still misses:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.049683 ns (at most 0.04705), u_collect.g_source[3].data_q[61]$_DFF_P_/CLK at 0.4115, mean 0.3618; 1 of 448 port registers over

The collector's registers are port registers of the response outputs too, and
all of them come about 50 ps after the mean of the port registers. In run
signoff-03 the mean was 384.9 ps and the worst of them 38.3 ps after it. With
the partitions hardened at the 80 ps edge, their views' clock-to-output fell
by about 8 ps, the top's registers were balanced to them, and the mean fell
to 361.8 ps, while the read gates kept their extra delay. The cause is
therefore the delayed read gates against a mean that moved, and the chain
ends were only part of it.

The two slew pins come out of the ECO, which routes every net again: neither
was over the limit in the ECO's own reading before its repair. A second ECO
pass on the ECO's result (trial 13b) repaired those two and routed every net
again, which left two other pins over (368.6 and 327.3 ps, the first a BUFx2
that drives about 120 um) and a setup miss of -4.8 ps on
``u_slice3/scan_out[1]`` to ``scan_out[41]``. The second pass was taken back
(commit 187445a).

The legalizer may move a repair buffer up to 120 um at the top, so trial 13c
ran the ECO's slew repair once more after legalization. That repair found 43
more slew misses and mended them, but the final database still had two pins
over, and one of them is ``wire361/A`` again (381.5 ps, against 385.2 ps in
trial 13a). That net was within the limit before the ECO, so the miss comes
from the ECO's detailed routing of every net again, which no repair before it
can see. The change was not committed. Three attempts have missed the slew
limit, and both misses stay in the pending list.

.. code-block:: text

   [INFO RSZ-0034] Found 146 slew violations.
   [INFO RSZ-0034] Found 43 slew violations.
   fail slew/func/SS: 2 pins over; worst wire361/A 0.3815 ns (at most 0.32), wire353/A 0.3294 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.050365 ns (at most 0.04705), u_collect.g_source[3].data_q[61]$_DFF_P_/CLK at 0.4125, mean 0.3621; 1 of 448 port registers over

5 Chain heads and the ECO's changed nets
=======================================

The reading of section 4 was wrong on the port-register skew. In trial 13c
``u_collect.g_source[3].data_q[61]`` is the first flop of scan chain 5, fed
from ``scan_in[5]``, so it is a register of that port; it is not a register
of the response outputs, and it is the only one of the collector's registers
among the port registers. The response registers ``resp_data`` came 27.4 ps
after the mean. The chain-tail change of trial 13b moves only the end of a
chain, and the serpentine began chain 5 on the latest register of a group
behind a delayed read gate. The tree stage now also starts a chain on the
nearest group of the same edge to the median, where its first group is more
than 10 ps after it (specification, section 11):

.. code-block:: text

   [INFO FLW-0100] Chain 5 starts on clock_leaf_02939 (418.8 ps) instead of clknet_3_5__leaf_u_collect.g_source\[3\].data_clk (462.5 ps), median 423.0 ps.

The slew misses come from the ECO's own repair. A net that the repair changes
loses its extracted parasitics, and with the SPEF read and no estimate made,
the timer gives it no wire at all. An experiment on the route of trial 13b
read the slew at ``wire361/A`` before and after the ECO's slew repair:

==========================================  =========================
Parasitics of the changed net               ``wire361/A`` at SS
==========================================  =========================
Extracted, before the repair                249.1 ps
After the repair, no estimate (as before)   18.0 ps
After the repair, placement estimate        155.7 ps
Trial 13c, routed and extracted             381.5 ps (BUFx2 driver)
==========================================  =========================

In trial 13c the repair after legalization, which saw the new 146 um net as
no wire, took its new driver from BUFx16f down to BUFx2. The ECO now sets the
timer's parasitics source to the placement estimate once the SPEF is read,
runs the slew repair again after legalization, and reports the slew on its
own extraction after the detailed route (``FLW-0101``).

Trial 13d built the top from its tree stage with the chain-head and
changed-net changes (commit 1b3cf56) in a folder of its own, on the
partitions of run 1 and its placement, at 8 threads. Its sign-off timing
(``--only electrical,slack,clocks``) passed the port-register skew at
37.9 ps, and failed on one slew pin:

.. code-block:: text

   [INFO FLW-0101] After the ECO: 1 slew pins over, setup 15.4 ps, hold 18.1 ps.
   fail slew/func/SS: 1 pins over; worst wire2898/A 0.3338 ns (at most 0.32)
   fail pending/port_skew/*: nothing fails under the pending row mdf_top:clocks:port_skew/*: remove the row
   figures: period_ns=0.941 setup_slack_ns=0.047711 hold_slack_ns=0.018113

The net to ``wire2898/A`` is new in the ECO: a BUFx16f drives it 153 um, and
the incremental global route put all of it on M2 and M3 (96 and 74 um of
wire). Its estimate used the kit's average signal RC, 32.3 ohm/um, against
46.2 on M2. Two other nets that the ECO made, of 153 and 152 um, also run on
M2 and M3 alone (75 and 79 um, 95 and 97 um of wire). The ECO now estimates changed
nets at M2's RC (commit d5d97d8), and the port-skew row left the pending list,
since nothing failed under it.

Trial 13e ran the ECO and final stages of commit d5d97d8 on the route of
trial 13d, at 6 threads. One pin was still over, on another net that the ECO
made: a BUFx12f drives ``wire3980/A`` over 180 um of M2 and M3 wire, 122 um
between the pins. The ECO's hold on its own extraction fell from 18.1 to
6.5 ps, since the hold repair too read the changed nets at M2's RC:

.. code-block:: text

   [INFO FLW-0101] After the ECO: 1 slew pins over, setup 15.0 ps, hold 6.5 ps.
   wire3980/A                            320.00  339.74  -19.74 (VIOLATED)

The slew repair now estimates at M2's RC for a wire half as long again, the
largest detour of the two nets, and the hold repair at the kit's average RC
(commit cb93962).

Trial 13f built the top of commit d5d97d8 from its tree stage at 10 threads,
as ``make signoff`` does, and ran the ECO and final stages of commit cb93962
on its route. Its route stage read the same as that of trial 13d (23 slew
pins over before the ECO, setup 42.3 ps, hold 7.7 ps). The slew repair put
435 buffers in 136 nets, against 259 in trial 13e, and the sign-off timing
passed:

.. code-block:: text

   [INFO FLW-0101] After the ECO: 0 slew pins over, setup 15.1 ps, hold 17.0 ps.
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        30 of 30 items passed, 66 s
   PASS  clocks       10 of 10 items passed, 124 s
   figures: period_ns=0.941 setup_slack_ns=0.029797 hold_slack_ns=0.01697

The port-register skew of trial 13f is 38.5 ps against 47.05 ps.

6 Figures
=========

The figures of trial 13a are listed below.

==================================  ================================================
Figure                              Trial 13a
==================================  ================================================
Partitions, flow final              slice setup +12.7, hold +6.5 ps, 18,746 cells;
                                    lookup setup +122.5, hold +3.8 ps, 8,856 cells
Top, flow final                     setup +38.1, hold +13.0 ps, 7,545 cells
Top ECO                             1,394 cells new, moved or resized, 24 unloaded
                                    buffers out
Flat timing, func SS setup          top +22.1, lookup +122.5, every slice +63.5 ps
Flat timing, func FF hold           top +13.0, lookup +8.7, every slice +6.5 ps
Port budget, SS                     passes; lookup reset 187.9 of 250, slice station
                                    304.5 of 320, return 183.1 of 200 ps
View comparison                     passes, largest +28.8 ps (bound 30)
Sign-off timing of the top          fails on port-register skew (56.9 ps) and on two
                                    slew pins
==================================  ================================================

The figures of trial 13b are listed below. Its ECO and final stages include
the second ECO pass that was taken back, so they are not those of the
current flow.

==================================  ================================================
Figure                              Trial 13b
==================================  ================================================
Top, flow final                     setup -6.3 ps, hold +16.9 ps, 7,673 cells
Sign-off timing of the top          setup -4.8 ps, hold +16.9 ps; port-register skew
                                    49.7 ps; two slew pins (368.6 and 327.3 ps)
==================================  ================================================

The figures of trial 13c are listed below. Its route stage is that of the
current flow, and its ECO differs from the current one only in the repeated
slew repair.

==================================  ================================================
Figure                              Trial 13c
==================================  ================================================
Top, flow final                     setup +28.7 ps, hold +13.0 ps, 7,521 cells
Sign-off timing of the top          setup +29.4 ps, hold +13.0 ps; port-register skew
                                    50.4 ps; two slew pins (381.5 and 329.4 ps)
==================================  ================================================

``make handoff HANDOFF_FLOW=`` on trial 13b wrote the hand-off SDC of every
level, mode and corner and read every view back, and the negative case failed
on the planted file alone:

.. code-block:: text

   PASS mdf_top sdc func FF: read alone with no warning, clocks clk, 1890 port delays from a reference pin, written back unchanged
   handoff_check: 32 passed, 0 failed
   broken:   FAIL mdf_slice sdc func SS: mdf_slice.func.slow.sdc sources /opt/signoff/sdc.tcl
   PASS handoff_check_negative

7 Release run signoff-04
========================

Run 6, signoff-04, is the release run of release 1.3: one
``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean clone of commit
cb93962, with ``build/`` linked to an empty folder and an empty home folder,
from 18:31 to 21:41. Its partitions' final databases and views are equal by
SHA-256 to those of run 1, and its top's floorplan, placement and tree
databases to those of trial 13f. The step summary:

.. code-block:: text

   [signoff] 18:31:02 start partitions
   [signoff] 19:26:53 PASS  partitions
   [signoff] 20:01:32 PASS  signoff-lookup
   SIGNOFF PASS mdf_lookup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mdf_lookup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   [signoff] 20:20:07 PASS  signoff-slice
   SIGNOFF PASS mdf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   [signoff] 20:30:15 PASS  flow-top
   [signoff] 20:54:27 PASS  own-checks
   [signoff] 21:27:15 FAIL  release-top
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 1147.8, recorded as 1032.9 (within 20.7)
   SIGNOFF FAIL mdf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   [signoff] 21:27:17 PASS  signoff-top
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   [signoff] 21:27:17 PASS  handoff
   [signoff] 21:41:41 PASS  checks-negative
   8 passed, 1 failed

The figures of the levels before (release 1.2, run signoff-03) and after
(release 1.3, run signoff-04) are listed below. Setup and hold are those of
each level's own sign-off run, cells are placed cells without taps and fill,
and the view figure is the largest amount by which a partition's view reads
better than flat timing on any group (integration notes, section 8.4, has
every group).

===========================  ====================  ====================
Figure                       signoff-03            signoff-04
===========================  ====================  ====================
Slice setup, hold            +13.0, +6.8 ps        +11.8, +6.5 ps
Lookup setup, hold           +153.9, +6.2 ps       +122.5, +6.7 ps
Top setup, hold              +35.5, +12.2 ps       +29.8, +17.0 ps
Slice, lookup, top cells     18,678; 8,800; 6,923  18,746; 8,856; 7,681
Views against flat timing    +73.6 ps (no bound)   +29.2 ps (bound 30)
Top port-register skew       38.3 ps               38.5 ps
Skew over both levels, SS    70.5 ps               96.7 ps
===========================  ====================  ====================

The top's ECO and its own extraction:

.. code-block:: text

   [INFO FLW-0080] Before the ECO: 23 slew pins over, setup 42.3 ps, hold 7.7 ps.
   [INFO FLW-0099] Buffers without a load to take out: 24.
   [INFO RSZ-0038] Inserted 435 buffers in 136 nets.
   [INFO RSZ-0032] Inserted 1129 hold buffers.
   [INFO FLW-0082] ECO: 1567 cells new, moved or resized, 24 delay cells taken out, 7350 nets to route again.
   [INFO FLW-0083] ECO detailed route: 0 violations.
   [INFO FLW-0101] After the ECO: 0 slew pins over, setup 15.1 ps, hold 17.0 ps.

The own checks and the view comparison:

.. code-block:: text

   PASS scan-sim-mdf_top
   PASS flat_timing func SS
   PASS view_trust func FF: 24 groups within the 30 ps bound, 0 untimed, the view is optimistic on 20, largest difference +29.2 ps
   PASS view_trust shift SS: 29 groups within the 30 ps bound, 0 untimed, the view is optimistic on 14, largest difference +26.7 ps
   PASS port_budget flat SS
   clock_tree SS insertion from clk 447.1 ps (limit 595), skew 96.7 ps (limit 100)
   handoff_check: 32 passed, 0 failed

``make check-hold-cells`` on the layout of signoff-04, run afterwards in the
same build, counts the hold delay cells of every level by the class of path
that they sit on, at FF with extracted parasitics. Its table, which is the
starting point of release 1.4, is below as the check wrote it, in ps: slack is
the worst hold slack of the class with its cells, without is that slack less
the delay of every hold delay cell on the same path, and launch and capture
are that path's clock arrivals. It equals the table of trial 13f.

.. code-block:: text


   level      instances  master               named         cells design
   mdf_top            1  HB2xp67_ASAP7_75t_R  hold<N>        1692   1692
   mdf_lookup         1  HB2xp67_ASAP7_75t_R  hold<N>         813    813
   mdf_slice          4  HB2xp67_ASAP7_75t_R  hold<N>        1334   5336
   design                                                           7841

   class                              mode         top lookup slice0 slice1 slice2 slice3 design   slack without  launch capture  endpoint
   scan hop inside a level            func+shift  1063    202    938    938    938    938   5017     7.7   -19.6   226.6   279.5  u_slice0/u_mask.pruning_capture[1].row_q[69]$_DFF_P_/SI
   scan hop across a boundary         -              0      0      0      0      0      0      0       -       -       -       -  -
   scan in from block pin             shift          6      5     14     14     14     14     67    32.2    11.5   228.6   260.8  u_lookup/u_adjacency.g_macro[1].word[4]$_DFF_P_/SI
   scan out to block pin              -              0      0      0      0      0      0      0       -       -       -       -  -
   slice station                      func           0      0    182    182    182    182    728    20.3    -7.5   202.4   267.9  u_slice2/slot_data_q[90]$_DFF_P_/D
   slice reset                        func           0      0      1      1      1      1      4    76.2    57.0   223.8   253.6  u_slice2/reset$_DFF_P_/D
   slice credit                       -              0      0      0      0      0      0      0       -       -       -       -  -
   slice link                         -              0      0      0      0      0      0      0       -       -       -       -  -
   slice return                       func         100      0      0      0      0      0    100    28.9     5.6   230.0   271.8  u_collect.g_source[3].data_q[57]$_DFF_P_/D
   lookup request                     func           0    209      0      0      0      0    209    50.5    20.9   207.0   261.9  u_lookup/config_table[1]$_DFF_P_/D
   lookup reset                       func           0      1      0      0      0      0      1   122.7   101.6   223.8   262.2  u_lookup/reset$_DFF_P_/D
   lookup result                      -              0      0      0      0      0      0      0       -       -       -       -  -
   lookup return                      -              0      0      0      0      0      0      0       -       -       -       -  -
   west inputs                        func         382      0      0      0      0      0    382    47.0    27.0   228.6   230.0  u_issue.head_config$_DFF_P_/D
   west outputs                       -              0      0      0      0      0      0      0       -       -       -       -  -
   inside a level                     func         141    396    197    197    197    197   1325     7.9   -14.3   233.7   270.9  u_slice0/u_mask.pruning_macro[1].u_pruning/u_macro/wd_in[42]
   slice station, constant            func           0      0      2      2      2      2      8       -       -       -       -  -
   unclassified                       -              0      0      0      0      0      0      0       -       -       -       -  -

The flat timing excerpt is ``runs/flat-04.rst``. A second make of the flow steps of ``make signoff`` in the same build,
``make -j 3 gds-slice gds-lookup synth-top THREADS=8 THREADS_mdf_lookup=6``
and ``make gds-top THREADS=10`` with an empty home folder, printed no stage,
ended with status 0 in 4.8 s, and left every database with its date, the
partitions' kept ECO copies among them.

8 Release run signoff-05
========================

Run 8, signoff-05, is the release run of release 1.3 in one invocation: one
``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean clone of commit
595d6e0, with ``build/`` linked to an empty folder and an empty home folder,
from 00:27 to 04:20. Commit 595d6e0 differs from cb93962 only in documents and
in ``scripts/signoff_all.sh``, which starts the top's release run after the
top's whole run. The final databases, netlists and DEF of every level and
the partitions' views are equal by SHA-256 to those of signoff-04, but for
the top's final database file, whose netlist, DEF and parasitics (less the
SPEF's date line) are equal; the GDS files are equal record by record but for the dates in their library
and structure headers (read by a scratch script that is not kept). The
figures of every level are thus those of signoff-04 (section 7), and
``runs/signoff.csv`` as the run renewed it is equal to the committed file.
During the
run, release 1.4's trials ran beside it at a lower scheduling priority, with
the kernel told to kill them first on a shortage of memory. The step
summary:

.. code-block:: text

   [signoff] 00:27:38 start partitions
   [signoff] 01:16:10 PASS  partitions
   [signoff] 01:16:10 start flow-top
   [signoff] 01:16:10 start signoff-slice
   [signoff] 01:16:10 start signoff-lookup
   [signoff] 01:51:41 PASS  signoff-lookup
   SIGNOFF PASS mdf_lookup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mdf_lookup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   [signoff] 02:08:57 PASS  signoff-slice
   SIGNOFF PASS mdf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   [signoff] 02:20:34 PASS  flow-top
   [signoff] 02:20:34 start signoff-top
   [signoff] 02:20:34 start handoff
   [signoff] 02:20:34 start own-checks
   [signoff] 02:46:07 PASS  own-checks
   [signoff] 03:19:37 PASS  signoff-top
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   [signoff] 03:19:37 PASS  handoff
   [signoff] 03:19:37 start release-top
   [signoff] 03:19:37 start checks-negative
   [signoff] 04:20:23 PASS  release-top
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [signoff] 04:20:23 PASS  checks-negative
   9 passed, 0 failed

9 Not run
=========

The first five runs were stopped by hand, and the seventh was killed, as
section 1 lists. The trials ran
only the stages and checks that their rows name. In the release run,
the top's release run failed on its record check alone, since it ended
2 s before the whole run of the top renewed ``runs/signoff.csv`` (section 7).
Run again alone in the same build with ``-j 12`` from 21:32 to 22:11, it gave
``SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt,
faults``, with its record check 17 of 17.
A second whole ``make signoff`` in the same build was not made; the second
make covered its flow steps only. CI (``.ci/run`` with an empty home folder, clean clone of commit
cb93962) passed with 9 passed, 0 failed, in 11 min 25 s, and on commit
f2da421, which adds this record, with 9 passed, 0 failed, in 9 min 26 s.
