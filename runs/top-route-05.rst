.. ==========================================================================
.. top-route-05.rst
.. Top rebuilt from its tree for flat timing and the port budget, in trial
.. ==========================================================================

=====================================================================
Run top-route-05: flat timing and the port budget at the top
=====================================================================

1 Runs
======

The top's tree, route, ECO and final stages were run by hand in a build
folder of their own (the flow's own scripts; 8 threads for the tree and the
route, 2 for the ECO and the final stage, beside the clean run signoff-03),
from the placement of signoff-02 and against the views of its routed
partitions. Flat timing and the port budget were then run with
``make check-flat-timing`` and ``make check-port-budget`` on a build folder
that held this top and the partitions of signoff-02. The trial ran the
flow of commit e982802 with one difference: its route stage set the reset
bound below without taking out the view's setup time, which commit e982802
added before the trial's ECO stage.

2 Causes
========

Flat timing (-1.4 ps in signoff-02). The path from ``desc_data[78]`` into
``head_word[78]`` kept three HB2xp67 cells, 231.7 ps at SS, and read
+24.5 ps of setup at SS in the top alone with +76.8 ps of hold at FF. Two of
the cells came from hold repair at the tree stage and one from the route
stage, both on estimated wires. The top's constraints count the block pins'
external delays from the register nearest the mean of the top's own
registers (401.2 ps at SS), and flat timing from the register nearest the
mean of every register, which the slices dominate (427.0 ps): the 25.8 ps
between them is what flat timing lacked. Taking out the cell with the largest
delay at FF (``hold1828``, 36.5 ps) gives +40.2 ps of hold at FF and
+137.5 ps of setup at SS, read on the routed database of signoff-02.

Lookup reset (281.9 ps of 250). The lookup's view times ``rst_n`` against
the lookup's own first register, which left the top 439.5 ps of setup slack,
so no repair saw the budget. The path ran from the distribution register's
QN (86.1 ps) through an INVx4, a BUFx16f and a BUFx2 at the end of a long
wire (84.7 ps).

Slice return (204.5 and 202.9 ps of 200). The share of a return output is
counted from the slice's mean register arrival to the required time of the
response collector's read gate, whose clock came at 312 to 340 ps against its
registers' 425 to 436 ps at SS. The wire from the slice pin to the gate's
enable was 1.4 ps of the share.

3 Changes
=========

- Tree stage: each clock gate whose enable comes from a slice output gets
  one more BUFx4 on its clock pin (four gates).
- Route and ECO stages: the data path into each partition's ``rst_n`` is
  bounded to its budget less 20 ps, without clock latency.
- ECO stage: on a level that sets a trim margin (the top, 40 ps), a path
  with less setup slack than the margin gives up the hold delay cells that
  its hold slack at every corner does not need, with 5 ps to spare.

4 Result
========

=========================================  ===================  =====================
Figure                                     signoff-02           top-route-05
=========================================  ===================  =====================
Hold buffers after the tree                489                  478
Setup WNS after the tree (flow)            +3.2 ps              +0.3 ps
Setup WNS at global route (flow)           +40.5 ps             +28.8 ps
Before the ECO: slew pins, setup, hold     not recorded         23, +33.4, +3.7 ps
Delay cells taken out by the ECO           none (no trim)       0
Final stage: setup, hold (flow)            +22.6, +11.0 ps      +36.8, -0.9 ps
Flat timing, func SS, setup at the top     -1.4 ps              +28.3 ps
Flat timing, hold at the top, SS and FF    +33.9, +11.0 ps      +11.2, +8.2 ps
Lookup reset share, SS                     281.9 ps             203.1 ps
Slice return share, worst instance, SS     204.5 ps             172.5 ps
Port budget, SS and FF                     fails at SS          passes at both
=========================================  ===================  =====================

At global route the reset bound of the trial was 230 ps on the path's
required time, and the lookup's view adds its own setup time of -35.4 ps to
it, so the bound held the data path to 265.4 ps instead of 230; the repair
still upsized the path's last buffer to a BUFx12f and brought the path to
236.6 ps. Commit e982802 reads the view's setup time back and sets the
bound again, 194.6 ps on the data path's own delay.

The ECO found no delay cell to take out. In this tree the register nearest
the top's mean came at 409.4 ps at SS, and the descriptor inputs had +47.9 ps
of setup before the ECO, above the 40 ps margin.

The final stage read hold -0.9 ps at SS on ``scan_in[4]`` into the scan
input of ``resp_data[16]``, which the ECO's repair had left at +12.5 ps on
estimated wires. The trial's database would fail sign-off on hold, so the
ECO's hold margin was raised from the route margin (12 ps) to 22 ps
(commit 00d40b0), before the clean run signoff-03 reached its ECO stage.
Flat timing reads +11.2 ps on the same path, because it counts the input
from a later register.
