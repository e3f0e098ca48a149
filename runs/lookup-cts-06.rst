.. ==========================================================================
.. lookup-cts-06.rst
.. Branch balancing with doubled delays
.. ==========================================================================

==============================================
Run lookup-cts-06: delays counted twice
==============================================

1 Run
=====

The tree builder's 25 delay buffers were removed, and the clock gates and then
the leaf nets were delayed up to the 90th percentile of the flop arrivals.

2 Result
========

The latest flop came out at 401.4 ps and the skew at 178.9 ps. Hold repair
then gave up with the worst hold path at -212 ps.

.. code-block:: text

   0 | 0 |  0 | 0 | +0.0% | -212.409 | -23838.340 | config_data[7]$_DFF_P_/D
   final | 0 | 60 | 0 | +2.8% | -138.534 | -6275.200 | config_data[7]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock path of the latest flop carried two delay chains, one at an inner
tree buffer and one at the leaf below it.

.. code-block:: text

  25.2 1148.9 ^ clkbuf_2_0_0_clk_regs_delay_41183/Y (BUFx4_ASAP7_75t_L)
  18.2 1167.1 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
  45.8 1212.9 ^ clkbuf_leaf_3_clk_regs_delay_01098/Y (BUFx4_ASAP7_75t_L)
  21.5 1306.2 ^ clkbuf_leaf_3_clk_regs/Y (BUFx8_ASAP7_75t_SL)

3 Diagnosis and fix
===================

The net of ``clkbuf_2_0_0_clk_regs`` drives a few flops as well as the next
tree buffers. Delaying it for its own flops also delayed every leaf below it,
which had already been delayed. A first correction, which left such nets
alone, kept their flops at 127 ps. The flops of such a net now get a buffer
of their own at their centre before any leaf is delayed (run
``partitions-cts-07``).
