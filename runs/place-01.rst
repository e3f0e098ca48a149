.. ==========================================================================
.. place-01.rst
.. First placement of every level at 941 ps
.. ==========================================================================

=============================================
Run place-01: every level placed at 941 ps
=============================================

1 Run
=====

Each level was synthesized at full size from ``rtl/files.f`` and placed on its
floorplan with ``make ci-place-slice place-lookup`` and ``make place-top``
(8 threads), against the flow constraints with ``scan_en`` free. The top was
placed against abstracts written from the placed partitions, whose clocks are
still ideal, so its slack is an estimate. The slice and lookup databases of
commit 8bdc75c gave the same figures as the first placement. The top was
placed only in a scratch build, with its RTL as it stood before it was
committed in 9ef1dc6, and it has not been placed again since, because its
floorplan now takes the partitions' views from their routed databases.

2 Result
========

The placed figures at SS with 5% OCV and 30 ps setup uncertainty are listed
below.

============  ===========  ============  ==========  ============  ===========
Level         Synth cells  Placed cells  WNS (ps)    Utilization   Chains
============  ===========  ============  ==========  ============  ===========
mdf_slice     16,143       16,270        +20.8       52.7%         553 to 554
mdf_lookup    7,189        7,319         +48.1       29.7%         227 to 228
mdf_top       3,391        3,825         +58.8       2.3%          171 to 173
============  ===========  ============  ==========  ============  ===========

No cell is SLVT yet. The worst slice path is an output of the copy link,
which has the plan's 680 ps of budget outside the slice:

.. code-block:: text

   Startpoint: copy_data[27]$_DFF_P_
   Endpoint: copy_data[27] (output port clocked by clk)
        75.7   75.7 v copy_data[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        78.1  153.8 ^ _15344_/Y (INVx1_ASAP7_75t_L)
        56.1  209.9 ^ place789/Y (BUFx3_ASAP7_75t_L)
      -680.0  231.0   output external delay
                20.8   slack (MET)

The worst lookup and top paths run from ``scan_en`` to the SE pins of the scan
flops, which the flow times with ``scan_en`` free at 941 ps.

3 Diagnosis and fix
===================

The first slice placement reached -848 ps, because the placer's repair chained
about 30 buffers along ``scan_en`` to its 4,426 SE pins. The net is now held
untouched in global placement and then given a buffer tree by location, about
32 loads to a leaf buffer, which gave the figures above.

The lookup misses the specification's 53% starting utilization. Its outline is
set by its six macros at half height, while its logic maps to 7,189 cells, and
the rows between the stacked nickname macros are 13.5 um, under the 14 um
minimum. Both stand in the pending list.
