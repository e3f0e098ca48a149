.. ==========================================================================
.. top-route-01.rst
.. First routed top and its first whole sign-off run
.. ==========================================================================

=================================================
Run top-route-01: first routed top, broken chain end
=================================================

1 Run
=====

``make final-top`` and ``make gds-top`` on commit 671ccca built the top from
synthesis against the lookup's routed views and the slice's views from its
tree database. Detailed routing ended with no violation after five passes in
27 minutes at 6 threads. ``signoff run signoff/mdf_top.toml`` was then
started and stopped after its logic and timing checks, once they had shown
the fault below.

2 Result
========

The run failed equivalence on one register, and the workload failed on the
final netlist, which left power and IR drop without a figure.

.. code-block:: text

   fail registers: 1 of 1376 registers' next states differ from the synthesised netlist: resp_data[28]
   error run: the workload test=workload fails on the final netlist: BENCH FAIL: 2 errors in workload,
     after: ERROR: cycle 3911: read 15 (target 2 table 3 address 8): 0000550589fd86ed, expected 0000550599fd86ed

The other misses were setup -41.2 ps at SS from ``u_collect.rd_valid_q[2]``
to the response clock gate's enable, hold -13.3 ps at SS on the scan hop from
``resp_data[15]`` to ``u_collect.g_source[3].data_q[0]``, 22 pins over the
320 ps slew limit at SS (worst 420 ps), a 136 ps clock slew at TT on
``u_reset.u_sync/stage1_q``, and the reset's second crossing entry, which no
crossing was left for.

3 Diagnosis
===========

In the final netlist the NOR gate that selects bit 28 of slice 1's read data
took ``g_source[2].data_q[31]`` through two repair buffers instead of
``data_q[28]``. ``data_q[28]`` had ended a scan chain, and its output reached
``scan_out`` through a repair buffer that also drove that NOR gate. When the
chains were threaded again after the tree, the walk back from ``scan_out``
moved that shared buffer's input to the new last flop. The chain end is now
moved only at the port's own buffer, or at the port, and the port's old net
is left alone. The reset's second crossing entry was removed.

The route stage also ended with a Tcl error after it had written its
database (``invalid command name "file4"`` at the end of ``route.tcl``),
which the lookup and the slice do not show and which was not traced.
