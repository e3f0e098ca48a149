.. ==========================================================================
.. lookup-route-10.rst
.. Lookup with port buffers and chains by clock group
.. ==========================================================================

=========================================================
Run lookup-route-10: port buffers, chains by clock group
=========================================================

1 Run
=====

``make gds-lookup views-lookup`` rebuilt the lookup from synthesis on the flow
of commit 2e927b7 (at 6 threads to the first GDS, then again at 4 threads from
synthesis after the level settings gained the clock wire layer, with the same
result: 2,789, 313, 196 and 7 router violations after the first four passes,
then none). The changes against lookup-route-09 are the ones of slice-cts-08:
a buffer on every port but ``clk``, the chains threaded by clock group after
the tree, HB delay cells freed for hold repair, and a 5 ps hold margin. The
whole sign-off run that followed is recorded in ``runs/signoff.csv``.

2 Result
========

The placement inserted 183 input and 167 output port buffers, the tree stage
445 hold buffers and global routing 26 more. The table compares the two runs.

==============================  ==================  ==================
Figure                          lookup-route-09     lookup-route-10
==============================  ==================  ==================
Sign-off hold, worst            -6.0 ps (scan_in)   +0.84 ps
Ports without a buffer          12                  0
Sign-off setup, func, SS        +127.3 ps           +112.4 ps
Std cells                       9,352               8,499
Utilization of rows, final      63.1%               60.7%
Mean flop clock arrival         221.5 ps            236.6 ps (flow, SS)
Flop skew                       29.2 ps             26.7 ps (flow, SS)
Router violations               0                   0
==============================  ==================  ==================

The flow's own final report reads -1.8 ps of hold at FF on three
``stage7_slot`` to ``res_data`` paths, which sign-off, with its own
extraction and corners, does not see. Its hold margin is 0.84 ps, which
leaves nothing for the 4 to 6 ps by which flat timing can read hold inside a
partition worse than the partition alone.
