.. ==========================================================================
.. release-14.rst
.. Release 1.4: hold delay cells by path class, their causes and the trials
.. ==========================================================================

=====================================================================
Release 1.4: hold delay cells, their causes and the trials on them
=====================================================================

1 What this record holds
========================

Release 1.4 recovers area and power that hold repair spends. It changes no
function, budget or target. This record gives the count of hold delay cells
by path class in the layouts of releases 1.2 and 1.3, the cause of each large
class, the flow changes made for them and the trials that read each change
at the tree stage or at global route. No ``make signoff`` of the release 1.4
flow has been made yet: the release run, and with it the targets of the
release, are still to come (section 6).

2 Hold delay cells in releases 1.2 and 1.3
==========================================

``make check-hold-cells`` counts the hold delay cells of every level in the
final netlists and classes each by the worst hold path at FF through it, with
extracted parasitics, flat over both levels. Release 1.3 is signoff-04 (its
table is in ``runs/release-13.rst``, section 7). Release 1.2 is signoff-03,
whose final netlists and parasitics were kept in their build folder; the
check of release 1.3 was run on them from a work tree of commit 00d40b0 with
the check's script of release 1.3 added, so that the constraints are those of
release 1.2. Its table, in ps, as the check wrote it:

.. code-block:: text

   level      instances  master               named         cells design
   mdf_top            1  HB2xp67_ASAP7_75t_R  hold<N>        1660   1660
   mdf_lookup         1  HB2xp67_ASAP7_75t_R  hold<N>         766    766
   mdf_slice          4  HB2xp67_ASAP7_75t_R  hold<N>        1278   5112
   design                                                           7538
   
   class                              mode         top lookup slice0 slice1 slice2 slice3 design   slack without  launch capture  endpoint
   scan hop inside a level            func+shift  1027    202    943    943    943    943   5001     9.8   -15.7   237.8   287.7  u_slice0/u_queue.store[1217]$_DFF_P_/SI
   scan hop across a boundary         -              0      0      0      0      0      0      0       -       -       -       -  -
   scan in from block pin             shift         10      5     13     13     13     13     67    42.1    22.2   230.6   257.9  resp_data[16]$_SDFF_PN0_/SI
   scan out to block pin              -              0      0      0      0      0      0      0       -       -       -       -  -
   slice station                      func          23      0     95     95     95     95    403    16.3    -7.8   208.7   270.6  u_slice0/slot_data_q[40]$_DFF_P_/D
   slice reset                        func           0      0      1      1      1      1      4   102.8    69.8   225.4   262.5  u_slice0/reset$_DFF_P_/D
   slice credit                       func           1      0      0      0      0      0      1    58.1    37.4   230.6   250.1  u_slice1/u_link.credit_q$_SDFF_PP0_/D
   slice link                         -              0      0      0      0      0      0      0       -       -       -       -  -
   slice return                       func          41      0      0      0      0      0     41    29.4     6.5   227.3   269.8  u_collect.g_source[3].data_q[56]$_DFF_P_/D
   lookup request                     func           0    168      0      0      0      0    168    30.6     1.4   210.1   271.7  u_lookup/stage2_config$_DFF_P_/D
   lookup reset                       func           0      1      0      0      0      0      1   112.4    87.2   225.4   275.8  u_lookup/reset$_DFF_P_/D
   lookup result                      -              0      0      0      0      0      0      0       -       -       -       -  -
   lookup return                      -              0      0      0      0      0      0      0       -       -       -       -  -
   west inputs                        func         554      0      0      0      0      0    554    49.5    11.8   230.6   256.5  resp_valid$_SDFF_PN0_/D
   west outputs                       -              0      0      0      0      0      0      0       -       -       -       -  -
   inside a level                     func           4    390    224    224    224    224   1290     7.3   -22.1   232.5   271.9  u_slice0/u_mask.pruning_macro[1].u_pruning/u_macro/wd_in[47]
   slice station, constant            func           0      0      2      2      2      2      8       -       -       -       -  -
   unclassified                       -              0      0      0      0      0      0      0       -       -       -       -  -

The targets of release 1.4 count from this table: at most 830 hold delay
cells at the top, half of release 1.2's 1,660, and fewer than 7,538 over the
design. Release 1.3 has 1,692 at the top and 7,841 over the design.

3 Causes by class
=================

Slack without the cells, in the table, is the worst slack of a class less the
delay of the hold delay cells on that path. The check's shift record gives it
for each cell on a scan hop, so the scan hop cells can be counted by how much
hold slack their path would have without them (ps, FF, flat):

.. code-block:: text

   release  level       cells  under 0  0 to 5  5 to 10  10 to 15  15 to 20  20 and over
   1.2      top          1033       15       6       20       254       619          119
   1.2      lookup        188       58      46       79         4         0            1
   1.2      slices (4)   3772     1912    1420      380        10         0           50
   1.3      top          1053       20       4       31       291       625           82
   1.3      lookup        189       66      53       61         6         1            2
   1.3      slices (4)   3764     1796    1464      444         4         0           56

Scan hops inside a level (5,017 cells in release 1.3, 64% of all). Most of
these cells in the partitions are needed: without them, 1,796 of the slices'
3,764 would leave their hop under 0 ps. The worst such hop in release 1.3,
u_config.counter[453] to u_mask.pruning_capture[1].row_q[69]/SI in each
slice, launches at 219.1 ps and captures at 270.6 ps at FF, with 18.0 ps of
reconvergence credit and the 10 ps hold uncertainty. The two flops sit in
different clock groups whose clock paths part near the root, so the 5%
derate counts on most of both paths, and the hop captures 33.5 ps after it
launches. The chains were threaded through the clock groups of each chain in
a serpentine over the groups' centres (1,167 group changes in the slice), so
most group changes crossed between branches of the tree. Inside a group the
later clock already went first. The cause is thus the chain order. A walk
down the clock tree takes most of these cells out, but lengthens the hops,
and the power that the longer hops cost is larger than what the cells drew
(sections 4.1 and 5), so release 1.4 keeps the serpentine.

At the top it is the other way: 998 of the top's 1,053 scan hop cells sit
on hops that would keep 10 ps or more without them. The top's tree stage
repaired hold to 15 ps on placement estimates and its ECO to 22 ps on the
routed extraction, and a hop between two flops of one group keeps about 13 to
20 ps on its own (the flop's clock to QN of about 29 ps at FF, against the
SI hold time of about 6 ps and the 10 ps uncertainty). The cause is the
margins, which stood in for a repair on extracted parasitics of the final
routing (section 4.2). Of the top's 1,692 cells, 1,129 came from its ECO.

West inputs (382 cells at the top in release 1.3, 554 in release 1.2). The
worst path of the class, into u_issue.head_config, keeps 27.0 ps without its
cells, so its cells come from the same margins as the top's scan hops.

Slice station (182 cells a slice in release 1.3, 95 in release 1.2). The
slice's own constraints count the station inputs' 0 ps minimum delay from the
slice's reference register, and the slice's registers that take the station
data, such as slot_data_q[90], are clocked up to 65 ps after the top's
station registers at FF (202.4 against 267.9 ps in flat timing). The cells sit
inside the slice, so only the slice's clock arrival at those registers
against its reference register can take them out; no change was made to it
in this release (section 6).

Slice return at the top (100 cells). The response collector's registers that
take the slices' return outputs are clocked later by the delay buffer on
each read gate enabled from a slice, which serves the return budget's setup
(specification, section 7). Without the cells the worst path
keeps 5.6 ps in flat timing, and the top's view reads it 7.6 ps better than
flat timing, so the top must keep the margin of section 4.2 on it.

Lookup request (209 cells) and inside a level (1,325 cells, 396 in the
lookup and 197 a slice). The worst paths without cells read -14.3 ps inside
a slice, on an SRAM's write data (wd_in[42] of a pruning macro), and +20.9 ps
on the lookup's request. The SRAM models ask for hold at their inputs at
every corner, and this release makes no change to those classes beyond the
margins of section 4.2.

4 Changes
=========

4.1 Scan chains down the clock tree (trialled, not used)
--------------------------------------------------------

The tree stage threads each chain again once the tree stands, and each chain
keeps its flops. ``flow/lib/scan.tcl`` can now thread the groups of a chain,
one for each clock net at the flops' CLK pins, in the order of a walk down
the clock tree (``scan_tree_group_order``), where a level sets
``scan_group_order`` in its ``clock.tcl``. With ``tree``, each tree net's own
flops and the subtrees below it follow latest mean arrival first, through
buffers, inverters and clock gates, so that two groups that follow each
other share their clock path down to their last common net, which the timer
counts once, and the hop goes from the later subtree to the earlier. With
``tree_near`` the subtrees below a net follow nearest first from where the
walk stands, the first of them the latest. A walk starts a chain on its
latest group and ends it on its earliest, so with a walk the step that moves
a chain's ends to groups near the median arrival also moves an end that lies
more than 10 ps before the median. No level sets ``scan_group_order`` in
release 1.4, and the serpentine of release 1.3 stands, for the power figures
of section 5.

4.2 Hold repair on extracted parasitics in two ECO rounds
---------------------------------------------------------

The ECO stage runs in two rounds, each a stage with its own database:
``5_eco`` reads the routed database, and ``5_hold`` reads round 1's and
extracts round 1's own routing; the final stage reads ``5_hold``. Each round
repairs hold on its own extraction: round 2 to the level's
``eco_extracted_hold_margin`` and round 1 to ``eco_first_hold_margin``,
which is the same unless the level sets it. A round without a miss keeps its
input database, and round 2 also runs where hold is under its margin. Until
release 1.3 the ECO repaired hold in one round to the route margin plus
10 ps, to cover its own routing; at the top, where the ECO runs on every
build because the routed database has slew misses, that was 22 ps over the
whole level.

===========  ==================  ==================  ==============================
Level        Round 1 hold        Round 2 hold        Reason
===========  ==================  ==================  ==============================
top          misses only         10 ps               round 1 routes every net again
slice        5 ps                5 ps                the tree stage's margin
lookup       misses only         misses only         release 1.3's default
===========  ==================  ==================  ==============================

At the top, the 10 ps cover the largest optimism of a partition view on a
hold group whose flat slack is under 50 ps (+8.4 ps on a station group at FF
in signoff-04) and the effect of round 2's own routing. Round 1 repairs
misses only, since it routes all of the top's nets again (7,350 in trial
14a), so a repair to a margin before that routing would be read on wires that
the round replaces. In signoff-04 the slice's routed database read 6.5 ps of
hold without a slew miss and the lookup's 3.8 ps, so both rounds keep those
databases, and the partitions of release 1.4 are those of release 1.3. The
top's tree and route stages keep their margins of 15 and 12 ps.

5 Trials
========

Each trial ran stages by hand, at the thread count given, in a build folder
of its own, beside run 8 of release 1.3 (``runs/release-13.rst``) and at a
lower scheduling priority than it. The flow files were those of commit
748ca28, with the variants that each row names, and were run before that
commit was made. Trials 14b to
14h started from the placed databases of signoff-04, which the changes do
not reach, and trial 14a from signoff-04's routed top.

=====  ===========================================================================
Trial  What was run
=====  ===========================================================================
14a    The top's two ECO rounds and final stage from signoff-04's routed top,
       on signoff-04's partitions, 4 threads, with the top's settings of
       section 4.2; then ``make check-hold-cells``, ``check-flat-timing``,
       ``check-view-trust``, ``check-port-budget`` and ``signoff run``.
14b    The slice's tree stage with the walk ``tree``, without moving early
       chain ends, 4 threads.
14c    The lookup's tree stage, as 14b, 2 threads.
14d    The slice from its tree stage to GDS and views with ``tree`` and the
       chain ends moved on both sides, 3 and 4 threads; round 1 of its ECO
       first ran with release 1.3's margin of 20 ps; then ``signoff run``.
14e    The top's tree stage with ``tree`` on signoff-04's partitions, with the
       tree margin of release 1.3 (15 ps), 3 threads.
14f    The lookup from its tree stage to GDS and views, as 14d, 1 and 3
       threads; then ``signoff run``.
14g    The top from its floorplan on the partitions of 14d and 14f, with
       ``tree`` and tree and route margins of 0 ps, 6 threads; stopped by
       hand in its route stage once 14d's power was read.
14h    The slice's tree stage with ``tree_near`` and the chain ends moved on
       both sides, 3 threads.
=====  ===========================================================================

5.1 The top's ECO on extracted parasitics (trial 14a)
-----------------------------------------------------

Before round 1, a scratch script that extracts the routed top as the ECO
does put 1,424 endpoints under 30 ps of hold at FF: 1 under 8 ps, 6 under 10 ps, 25 under 12 ps, 98 under
15 ps, 605 under 18 ps and 1,204 under 22 ps. The rounds:

.. code-block:: text

   [INFO FLW-0080] Before the ECO round 1: 23 slew pins over, setup 42.3 ps, hold 7.7 ps.
   [INFO FLW-0088] Delay cells to take out: 0 (setup margin 40.0 ps, hold margin 10.0 + 5.0 ps).
   [INFO FLW-0099] Buffers without a load to take out: 24.
   [INFO RSZ-0038] Inserted 435 buffers in 136 nets.
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0082] ECO: 438 cells new, moved or resized, 24 delay cells taken out, 7350 nets to route again.
   [INFO FLW-0083] ECO round 1 detailed route: 0 violations.
   [INFO FLW-0101] After the ECO round 1: 0 slew pins over, setup 15.5 ps, hold 6.9 ps.
   [INFO FLW-0080] Before the ECO round 2: 0 slew pins over, setup 37.2 ps, hold 6.9 ps.
   [INFO RSZ-0038] Inserted 60 buffers in 22 nets.
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0082] ECO: 68 cells new, moved or resized, 0 delay cells taken out, 7785 nets to route again.
   [INFO FLW-0083] ECO round 2 detailed route: 0 violations.
   [INFO FLW-0101] After the ECO round 2: 0 slew pins over, setup 15.1 ps, hold 10.0 ps.

The setup figure after each round's routing includes the reset bound of the
top's route and ECO sessions, which the figure before a round does not. Round
2's slew repair, which works 25% inside the limit at the top, put 60
buffers on 22 nets that round 1's routing had left inside the limit but not
inside that margin. Trial 14a ran
the flow files before their commit; ``eco.tcl`` and the top's ``route.tcl``
of commit 748ca28, run again on the same two input databases at 3 threads,
printed the same repair lines up to the router in both rounds, and were
then stopped.
The final stage read setup +27.2 ps at SS and hold +10.0 ps at FF, with 6,620
placed cells (7,681 in signoff-04) and 1,075.8 um2 of cells (1,147.8).

``make check-hold-cells`` on trial 14a (the top of 14a, the partitions of
signoff-04):

.. code-block:: text

   level      instances  master               named         cells design
   mdf_top            1  HB2xp67_ASAP7_75t_R  hold<N>         571    571
   mdf_lookup         1  HB2xp67_ASAP7_75t_R  hold<N>         813    813
   mdf_slice          4  HB2xp67_ASAP7_75t_R  hold<N>        1334   5336
   design                                                           6720
   
   class                              mode         top lookup slice0 slice1 slice2 slice3 design   slack without  launch capture  endpoint
   scan hop inside a level            func+shift   136    202    938    938    938    938   4090     7.7   -19.6   225.8   278.7  u_slice0/u_mask.pruning_capture[1].row_q[69]$_DFF_P_/SI
   scan hop across a boundary         -              0      0      0      0      0      0      0       -       -       -       -  -
   scan in from block pin             shift          1      5     14     14     14     14     62    34.5    13.7   227.6   259.9  u_lookup/u_adjacency.g_macro[0].word[13]$_DFF_P_/SI
   scan out to block pin              -              0      0      0      0      0      0      0       -       -       -       -  -
   slice station                      func           0      0    182    182    182    182    728    21.1    -6.3   203.5   267.0  u_slice0/slot_data_q[90]$_DFF_P_/D
   slice reset                        func           0      0      1      1      1      1      4    77.3    58.0   224.6   252.8  u_slice2/reset$_DFF_P_/D
   slice credit                       -              0      0      0      0      0      0      0       -       -       -       -  -
   slice link                         -              0      0      0      0      0      0      0       -       -       -       -  -
   slice return                       func          36      0      0      0      0      0     36    25.9     2.8   229.3   273.6  u_collect.g_source[3].data_q[57]$_DFF_P_/D
   lookup request                     func           0    209      0      0      0      0    209    52.2    22.4   206.0   260.9  u_lookup/config_table[1]$_DFF_P_/D
   lookup reset                       func           0      1      0      0      0      0      1   124.5   103.5   224.6   261.2  u_lookup/reset$_DFF_P_/D
   lookup result                      -              0      0      0      0      0      0      0       -       -       -       -  -
   lookup return                      -              0      0      0      0      0      0      0       -       -       -       -  -
   west inputs                        func         382      0      0      0      0      0    382    47.7    27.7   227.6   228.0  u_issue.head_config$_DFF_P_/D
   west outputs                       -              0      0      0      0      0      0      0       -       -       -       -  -
   inside a level                     func          16    396    197    197    197    197   1200     7.9   -14.3   232.9   270.0  u_slice0/u_mask.pruning_macro[1].u_pruning/u_macro/wd_in[42]
   slice station, constant            func           0      0      2      2      2      2      8       -       -       -       -  -
   unclassified                       -              0      0      0      0      0      0      0       -       -       -       -  -

``signoff run`` of trial 14a's top had passed 26 checks and failed none
when this record was written; DRC, ``levels``, ``goals`` and ``record`` were
still running, and the record check must fail, since the top's cell area
(1,075.8 um2) is 6% under the 1,147.8 um2 recorded for release 1.3. The
power check passed; the sum of the top's own instance powers in its power
report fell from 2.873 mW in signoff-04 to 2.828 mW, the hold delay cells'
share from 0.141 to 0.060 mW. The top's figure over the whole block, which
counts the partitions by their views, is written at the end of the run and
was not read.

The top has 571 hold delay cells (1,692 in signoff-04, 1,660 in signoff-03),
and the design 6,720 (7,841 and 7,538). The flat timing, view comparison and
port budget of trial 14a:

.. code-block:: text

   # Generated by scripts/flat_timing.tcl, worst slack in ps by owner
   mode   corner rc      setup:top setup:lookup setup:slice0 setup:slice1 setup:slice2 setup:slice3     hold:top  hold:lookup  hold:slice0  hold:slice1  hold:slice2  hold:slice3
   func   SS     spef         29.0        122.5         63.5         63.5         63.5         63.5         21.8         30.7         19.2         19.2         19.2         19.2
   func   FF     spef        209.7        416.0        327.8        378.8        359.2        350.1          7.8          8.7          6.5          6.5          6.5          6.5
   shift  SS     spef        835.9       6297.9       6342.7       6323.6       6345.3       6324.8         21.8         30.7         19.2         19.2         19.2         19.2
   shift  FF     spef        881.1       6511.8       6566.6       6530.4       6568.2       6532.3          7.8          8.7          6.5          6.5          6.5          6.5
   PASS view_trust func SS: 24 groups within the 30 ps bound, 0 untimed, the view is optimistic on 10, largest difference -21.7 ps
   PASS view_trust func FF: 24 groups within the 30 ps bound, 0 untimed, the view is optimistic on 20, largest difference +28.5 ps
   PASS view_trust shift SS: 29 groups within the 30 ps bound, 0 untimed, the view is optimistic on 14, largest difference +24.4 ps
   PASS view_trust shift FF: 29 groups within the 30 ps bound, 0 untimed, the view is optimistic on 20, largest difference +28.5 ps
   PASS view_trust: every timed group within 30 ps of flat timing
   PASS port_budget mdf_slice SS
   PASS port_budget mdf_lookup SS
   PASS port_budget flat SS
   PASS port_budget mdf_slice FF
   PASS port_budget mdf_lookup FF
   PASS port_budget flat FF

5.2 Scan chains down the clock tree (trials 14b to 14h)
-------------------------------------------------------

Hold delay cells that each stage inserted, and the half-perimeter length of
the nets into SI pins and of all signal nets after the tree stage:

====================================  ==========  =========  =========  =========
Figure                                signoff-04  14b, 14d   14h        14c, 14f
                                      slice       slice      slice      lookup
====================================  ==========  =========  =========  =========
Chain order                           serpentine  tree       tree_near  tree
Tree stage hold cells                 958         382, 381   452        599, 597
Route stage hold cells                376         153        not run    65 (70)
Hold cells in the final netlist       1,334       537        not run    662 (813)
Nets into SI pins, half perimeter     28,315 um   45,339 um  36,491 um  not read
All signal nets, half perimeter       112,323 um  127,220 um 118,478 um not read
====================================  ==========  =========  =========  =========

The lookup's figures of signoff-04 are in brackets. Trial 14b did not move
early chain ends and trial 14d did, hence the two tree stage figures. In
trial 14d the slice's global route needed three extra passes to clear its
overflow and came to 206,505 um of wire against 188,040 um, and its first
ECO round, still at release 1.3's 20 ps, stopped with RSZ-0060 (3,266
endpoints under 20 ps); at the slice's 5 ps of section 4.2 it put in 3 cells
and the second round kept its database. The top's tree stage with ``tree``
inserted 491 hold cells at 15 ps on signoff-04's partitions (525 in
signoff-04, trial 14e), and 373 at 0 ps on the partitions of 14d and 14f
(trial 14g, whose route stage then inserted 2).

``signoff run`` of the slice of trial 14d, against release 1.3's signoff-04:

.. code-block:: text

   SIGNOFF FAIL mdf_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
           fail wire_length_um: 1.6814e+05, recorded as 1.4975e+05 (within 2.99e+03)
   figures: cell_area_um2=2975.4 wire_length_um=1.6814e+05 power_mw=17.826 setup_slack_ns=0.013771 hold_slack_ns=0.005469

   signoff-04:     cell_area_um2 3032.54, power_mw 17.7839, setup_slack_ns 0.011836, hold_slack_ns 0.006491

and of the lookup of trial 14f:

.. code-block:: text

   SIGNOFF FAIL mdf_lookup (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
           fail setup_slack_ns: 0.080847, recorded as 0.12245 (within 0.0188)
           fail wire_length_um: 81291, recorded as 78675 (within 1.57e+03)
   figures: cell_area_um2=1336.2 wire_length_um=81291 power_mw=28.916 setup_slack_ns=0.080847 hold_slack_ns=0.007465

   signoff-04:     cell_area_um2 1347.16, power_mw 28.9029, setup_slack_ns 0.122452, hold_slack_ns 0.006727

Every check but the record passes at both partitions, and the record fails
because the layout changed. The power at TT on the workload rose at both:
by 0.042 mW in the slice (17.826 against 17.784 mW) and by 0.013 mW in the
lookup (28.916 against 28.903 mW). The sum of the slice's instance powers in
sign-off's power report, by kind of cell (mW):

.. code-block:: text

   kind              signoff-04   trial 14d   change
   clock buffers         1.5737      1.5939  +0.0202
   scan flops            1.0142      1.0287  +0.0145
   other buffers         0.5280      0.5394  +0.0114
   hold delay cells      0.0333      0.0259  -0.0074
   other cells           0.3725      0.3754  +0.0029
   clock gates, SRAMs    9.0621      9.0631  +0.0010
   all                  12.5839     12.6264  +0.0425

The hold delay cells drew little, since on the workload a scan hop toggles
only with its flop, while the longer hops load the flops' QN and crowd the
clock wires. The walk thus misses the power target, and no level uses it in
release 1.4. ``tree_near`` shortens the hops by a fifth against ``tree``
(trial 14h) and keeps most of the cells out at the tree stage, but was not
routed or signed off in this session.

6 Not done, and what stays open
===============================

- No ``make signoff`` of release 1.4 has run, so none of the release's
  targets is met yet: every level's SIGNOFF PASS and release PASS from one
  invocation in a clean clone, the power of every level at TT before and
  after, and the hold-cell table of the release run. Trial 14a reads the
  top alone, on release 1.3's partitions, which release 1.4 keeps
  unchanged (section 4.2); its figures are those of a trial, not of a
  release.
- Trial 14a ran the top's ECO rounds at 4 threads; ``make signoff`` runs the
  top at 10. Release 1.3's trials gave the same route at 8 and 10 threads,
  but no trial has run these two rounds at 10.
- The slice station class (182 cells in each slice) and the classes inside a
  level were not changed.
- The scan hops between clock groups in the partitions keep their cells:
  both walks of section 4.1 were tried, ``tree`` to sign-off, where it
  missed the power target at both partitions, and ``tree_near`` only to the
  tree stage. A walk that keeps the hops as short as the serpentine has not
  been tried.
- Trial 14g, the top with the walk on the walked partitions, was stopped in
  its route stage and gives no final figures.
- ``.ci/run`` with an empty home folder on a clone of commit 595d6e0 with the
  flow files of commit 748ca28 passed with 9 passed, 0 failed; CI on the
  commits themselves runs when they land.
