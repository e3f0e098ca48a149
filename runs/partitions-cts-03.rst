.. ==========================================================================
.. partitions-cts-03.rst
.. First trees of both partitions
.. ==========================================================================

=============================================
Run partitions-cts-03: first partition trees
=============================================

1 Run
=====

Both partitions were taken through ``make cts-slice`` and ``make cts-lookup``
at 4 threads each. The trees used LVT buffers (``BUFx4``, ``BUFx8``,
``BUFx12f``) with the clock wire on M5, the tree builder's own balancing of
the clock-gate branches, and the SRAM clock pins hung on the nearest ungated
leaf after the tree. The lookup ran twice, first with a hold margin of 15 ps
and sink clusters of 20 sinks and 50 um, then with 8 ps and clusters of 12
and 25 um. The slice ran with the second settings.

2 Result
========

Hold repair at the fast corner inserted thousands of buffers. The worst hold
path before repair in the lookup was an input register 56 ps later than the
reference register of the port budgets.

.. code-block:: text

   [INFO RSZ-0046] Found 1705 endpoints with hold violations.
   final |  0 | 3811 | 0 | +4.9% | 15.002 | 0.000 | selected_fields[32]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3811 hold buffers.

   0.0  161.3 v input external delay        (reference: u_adjacency.g_macro[0].word[100])
  59.0  216.7 ^ clkbuf_leaf_7_clk_regs/Y (BUFx8_ASAP7_75t_L)

The figures after repair are listed below. Setup is at SS and hold at FF, on
placement parasitics.

============================  ==============  ==============  ==============
Figure                        lookup, 15 ps   lookup, 8 ps    slice, 8 ps
============================  ==============  ==============  ==============
Setup WNS                     -31.5 ps        -0.9 ps         -52.0 ps
Setup TNS                     -116.6 ps       -1.0 ps         -1138.5 ps
Hold WNS                      14.1 ps         6.6 ps          7.6 ps
Hold buffers                  3,811           2,487           3,666
Mean flop arrival             329.1 ps        328.6 ps        300.1 ps
Latest flop arrival           362.6 ps        356.9 ps        331.6 ps
Latest SRAM clock pin         400.0 ps        382.2 ps        337.4 ps
Flop skew                     84.7 ps         78.5 ps         75.8 ps
Utilization of rows           39.2%           36.8%           62.6%
============================  ==============  ==============  ==============

3 Diagnosis
===========

The lookup's latest flops and SRAMs were past the specification's 350 ps
from the partition clock port. About 70 ps of each path was the port's own
driver running the wire to the tree's root, placed at the sinks' centre. The
skew came from the tree builder's balancing of the clock-gate branches, which
put a chain of seven delay buffers on the ungated register branch, and the
skew in turn made most scan and port hold paths fail.

Every worst setup path in both partitions runs from ``scan_en`` to the SE pin
of a clock gate. The flow SDC gives ``scan_en`` 500 ps outside, and the
gate's clock pin is about 140 ps ahead of the flops' mean once the tree is
built, so these paths cannot close at 941 ps. ``scan_en`` is held at 0 in
``func`` and shifts at 10 ns in ``shift``, so neither sign-off mode has them.

4 Fix
=====

The hold margin stays at 8 ps. The clock buffers became SLVT, and a strong
buffer was put at the clock pin (runs ``slice-cts-04`` and ``lookup-cts-05``).
