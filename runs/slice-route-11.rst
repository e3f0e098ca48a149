.. ==========================================================================
.. slice-route-11.rst
.. Slice tree with SRAMs on their own buffers, and the first ECO
.. ==========================================================================

=======================================================
Run slice-route-11: slice tree, route and ECO in trial
=======================================================

1 Runs
======

The slice's tree, route and ECO stages were run by hand in a build folder of
their own, from the placement of slice-route-10, with the flow of commit
70a9b3d before its last edits (first budgets, old delay buffer names). They
were made to judge the tree and the ECO stage before the clean run, so their
figures are the flow's, not sign-off's.

2 Cause
=======

In slice-route-10 the port-skew miss came from one clock gate's branch. The
balancing step had put a BUFx4 delay buffer ahead of the table-clear gate
``u_mask.u_clear_gate``, and the SRAM step then hung the west pruning SRAM on
that buffer's net, since it was the nearest net that reached a clock gate.
The buffer drove 51.7 fF over a long wire with a slew of 157 ps, and the
gate's ten registers, ``init_done`` among them, came 80 ps after the rest.

.. code-block:: text

   4   51.7  157.3   87.6 ^ u_mask.u_clear_gate/.../u_icg_delay_02540/Y (BUFx4_ASAP7_75t_L)
   late {init_done$_SDFFE_PP0P_/CLK} 329.6
   sram u_mask.pruning_macro[0].u_pruning/u_macro/clk 337.3

3 Fix
=====

An SRAM now hangs only on the net of a tree buffer, the nearest one whose
driver arrives 40 ps before the flops' mean, and gets a BUFx12f of its own
beside that driver, so the long wire loads neither the leaf nor its flops.
Delay buffers at the pin make up the rest.

4 Result
========

The table gives the flow's figures at SS.

=============================  ===================  ===================
Figure                         slice-route-10       slice-route-11
=============================  ===================  ===================
Flops at the tree              227.1 to 321.5 ps    227.1 to 264.2 ps
SRAMs at the tree              249.3 to 359.9 ps    237.7 to 260.5 ps
Flops routed and extracted     227 to 330 ps        166 to 211 ps
SRAMs routed and extracted     237 to 337 ps        166 to 185 ps
Router violations              0                    0
=============================  ===================  ===================

The ECO stage found no slew miss and hold at -1.4 ps on the routed database.
Its first form kept the routed wires of the unchanged nets and let the router
mend the rest. That broke the connectivity of 614 nets and ended in a crash
(``checkConnectivity break``, signal 11). The stage now routes every net
again from its guides, which the incremental global route keeps for the
unchanged nets.
