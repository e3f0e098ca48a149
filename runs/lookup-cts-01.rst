.. ==========================================================================
.. lookup-cts-01.rst
.. Tree builder stopped on its dummy loads
.. ==========================================================================

=================================================
Run lookup-cts-01: tree builder stop (CTS-0118)
=================================================

1 Run
=====

The lookup partition was taken from its placed database through
``make cts-lookup FLOW_THREADS=4``, with the slow and fast libraries loaded
and the SRAM clock pins detached. The slice ran the same script beside it.

2 Result
========

The tree builder stopped after the first clock nets were built, with the
line below.

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 1.
   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.
   Error: cts.tcl, 20 CTS-0118

The builder adds inverters as dummy loads to balance branches, and with two
corners in the session it finds the inverter's Liberty cell but not its
master. ``-balance_levels`` was also reported obsolete (CTS-0132).

3 Fix
=====

The tree is built with ``-dont_use_dummy_load`` and without
``-balance_levels``. Branches are balanced by the flow itself after the tree
(run ``partitions-cts-07``).

4 Not checked
=============

No tree was finished, so no timing figure exists for this run.
