.. ==========================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ==========================================================================

=====================================
BonettePass-MDF integration notes
=====================================

1 Block
=======

BonettePass-MDF is delivered as one hardened block, ``mdf_top``, which contains
the lookup partition ``mdf_lookup`` once and the egress slice partition
``mdf_slice`` four times (``u_slice0`` to ``u_slice3``). The chip places two
blocks, one for each ingress pipeline. Each block takes descriptors from its
ingress parser on the west edge and sends copies to the queue manager on the
east edge. The design is given in BonettePass-MDF specification, and the
ports, formats and ordering rules in BonettePass-MDF interface.

The outline and the partition placement of run top-route-02 are listed below,
in um from the lower left corner of the block.

============  ==========  ===========  ================  ================
Instance      Cell        Orientation  Lower left        Upper right
============  ==========  ===========  ================  ================
Block         mdf_top     R0           (0.00, 0.00)      (343.44, 228.96)
``u_lookup``  mdf_lookup  R0           (32.83, 70.90)    (125.66, 157.30)
``u_slice0``  mdf_slice   R0           (137.62, 126.10)  (230.55, 227.62)
``u_slice1``  mdf_slice   R0           (242.54, 126.10)  (335.48, 227.62)
``u_slice2``  mdf_slice   MX           (137.62, 0.55)    (230.55, 102.07)
``u_slice3``  mdf_slice   MX           (242.54, 0.55)    (335.48, 102.07)
============  ==========  ===========  ================  ================

The spine runs between the slice rows from y = 102.07 um to 126.10 um.

2 Pins
======

2.1 Block pins
--------------

The block pins are grouped by edge as listed below, with their layer and their
span along the edge as placed in run top-route-02. Their functions are given in
BonettePass-MDF interface, section 2.1, and their external delays in
BonettePass-MDF specification, section 8.1.

=====  =================================================================  =====  ================  ======================
Edge   Pins                                                               Layer  Span              Neighbour
=====  =================================================================  =====  ================  ======================
West   ``desc_valid``, ``desc_ready``, ``desc_data[255:0]``               M4     y 161.8 to 186.4  Ingress parser
West   ``resp_valid``, ``resp_ready``, ``resp_data[63:0]``                M4     y 96.8 to 103.0   Ingress pipeline
East   Link 1: ``copy_valid[1]``, ``copy_data[255:128]`` and its credit   M4     y 128.1 to 140.6  Queue manager
East   Link 0: ``copy_valid[0]``, ``copy_data[127:0]`` and its credit     M4     y 114.1 to 126.5  Queue manager
East   Link 2: ``copy_valid[2]``, ``copy_data[383:256]`` and its credit   M4     y 100.1 to 112.6  Queue manager
East   Link 3: ``copy_valid[3]``, ``copy_data[511:384]`` and its credit   M4     y 86.1 to 98.6    Queue manager
South  ``clk``                                                            M5     x 235.6           Clock spine tap
North  ``rst_n``, ``scan_en``, ``scan_in[47:0]``, ``scan_out[47:0]``      M5     x 78.9 to 125.6   Reset and test control
=====  =================================================================  =====  ================  ======================

Each link k also carries ``copy_credit[k]`` and ``copy_link_up[k]`` in its
own span. The clock pin sits at the channel between the two slice columns,
and the descriptor and response pins face the west strip that registers them.
The supply pins are the M9 straps of section 6.

2.2 Partition pins
------------------

The partition pins are placed by the floorplan scripts of each level
(``flow/mdf_slice/floorplan.tcl``, ``flow/mdf_lookup/floorplan.tcl``). They
are listed below as they stand in the partitions' own frame, before the
instance orientation, in runs slice-route-10 and lookup-route-10. The
functions are given in BonettePass-MDF interface, section 9.

==========  =====  =======================================================================  =====  ==============
Partition   Edge   Pins                                                                     Layer  Span
==========  =====  =======================================================================  =====  ==============
mdf_slice   South  ``rd_valid``, ``rd_data[63:0]``, ``init_done``, ``queue_free[1:0]``      M5     x 7.7 to 14.1
mdf_slice   South  ``rst_n``, ``scan_en``, ``slice_id[1:0]``                                M5     x 33.1 to 33.4
mdf_slice   South  ``clk``                                                                  M5     x 45.6
mdf_slice   South  ``slot_valid``, ``slot_data[91:0]``                                      M5     x 50.7 to 59.5
mdf_slice   South  ``scan_in[7:0]``, ``scan_out[7:0]``, a pair for each chain               M5     x 4.0 to 85.5
mdf_slice   East   ``copy_valid``, ``copy_data[127:0]``, ``copy_credit``, ``copy_link_up``  M4     y 0.6 to 13.1
mdf_lookup  West   ``req_valid``, ``req_data[184:0]``                                       M4     y 25.8 to 43.6
mdf_lookup  West   ``rst_n``, ``init_done``                                                 M4     y 4.1 to 4.2
mdf_lookup  East   ``rd_valid``, ``rd_data[63:0]``                                          M4     y 33.4 to 39.6
mdf_lookup  East   ``clk``                                                                  M4     y 41.5
mdf_lookup  East   ``res_valid``, ``res_data[91:0]``                                        M4     y 45.8 to 54.6
mdf_lookup  North  ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                         M5     x 46.0 to 49.4
==========  =====  =======================================================================  =====  ==============

The slice is 92.934 x 101.520 um and the lookup 92.826 x 86.400 um. The south
slices are placed MX, so their south edge faces the spine like that of the
north slices. Both partitions have their supply pins on M6 straps, and the
slice abstract also lists its M1 and M2 rails.

3 Clock
=======

``clk`` must come from the spine tap that also feeds the ingress parser and the
queue manager. The three are budgeted for matched latency. The block's
external delays count from the mean clock arrival at the top level's own
registers, and the west-edge ports meet registers of the top level in the west
strip. The east-edge ports are registered inside the slices, so their
registers arrive at the slice port arrival plus the slice's own latency.

The insertion delays at SS are listed below. Sign-off figures come from the
sign-off extraction, and flat figures from the flow's SPEF with the routed
partitions. The two extractions differ on the top's tree, which is why the
flat range of the top registers starts above the sign-off mean.

===============================================  =================  ==============
Figure                                           Value              Run
===============================================  =================  ==============
Top registers, mean arrival from ``clk``         384.3 ps           signoff-06
Top port registers, farthest from that mean      30.6 ps            signoff-06
Top registers, earliest to latest (flat)         391.3 to 455.6 ps  signoff-06
Slice clock ports (flat)                         191.7 to 205.3 ps  signoff-06
Slice registers, mean from the slice port        230.5 ps           signoff-06
Slice port registers, farthest from that mean    19.3 ps            signoff-06
Lookup clock port (flat)                         215.4 ps           signoff-06
Latest sink over both levels                     462.3 ps           signoff-06
Skew over both levels                            71.0 ps            signoff-06
===============================================  =================  ==============

The insertion delay from the tap to the registers of the parser and of the
queue manager must equal the block's insertion delay from the tap, which is the
wire from the tap to ``clk`` plus the mean arrival of the top registers in the
table. The east-edge registers arrive at about the same time, because the slice
port arrival and the slice mean add up to about 422 to 436 ps, against 391.3
to 455.6 ps at the top's own registers. Any difference between the block's
latency and a neighbour's is taken from the budget of the ports between them.
At FF the latest sink over both levels is 290.4 ps and the skew 52.0 ps (run
signoff-06). In release 1.3 (run signoff-04) the skew was 96.7 ps at SS, with
the top's registers from 350.4 to 447.1 ps. The insertion delay is shared
between the levels as BonettePass-MDF specification, section 7, describes.

4 Reset and link-up
===================

``rst_n`` is active low and can be asserted and released at any time relative
to ``clk``. It must be held low for at least 8 cycles with ``clk`` running,
because the block synchronizes it in two flip-flops and distributes it through
registers (BonettePass-MDF specification, section 6). Inside the block its path
from the pin to the synchronizer is bounded by a maximum delay of one period,
without a hold check.

A reset clears the whole block and its tables. Within the time that
BonettePass-MDF interface, section 7, gives, ``desc_ready``, ``resp_valid``,
``copy_valid`` and ``copy_link_up`` go low and ``copy_credit`` is ignored. The
descriptor port can still accept a packet, and the response port can still
deliver a response, at the first 3 rising edges that sample ``rst_n`` low, or 4
if a synchronizer resolves late. A response delivered then is valid. Every
other read, and every descriptor accepted after the fall or in flight at it, is
lost without a response. Copies sent before ``copy_link_up`` falls were sent
against granted credits and are complete, but the remaining copies of a partly
replicated descriptor are not sent. The parser and the queue manager need not
be reset with the block.

After the release the partitions clear their SRAMs. The first descriptor is
accepted, and every ``copy_link_up`` is high, within the time that the same
section gives. All tables must then be written again. The queue manager keeps
the link-up rules of BonettePass-MDF interface, section 6.3:

- It returns no credit on ``copy_credit[k]`` until it has sampled
  ``copy_link_up[k]`` high.
- It then grants each free buffer entry with one pulse of one cycle, and keeps
  the number of granted and unspent credits within the limit of that section.
- When ``copy_link_up[k]`` falls, it treats all credits of link k as void,
  takes back the buffer entries they stood for, and waits for the next rise.

The slice ignores credit pulses up to and including the cycle in which
``copy_link_up[k]`` rises. A pulse in that window is ignored, and the entry
that it stood for must be granted again after the rise.

5 Handshakes
============

5.1 Descriptor and response ports
---------------------------------

Both ports are valid/ready interfaces (BonettePass-MDF interface, section 2.2).
The parser must hold ``desc_valid`` and ``desc_data`` stable until the
transfer, and ``desc_ready`` never depends on ``desc_valid`` in the same cycle.
The block accepts one descriptor per cycle while its intake has room and every
slice has an issue credit.

One read is outstanding at a time, until its response transfer. The response
port can be held off with ``resp_ready`` low. Forwarding continues behind one
waiting read, but the next configuration packet and the descriptors behind it
wait, and ``desc_ready`` can then stay low until the response is taken. To keep
forwarding going while ``resp_ready`` is held low, no further configuration
packet should be sent in that time. The rules are in BonettePass-MDF
interface, section 8.1.

5.2 Copy links
--------------

A copy link has no ready signal. Link k sends a copy in each cycle in which
``copy_valid[k]`` is high, and the queue manager must take it. Each copy spends
one link credit, so the queue manager receives no more copies than it has
granted entries for.

6 Power
=======

The block is fed on its M9 straps from the chip's bump array, which is
assumed to have a 50 um pitch on each rail, the VSS grid shifted by half a
pitch from the VDD grid, and 16 um pads. The array is centred on the block, so
each rail has 35 bumps, as listed below. Each pad lands on every M9 strap of
its rail beneath it, and is modelled by feed points 2 um apart along those
straps. The points are generated by ``scripts/bump_sources.tcl`` into
``signoff/mdf_top.power.toml``.

======  ======  ==============================  ===========  ======  ============
Supply  Layer   First bump centre               Pitch        Bumps   Feed points
======  ======  ==============================  ===========  ======  ============
VDD     M9      (9.22, 1.98) um                 50 x 50 um   35      504
VSS     M9      (34.22, 26.98) um               50 x 50 um   35      504
======  ======  ==============================  ===========  ======  ============

The chip's bumps must be placed on that grid over the block, and the pad size
is an assumption that the chip's bump plan must confirm. The M9 straps are
1.6 um wide on an 8 um pitch, so every pad covers two straps of its rail, on
M8 straps of 1.6 um on a 12.5 um pitch. Each partition is joined from M7
straps every 10.8 um to its M6 supply pins.

Because the drops of the two levels add, the specification's static limit of
3% per rail is shared out as 1% inside each partition and 2% in the top level
(BonettePass-MDF specification, section 9). Drop in the chip's own supply path
ahead of the bumps is outside this budget. The measured drops are listed
below. They are estimates, because the SRAM power comes from abstract models.

==========  ======  ================================  ==============
Level       Share   Worst static drop                 Run
==========  ======  ================================  ==============
mdf_lookup  1%      0.78% (VDD), 0.90% (VSS)          signoff-06
mdf_slice   1%      0.52% (VDD), 0.33% (VSS)          signoff-06
mdf_top     2%      0.98% (VDD), 0.82% (VSS)          signoff-06
==========  ======  ================================  ==============

The sign-off command models each partition as one node tied to its M6 supply
pins, so the top's figure is the drop to the partition pins and leaves the
partition's own drop out. The two levels are summed rail by rail, the top's
drop plus the worst partition's on the same rail, which is the lookup on both:
0.98% + 0.78% = 1.76% on VDD and 0.82% + 0.90% = 1.72% on VSS, within the 3%
limit. With one feed point a bump and M9 straps every 25 um, the top read
2.81% on VDD and 3.33% on VSS (run top-route-02). The thin M9 strap beside
each point carried most of that drop, and VSS was worse because its bump grid,
offset by half a pitch, had 24 bumps on the die against 35 for VDD.

7 Scan
======

The block has full scan with 8 chains in each level. All 48 chains of the top
level and the five partition instances come out at the block pins. They shift
at 100 MHz with ``scan_en`` high. The chains are numbered at the pins as
listed below.

=================================  ======================
``scan_in`` and ``scan_out`` bits  Chains of
=================================  ======================
7..0                               top level
15..8                              lookup (``u_lookup``)
23..16                             slice 0 (``u_slice0``)
31..24                             slice 1 (``u_slice1``)
39..32                             slice 2 (``u_slice2``)
47..40                             slice 3 (``u_slice3``)
=================================  ======================

The chains of each level are balanced to within 10% in length. ``scan_en`` must
be low in functional operation, and it also opens every clock gate while it is
high. The scan port delays of both modes are in the hand-off SDC
(BonettePass-MDF timing constraints).

8 Hand-off views
================

8.1 Views and corners
---------------------

``make handoff`` builds every level to GDS and the partitions' views, and
then gathers the views below into ``build/handoff/LEVEL`` (``HANDOFF_DIR``
names another folder). ``make handoff HANDOFF_FLOW=`` gathers them from the
databases as they stand, without running a stage of the flow. Each folder
holds a generated ``manifest.txt`` with the view, corner, origin and SHA-256 of
every file.

=========  ===============================  ===========  ===========  ==================================
View       File                             Levels       Corners      Make target
=========  ===============================  ===========  ===========  ==================================
GDS        ``LEVEL.gds``                    all          none         ``gds-slice gds-lookup gds-top``
LEF        ``LEVEL.lef``                    partitions   none         ``views-slice views-lookup``
Liberty    ``LEVEL_slow.lib``               partitions   SS           ``views-slice views-lookup``
Liberty    ``LEVEL_fast.lib``               partitions   FF           ``views-slice views-lookup``
Liberty    ``LEVEL_typical.lib``            partitions   TT           ``views-slice views-lookup``
Netlist    ``LEVEL.v``                      all          none         ``final-slice final-lookup final-top``
SPEF       ``LEVEL.spef``                   all          every one    ``final-slice final-lookup final-top``
SDC        ``LEVEL.func.slow.sdc``          all          SS           ``final-slice final-lookup final-top``
SDC        ``LEVEL.func.fast.sdc``          all          FF           ``final-slice final-lookup final-top``
SDC        ``LEVEL.shift.slow.sdc``         all          SS           ``final-slice final-lookup final-top``
SDC        ``LEVEL.shift.fast.sdc``         all          FF           ``final-slice final-lookup final-top``
=========  ===============================  ===========  ===========  ==================================

The corners are those of the kit's cell Liberty, listed below.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
FF      0.77 V   0 C
TT      0.70 V   25 C
======  =======  ===========

Each Liberty view is written by ``write_timing_model`` in a session with that
corner alone, from the flow set with no driving cell on the clock, so that no
driver delay is counted into its arcs. Its input checks are taken at 80 ps for
setup and at an ideal edge for hold, and every data input carries a
``max_transition`` of 80 ps, which the top must hold at the pin. A partition's
LEF and Liberty are written from the database that the flow names for it, and
the origin column of the manifest gives the stage that wrote each file. In
signoff-06 both partitions' views came from their routed databases with their
extracted SPEF, and the top was balanced on them. ``make handoff``
gathered and read back every view of the release run signoff-06 (32 passed,
0 failed). The Liberty views list
``VDD`` and ``VSS`` as plain input pins, and the netlists carry no supply
connections.

The project's SDC of each mode sources the sign-off helper, which puts the
register nearest the mean clock arrival into every port delay as its
reference pin. The hand-off SDC is that file as the timer holds it.
``scripts/handoff_sdc.tcl`` reads it on the level's final layout and SPEF with
the tree built, and writes it out with ``write_sdc``, so it sources nothing
and names the reference register directly. It is written once for each
timing corner, because sign-off reads one corner a session and the helper
picks the register at that corner. The two registers differ, and in the top
the one chosen at SS lies several ps from the mean at FF. The header line
of each file names the register and its distance from the mean. The top's
SDC is written on the partitions' Liberty views, where the 10% SRAM derates
of the project's SDC match no cell, so a flat analysis of both levels must
add them.

The kit has one extraction rule set, so each level has one SPEF, and it serves
at every corner. It does not model the RC extremes of a slow or fast corner.
For flat timing, the netlist of each level is read and linked at the top, and
the SPEF of a partition is read with the path of each of its instances.

The GDS of every level holds the fakeram cells empty, because the kit ships no
layout for them. A chip GDS must fill those cells from the memory layouts.
No LEF or Liberty of ``mdf_top`` is part of this hand-off, because the flow
writes abstract and timing views of the partitions only.

8.2 Read-back
-------------

``make handoff`` ends by reading every view back with
``scripts/handoff_check.sh``, which also runs alone as ``make handoff-check``.
It prints one PASS or FAIL line for each view and a count, and exits non-zero
on any failure. A view whose reader cannot run, crashes or runs past its time
limit fails. The checks are listed below.

=========  ============================================================================
View       Check
=========  ============================================================================
Manifest   Every file listed is present and matches its SHA-256
LEF        Reads in OpenROAD with the kit's technology LEF, one BLOCK macro named after
           the level, a ``clk`` pin, and ``VDD`` and ``VSS`` on M6
Liberty    Reads in OpenROAD with no warning, holds the level's cell with clock pin
           ``clk``, has the kit's operating point for its corner and the LEF's pins
Netlist    Links in OpenROAD against the kit's cells and SRAM views, and at the top
           against the partitions' hand-off LEF and SS Liberty, with every reference
           resolved and every cell with signal pins timed
SPEF       Reads on the linked netlist with no warning, and annotates every driver whose
           net reaches another pin
SDC        Each mode and corner reads on the linked netlist with that corner's Liberty,
           in a session of its own, from the level's folder with nothing else sourced.
           It fails on a command that sources or opens a file, on an absolute path
           outside the hand-off folder, on any warning, and where ``write_sdc`` does
           not give back the same constraints
GDS        Opens in KLayout with the level as its only top cell, with the SRAM or
           partition instances that the netlist has, and no empty cell but the fakeram
=========  ============================================================================

``make handoff-check-negative`` copies the slice's views, adds a ``source`` of
the sign-off helper to the copy's SDC of func at SS and renews its checksum.
It passes when the check of the copy fails on that file alone.

8.3 Estimates
-------------

The fakeram SRAM models have a typical view only, so the figures below are
estimates.

- Every SRAM arc in the Liberty views and in flat timing, which uses the
  typical model derated by 10% at every corner (BonettePass-MDF timing
  constraints, section 2).
- The power of each level and the static IR drops of section 6, which count
  the SRAM power of BonettePass-MDF specification, section 9.
- Every setup and hold figure of a path that starts or ends at an SRAM.

8.4 Views against flat timing
-----------------------------

``make check-view-trust`` times the top with the partitions' Liberty views
and sets each port group's worst slack beside the flat slack of the same
paths, in ``func`` and ``shift``, with setup at SS and hold at FF. A group
fails where its view reads better than flat timing by more than 30 ps.

Each view takes its input checks at the partition's stated input edge, 80 ps
for setup and an ideal edge for hold, and gives every data input an 80 ps
slew limit, which the top holds at the pins (BonettePass-MDF specification,
section 8.6). Before this, every view took its inputs with an ideal edge while
the top drove some pins with edges of 217 ps and more, and the views read
input groups up to 73.6 ps better than flat timing (run signoff-03).

What remains after the edge is fixed has three parts, and the bound covers
the largest with margin.

- ``write_timing_model`` writes no derate into a view, so a view's input check
  holds the partition's own clock and data at nominal delay, while flat
  timing derates them by 5%. The slice's own latency is 259 ps at SS and the
  longest path from a pin to its first register about 110 ps, which gives
  about 18 ps on setup.
- The block pins' delays count from the register nearest the mean clock
  arrival. The session with views sees the top's registers only, and the flat
  session every register of both levels, so the two pick registers up to
  25.8 ps apart at SS and 14 ps at FF. This moves the groups that reach block
  pins: the credits, the copy links and, in ``shift``, the scan ports.
- The view's input capacitance leaves out the wire inside the pin, which
  changes the top's driver delay by a few ps.

The bound is therefore 30 ps, the margin of the second budgets
(constraints notes, section 4.4). The differences of the release run
signoff-04 (release 1.3, runs/release-13.rst) are listed below in ps for
``func``, view minus flat, so a positive figure means that the view reads
better, beside those of run signoff-03 (release 1.2).

==========  ========  =============  =============  =============  =============
Instance    Group     Setup before   Setup after    Hold before    Hold after
==========  ========  =============  =============  =============  =============
u_lookup    request   +68.1          -2.8           +3.5           +6.6
u_lookup    reset     +22.4          -9.2           +5.0           +7.3
u_lookup    result    +7.3           +7.4           -5.6           +2.7
u_lookup    return    +6.4           +11.7          +3.7           +3.5
u_slice0    station   +71.5          -11.4          +6.9           +7.0
u_slice0    reset     +48.1          -9.3           -6.9           +6.2
u_slice0    credit    +73.6          +19.1          -28.1          -14.5
u_slice0    link      -8.0           -20.9          +20.9          +26.7
u_slice0    return    +3.4           +3.3           +7.1           +7.6
u_slice1    station   +71.6          -11.1          +6.2           +8.4
u_slice1    reset     +68.0          -11.9          -15.7          +7.5
u_slice1    credit    +32.8          +17.9          -6.3           -13.3
u_slice1    link      -9.6           -24.0          +22.7          +28.4
u_slice1    return    +4.3           +4.2           +7.1           +7.2
u_slice2    station   +71.5          -11.3          +6.6           +6.6
u_slice2    reset     +46.6          -11.1          -5.7           +6.8
u_slice2    credit    +67.8          +19.0          -27.9          -14.2
u_slice2    link      -6.7           -21.6          +22.9          +27.8
u_slice2    return    +3.4           +3.2           +7.8           +7.7
u_slice3    station   +71.7          -13.7          +5.7           +8.0
u_slice3    reset     +67.8          -12.1          -15.6          +7.4
u_slice3    credit    +34.7          +19.3          -7.4           -14.1
u_slice3    link      -9.3           -23.8          +22.3          +29.2
u_slice3    return    +4.3           +4.3           +7.2           +7.4
==========  ========  =============  =============  =============  =============

The differences in ``shift`` are listed below in the same form. The scan
group is timed in ``shift`` only.

==========  ========  =============  =============  =============  =============
Instance    Group     Setup before   Setup after    Hold before    Hold after
==========  ========  =============  =============  =============  =============
u_lookup    request   +68.1          -2.8           +3.5           +6.6
u_lookup    reset     +22.4          -9.2           +5.0           +7.3
u_lookup    result    +7.3           +7.4           -5.6           +2.7
u_lookup    return    +6.4           +11.7          +3.7           +3.5
u_lookup    scan      +22.4          +25.4          -15.1          -12.8
u_slice0    station   +71.5          -11.4          +6.9           +7.0
u_slice0    reset     +48.1          -9.3           -6.9           +6.2
u_slice0    credit    +73.6          +19.1          -28.1          -14.5
u_slice0    link      -8.0           -20.9          +20.9          +26.7
u_slice0    return    +3.4           +3.3           +7.1           +7.6
u_slice0    scan      +29.1          +26.7          -22.3          -17.7
u_slice1    station   +71.6          -11.1          +6.2           +8.4
u_slice1    reset     +68.0          -11.9          -15.7          +7.5
u_slice1    credit    +32.8          +17.9          -6.3           -13.3
u_slice1    link      -9.6           -24.0          +22.7          +28.4
u_slice1    return    +4.3           +4.2           +7.1           +7.2
u_slice1    scan      -9.6           +26.7          -25.8          -14.8
u_slice2    station   +71.5          -11.3          +6.6           +6.6
u_slice2    reset     +46.6          -11.1          -5.7           +6.8
u_slice2    credit    +67.8          +19.0          -27.9          -14.2
u_slice2    link      -6.7           -21.6          +22.9          +27.8
u_slice2    return    +3.4           +3.2           +7.8           +7.7
u_slice2    scan      +30.1          +26.7          -24.4          -15.9
u_slice3    station   +71.7          -13.7          +5.7           +8.0
u_slice3    reset     +67.8          -12.1          -15.6          +7.4
u_slice3    credit    +34.7          +19.3          -7.4           -14.1
u_slice3    link      -9.3           -23.8          +22.3          +29.2
u_slice3    return    +4.3           +4.3           +7.2           +7.4
u_slice3    scan      -5.5           -23.5          -42.4          -14.0
==========  ========  =============  =============  =============  =============

The largest differences left are the hold of the copy links at FF, up to
29.2 ps, and the setup of the scan ports in ``shift``, up to 26.7
ps, both set mostly by the reference register of the block pins. On setup, the station,
request and reset groups now read worse in their views than in flat timing,
because the views take setup at 80 ps while the top's edges at those pins are
sharper. The full table is ``build/handoff/flat/view_trust.txt``.

In release 1.4 (run signoff-06) the partitions were laid out again, with
release 1.3's figures, and the top is new. The largest difference is then
+26.6 ps, on the hold of the copy links at FF in both modes, and +17.4 ps in
``func`` at SS.

``make check-view-trust-negative`` gives the slices a fast view that carries
the slow corner's delays, as a view written with both corners loaded once
did. The comparison then fails on the hold of every slice's link and return
outputs, by 140 to 175 ps. Slice views written with the old ideal edge fail
it too, on the credits and the scan ports at up to 47.8 ps (trial 13a).

9 Sign-off state
================

Release 1.4 is the layout of run signoff-06, one ``make signoff`` of commit
fde259d (runs/signoff-06.rst). Every level's whole sign-off run and release
run gives SIGNOFF PASS. Every one of the project's own checks passes, flat
timing in both modes at both corners, the port budget at SS and FF and the
view comparison at its bound of 30 ps among them. The pending list is empty.
The latest of the top's port registers comes 30.6 ps after the top's mean at
SS, against 47.05 ps. The sign-off state and what is still open are given in
the README.
