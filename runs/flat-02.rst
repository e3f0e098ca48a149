.. ==========================================================================
.. flat-02.rst
.. Flat timing and clock tree over both levels, and the slice budgets
.. ==========================================================================

======================================================
Run flat-02: flat timing and clock tree, routed levels
======================================================

1 Run
=====

``make check-flat-timing`` and ``make check-clock-tree`` read the final
netlists and SPEF of the three levels (top-route-02, lookup-route-10,
slice-route-10), linked the top, and read each slice's SPEF with the path of
each of its four instances. Flat timing ran the top's ``func`` and ``shift``
constraints at SS and FF; the clock-tree script ran at SS and stopped there
on its first failure, so its FF figures were not taken. An earlier run
(flat-01) on the top of top-route-01 gave the same partition figures.

2 Flat timing
=============

Worst slack by owner of the endpoint is listed below in ps. This is the
first column of the slice budget record: every slice instance meets setup
and hold in both modes at both corners with the first budgets of the
constraints (section 4.2 of the constraints notes).

======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Mode    Corner  Setup                                           Hold
------  ------  ----------------------------------------------  ----------------------------------------------
                top     lookup  slice0  slice1  slice2  slice3  top     lookup  slice0  slice1  slice2  slice3
======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
func    SS      -24.3   154.6   71.7    71.7    71.7    71.7    -13.0   18.5    18.2    18.2    18.2    18.2
func    FF      209.8   453.4   329.7   325.0   351.8   371.0   -1.9    -0.9    1.6     1.6     1.6     1.6
shift   SS      854.9   6396.0  6368.6  6327.9  6369.4  6319.6  -13.0   18.5    18.2    18.2    18.2    18.2
shift   FF      890.3   6576.0  6592.1  6543.9  6591.9  6534.6  -1.9    -0.9    1.6     1.6     1.6     1.6
======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The top's misses are those of its own sign-off run. The lookup's hold at FF
reads -0.9 ps flat against +0.84 ps alone, inside the 4 to 6 ps by which flat
hold inside a partition was expected to read worse. The flow's SPEF has one
rule set for every corner, so these figures are not the sign-off corners'
RC extremes.

3 Clock tree
============

The insertion delay from ``clk`` at SS is listed below by owner.

=========  ======  ==========  ==========  ==========  ===========
Owner      Sinks   Port        Earliest    Latest      Inside
=========  ======  ==========  ==========  ==========  ===========
top        1376    0.0 ps      477.1 ps    541.2 ps    541.2 ps
u_lookup   1826    300.7 ps    494.6 ps    525.5 ps    224.7 ps
u_slice0   4429    236.5 ps    452.5 ps    575.9 ps    339.3 ps
u_slice1   4429    224.4 ps    440.4 ps    563.7 ps    339.3 ps
u_slice2   4429    236.5 ps    452.5 ps    575.8 ps    339.3 ps
u_slice3   4429    224.5 ps    440.5 ps    563.8 ps    339.3 ps
=========  ======  ==========  ==========  ==========  ===========

.. code-block:: text

   clock_tree SS insertion from clk 575.9 ps (limit 595), skew 135.5 ps (limit 100)
   FAIL clock_tree SS: skew 135.5 ps

The insertion limits are met. The skew misses by 35.5 ps: the top balanced
the slice ports to the slice's view, written from its tree database (259.6 ps
of own latency), while the routed slice reaches 339.3 ps at its latest sink
and 216 ps at its earliest, so the slice's own spread is most of the skew.
Both misses are listed.
