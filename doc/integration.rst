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
the lookup partition and four egress slices. The chip places two of them, one
for each ingress pipeline. Each block takes descriptors from its ingress parser
on the west edge and sends copies to the queue manager on the east edge. The
design is given in BonettePass-MDF specification, and the ports, formats and
ordering rules in BonettePass-MDF interface.

2 Pins
======

The pins are grouped by edge as listed below. Their functions are given in
BonettePass-MDF interface, section 2.1, and their external delays in
BonettePass-MDF specification, section 8.1.

=====  ======================================================================================  ======================
Edge   Pins                                                                                    Neighbour
=====  ======================================================================================  ======================
West   ``desc_valid``, ``desc_ready``, ``desc_data[255:0]``                                    Ingress parser
West   ``resp_valid``, ``resp_ready``, ``resp_data[63:0]``                                     Ingress pipeline
East   ``copy_valid[3:0]``, ``copy_data[511:0]``, ``copy_credit[3:0]``, ``copy_link_up[3:0]``  Queue manager
South  ``clk``                                                                                 Clock spine tap
North  ``rst_n``, ``scan_en``, ``scan_in[47:0]``, ``scan_out[47:0]``                           Reset and test control
=====  ======================================================================================  ======================

The clock pin sits at the channel between the two slice columns, and the
descriptor and response pins face the west strip that registers them.

3 Clock
=======

``clk`` must come from the spine tap that also feeds the ingress parser and the
queue manager. The three are budgeted for matched latency. The insertion delay
from the tap to the registers of the parser and of the queue manager must equal
the block's mean register arrival, planned at about 450 ps from ``clk``
(BonettePass-MDF specification, section 7). The external delays of the block
pins count from that mean arrival, and any difference between it and a
neighbour's latency is taken from the budget of the ports between them. The measured insertion and
skew are in the README's targets table.

The Liberty views are written from an SDC without a driving cell on ``clk``,
so that no driver delay is counted into their arcs.

4 Reset
=======

``rst_n`` is active low and can be asserted and released at any time relative
to ``clk``. It must be held low for at least 8 cycles with ``clk`` running,
because the block synchronizes it and distributes it through registers. The
derivation is in BonettePass-MDF specification, section 6.

A reset clears the whole block and its tables. Shortly after the fall of
``rst_n``, within the time that BonettePass-MDF interface, section 7, gives,
``desc_ready``, ``resp_valid``, ``copy_valid`` and ``copy_link_up`` go low and
``copy_credit`` is ignored. A descriptor or read in flight is lost, and no
response is returned for it. Copies sent before
``copy_link_up`` falls were sent against granted credits and are complete, but
the remaining copies of a partly replicated descriptor are not sent. After the
release the partitions clear their SRAMs, and the first descriptor is accepted
within the time given in BonettePass-MDF interface, section 7. All tables must
then be written again. The parser and the queue manager need not be reset with
the block.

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

5.2 Copy links and credits
--------------------------

A copy link has no ready signal. Link k sends a copy in each cycle in which
``copy_valid[k]`` is high, and the queue manager must take it. The queue
manager keeps the credit rules of BonettePass-MDF interface, section 6.3:

- It returns no credit on ``copy_credit[k]`` until it has sampled
  ``copy_link_up[k]`` high.
- It then grants each free buffer entry with one pulse of one cycle, and keeps
  the number of granted and unspent credits within the limit of that section.
- When ``copy_link_up[k]`` falls, it treats all credits of link k as void,
  takes back the buffer entries they stood for, and waits for the next rise.

The slice ignores credit pulses up to and including the cycle in which
``copy_link_up[k]`` rises. A pulse in that window is ignored, and the entry
that it stood for is granted again after the rise.

6 Power
=======

The block is fed on its M9 straps at points on a 50 um pitch in both
directions, which model the chip's bump array. The chip's bumps must be placed
on that pitch over the block. The static drop inside the block is held to 2%
in the top level and 1% in each partition, which uses the 3% per rail that the
specification allows. Drop in the chip's own supply path ahead of the bumps is
outside this budget. The SRAM power figures are given in BonettePass-MDF
specification, section 9, and are estimates from abstract models.

7 Scan
======

The block has full scan with 48 chains, 8 for the top level and 8 for each of
the five partition instances. They shift at 100 MHz with ``scan_en`` high. The
chains are numbered at the pins as listed below.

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
high.

8 Hand-off views
================

``make handoff`` builds the views below for the top level and for each of the
two partitions from the routed databases, into ``build/handoff/LEVEL``.

=======  ======================================================================================
View     Content
=======  ======================================================================================
GDS      Full layout of the level with its SRAM macros, and at the top level the partitions
LEF      Abstract with the outline, the pins by edge and the supply pins (M6 in a partition, M9 at the top)
Liberty  Timing model from the flow constraints without a driving cell, one file each for SS, FF and TT
Netlist  Final Verilog netlist after scan insertion, the top level instantiating the partitions
SPEF     Extracted parasitics of the level, one rule set for every corner
SDC      Constraints of the block pins, one file for each mode (``func``, ``shift``)
=======  ======================================================================================

For flat timing, the netlist of each level is read and linked at the top, and
the SPEF of a partition is read with the path of each of its instances. The
SRAM timing in these views rests on the typical-only fakeram models, derated
by 10%, and is an estimate.

9 Sign-off state
================

The sign-off state is given in the README.
