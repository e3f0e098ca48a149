.. ==========================================================================
.. slice-cts-04.rst
.. Entry buffer ahead of the tree builder
.. ==========================================================================

=================================================
Run slice-cts-04: clock net skipped (CTS-0105)
=================================================

1 Run
=====

The slice tree was built with SLVT clock buffers and a ``BUFx12f`` entry
buffer placed at the clock pin before ``clock_tree_synthesis``.

2 Result
========

The tree builder skipped the root net and built only the gated nets below the
clock gates.

.. code-block:: text

   [WARNING CTS-0105] Net "clk" already has clock buffer clock_entry2078. Skipping...
   [WARNING CTS-0105] Net "clock_entry2078" already has clock buffer clock_entry2078. Skipping...
   [INFO FLW-0054] clkbuf_4_12__f_u_mask.stage12_clk: 3 delay buffers, register mean 417.1 ps against 413.9 ps.

The mean flop arrival came to 413.9 ps, against 300.1 ps without the entry
buffer, and the run was stopped.

3 Fix
=====

The entry buffer is inserted after the tree, on the single net from the pin
to the tree's root buffer.
