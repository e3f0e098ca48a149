.. ==========================================================================
.. lookup-cts-05.rst
.. SLVT tree, entry buffer and leaf delays
.. ==========================================================================

===================================================
Run lookup-cts-05: late ungated branch after balancing
===================================================

1 Run
=====

The lookup tree was built with SLVT clock buffers. After the tree, a
``BUFx12f`` entry buffer was put at the clock pin, and every leaf net that
arrived early was delayed at its driver's input up to the flops' mean.

2 Result
========

The insertion delay fell below the specification's 350 ps at every flop and
SRAM, but the skew rose. The figures at SS on placement parasitics are listed
below against run ``partitions-cts-03``.

============================  ==============  ==============
Figure                        cts-03 (8 ps)   cts-05
============================  ==============  ==============
Mean flop arrival             328.6 ps        269.5 ps
Earliest flop arrival         278.4 ps        225.8 ps
Latest flop arrival           356.9 ps        322.8 ps
Latest SRAM clock pin         382.2 ps        313.6 ps
Flop skew                     78.5 ps         97.0 ps
Hold buffers                  2,487           2,181
Setup WNS                     -0.9 ps         -21.2 ps
============================  ==============  ==============

The flops grouped by leaf net showed where the skew lay. The gated banks of
``stage6`` and ``stage7`` arrived at 240 to 255 ps, and the ungated register
branch (``clk_regs``), which holds the port registers, at 317 to 330 ps.

.. code-block:: text

   mean  239.6 min  239.3 max  239.8 n  11 clknet_3_5__leaf_stage7_clk BUFx12f_ASAP7_75t_SL
   mean  330.3 min  330.2 max  330.3 n  12 clknet_leaf_0_clk_regs BUFx8_ASAP7_75t_SL
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 29 delay buffers

3 Diagnosis
===========

The tree builder balances the ungated branch against the deepest gated one
with a chain of delay buffers, and that chain overshot by about 50 ps. Leaf
delays can only raise early leaves, so they could not pull the late branch
back, and one ``BUFx4`` added 20 to 40 ps where 12 were assumed.

4 Fix
=====

The tree builder's delay buffers are removed after the tree, every clock
gate's bank and then every leaf is raised to the arrival of the latest tenth
of the flops, and the step of each delay buffer is measured as it goes in
(run ``lookup-cts-06``).
