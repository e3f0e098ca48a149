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
top's unloaded buffers. Three ``make signoff THREADS=8 SIGNOFF_RECORD=--record``
runs were started in clean clones with ``build/`` linked to an empty folder
and an empty home folder. None of them ran to its end, and release 1.3 has
not yet been built in one invocation. The layout of the first run was carried
on by hand in its own build folder as trials, which are listed after the runs.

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
=========  =======  ===========================================================

The partitions were built alike in all three runs, and the trials use those
of run 1.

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

5 Figures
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

6 Not run
=========

No ``make signoff`` of release 1.3 ran to its end, so no level of it has
a release run, and the top has had no whole sign-off run: DRC, LVS,
equivalence and the other layout and logic checks of the top without its
unloaded buffers were not run. The slice's release run of run 1 was stopped
before its end. The scan shift simulation, the four-state simulation, the
SLVT share, the channels and the clock-tree check were not run on either
trial. The check that a second ``make signoff`` in the same build rebuilds
nothing was not made. CI (``.ci/run`` with an empty home folder) passed on
commit 3dd98c8 with 9 passed, 0 failed, in 9 min 8 s.
