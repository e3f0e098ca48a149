.. ==========================================================================
.. spec.rst
.. Specification, floorplan and clocking of the block
.. ==========================================================================

=================================
BonettePass-MDF specification
=================================

1 Design
========

BonettePass-MDF is the TRILL multi-destination forwarder of one ingress
pipeline, and the switch chip carries two of them. It accepts one 256-bit
descriptor per cycle from the ingress parser, selects one of 8 distribution
trees, checks the reverse path of transit frames and replicates each frame into
128-bit copy descriptors. The copies leave on four credit links to the queue
manager, one link for each group of 16 ports. Configuration packets use the
descriptor port, and read data returns on a 64-bit response port. The ports,
formats, tables and ordering rules are specified in BonettePass-MDF interface.

The block is built on ASAP7 with one core clock (``clk``) of 941 ps. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The modes
are functional (``func``) and scan shift (``shift``, 10 ns).

1.1 Levels
----------

The design has three levels. The top level contains the intake, the
configuration decoder, the issue gate, the result stations and the response
collector. It holds the lookup partition once and the egress slice partition
four times, both hardened. The levels and their cell counts as built are
listed below. A count is the standard cells of the level's final database,
without taps and fill, from runs top-route-02, lookup-route-10 and
slice-route-10.

============  ==============  ============================  ============  ========================================
Level         Module          Instances                     Cells         SRAMs per instance
============  ==============  ============================  ============  ========================================
Top           ``mdf_top``     1                             6,060         none
Lookup        ``mdf_lookup``  ``u_lookup``                  8,499         4 x fakeram7_256x34, 2 x fakeram_256x128
Egress slice  ``mdf_slice``   ``u_slice0`` to ``u_slice3``  18,574 each   2 x fakeram_256x128, 1 x fakeram_256x64
============  ==============  ============================  ============  ========================================

This gives 33,133 unique and 88,855 placed cells, with the slice counted four
times, and 18 SRAMs. The plan estimated 54,000 unique and 114,000 placed
cells.

The counts at each step of the flow are listed below. The synthesized and
placed counts are those of run place-01 (standard cells, before scan, clock
tree and repair), and the final counts are those of the table above.

============  =============  =================  ============  ============
Level         Planned cells  Synthesized cells  Placed cells  Final cells
============  =============  =================  ============  ============
Top           14,000         3,391              3,825         6,060
Lookup        20,000         7,189              7,319         8,499
Egress slice  20,000         16,143             16,270        18,574
============  =============  =================  ============  ============

Every level is below its estimate with its function complete, and no logic
is added to reach a size. The large tables are SRAMs, the CRC trees, tag
compares and mask ANDs map into few complex cells, and the register tables are
flop banks behind clock gates. The top holds only the intake, the issue gate,
the stations and the return registers (1,376 flops), and the lookup holds
1,820 flops beside its six SRAMs. The slice is the largest level because of
its copy queue, its 16 port MACs and VLANs and its 16 copy counters. The whole
design places 25,145 cells fewer than the plan. The top accounts for 7,940 of
them, the lookup for 11,501 and the four slices for 5,704.

The sizing parameter ``COPY_QUEUE_DEPTH`` is 24, the largest depth that the
architects accept (section 4.1). The slice synthesized to 16,143 cells at that
depth, below its planned 20,000, so no depth in the accepted range brings it
nearer the plan, and the counts above stand for this architecture. A larger
slice would need a deeper queue than the architecture allows or logic without
a function.

Slice k serves ports 16k to 16k+15 and reads its number from the strap input
``slice_id``, which the top level ties. Each SRAM, the clock gate (ICGx1, with
SE driven by ``scan_en``) and the two-flop reset synchronizer sit behind
wrapper modules.

2 Pipeline and latency
======================

Each unit is a fixed-latency pipeline without stalls. The issue gate in the
top level is the only stall point (section 4), and the slice copy queues absorb
the back-pressure of the copy links. No stall signal therefore crosses a
partition boundary. All partition ports except ``clk`` are registered inside
the partition, which keeps each budget independent of where an instance is
placed.

The stages are listed below. Cycle 0 is the cycle in which ``desc_valid`` and
``desc_ready`` are both high, and a register named in a row captures at the end
of that cycle.

=====  ======  ===========================================================================================
Cycle  Level   Stage
=====  ======  ===========================================================================================
0      top     Intake register (two-entry skid buffer, ``desc_ready`` from a register)
1      top     Decode and issue gate, issue register drives ``req_*``
2      lookup  Input register
3      lookup  Four nickname hashes and SRAM addresses, root match against 8 roots, CRC-16 of the flow key
4      lookup  Four 256x34 reads registered, tree index registered
5      lookup  Tag compare, hit way, adjacency address ``{way, row}`` registered
6      lookup  Adjacency address into the 256x128 that holds that way
7      lookup  Adjacency word registered
8      lookup  Reverse-path, tree-allowed and hop checks, result register drives ``res_*``
9      top     Station register beside the slice input pins, one for each slice
10     slice   Input register
11     slice   Pruning SRAM address (domain) and group SRAM address
12     slice   Tree's 16 pruning bits and the group's 16 bits registered
13     slice   Mask AND, arrival port removed, enqueue, or drop with the credit returned
14     slice   Copy select on the queue head (bypass when empty), copy register drives ``copy_*``
=====  ======  ===========================================================================================

The first copy leaves in cycle 15, against the specification's limit of 18
cycles. The three spare cycles are held back for registers that timing closure
of the first placement may need. Note that a register added between the issue
gate and the return of a credit also lengthens the credit loop of section 4.1.

An SRAM output always goes straight into a register. The hash-way compare and
the adjacency read therefore take separate cycles, which makes the lookup chain
7 cycles long but keeps each SRAM path near 400 ps at SS. This figure rests on
the typical-only SRAM model and is an estimate.

The copy select finds the lowest set port bit and clears it. In the cycle in
which it sends the last copy of an entry it loads the next entry. A slice thus
sends one copy per cycle while it has work and link credits.

3 Memories and tables
=====================

All SRAMs are single-port fakeram models of the kit with a typical view only.
Sign-off derates them by 10%, and the timing and power figures that rest on
them are estimates. Their use is listed below.

=============  ===============  ===========  ==================================================  ========================================================
Table          Macro            Count        Row                                                 Word
=============  ===============  ===========  ==================================================  ========================================================
Nickname ways  fakeram7_256x34  4            CRC-8 of the nickname, one polynomial for each way  valid, nickname, allowed-tree mask, 9 spare bits
Adjacency      fakeram_256x128  2            way[1] selects the macro, the hit row the row       two 64-bit records selected by way[0], byte t for tree t
Pruning        fakeram_256x128  2 per slice  domain[8] selects the macro, domain[7:0] the row    bits 16t+15..16t for tree t
Group          fakeram_256x64   1 per slice  group[9:2]                                          bits 16g+15..16g for g = group[1:0]
=============  ===============  ===========  ==================================================  ========================================================

The hit location ``{way, row}`` is the RBridge number, so the 1,024 nickname
entries map one to one onto 1,024 adjacency records. The other tables are
registers. The lookup holds the 8 tree roots, the 16-entry hash-to-tree table,
the local nickname, the default hop count and the drop counters. Each slice
holds the 8 tree port masks and, for each of its 16 ports, the outer source
MAC, the outer VLAN and a copy counter.

After each reset the partitions clear their SRAMs, all rows in parallel over
256 cycles, and then raise ``init_done``. The decoder keeps ``desc_ready`` low
until all five ``init_done`` signals are high. Gate-level simulation starts the
SRAMs with random contents, and no result may depend on them.

4 Flow control
==============

4.1 Issue credits
-----------------

The issue gate keeps one credit counter for each slice, loaded with
``COPY_QUEUE_DEPTH`` by reset. A forwarding descriptor is issued only when all
four counters are above zero, and it takes one credit from each. A slice
returns the credit on ``queue_free`` when the entry leaves its queue for the
copy select, and at once for a descriptor that was dropped or whose slice mask
is empty. A counter adds the returned credits and subtracts the issued one in
the same cycle.

The loop of one credit is counted below for a single-copy descriptor that
finds its queue empty.

=======  ======================  ==========================================================================
Cycle    Unit                    Event
=======  ======================  ==========================================================================
1        Issue gate              Descriptor issued, one credit taken from each counter
2 to 13  Lookup, station, slice  Descriptor passes the stages of section 2 and is enqueued in cycle 13
14       Slice                   Entry leaves the queue for the copy select, ``queue_free`` register loaded
15       Spine                   Credit return register loaded
16       Issue gate              Counter loaded with the returned credit
17       Issue gate              Credit spent on a new descriptor
=======  ======================  ==========================================================================

The loop is 16 cycles. With a depth of D the gate issues at most D
descriptors in any 16 cycles. The issue rate is min(1, D/16) descriptors per
cycle. Traffic with one copy for each slice in every descriptor needs a rate of
1, which gives 4 copies per cycle or 4.251 G copies/s at 941 ps. The goal of
4.25 G copies/s therefore leaves no room for lost issue cycles in the measured
window.

With 16 entries the full rate would hold only while a credit is returned and
spent in every cycle, with none in hand. The floor of ``COPY_QUEUE_DEPTH`` is
the loop length plus one, 17. The loop is counted on the final pipeline, and
each register added to it raises the floor by one.

The architects accept values up to 24, and within 17 to 24 the value is the
one that brings the slice nearest its planned 20,000 cells at the first
synthesis. The slice synthesizes to 16,143 cells at the largest depth of the
range (section 1.1), so ``COPY_QUEUE_DEPTH`` is 24 in this release. A credit
is returned when the copy select takes the entry's last copy, so a descriptor
with two or more copies in a slice has a loop one cycle longer, which its rate
of at most one descriptor in two cycles does not feel.

4.2 Link credits
----------------

Each slice spends one link credit for each copy. Its link credit counter is
zero after reset, and the slice raises ``copy_link_up`` once its reset and
table clear are over. The queue manager grants its free buffer entries only
after it has sampled that rise, and the slice ignores credit pulses up to and
including the cycle of the rise. A reset of this block alone therefore never
leaves the link ahead of the queue manager's buffer. The rules are stated in
BonettePass-MDF interface, section 6.3.

5 Configuration
===============

A configuration packet carries one 64-bit read or write. It takes one slot and
travels the pipeline of a forwarding descriptor, and each access is made at
the stage that reads that table. A write therefore takes effect for every
descriptor behind it and for none ahead of it. A 128-bit row is written as two
64-bit halves through a staging register.

At most one read is outstanding, from its issue until its response handshake,
and a one-entry response buffer in the west strip holds its data. A read that
meets an outstanding read waits in the issue gate, and forwarding descriptors
can pass it. A write is issued in order and is never passed. Every read gets
one response. The addressed partition returns zero for a table or address that
it does not define, and the top level answers reads of targets 5, 6 and 7
itself.

The packet format, the tables and the order rules are given in
BonettePass-MDF interface, sections 3.2, 4 and 8. Two slice tables are read
after the copy queue (the port source MAC and VLAN, and the copy counters), and
section 8.2 of that document states their exceptions to the write order.

6 Reset
=======

``rst_n`` is asynchronous and active low. It enters a two-flop synchronizer in
the top level, and one register stage distributes the synchronized reset to the
``rst_n`` ports of the partitions, where it is registered again. The top level
registers its local reset once more in the same way, and all levels enter and
leave reset on the same edge. The flip-flops have synchronous resets, because
no ASAP7 scan flop has an asynchronous one. A clock gate whose bank has a reset
value is opened by the local reset. Such a bank is then reset whatever its
enable does.

The intake's ``desc_ready`` register and the response buffer's ``resp_valid``
register are also cleared by a second two-flop synchronizer of ``rst_n``,
two edges ahead of the top level's local reset. Neither port can therefore
complete a transfer in a cycle in which the logic behind it is in reset, even
when the two synchronizers resolve one edge apart. The ports have a
synchronizer of their own because loads in the west strip on the first one
draw it and the distribution register to the west edge, away from the
partitions' ``rst_n`` pins, whose paths are held to the reset budgets
(section 8.4).

The minimum length of the low pulse on ``rst_n`` is 8 cycles of a running
``clk``. It is counted below over the whole chain, including the ``init_done``
handshake.

========================================================================  ======  =====
Step                                                                      Cycles  Total
========================================================================  ======  =====
Two-flop synchronizer                                                     2       2
Asynchronous edge that meets a clock edge and is resolved one cycle late  1       3
Distribution register in the top level                                    1       4
Partition input register (and the top level's matching register)          1       5
Partition ``init_done`` output register cleared                           1       6
Top-level ``init_done`` register in front of the decoder cleared          1       7
Reserve for one more distribution register                                1       8
========================================================================  ======  =====

With this length all registers have been reset, and the decoder has seen all
``init_done`` signals low, before ``rst_n`` rises. The decoder therefore cannot
open ``desc_ready`` on an ``init_done`` left high from before the reset, even
if placement adds a register to one branch of the reset. Without the reserve
stage each register enters reset within 5 cycles of the fall of ``rst_n`` and
leaves it within 5 cycles of the rise, inside the 6 cycles that
BonettePass-MDF interface, section 7, allows. That section also states what
the ports do during reset and table clearing.

7 Clocking
==========

``clk`` is the only clock, and the block has no clock-domain crossing. Its pin
is on the south edge at the channel between the two slice columns. A trunk of
three BUFx16f cells runs north in that channel to a tap in the middle of the
spine. From the tap, one buffer drives each partition clock port, one drives
the spine's own registers, and a branch runs west along the spine row to the
west strip.

The insertion delay is shared between the levels as below. The limits are the
specification's.

=================================================  ============  ======
Segment                                            Plan          Limit
=================================================  ============  ======
Block pin to the partition clock ports (top tree)  up to 200 ps  none
Partition clock port to its registers and SRAMs    about 250 ps  350 ps
Block pin to the registers and SRAM clock pins     about 450 ps  595 ps
Skew over both levels                              balanced      100 ps
=================================================  ============  ======

The registers of the top level are balanced to the mean register arrival of
the partitions, which is the port arrival plus the partition's own latency
read from its slow timing view. SRAM clock pins are sinks of the register tree
and are balanced with it, with no separate macro tree. Each SRAM has a buffer
of its own beside the tree leaf that it hangs on, so that its long wire loads
neither the leaf nor the leaf's registers.

The lookup takes every layer up to M6, and the specification's top routing
layer is M7, so no horizontal wire of the top may cross the lookup. The west
branch therefore runs from the tap west along the spine row, north in the
lookup's east channel, round the lookup's north corner (the side of its
sinks' centroid) and west through the free top region above the lookup to
the centroid of its sinks beside the strip: 295.8 um with four BUFx16f cells
evenly spaced, about 74 um apart. It is one path, so that all of the strip's
registers share it to the branch's root. With the tree's estimate the
strip's registers arrive at 423.0 ps at SS, 48 ps after the partitions' mean
of 374.8 ps, and the other branches are held back to that target: the spine's
root by four BUFx4 cells, the lookup's port by two, and the slice ports by
one or two (run top-cts-04).

The balance holds at both corners because every branch is made mostly of cell
delay. Each 74 um segment of the west branch on M6 or M7 (about 12 ohm and
0.18 fF per um, into a BUFx16f input of 2.3 fF) adds an Elmore wire delay of
about 8 ps by the layer's estimate, about 31 ps over the four segments, of the
124 ps that the branch takes from the tap's output to its last buffer at SS in
flat timing (the early path, derated by 5%). The delay chains, the local trees
and the partitions' own trees are all buffer trees. Cell delay scales alike on
every branch between SS and FF, so the balance set at SS holds at FF within
the spread of the cells: the top's registers span 391.0 to 457.5 ps at SS and
239.2 to 272.6 ps at FF, and the skew over both levels is 70.5 ps at SS and
51.3 ps at FF, with 461.0 ps of insertion at SS (run signoff-03). In
release 1.3 (run signoff-04) the top's registers span 350.4 to 447.1 ps at
SS, and the skew over both levels is 96.7 ps at SS and 55.8 ps at FF against
the limit of 100 ps, with 447.1 ps of insertion. An earlier
branch round the lookup's south side, 376 um of wire and five buffers, came at
496 ps and needed chains of up to seven BUFx4 cells on the other branches (run
top-route-02), and a branch over the lookup on M8 broke the top routing layer
(run signoff-01); both are listed in the design review (row L1).

The top's west-east signal nets go round the lookup too. Repair buffers a
net along the straight line between its pins, which for such a net lies
over the lookup, so after each repair of slew the top's route and ECO stages
give every net whose straight line crosses the lookup a chain of BUFx6f
cells along the same detour, one every 60 um or less.

The response collector's five read gates take their enables straight from the
partitions' ``rd_valid`` outputs. A gate's clock comes about 100 ps ahead of
its 64 registers, and the slice's return budget counts, from the slice's mean
register arrival, the wire to the gate, the gate's enable setup (60 to 70 ps
at SS) and that lead. Each of the four gates enabled from a slice therefore
has one more BUFx4 on its clock pin, about 25 ps at SS, which takes the gate
and its registers later by as much. Before the delay those registers came at
425 to 436 ps at SS and the top took 204.5 ps of the 200 ps budget at
u_slice1 (run signoff-02). With it they come at 448.1 to 456.5 ps, below the
slices' latest register at 461.0 ps, and the top takes 169.6 to 176.5 ps of
the budget (run signoff-03).

8 Port and partition budgets
============================

8.1 Block pins
--------------

The external delays at the block pins are the specification's. They count from
the mean clock arrival at the registers, as do all budgets below, and the time
left inside is the 941 ps period less the external delay and the 30 ps setup
uncertainty.

====  ===============================================  ===  ==============  ===========
Edge  Ports                                            Dir  External delay  Left inside
====  ===============================================  ===  ==============  ===========
West  ``desc_valid``, ``desc_data``, ``resp_ready``    in   425 ps          486 ps
West  ``desc_ready``, ``resp_valid``, ``resp_data``    out  380 ps          531 ps
East  ``copy_valid``, ``copy_data``, ``copy_link_up``  out  470 ps          441 ps
East  ``copy_credit``                                  in   380 ps          531 ps
====  ===============================================  ===  ==============  ===========

The west ports meet registers in the west strip beside the pins. The east ports
are registered inside the slices, and their time is shared between a slice and
the top-level wire to the die edge.

8.2 Egress slice
----------------

One slice constraint set holds for all four instances, with no per-instance
override. Its budgets are therefore set by the instances with the longest
top-level wire. The copy links and credits of a west-column slice cross the
spine to the east edge of the die, about 130 um of top-level wire and a port
buffer, which takes 125 to 160 ps at SS. The first budgets are listed below,
as delays outside the slice port.

========================================================  =======  ======  ===========  =========
Slice ports                                               Dir      Budget  Left inside  Top share
========================================================  =======  ======  ===========  =========
``copy_valid``, ``copy_data``, ``copy_link_up``           out      680 ps  231 ps       210 ps
``copy_credit``                                           in       620 ps  291 ps       240 ps
``slot_valid``, ``slot_data``, ``slice_id``               in       350 ps  561 ps       350 ps
``rst_n``                                                 in       600 ps  311 ps       600 ps
``rd_valid``, ``rd_data``, ``queue_free``, ``init_done``  out      400 ps  511 ps       400 ps
``scan_en``, ``scan_in``, ``scan_out``                    in, out  500 ps  411 ps       500 ps
========================================================  =======  ======  ===========  =========

On the link ports the top share is the slice budget less the external delay of
section 8.1. Against the 125 to 160 ps that the west column needs, it keeps 50
to 85 ps in hand on the copy outputs and 80 to 115 ps on the credits. The
station inputs and the spine outputs meet top-level registers beside the slice
edge, and their top share is the whole budget. The reset comes from one
distribution register in the top level that drives all five partitions, which
is why it gets the largest budget. The scan ports are also
constrained in ``func``.

8.3 Lookup
----------

The lookup has budgets of its own, listed below.

========================================  =======  ======  ===========
Lookup ports                              Dir      Budget  Left inside
========================================  =======  ======  ===========
``req_valid``, ``req_data``               in       350 ps  561 ps
``rst_n``                                 in       600 ps  311 ps
``res_valid``, ``res_data``               out      500 ps  411 ps
``rd_valid``, ``rd_data``, ``init_done``  out      400 ps  511 ps
``scan_en``, ``scan_in``, ``scan_out``    in, out  500 ps  411 ps
========================================  =======  ======  ===========

The issue register stands in the west strip beside the lookup's west edge. The
result fans out along the spine to four stations, the farthest about 170 um
from the lookup's east edge, which is why it gets the largest budget of the
data ports. The reset budget is that of the slice.

8.4 Exceptions
--------------

``slice_id`` is timed as an ordinary input with the station budget and needs no
exception. A testbench assertion holds it constant after reset. At the top
level, ``rst_n`` is bounded by a maximum delay of one period (941 ps) to the
synchronizer, without a hold check, because the synchronizer takes it at any
time. No other exception is planned, and any that is added carries a written
reason in the SDC.

The top's flow, not its sign-off constraints, adds one bound of its own. A
partition's view times ``rst_n`` against the partition's first register,
which leaves the top more than 400 ps of setup slack, so no repair kept the
top to the reset budget, and the lookup's reset took 281.9 ps of its 250 ps
(run signoff-02). The route and ECO stages of the top therefore bound the
data path into each partition's ``rst_n`` to its budget less 20 ps, as a
maximum delay without clock latency. The reset distribution register is
balanced to the partitions' mean arrival, so the bound counts from where the
budget does. It replaces the view's setup check on that one pin, and is
tighter than it. With it the lookup's reset takes 202.5 ps (run signoff-03).

8.5 Rebudget
------------

The budgets above are the first set. After the first flat timing run with
extracted parasitics across both levels (flat-02), the budgets were set once
more and both partitions are hardened again against the second set. For each
port group the new budget is the worst top share measured at SS over the
instances plus 30 ps, rounded up to 10 ps, and the partition gets the rest of
the period. The 30 ps cover one more BUFx4 on a rebuilt boundary net. The
slice's second set again holds for all four instances. Both sets and the flat
slack of each instance, before and after, are kept in the budget record of the
constraints notes.

8.6 Input transition at partition pins
--------------------------------------

Each partition is hardened with every data input taken at a transition of
80 ps, one figure for the slice set and the same for the lookup set. The
partition's timing views are written at that edge and carry it as the slew
limit of each data input, and the top must hold every partition input pin to
it at every corner. The clock pin keeps the edge of the top's tree.

The figure follows from the top's drivers and wires. The top drives a
partition pin from a BUFx4 or larger, whose own edge at SS is 20 to 30 ps into
a buffered top-level net. M4 and M5 have about 20 ohm and 0.18 fF per um, so
a wire of length L adds an edge of about 0.9 r c L squared at its far end,
which is 32 ps at 100 um and 73 ps at 150 um. With the driver's edge added in
quadrature, 80 ps lets the last buffer stand up to 150 um from the pin. The
station registers stand beside the slice pins and the issue register beside
the lookup's west edge, so their nets need no buffer. The reset, the credits
and the scan ports cross the die and are buffered by the top's repair, which
reads the limit from the views. A net into several partition instances, the
station's ``slot_valid`` and the reset, gets one BUFx4 at each instance's
pins, and each ``slice_id`` strap bit gets a tie cell of its own.

Before this limit, one INVx2 drove ``slot_valid`` into all four slices with
217 ps at SS at each pin, the request inputs of the lookup arrived with up to
222 ps, and the scan inputs of the slices with up to 517 ps (run signoff-03),
while the views took every input with an ideal edge.

9 Power and IR drop
===================

Partitions carry M1 and M2 rails and M5 and M6 straps, with their supply pins on
M6. The top level adds straps on M7 every 10.8 um, M8 every 12.5 um and M9
every 8 um, and joins each partition from M7 through a macro grid. It is fed
from the chip's bump array on a 50 um pitch, centred on the die, with 35 bumps
on each rail. Each bump is a 16 um pad that lands on every M9 strap of its
rail beneath it, so a bump feeds two straps at points 2 um apart along each.
The pad size is an assumption that chip integration must confirm. With one
point a bump on M9 straps every 25 um, the thin M9 next to each point carried
most of the drop, 2.81% on VDD and 3.33% on VSS (run top-route-02).

Because the drops of the two levels add, the specification's static limit of
3% per rail is shared out. Each partition is allowed 1% from its M6 supply
pins to its cells, and the top level 2% from the bumps to the partition pins
and to the top-level cells.

SRAM power is counted at one access per cycle, as listed below. The figures come
from abstract models and are estimates.

===============  ======  ======  ======  =======
Macro            Power   Lookup  Slice   Block
===============  ======  ======  ======  =======
fakeram7_256x34  0.8 mW  4       none    3.2 mW
fakeram_256x128  2.0 mW  2       2       20.0 mW
fakeram_256x64   1.2 mW  none    1       4.8 mW
Total                    7.2 mW  5.2 mW  28.0 mW
===============  ======  ======  ======  =======

The logic power is taken from the activity of the testbench's sustained
workload.

10 Floorplan
============

10.1 Partition sizes
--------------------

The partition sizes follow from 0.15 um2 per cell and a starting utilization
of 53% of the area outside the macros and their halos. The halo is 2 um on each
macro side that does not lie on the partition edge. The derivation with the
plan's cell counts is given below. Trial synthesis replaces the counts, and the
sizes and the outline are fixed at RTL freeze.

=====================  ==================  =================
Item                   Lookup              Slice
=====================  ==================  =================
Planned cells          20,000              20,000
Cell area              3,000 um2           3,000 um2
Placement area at 53%  5,660 um2           5,660 um2
Macro area             4,309 um2           3,511 um2
Halo area              1,135 um2           620 um2
Total                  11,104 um2          9,791 um2
Size                   about 100 x 111 um  about 98 x 100 um
=====================  ==================  =================

The slice height is set by its 84 um macros and the 16 um band beside them
(section 10.4), and its width follows from the area. The lookup width holds two
macro columns on each side and the logic between them, and its height follows
from the area.

The floorplans of this release are sized from the first synthesis instead, as
listed below. The slice keeps the arrangement above. The lookup, with 1,152
um2 of cells, is 86.4 um tall, so that every one of its macros spans the full
height and no short row remains beside them: the ways stand in two columns of
two at the west edge (one flush north and one flush south in each column) and
the adjacency macros in two columns at the east edge, with one logic column
of about 25 um between the two pin faces. Its pin channels are as wide as the
two halos (4 um), because the fakeram models block M1 to M4 only and wires
from pins that face a macro's back cross it on M5 and M6.

=========  ====================  ======================  ==============================
Level      Outline               Starting utilization    Run
=========  ====================  ======================  ==============================
Slice      92.9 x 101.5 um       52.7%                   slice-route-10
Lookup     92.8 x 86.4 um        52.9%                   lookup-fp-02
Top        343.44 x 228.96 um    not a target            top-route-02
=========  ====================  ======================  ==============================

10.2 Outline
------------

The outline of this release follows from the partitions of section 10.1, the
slice at 92.93 x 101.52 um and the lookup at 92.83 x 86.40 um. Their heights
are set by their macros. The slice height is its 84 um pruning macros and the
17.52 um band on the spine side, and the lookup height is its 84 um adjacency
macros and a 2.4 um core margin. Their widths follow from the cell area at
53% starting utilization. The sums along both axes of the routed top of run
top-route-02 are listed below, in um.

===========  ===========================================================================================  ======
Axis         Items                                                                                        Total
===========  ===========================================================================================  ======
North-south  edge 0.55, slice 101.52, spine 24.02, slice 101.52, edge 1.34                                228.96
East-west    west strip 32.83, lookup 92.83, channel 11.96, slice 92.93, channel 11.99, slice 92.93,      343.44
             edge 7.96
===========  ===========================================================================================  ======

The height is set first. Two slice rows and the 24 um spine take 227.06 um,
and the die edges bring it to 228.96 um. The 1.5:1 aspect ratio then gives a
width of 1.5 x 228.96 = 343.44 um. The lookup, the two slice columns and the
two plain channels of 12 um at most take 302.65 um of it, and the remaining
40.79 um is shared by the west strip and the east edge. The west strip is
therefore 32.83 um wide, wider than the 24 um of the plan, because the
outline and not its logic sets its width. The lookup stands one channel west
of the slice columns at half height. The outline is 78,634 um2.

The die area is shared between the partitions and the top-level regions as
listed below (run top-route-02).

====================================  ==========  ======
Region                                Area (um2)  Share
====================================  ==========  ======
Four slices                           37,739      48.0%
Lookup                                8,020       10.2%
Regions above and below the lookup    13,233      16.8%
West strip                            7,517       9.6%
Spine                                 5,232       6.7%
Channels and die edges                6,893       8.8%
Die                                   78,634      100.0%
====================================  ==========  ======

The partitions take 45,759 um2, so 32,875 um2 or 41.8% of the die lies
outside them. The macro heights set the partition heights, and the slice
rows and the spine set the die height. The lookup is only 86.4 um tall, and
the 1.5:1 outline leaves the regions of 71.7 um above it and 70.9 um below
it to the top level. Those regions, the west strip and the spine carry the
return nets, the clock branch to the west strip and the top's own logic.
The top's 6,060 cells take 958.5 um2 and fill 3.1% of its rows, so the
top-level area is set by the outline and the wiring, not by the top's cells.

10.3 Arrangement
----------------

Data flows from west to east. The planned sizes along both axes are added up
below, and section 10.2 gives those of this release.

===========  =============================================================================  ======
Axis         Items                                                                          Total
===========  =============================================================================  ======
East-west    west strip 24, lookup 100, channel 12, slice 98, channel 12, slice 98, edge 6  350 um
North-south  edge 2, slice 100, spine 24, slice 100, edge 2                                 228 um
===========  =============================================================================  ======

The outline is therefore about 350 x 228 um, 1.54:1 east-west. The west strip
holds the intake, decoder, issue gate and response buffer beside the descriptor
and response pins. The lookup stands east of it at half height, which leaves
top regions of about 58 um above and below it for the return nets (read data,
``queue_free``, ``init_done``) and the clock branch to the west strip. The top
level's 14,000 cells take about 2,100 um2, about a fifth of the west strip and
the spine together, whose sizes are set by the pins and the wiring that they
carry.

The spine, 24 um tall, runs at half height from the lookup's east edge to the
east edge of the die. It holds the four stations, the response collector and
the credit return registers. The four slices stand in two rows on either side
of the spine and in two columns, with plain channels of at most 12 um between
the columns and between the west column and the lookup. The north slices are
placed R0 and the south slices MX. Each slice then has its input, read-data
and clock pins on the edge that faces the spine.

A slice's copy-link pins sit on its east edge in the band nearest the spine.
The east column's links leave through the east edge of the die, and the west
column's cross the channel into the spine and run east. The 131 link pins of a
slice fit in the 16 um band on M4, whose 48 nm pitch gives about 330 tracks
there.

10.4 Macros
-----------

The signal pins of the kit's fakeram models all lie on the macro's west edge
in R0. A macro is therefore placed R0 where its pins must face west and MY
where they must face east, to turn the pins towards the logic of the partition.
Each macro is placed on the manufacturing grid, flush with a partition edge.
The placement is listed below for the R0 view of each partition.

=========  ============================  ========================================================  ===========
Partition  Macro                         Position                                                  Orientation
=========  ============================  ========================================================  ===========
Slice      fakeram_256x128 (one of two)  west edge, flush with the edge away from the spine        MY
Slice      fakeram_256x128 (the other)   east edge, flush with the edge away from the spine        R0
Slice      fakeram_256x64                beside the west 256x128, with a pin channel between them  MY
Lookup     fakeram7_256x34 (four)        two columns of two near the west (input) edge             MY
Lookup     fakeram_256x128 (two)         two columns near the east (output) edge                   R0
=========  ============================  ========================================================  ===========

In a slice the 84 um macros leave a band of 16 um on the spine side. With the
2 um halo this keeps the rows in the band 14 um tall, which is the minimum row
height that the floorplan allows beside a macro. The copy-link pins use the east edge
between the east macro and the spine.

11 Scan and clock gating
========================

After synthesis, full scan replaces each flop by its SDFH twin. Chains are
stitched by location, 8 at each level and 48 in all, and their lengths at a
level are balanced to within 10%. BonettePass-MDF interface, section 2.1,
gives the chain numbering at the block pins. Shift runs at 100 MHz.

Clock gates are instantiated in the RTL through the clock-gate wrapper, on
register banks with a shared enable (configuration registers, queue entries,
counters and pipeline data registers). The SE input of each gate is driven by
``scan_en``, which opens the gate in shift.

The sign-off modes set ``scan_en`` by case analysis. In ``func`` the port is
held at 0. In ``shift`` the value 1 is set on the SE pins of the scan flops
only, and the SE pins of the clock gates are left free. OpenSTA passes no clock
edge through a gate whose SE is held at 1. A case value on the port itself
would leave the flops behind a gate without a clock in shift, and a hold
violation there would pass sign-off. With the SE pins of the gates free, each
scan flop has a clock, and sign-off fails where one has none. For the same
reason the flow reads one SDC with ``scan_en`` left free. Placement, clock tree
synthesis and repair then time the gated registers and repair shift hold.

After the tree is built, each chain is threaded again through its clock
groups, the flops of one clock net, in a serpentine over the groups'
centres, the later clock first inside a group. The first flop of a chain is
a register of its ``scan_in`` port and the last flop one of its ``scan_out``
port, so both count in the clock check of registers on port paths. At the
top, a chain whose last group comes more than 10 ps after the median arrival
of the top's flops ends instead on the group nearest that median, and a chain
whose first group does starts instead on the nearest other group of the same
clock edge.

A hop between two groups of the serpentine often crosses between branches of
the clock tree whose paths part near the root, and the 5% derate on the
unshared part and the 10 ps hold uncertainty then ask for a hold delay cell:
most of the partitions' hold delay cells sit on such hops (release 1.4
record, section 3). The flow can instead thread a chain's groups in the order
of a walk down the clock tree (``scan_group_order tree`` in a level's
``clock.tcl``), where each tree net's own flops and the subtrees below it
follow latest mean arrival first, so that consecutive groups share their
clock path down to their last common net; with ``tree_near`` the subtrees
below a net follow nearest first instead, to keep the hops short. Either walk
also moves a chain end that lies more than 10 ps before the median. In trial
14d the walk took the slice from 1,334 hold delay cells to 537, but its scan
hops were 60% longer, and the slice's cells drew 0.042 mW more at TT on the
workload (12.626 against 12.584 mW), more than the hold delay cells had
drawn (0.033 mW). No level uses either walk in release 1.4 (release 1.4
record, sections 3 and 5).

12 Routing and cell mix
=======================

The layers of each level are listed below.

==========  =============  =====================================================
Level       Signal layers  Power
==========  =============  =====================================================
Partitions  M1 to M6       M1 and M2 rails, M5 and M6 straps, supply pins on M6
Top         M1 to M7       M7 straps to the partitions, M8 and M9 straps
==========  =============  =====================================================

The specification's top routing layer for signals and the clock is M7, and
the top's signals route on M2 to M7 and its clock on M6 and M7. M8 and M9
carry only the grid, M8 with straps every 12.5 um.

The ECO stage repairs the routed database on extracted parasitics in two
rounds, each a stage with its own database. Round 1 reads the routed
database and repairs slew, setup and hold; round 2 reads round 1's database,
extracts round 1's own routing, and repairs the hold that this routing left
under the level's margin. A round without a miss keeps its input database.
The margins are 5 ps in the slice in both rounds and 0 ps (misses only) in
the lookup. At the top, round 1 repairs misses only, since it routes every
net again, and round 2 repairs to 10 ps, which cover the largest optimism of
a partition view on a hold group with little flat slack (+8.4 ps at FF in
signoff-04) and round 2's own routing. Until release 1.3 the ECO repaired
hold in one round to 10 ps above the route's hold margin, 22 ps at the top,
and put 1,129 delay cells into the top in signoff-04, where the routed
database's extraction read the worst hold at 7.7 ps at FF and only 6
endpoints below 10 ps. A changed net loses its
extracted parasitics, so the ECO sets the timer's parasitics source to the
placement estimate once the SPEF is read: without it a changed net reads no
wire at all, and a repair can then leave a weak buffer on a long net. The
slew repair estimates at the RC of M2, the lowest signal layer, for a wire
half as long again as the estimate's, since the incremental global route can
put a changed net on M2 and M3 alone and with a detour (170 and 180 um of
wire for 153 and 122 um between the pins in trials 13d and 13e). The hold
repair keeps the kit's average RC, which reads a changed net's delay short,
the safe side for hold. The
slew repair runs a second time after the new cells are legalized, since
legalization moves a repair buffer up to 40 um at the top. Before it repairs, it takes out
hold delay cells that an earlier stage put on estimated wires where the
extracted database no longer needs them: on the top, a path with less than
40 ps of setup slack gives up such cells as long as the hold slack through
them, less their delay, stays 5 ps above the ECO's hold margin at both
corners. A path into the top from a block pin needs that setup slack, since
flat timing counts the block pins' external delays from the mean arrival of
every register, which the slices dominate, and the top's own constraints
from that of the top's registers: 25.8 ps apart at SS in signoff-02. The ECO
stage also takes out every buffer that drives nothing, or only such buffers,
which the scan threading at the top's tree stage leaves behind.

SLVT cells are at most 28% of the cells. The limit is counted over the placed
design and is also held at each level, to keep the levels independent.

13 Targets
==========

The targets and where each is checked are listed below. The measured values are
in the README's targets table.

==============================  ==========================================  ========================================================================
Requirement                     Limit                                       Checked by
==============================  ==========================================  ========================================================================
Setup, SS 0.63 V 100 C, 5% OCV  941 ps, 30 ps uncertainty                   sign-off timing in ``func`` at each level, flat timing script
Hold, SS and FF                 10 ps uncertainty                           sign-off timing in both modes at each level, flat timing script
Scan shift                      10 ns                                       sign-off timing in ``shift`` at SS and FF, and the scan shift simulation
First copy after acceptance     18 cycles at most (15 by design)            testbench run ``latency``
Copy rate, single-copy traffic  4.25 G copies/s at least                    testbench run ``workload``
Block pin timing                section 8.1                                 sign-off timing of the top level
Partition budgets               sections 8.2 and 8.3, then the second set   sign-off timing of each partition, flat timing script
Clock insertion                 595 ps from the pin, 350 ps in a partition  insertion and skew script on the routed levels
Clock skew over both levels     100 ps                                      insertion and skew script, flat
Static IR drop                  1% in a partition, 2% at the top            sign-off IR check of each level
Starting utilization            53%                                         floorplan check in CI
Channels between partitions     12 um at most                               floorplan check in CI
Outline                         about 1.5:1, east-west                      floorplan check in CI
Routing layers                  section 12                                  floorplan check in CI, sign-off routing
SLVT cells                      28% at most                                 cell-mix count in ``make signoff``
Scan chains                     8 a level, balanced within 10%              scan check in CI, scan shift simulation
Reset                           8 cycles at least                           testbench runs ``reset`` and ``link_credits``
Control outputs after reset     never unknown                               four-state simulation
==============================  ==========================================  ========================================================================
