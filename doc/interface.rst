.. ==========================================================================
.. interface.rst
.. Ports, formats, registers and ordering rules
.. ==========================================================================

=====================================
BonettePass-MDF interface
=====================================

1 Function
==========

BonettePass-MDF forwards multi-destination TRILL frames for one ingress
pipeline. Each accepted forwarding descriptor selects one of 8 distribution
trees, passes the checks of section 5, and is replicated into one 128-bit copy
descriptor for every port of the tree that survives pruning. The 64 egress
ports are served by four slices of 16 ports each. Slice k drives copy link k,
which carries the copies for ports 16k to 16k+15.

Configuration packets use the same descriptor port. They read and write the
tables and registers of section 4, and read data returns on the response port.
All times are counted in cycles of ``clk`` (941 ps). Cycle 0 of a descriptor
is the cycle in which ``desc_valid`` and ``desc_ready`` are both high.

2 Ports
=======

2.1 Top level
-------------

The ports of ``mdf_top`` are listed below. Every input and output is
synchronous to the rising edge of ``clk``, except ``rst_n``.

====================  =====  ==========  ============================================
Port                  Dir    Width       Function
====================  =====  ==========  ============================================
``clk``               in     1           Core clock, 941 ps
``rst_n``             in     1           Asynchronous reset, active low (section 7)
``desc_valid``        in     1           Descriptor valid
``desc_ready``        out    1           Descriptor ready
``desc_data``         in     256         Descriptor or configuration packet (3.1, 3.2)
``resp_valid``        out    1           Read response valid
``resp_ready``        in     1           Read response ready
``resp_data``         out    64          Read data (3.4)
``copy_valid``        out    4           Copy valid, bit k for link k
``copy_data``         out    512         Copy descriptors, link k in bits 128k+127..128k (3.5)
``copy_credit``       in     4           Link credit return, one pulse per buffer entry
``copy_link_up``      out    4           Link k is ready to receive credits
``scan_en``           in     1           Scan shift enable
``scan_in``           in     48          Scan chain inputs
``scan_out``          out    48          Scan chain outputs
====================  =====  ==========  ============================================

Scan chains are numbered as follows. Bits 7..0 of ``scan_in`` and
``scan_out`` are the top level's own chains, bits 15..8 are the lookup
partition's, and bits 8k+23..8k+16 are slice k's. ``scan_en`` must be low in
functional operation, and a reset of at least the length of section 7 must
follow a scan shift before it.

2.2 Handshakes
--------------

The descriptor port and the response port are valid/ready interfaces. A
transfer takes place in every cycle in which valid and ready are both high.
Once valid is high, the sender must hold valid and the data stable until the
transfer. Ready may rise and fall in any cycle, and never depends on valid in
the same cycle.

The copy links use credits instead of a ready signal. Slice k sends one copy in
every cycle in which ``copy_valid[k]`` is high, and each copy spends one link
credit. The queue manager returns one credit for each buffer entry that it
frees with a one-cycle pulse on ``copy_credit[k]``. Section 6.3 gives the rules
around reset.

3 Formats
=========

3.1 Forwarding descriptor
-------------------------

A descriptor with ``desc_data[255]`` low is a forwarding descriptor. Its fields
are listed below. Reserved bits are ignored.

============  ====================  ===================================================
Bits          Field                 Meaning
============  ====================  ===================================================
23:0          ``buffer``            Buffer handle, copied into every copy
29:24         ``arrival_port``      Port on which the frame arrived (0 to 63)
38:30         ``domain``            Bridge domain (0 to 511)
48:39         ``group``             Multicast group (0 to 1023)
54:49         ``hop_count``         TRILL hop count of a transit frame
70:55         ``egress_nickname``   TRILL egress nickname (distribution tree root)
86:71         ``ingress_nickname``  TRILL ingress nickname
182:87        ``flow_key``          Flow fields for the tree hash of an ingress frame
253:183       reserved
254           ``ingress``           1: native frame that enters TRILL here; 0: transit frame
255           ``config``            0 for a forwarding descriptor
============  ====================  ===================================================

For an ingress frame (``ingress`` high) the fields ``hop_count``,
``egress_nickname`` and ``ingress_nickname`` are ignored. They are replaced as
section 5.1 states.

3.2 Configuration packet
------------------------

A descriptor with ``desc_data[255]`` high is a configuration packet. It carries
one read or one write of 64 bits.

============  ==============  ===========================================================
Bits          Field           Meaning
============  ==============  ===========================================================
63:0          ``data``        Write data; ignored by a read
75:64         ``address``     Table address (section 4)
79:76         ``table``       Table code within the target (section 4)
82:80         ``target``      0 lookup, 1 to 4 slice 0 to 3, 5 all slices, 6 top, 7 none
83            ``write``       1 write, 0 read
254:84        reserved
255           ``config``      1 for a configuration packet
============  ==============  ===========================================================

Target 5 (all slices) is defined for writes, which take effect in all four
slices. Every read returns exactly one response. A read of target 5 or 7, of a
table code that the target does not define, or of an address that the table
does not define, returns zero. A write to any of these changes nothing. An
address is defined when every address bit above the table's address width is
zero and, for tables with fewer rows than their address width allows, the
address is below the row count.

3.3 Copy order and content
--------------------------

Slice k forwards a descriptor to each local port p (0 to 15) whose bit is set
in the slice mask of section 5.3. The copies of one descriptor leave in
ascending order of p, in consecutive copy slots of the link, and all copies of
a descriptor leave before any copy of a later descriptor on the same link.

3.4 Response
------------

``resp_data`` carries the 64-bit read data, with fields narrower than 64 bits
in the low bits and the unused high bits zero. Reads are answered in the order
in which they were accepted. ``resp_valid`` rises at most 15 cycles after a
read issues, so at most 16 cycles after its acceptance when no packet is ahead
of it in the intake and no other read is outstanding. A read that waits issues
as section 8.1 gives. On an idle block with ``resp_ready`` high, a read of
target 5, 6 or 7 is answered after 2 cycles, a lookup table after 6 to 11 and
a slice table after 16.

3.5 Copy descriptor
-------------------

Each copy on link k has the fields below.

============  ====================  =======================================================
Bits          Field                 Meaning
============  ====================  =======================================================
23:0          ``buffer``            Buffer handle of the descriptor
29:24         ``port``              Egress port, 16k + p
35:30         ``hop_count``         Hop count of section 5.1, minus one
51:36         ``egress_nickname``   Egress nickname of section 5.1 (the tree root)
67:52         ``ingress_nickname``  Ingress nickname of section 5.1
79:68         ``vlan``              Outer VLAN of the egress port (slice table 4)
127:80        ``source_mac``        Outer source MAC of the egress port (slice table 3)
============  ====================  =======================================================

4 Tables and registers
======================

Every register and table is zero after reset (section 7). Widths below are in
bits of the 64-bit data field, from bit 0 upward. A read returns the stored
value of every listed field and zero elsewhere.

4.1 Lookup partition (target 0)
-------------------------------

The lookup tables are listed below.

=====  ========================  ==========  ===========================================================
Code   Table                     Address     Data
=====  ========================  ==========  ===========================================================
0..3   Nickname way w            7:0 row     33 valid, 32:24 spare, 23:16 allowed-tree mask, 15:0 nickname
4      Adjacency                 9:0         64-bit record of RBridge ``address`` (see below)
5      Tree root                 2:0 tree    16 valid, 15:0 root nickname
6      Hash-to-tree              3:0         2:0 tree
7      Local nickname            none        15:0 nickname
8      Default hop count         none        5:0 hop count
9      Drop counter              2:0 reason  31:0 count (rows 0 to 5), a write clears the row
=====  ========================  ==========  ===========================================================

An RBridge is numbered by the place of its nickname entry,
``{way[1:0], row[7:0]}``. Its adjacency record holds one byte for each tree t
in bits 8t+7..8t. Bit 8t+7 is valid, bits 8t+5..8t hold the expected arrival
port, and bit 8t+6 is stored but has no function.

Adjacency records are stored in pairs in 128-bit rows. The two records of
RBridges ``{w1, 0, row}`` and ``{w1, 1, row}`` share one row, the first in the
low half. A write with address bit 8 low stores its data in a staging register
and leaves the table unchanged. A write with address bit 8 high writes the
whole row addressed by bits 9 and 7..0, with its own data as the high half and
the staging register as the low half, and leaves the staging register
unchanged. Software must therefore write the low record of a pair before the
high one. A read returns the addressed record from the table, never the staging
register. One staging register serves every adjacency row.

A drop counter counts the descriptors dropped for its reason (section 5.2), and
saturates at its maximum value. A write to a drop counter sets it to zero
whatever the data.

4.2 Egress slice (targets 1 to 4, and 5 for writes)
---------------------------------------------------

The tables of each slice are listed below. A port number p is local (0 to 15).

=====  ========================  ==========  ===========================================================
Code   Table                     Address     Data
=====  ========================  ==========  ===========================================================
0      Pruning                   9:0         Half of the pruning row of a domain (see below)
1      Group                     7:0 row     Bits 16g+15..16g: port mask of group ``{row, g}``
2      Tree port mask            2:0 tree    15:0 port mask, bit p for port p
3      Port source MAC           3:0 port    47:0 outer source MAC
4      Port VLAN                 3:0 port    11:0 outer VLAN
5      Copy counter              3:0 port    31:0 copies sent on the port, a write clears it
=====  ========================  ==========  ===========================================================

The pruning row of domain d holds the 16-bit port mask of tree t in bits
16t+15..16t. Address bits 9..1 give the domain and bit 0 the half: half 0
holds trees 0 to 3 and half 1 holds trees 4 to 7. As for the adjacency table,
a write to half 0 goes into a staging register of the slice, and a write to
half 1 writes the domain's whole row from its own data and the staging
register, and leaves the staging register unchanged. A read returns the
addressed half from the table.

A copy counter counts every copy that leaves on its port, wraps at 2^32, and is
set to zero by any write.

4.3 Top level (target 6)
------------------------

The top level has the read-only registers below. Writes to target 6 change
nothing.

=====  ========================  ==========  ===========================================================
Code   Table                     Address     Data
=====  ========================  ==========  ===========================================================
0      Status                    none        0 lookup ``init_done``, 4:1 slice 3..0 ``init_done``
1      Issue credits             1:0 slice   4:0 issue credit counter of the slice (note below)
=====  ========================  ==========  ===========================================================

A read of the issue credits returns the counter's value in the cycle in which
the read issues.

5 Forwarding
============

5.1 Tree selection
------------------

A transit frame (``ingress`` low) uses the tree whose valid root nickname
equals its ``egress_nickname``. Where several valid roots match, the lowest
tree number is used. Its ``hop_count``, ``egress_nickname`` and
``ingress_nickname`` are used as they arrive.

An ingress frame (``ingress`` high) uses the tree that the hash-to-tree table
gives at index ``crc[3:0]``, where ``crc`` is the CRC-16 of ``flow_key``
(polynomial 0x1021, initial value 0xFFFF, bits taken from ``flow_key[95]``
down to ``flow_key[0]``, no reflection and no final inversion). Its egress
nickname is that tree's root nickname, its ingress nickname is the local
nickname (lookup table 7) and its hop count is the default hop count (lookup
table 8).

5.2 Checks and drops
--------------------

A transit frame looks up its ``ingress_nickname`` in the nickname table. Way w
is read at row ``h_w(ingress_nickname)``, where h_w is the CRC-8 of the 16-bit
nickname, taken from bit 15 down to bit 0, initial value 0, with polynomial
0x07, 0x1D, 0x2F and 0x39 for ways 0 to 3. Way w hits when its entry is valid
and holds the nickname. The hit way and row give the RBridge number
``{w, h_w}`` and so its adjacency record.

A descriptor is dropped for the first reason in the list below that applies.
Ingress frames are held only to reasons 0 and 1. A dropped descriptor sends no
copy and increments the drop counter of its reason.

======  =====================  ==============================================================
Reason  Name                   Condition
======  =====================  ==============================================================
0       No tree                No valid root matches (transit), or the hashed tree's root is not valid (ingress)
1       Hop count zero         The hop count of section 5.1 is zero
2       Nickname miss          No way hits
3       Several hits           More than one way hits
4       Tree not allowed       Bit t of the hit entry's allowed-tree mask is zero, for the selected tree t
5       Reverse path           Byte t of the adjacency record is not valid, or its port differs from ``arrival_port``
======  =====================  ==============================================================

5.3 Slice mask
--------------

Slice k forms the mask of a descriptor that was not dropped as the AND of the
tree port mask of tree t (slice table 2), the 16 bits of tree t in the pruning
row of ``domain`` (slice table 0) and the 16 bits of ``group`` in the group
table (slice table 1). Where ``arrival_port[5:4]`` equals k, bit
``arrival_port[3:0]`` is then cleared. An empty mask sends no copy.

6 Flow control
==============

6.1 Issue credits
-----------------

The issue gate holds one credit counter for each slice, set to
``COPY_QUEUE_DEPTH`` (24 in this release) by reset. A forwarding descriptor is
issued only when all four counters are above zero, and it takes one credit from
each. A slice returns the credit when the copy select takes the last copy of the
descriptor's entry, or at once when the descriptor was dropped or its slice
mask is empty. The copy select's entry is one of the ``COPY_QUEUE_DEPTH``
entries. Configuration packets take no credit. The copy queue of each slice
therefore never overflows. ``desc_ready`` is low while the intake is full.

6.2 Latency and rate
--------------------

Without contention, the first copy of a forwarding descriptor leaves
(``copy_valid`` high) in cycle 15. The block accepts one descriptor in every
cycle, and each slice sends one copy in every cycle while it holds copies and
link credits. Traffic with one copy for each slice in every descriptor is
forwarded at the full rate of 4 copies per cycle.

6.3 Link credits
----------------

Each slice holds a link credit counter of 6 bits, which is zero after reset.
The queue manager must never have more than 63 credits granted and not yet
spent on a link. The slice raises ``copy_link_up`` once its reset and table
clear are over, and holds it high until the next reset. The queue manager must
return no credit on ``copy_credit[k]`` until it has sampled ``copy_link_up[k]``
high. It then grants each free buffer entry with one credit pulse. The slice
also ignores a credit pulse in the cycle in which ``copy_link_up`` rises and
in every cycle before, so a credit for an entry that was freed before the rise
is never counted twice. When ``copy_link_up`` falls, every credit that the
queue manager had granted is void. ``copy_valid[k]`` is high only while
``copy_link_up[k]`` is high.

A copy that waits only for a link credit leaves in cycle p+3 after a credit
pulse in cycle p.

7 Reset
=======

``rst_n`` is asynchronous and active low, and must be held low for at least 8
cycles of a running ``clk``. It is synchronized by two flip-flops in the top
level and reaches each partition through registers, so every register of the
block is reset within 6 cycles of the fall of ``rst_n`` and stays in reset
until 6 cycles after its rise at the latest.

During reset, ``desc_ready``, ``resp_valid``, ``copy_valid`` and
``copy_link_up`` are low and ``copy_credit`` is ignored. The descriptor port can
still accept a packet, and the response port can still deliver a response, at
the first 3 rising edges of ``clk`` that sample ``rst_n`` low (4 if a
synchronizer resolves late). A response delivered then is valid. Every other
read, and every descriptor accepted after the fall or in flight at it, is lost
without a response. Copies that left before reset reached the slice stand, and
the remaining copies of that descriptor are not sent.

After reset every partition clears its SRAM tables, all rows in parallel over
256 cycles. ``desc_ready`` stays low until every partition has finished. The
first descriptor is accepted, and every ``copy_link_up`` is high, no later than
300 cycles after the rise of ``rst_n``.

8 Ordering
==========

8.1 Configuration order
-----------------------

Configuration packets take effect in the order in which they were accepted. A
write takes effect for every descriptor and configuration packet accepted after
it, and for none accepted before it. A read returns the value of the last write
to that location accepted before the read.

At most one read is outstanding, from its issue until its response transfer. A
read accepted while another read is outstanding waits in the issue gate.
Forwarding descriptors accepted after a waiting read can issue while it waits.
It issues in the cycle after the response of the read ahead of it is taken,
ahead of any descriptor not yet issued. A read of a drop counter counts the
drops of every descriptor issued before it, including those that passed it
while it waited. While a read waits, the next configuration packet, read or
write, and every descriptor accepted after it wait until the waiting read has
issued, and ``desc_ready`` can be low in that time. A write is therefore never
passed by a later descriptor, and a waiting read is the only packet that can be
passed.

8.2 Exceptions after the copy queue
-----------------------------------

Two slice tables are read after the copy queue, and their order against
forwarding differs from section 8.1.

- A copy of a descriptor that was accepted before a write to its port's source
  MAC or VLAN can carry either the old or the new value. Every copy of a
  descriptor accepted after the write carries the new value. Once a copy on a
  port carries the new value, every later copy on that port carries it.
- A copy counter counts copies in the order in which they leave. A read or a
  write of the counter is ordered only against copies that have already left
  when the access reaches the slice, so copies that were queued before a clear
  and leave after it are counted after the clear.

9 Partition ports
=================

9.1 Lookup partition
--------------------

The ports of ``mdf_lookup`` are listed below. Every port except ``clk`` is
registered inside the partition.

================  =====  =====  =============================================================
Port              Dir    Width  Function
================  =====  =====  =============================================================
``clk``           in     1      Core clock
``rst_n``         in     1      Synchronous reset from the top level, active low
``req_valid``     in     1      Request slot valid
``req_data``      in     185    Request slot (9.3)
``res_valid``     out    1      Result slot valid
``res_data``      out    92     Result slot (9.4)
``rd_valid``      out    1      Read data valid, one cycle for each read of target 0
``rd_data``       out    64     Read data
``init_done``     out    1      Table clear finished
``scan_en``       in     1      Scan shift enable
``scan_in``       in     8      Scan chain inputs
``scan_out``      out    8      Scan chain outputs
================  =====  =====  =============================================================

9.2 Egress slice
----------------

The ports of ``mdf_slice`` are listed below. Every port except ``clk`` is
registered inside the partition.

================  =====  =====  =============================================================
Port              Dir    Width  Function
================  =====  =====  =============================================================
``clk``           in     1      Core clock
``rst_n``         in     1      Synchronous reset from the top level, active low
``slice_id``      in     2      Slice number k, tied by the top level, constant after reset
``slot_valid``    in     1      Result slot valid
``slot_data``     in     92     Result slot (9.4)
``copy_valid``    out    1      Copy valid
``copy_data``     out    128    Copy descriptor (3.5)
``copy_credit``   in     1      Link credit return
``copy_link_up``  out    1      Link up (6.3)
``queue_free``    out    2      Issue credits returned in this cycle (0 to 2)
``rd_valid``      out    1      Read data valid, one cycle for each read of this slice
``rd_data``       out    64     Read data
``init_done``     out    1      Table clear finished
``scan_en``       in     1      Scan shift enable
``scan_in``       in     8      Scan chain inputs
``scan_out``      out    8      Scan chain outputs
================  =====  =====  =============================================================

9.3 Request slot
----------------

The request slot carries the descriptor from the issue gate to the lookup.

============  ==================================================================
Bits          Content
============  ==================================================================
182:0         ``desc_data[182:0]`` (a configuration packet uses bits 83:0)
183           ``desc_data[254]`` (``ingress``)
184           ``desc_data[255]`` (``config``)
============  ==================================================================

9.4 Result slot
---------------

The result slot carries the lookup's result to every slice. Its kind is in
bits 91:90: 0 drop, 1 forward, 2 configuration.

============  ====================  =========================================================
Bits          Field                 Content for kind 1 (forward)
============  ====================  =========================================================
23:0          ``buffer``            As in the descriptor
29:24         ``arrival_port``      As in the descriptor
38:30         ``domain``            As in the descriptor
48:39         ``group``             As in the descriptor
54:49         ``hop_count``         Hop count of section 5.1, not yet decremented
70:55         ``egress_nickname``   Egress nickname of section 5.1
86:71         ``ingress_nickname``  Ingress nickname of section 5.1
89:87         ``tree``              Selected tree
91:90         ``kind``              1
============  ====================  =========================================================

For kind 2, bits 83:0 carry the configuration packet's bits 83:0. For kind 0,
bits 89:0 have no meaning.
