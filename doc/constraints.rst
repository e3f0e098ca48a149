.. ==========================================================================
.. constraints.rst
.. Timing constraints by level and mode
.. ==========================================================================

=====================================
BonettePass-MDF timing constraints
=====================================

1 Constraint sets
=================

Each of the three levels has one SDC file for each sign-off mode and one for
the implementation flow. All files are in ps and fF, and each is arranged by
clock and then by interface. The files are listed below.

============  =========================  ==========================  =========================
Level         Sign-off ``func``          Sign-off ``shift``          Flow
============  =========================  ==========================  =========================
Top           ``mdf_top.func.sdc``       ``mdf_top.shift.sdc``       ``mdf_top.flow.sdc``
Lookup        ``mdf_lookup.func.sdc``    ``mdf_lookup.shift.sdc``    ``mdf_lookup.flow.sdc``
Egress slice  ``mdf_slice.func.sdc``     ``mdf_slice.shift.sdc``     ``mdf_slice.flow.sdc``
============  =========================  ==========================  =========================

One slice set serves all four slice instances, with no per-instance override.
Every port budget counts from the mean clock arrival at the level's own
registers (``at_mean_arrival clk``). Before the clock tree is built this is
the ideal clock edge, and after it a register near the mean arrival serves as
the reference pin at every corner. The flow must therefore read its SDC again
after clock tree synthesis.

2 Clock, uncertainty and derates
================================

``clk`` is the only clock. It has a period of 941 ps in ``func`` and in the
flow, and 10,000 ps in ``shift`` (100 MHz). The uncertainty and the derates
below are the same in every mode and at every level.

==========================================  ==========  ==========
Quantity                                    Early/hold  Late/setup
==========================================  ==========  ==========
Clock uncertainty                           10 ps       30 ps
Cell and net delay derate                   0.95        1.05
Cell delay derate of the fakeram macros     0.90        1.10
==========================================  ==========  ==========

The 5% derates are the specification's OCV. The fakeram macros have only a
typical view, so their delays are derated by 10% at the slow and fast corners
alike. The top level has no SRAM and carries only the 5% derates. Every SRAM
figure that rests on these models is an estimate.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF,
at every level. At the top these are the specification's values. A partition
port meets a top-level register or port buffer near its pin, which the same
values model.

3 Modes
=======

The three constraint sets of a level differ in the period, in the scan port
budgets and in how ``scan_en`` is set. The modes are listed below.

========  ==========  =================================================  =========================
Set       Period      ``scan_en``                                        Read by
========  ==========  =================================================  =========================
func      941 ps      Held at 0 on the port                              Sign-off
shift     10,000 ps   1 on the SE pins of the scan flops, port free      Sign-off
flow      941 ps      Free                                               Flow and timing views
========  ==========  =================================================  =========================

In ``shift`` the case value is not set on the port, because OpenSTA passes no
clock edge through an ICG whose SE pin is held at 1. Every register behind a
clock gate would then have no clock, and its shift hold paths would go
unchecked. The value 1 is instead set on the SE pin of every cell whose type
matches ``SDF*``, which after the scan swap is every flop. The clock gates keep
their clocks, so every scan flop is timed for setup and hold, and a flop that
lost its clock would fail the sign-off check. The ``shift`` set stops with an
error on a netlist without scan flops, so it is read only from the placed
database on, after the swap.

The flow set leaves ``scan_en`` free, so placement, clock tree synthesis and
repair time the gated registers, the scan paths and the ``scan_en`` tree
together, and shift hold is repaired with functional hold. It also serves the
timing views (section 6).

4 Port budgets in func
======================

4.1 Top level
-------------

The external delays of the top are the specification's, with 0 ps as the
minimum. The time left inside is the 941 ps period less the external delay and
the 30 ps setup uncertainty, as listed below.

=======================================================  =======  ========  ===========
Ports                                                    Dir      External  Left inside
=======================================================  =======  ========  ===========
``desc_valid``, ``desc_data``, ``resp_ready``            in       425 ps    486 ps
``desc_ready``, ``resp_valid``, ``resp_data``            out      380 ps    531 ps
``copy_valid``, ``copy_data``, ``copy_link_up``          out      470 ps    441 ps
``copy_credit``                                          in       380 ps    531 ps
``scan_en``, ``scan_in``, ``scan_out``                   in, out  200 ps    711 ps
=======================================================  =======  ========  ===========

The copy links and credits pass through the top to the slices, so their time
inside is shared between the top-level wire and the slice (section 4.2). The
scan ports carry no traffic in ``func``. Their 200 ps bound leaves the top
300 ps of wire from the north-edge pins to any partition's chain ports, which
is the partitions' scan budget less 200 ps.

4.2 Egress slice
----------------

A slice budget is the time that the top level and the outside take before a
slice input or after a slice output. It is set by the west-column instances,
whose copy links and credits cross about 130 um of top wire and a port buffer,
125 to 160 ps at SS. The first budgets and their planned shares are listed
below. The constraint files hold the second budgets of section 4.4.

========================================================  =======  ======  =================  ===========
Slice ports                                               Dir      Budget  Top share          Left inside
========================================================  =======  ======  =================  ===========
``copy_valid``, ``copy_data``, ``copy_link_up``           out      680 ps  210 ps + 470 ps    231 ps
``copy_credit``                                           in       620 ps  240 ps + 380 ps    291 ps
``slot_valid``, ``slot_data``, ``slice_id``               in       350 ps  350 ps             561 ps
``rst_n``                                                 in       600 ps  600 ps             311 ps
``rd_valid``, ``rd_data``, ``queue_free``, ``init_done``  out      400 ps  400 ps             511 ps
``scan_en``, ``scan_in``, ``scan_out``                    in, out  500 ps  300 ps + 200 ps    411 ps
========================================================  =======  ======  =================  ===========

Where the top share has two terms, the second is the external delay at the
top pin (section 4.1). The link ports thus keep 50 to 85 ps of the top wire's
share in hand on the copy outputs and 80 to 115 ps on the credits. The station
inputs and the spine outputs meet top-level registers beside the slice edge,
and their top share is the whole budget. Every slice port except ``clk`` is
registered at the pin, so each time left inside covers one register path.

``rst_n`` comes from one distribution register in the top level that drives
the ``rst_n`` ports of all five partitions, which lie up to about 300 um apart
on the 346 um die. At the rate of the west-column links, 300 um of wire and
buffers take 290 to 370 ps. The 600 ps budget covers that, the register's
clock-to-output and the fan-out, and the 311 ps left inside is ample for one
register beside the pin. ``slice_id`` is a strap timed with the station budget.

4.3 Lookup
----------

The lookup has budgets of its own. The first set is listed below, and the
second, which the constraint files hold, is in section 4.4. Every lookup port
except ``clk`` is also registered at the pin.

========================================  =======  ======  ===========
Lookup ports                              Dir      Budget  Left inside
========================================  =======  ======  ===========
``req_valid``, ``req_data``               in       350 ps  561 ps
``rst_n``                                 in       600 ps  311 ps
``res_valid``, ``res_data``               out      500 ps  411 ps
``rd_valid``, ``rd_data``, ``init_done``  out      400 ps  511 ps
``scan_en``, ``scan_in``, ``scan_out``    in, out  500 ps  411 ps
========================================  =======  ======  ===========

The issue register stands beside the lookup's west edge. The result fans out
along the spine to four stations, the farthest about 170 um from the lookup's
east edge, and so gets the largest data budget. The reset and scan budgets are
those of the slice, for the same reasons.

4.4 Budget record
-----------------

The first budgets were checked against flat timing of both levels on the
databases of run flat-02 (top-route-02, lookup-route-10 and slice-route-10),
and the second budgets are set from that run. ``make check-port-budget`` takes
the figures at SS and FF. It times each partition alone from its final netlist
and SPEF with its own ``func`` set, and then the flat design with the top's
``func`` set and the SPEF of every instance.

The top's share counts from the mean late clock arrival at the flops of the
instance, which is the reference that ``at_mean_arrival`` picks. In the
partitions alone the reference register lies within 1.2 ps of that mean at
both corners. For an input the share is the latest arrival at the nearest load
inside the partition. For an output it is the output delay that gives the same
required time at the driver inside the partition, so the whole boundary net
counts as the top's. The time left inside is the partition's own worst setup
slack of the group at SS, which moves one for one with the budget.

Each second budget is the worst share over the instances at SS plus a margin
of 30 ps, rounded up to 10 ps. The margin covers a rebuilt top that buffers or
routes a boundary net a little differently, since one more BUFx4 on a short net
takes about 26 ps at SS. Every share at FF is smaller than at SS. The
second budgets apply to the ``func``, ``shift`` and flow sets of both
partitions, and the scan ports keep their budgets.

The slice record is listed below in ps, with setup at SS and hold at FF
through the partition pins of each instance. ``slice_id`` is tied off in the
top, so 93 of the 95 station pins carry timed paths.

+--------------------------+-----+-------+--------+--------+--------+----------+-------+--------+--------+----------+----------+
| Ports                    | Dir | First | Second | Inside | Inside | Instance | Top   | Setup  | Hold   | Setup    | Hold     |
|                          |     |       |        | first  | second |          | share | SS     | FF     | SS       | FF       |
|                          |     |       |        |        |        |          |       | before | before | after    | after    |
+==========================+=====+=======+========+========+========+==========+=======+========+========+==========+==========+
| ``slot_valid``,          | in  | 350   | 320    | 293.4  | 323.4  | u_slice0 | 267.5 | 310.0  | 32.0   | 384.6    | 16.3     |
| ``slot_data``,           |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
| ``slice_id``             |     |       |        |        |        | u_slice1 | 281.4 | 297.8  | 59.5   | 372.5    | 34.1     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice2 | 267.4 | 310.1  | 47.9   | 363.0    | 29.4     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice3 | 281.2 | 298.0  | 59.2   | 372.5    | 33.7     |
+--------------------------+-----+-------+--------+--------+--------+----------+-------+--------+--------+----------+----------+
| ``rst_n``                | in  | 600   | 310    | 123.5  | 413.5  | u_slice0 | 235.2 | 447.5  | 141.2  | 513.6    | 102.8    |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice1 | 279.8 | 392.3  | 187.9  | 451.2    | 150.9    |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice2 | 233.8 | 449.2  | 139.7  | 496.5    | 112.5    |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice3 | 279.1 | 393.1  | 187.3  | 451.8    | 150.5    |
+--------------------------+-----+-------+--------+--------+--------+----------+-------+--------+--------+----------+----------+
| ``copy_credit``          | in  | 620   | 520    | 114.2  | 214.2  | u_slice0 | 480.3 | 184.5  | 88.6   | 198.4    | 78.1     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice1 | 437.3 | 270.9  | 34.8   | 223.0    | 58.1     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice2 | 464.5 | 212.3  | 68.6   | 190.0    | 90.5     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice3 | 440.3 | 266.2  | 37.3   | 275.8    | 38.7     |
+--------------------------+-----+-------+--------+--------+--------+----------+-------+--------+--------+----------+----------+
| ``copy_valid``,          | out | 680   | 700    | 16.5   | -3.5   | u_slice0 | 667.1 | 91.1   | 100.2  | 79.9     | 105.4    |
| ``copy_data``,           |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
| ``copy_link_up``         |     |       |        |        |        | u_slice1 | 574.3 | 194.1  | 54.3   | 195.4    | 60.9     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice2 | 644.9 | 102.2  | 97.5   | 117.7    | 94.4     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice3 | 516.9 | 189.4  | 56.5   | 187.3    | 65.9     |
+--------------------------+-----+-------+--------+--------+--------+----------+-------+--------+--------+----------+----------+
| ``rd_valid``,            | out | 400   | 200    | 150.7  | 350.7  | u_slice0 | 161.1 | 473.1  | 1.0    | 557.7    | 18.2     |
| ``rd_data``,             |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
| ``queue_free``,          |     |       |        |        |        | u_slice1 | 167.4 | 429.4  | -0.9   | 517.4    | 14.4     |
| ``init_done``            |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice2 | 160.6 | 477.2  | 2.3    | 576.7    | 11.4     |
|                          |     |       |        |        |        +----------+-------+--------+--------+----------+----------+
|                          |     |       |        |        |        | u_slice3 | 166.5 | 433.0  | -1.9   | 492.0    | 17.4     |
+--------------------------+-----+-------+--------+--------+--------+----------+-------+--------+--------+----------+----------+

The after columns come from ``make check-port-budget`` in the clean run
signoff-03, on the levels hardened against the second budgets and the top
routed within M7. Every group of every instance is within its second budget
at SS and at FF. In signoff-02 the return outputs of u_slice1 and u_slice3
took 204.5 and 202.9 ps of top share against 200 ps, and the lookup's reset
input 281.9 ps against 250 ps. The return share is mostly the response
collector's read gates: the setup of a gate's enable (60 to 70 ps at SS) and
the gate's clock, which comes about 100 ps ahead of its registers. Each gate
enabled from a slice now has one more BUFx4 on its clock pin, and the top's
route and ECO stages bound the data path into each ``rst_n`` to its budget
less 20 ps (BonettePass-MDF specification, sections 7 and 8.4). In
signoff-03 the return shares are 169.6 to 176.5 ps and the lookup's reset
share is 202.5 ps at SS.

The lookup record is listed below in the same form, for its one instance
u_lookup.

========================================  ===  =====  ======  ======  ======  =====  ========  =======  ================  ================
Lookup ports                              Dir  First  Second  Inside  Inside  Top    Setup SS  Hold FF  Setup SS          Hold FF
                                                              first   second  share  before    before   after             after
========================================  ===  =====  ======  ======  ======  =====  ========  =======  ================  ================
``req_valid``, ``req_data``               in   350    230     276.6   396.6   196.1  430.2     54.6     488.7             30.6
``rst_n``                                 in   600    250     117.0   467.0   213.2  476.2     126.7    496.7             112.4
``res_valid``, ``res_data``               out  500    410     165.7   255.7   371.8  363.3     74.1     409.9             85.4
``rd_valid``, ``rd_data``, ``init_done``  out  400    290     112.4   222.4   256.1  401.9     42.9     395.0             29.5
========================================  ===  =====  ======  ======  ======  =====  ========  =======  ================  ================

Every group keeps more than the margin inside at its second budget except the
copy link outputs. At 700 ps the slice of slice-route-10 misses by 3.5 ps, and
33.5 ps more is needed to keep the margin. The largest share is that of
u_slice0, whose link nets cross the channel into the spine from the slice's own
port buffer. That wire and the top's port buffer take 197 ps, against the 125
to 160 ps planned in section 4.2. Inside, the worst link paths take up to
214.5 ps from the reference register through the register's QN, an inverter, a
placement buffer and the port buffer, and six of the 130 link ports have less
than 50 ps of slack at the first budget. The slice is therefore hardened again
against 700 ps, and the 33.5 ps must come from those paths unless the top
buffers the west-column links.

In flat-02 the partition alone read better than flat timing on every input
group, by up to 70 ps (``copy_credit`` of u_slice0). Each partition set drove
its inputs with a BUFx2, but in place the top drove ``slot_valid`` into all
four slices with one INVx2, which left 221 ps of slew at the first cell of
u_slice0. The credits and ``rst_n`` arrived over long wires with slow edges
too, so the first cell inside the pin was slower than the partition alone
showed. The rest, about 25 ps, is the OCV of the top's part of the clock tree,
because a capture counts from its early arrival and the budget from the late
mean. Every input group keeps at least 214 ps inside at its second budget,
which covers this. The partitions are now hardened with their inputs at the
80 ps edge that the top holds at the pins (BonettePass-MDF specification,
section 8.6).

Hold at FF was met in flat-02 through every group except the read-data
returns of u_slice1 and u_slice3, which missed by 0.9 and 1.9 ps at the top's
collector registers. The hold budgets of 0 ps stay as they are. In the after
columns, from signoff-03, every group of every instance meets hold at FF.

The second budgets are unchanged in release 1.4. Flat timing in the release
run signoff-06 (``runs/signoff-06.rst``) gives the worst slack of each
instance below in ps, in ``func`` and ``shift``, setup at SS and hold at FF.

==========  ===========  ===========  ===========  ===========
Instance    Func setup   Func hold    Shift setup  Shift hold
==========  ===========  ===========  ===========  ===========
top         25.5         10.8         834.6        10.8
u_lookup    122.5        8.7          6330.3       8.7
u_slice0    63.5         6.5          6366.1       6.5
u_slice1    33.9         6.5          6292.9       6.5
u_slice2    63.5         6.5          6371.5       6.5
u_slice3    63.5         6.5          6325.6       6.5
==========  ===========  ===========  ===========  ===========

The port budget check passes in signoff-06 at SS and FF. At SS the largest
share of the slices is 314.7 ps of 320 for the station, 241.6 of 310 for the
reset, 518.2 of 520 for the credit, 663.7 of 700 for the link and 199.5 of 200
for the return, and the lookup's request takes 192.4 of 230 and its reset
215.9 of 250.

5 Port budgets in shift
=======================

In ``shift`` the functional ports carry no traffic. They keep their ``func``
delays in ps, so that nothing is left unconstrained. The scan ports get the
budgets listed below against the 10,000 ps cycle, with 0 ps as the minimum.

=================  ========  =====================  ===========
Level              Budget    Top share              Left inside
=================  ========  =====================  ===========
Top                3,000 ps  outside only           6,970 ps
Lookup and slice   5,000 ps  2,000 ps + 3,000 ps    4,970 ps
=================  ========  =====================  ===========

The 3,000 ps at the top pins is the tester's share of the cycle. Setup has a
wide margin in this mode, and the check that matters is hold at FF on the
paths from each scan flop to the next.

6 Reset and exceptions
======================

``rst_n`` at the top is asynchronous and goes straight to the first stage of
the two-flop reset synchronizer. It has an input delay of 0 ps without a
reference pin, so its bound counts from the pin. The exceptions of all sets
are listed below, and each has its reason written above it in the SDC.

=======================================================  ==============  =============================================
Constraint                                               Sets            Reason
=======================================================  ==============  =============================================
``set_max_delay 941 -ignore_clock_latency`` from rst_n   top, all three  Bounds the asynchronous pin to one cycle
``set_false_path -hold`` from rst_n                      top, all three  The synchronizer takes rst_n at any time
``set_case_analysis 0`` on ``scan_en``                   every func      Functional operation requires scan_en low
``set_case_analysis 1`` on the scan flops' SE pins       every shift     Shift without stopping the gated clocks
=======================================================  ==============  =============================================

The 941 ps bound is kept in ``shift`` too, since the wire to the synchronizer
is the same in both modes. The partitions' ``rst_n`` is a registered
synchronous input with an ordinary budget, and ``slice_id`` needs no
exception.

7 Flow set and timing views
===========================

The flow set of each level equals its ``func`` set except in four points.
``scan_en`` has no case value (section 3), and ``set_driving_cell`` is skipped
when the Tcl variable ``::timing_model_view`` is 1. In the partitions, every
data input is taken at the 80 ps transition that the top holds at the pins
(BonettePass-MDF specification, section 8.6), by ``set_input_transition``
from the variable ``partition_input_transition``, and only the clock keeps a
driving cell. In the partitions,
``scan_en`` has a 300 ps input budget instead of 500 ps, because its buffer
tree to every SE pin takes most of the cycle at SS, and with 500 ps the clock
gates' SE pins missed setup by 24.5 ps after the tree (run slice-cts-07). No
sign-off mode times that path, so the flow budget only has to be met by the
flow. The flow stops on any warning while it reads the SDC, so no constraint
may match nothing.

``write_timing_model`` counts the driving cell of the clock port into every
arc of the view, which would make hold at the top read better than flat
timing. The Liberty views of the partitions, and of the top for hand-off, are
therefore written from the flow set with ``::timing_model_view`` set to 1
before it is read, in one session for each corner. A view written so keeps the
arcs of ``scan_en``, so the top times the ``scan_en`` tree into each partition
in ``shift``. Its input checks are taken at the 80 ps edge, and the view gives
every data input a ``max_transition`` of 80 ps, which the top's repair and
its sign-off run hold at the pin.

The partitions' ``func`` and ``shift`` sets keep the BUFx2 driving cell on
every input. The sign-off command fails an input without
``set_driving_cell``, and OpenSTA ignores ``set_input_transition`` on a port
that has a driving cell. Into the buffer that stands behind each partition
input, the BUFx2 gives an edge of 13 to 15 ps at SS and about 3 ps more
arrival than the 80 ps edge does (slice of signoff-03, first cell of
``slot_valid``, ``copy_credit``, ``rst_n`` and ``scan_in[0]``). No cell of the
kit drives such a load with an 80 ps edge, so the partition's own sign-off
times its first stage with a sharper edge than the flow and the views.

8 Limitations
=============

The constraints have no capture mode. The path from ``scan_en`` to the SE pins
of the scan flops is timed only by the flow set, because ``func`` holds the
port and ``shift`` holds the pins. The share of the budgets between the levels
is checked only by flat timing across both levels, which the sign-off command
does not run. The partitions' sign-off sets time the inputs with a BUFx2
driving cell, not at the 80 ps edge of the flow set and the views (section 7).
