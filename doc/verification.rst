.. ==========================================================================
.. verification.rst
.. Testbench runs, figures, mutant survivors and limits
.. ==========================================================================

=====================================
BonettePass-MDF verification
=====================================

1 Testbench
===========

The testbench ``mdf_tb`` drives ``mdf_top`` at its ports only. It was written
from BonettePass-MDF interface, and its reference model (``mdf_model_pkg``)
gives the expected copies of every accepted descriptor and the value of every
read. The scoreboard compares the copies of each link in order and the
responses in order of acceptance. Each copy link ends in a queue-manager model
that grants credits by the rules of section 6.3 of that document, with its own
buffer size, drain rate and grant rate.

Three read results depend on when an access meets the traffic, so the bench
checks them against a range. A drop counter read may count the drops of
forwarding descriptors that passed the read in the issue gate. A copy counter
read or clear is ordered only against copies that have left (section 8.2 of
that document), and the model allows 24 cycles for a packet to reach a slice.
An issue credit read is exact only when no traffic is in flight. A queued copy
may carry the source MAC and VLAN of its port from before or after a write to
them, and the bench accepts either.

The same bench and the same run list serve the partitions. The sign-off
configurations of the lookup and of the slice simulate the whole block and
draw their mutants inside ``dut.u_lookup`` and ``dut.u_slice0``.

2 Runs
======

The runs are listed below under their plusargs in ``design.json``. Each run
starts with a reset from power-up and offers its first packet in the first
cycle in which ``desc_ready`` is high. Sign-off takes at most twelve runs, so
two runs go on with a second test (``+then``) after a minimum reset in the same
simulation. That test's cycles are counted from the reset. The watchdog ends a
run after 60,000 cycles, or 100,000 in ``+test=counters``.

==============================  =======  ===================================================================
Run                             Cycles   Checks
==============================  =======  ===================================================================
``+test=workload``              5,406    Flood, group multicast, and one copy for each slice at the full
                                         rate, measured over 800 cycles, then mixed traffic with drops and
                                         configuration. Its activity gives the power figure.
``+test=latency``               1,294    32 single descriptors, each drained before the next. First copy
                                         at most 18 cycles after acceptance.
``+test=config_order``          7,605    Reads, writes and forwarding around a waiting read, a tree mask
                                         write behind an outstanding read, a copy counter cleared with
                                         copies queued behind withheld credits, undefined targets, tables
                                         and addresses, and target 7 with every table code on rows that
                                         hold data.
``+test=reset``                 40,024   Minimum reset in mid-traffic, two resets close together, resets
                                         around the first access, a long reset, resets with data in the
                                         edge rows of every table, a second reset 100 cycles into the
                                         table clear, adjacency records gone after reset, and reset at
                                         every offset of a burst of configuration packets.
``+then=reset_window``          3,711    Ten resets with ``rst_n`` falling at 10, 35, 60 or 90% of a
                                         cycle while a descriptor is offered in every cycle. E1 is the
                                         first rising edge that samples ``rst_n`` low, and neither
                                         west-edge port may complete a transfer from E5 until
                                         ``desc_ready`` rises after the reset. A read of a slice, the
                                         lookup or the top is timed so that its response is due at E2
                                         to E6. Resets of 8 to 40 cycles, each followed by checked
                                         traffic.
``+test=link_credits``          3,505    Small queue-manager buffers, reset with a full buffer, voided
                                         credits, and a credit pulse one cycle before, at and after the
                                         rise of ``copy_link_up``.
``+then=scan_noise``            3,051    Checked traffic, then 400 cycles with ``scan_en`` high and
                                         random ``desc_valid``, ``desc_data``, ``resp_ready``,
                                         ``copy_credit`` and ``scan_in``, which give each link about 200
                                         credit pulses and no copy. A minimum reset follows, then every
                                         table reads zero and traffic is checked again. The bench
                                         leaves the slice's assertions on.
``+test=backpressure +seed=5``  17,453   1,500 random descriptors and packets, links stopped at random and
                                         ``resp_ready`` low 70% of the time.
``+test=drops``                 1,060    Every drop reason, the priority of the first reason, drop
                                         counters read, cleared and read again, descriptors with an
                                         empty mask, and a nickname moved between two ways of its hash
                                         set with transit descriptors between the two writes.
``+test=tables``                18,799   Every table written and read, bits past each field, both staging
                                         registers and their reuse across rows, all-slices writes, top
                                         registers, MAC and VLAN rewritten with copies in flight, reads
                                         followed by lookups, back-to-back accesses to one row, and copy
                                         counters cleared.
``+test=random +seed=1``        9,924    Random traffic and configuration, random link rates and response
                                         stalls, with a reset in mid-traffic.
``+test=random +seed=2``        10,744   As seed 1, without the reset.
``+test=random +seed=3``        11,547   As seed 1.
``+test=counters``              46,470   Every copy counter cleared in turn, by slice and for all slices,
                                         with the later counters read after each clear, and a stream of
                                         33,000 copies on port 10 + k of slice k, read at 20,000 copies
                                         and at the end.
==============================  =======  ===================================================================

The twelve runs take about 3.9 s of simulation together at the top level
(Verilator 5.046, ``make function-top`` at commit d392fa1).
The checks added for the mutant survivors are described below.

- Table edges. Before a reset the bench writes rows 0, 1, 99, 100, 127, 128
  and 255 of every SRAM macro (both halves of the 128-bit rows) and every
  register table, and reads them all back as zero after it. The same is done
  with a second reset 100 cycles after the rise of the first, which cuts the
  table clear short.
- Adjacency after reset. Two bridges in each way hold records in both halves
  of both macros. After a reset every table but the adjacency table is written
  again, and each bridge sends a transit frame on every tree from the arrival
  port that its old record held. Each frame must be dropped for reason 5.
- Reset in flight. A burst of eleven configuration packets and two forwarding
  descriptors is offered, and ``rst_n`` falls from 6 cycles before the first
  offer to 30 cycles after it, so that every packet meets the reset at every
  stage from the intake to the response port. Packets accepted after the fall
  are lost, and a response delivered at the first 3 edges that sample
  ``rst_n`` low is checked when the scoreboard expects one. The first packet after the reset writes half 1 of a pruning row,
  and the reads after it show the staging registers, rows 0 and the drop
  counters as reset left them.
- Back-to-back accesses. With no read outstanding, a write and a read of one
  row (or a read, a write and a read) take consecutive slots, for every table
  of the lookup and of each slice and for all-slices writes.
- Reads between lookups. A read of a group, nickname or adjacency row is
  followed in the next cycles by lookups that read other rows of the same
  macro, and by writes to other rows.
- Copy counters. Port p of every slice holds p + 1 copies before the clears.
  After the clear of a port, the read of that port must give zero and the
  reads of the ports not yet cleared their old counts.

3 Figures
=========

Two runs print a figure for sign-off, as listed below. The figures are the
same at all three levels.

=======================  ==================  ==========  ========================================
Figure                   Run                 Result      Limit
=======================  ==================  ==========  ========================================
``copy_rate_gcps``       ``+test=workload``  4.2508      4.25 G copies/s
``first_copy_cycles``    ``+test=latency``   15          18 cycles at most
=======================  ==================  ==========  ========================================

Every run also prints the copies on each link, the descriptors and responses,
the drops for each reason and its cycle count. ``+test=counters`` prints the
mean round trip of a read, 16.0 cycles from acceptance to the next read's
acceptance.

4 Mutants and coverage
======================

The results of ``signoff run CONFIG --only design,bench,coverage,mutants``
with the runs above are listed below.

==============  ===============  ===============  ===========  ==========
Level           All mutants      Control mutants  Lines        Branches
==============  ===============  ===============  ===========  ==========
``mdf_top``     30 of 30         17 of 20         535 of 535   177 of 177
``mdf_lookup``  27 of 30         19 of 20         245 of 245   78 of 78
``mdf_slice``   30 of 30         20 of 20         213 of 213   75 of 75
==============  ===============  ===============  ===========  ==========

The bars are 26 of 30 and 14 of 20 mutants, and 90% of lines and branches.
The draw of the slice set aside mutants 6 and 8 and that of the lookup set
aside mutant 7, by the rule for RAM pins and scan mode.

4.1 Survivors
-------------

The survivors and the reason why no short test at the ports reaches them are
listed below. Each number is the mutant's number in its level's draw.

- ``mdf_top`` 91: bit 31 of the copy counter of slice 0 port 11 stuck at 0.
  Bit 31 needs 2^31 copies on one port, which is 2.1 billion cycles at one
  copy per cycle, or about 19 hours of simulation at 32,000 cycles per second.
  A write can only clear a counter, so no test can start it near the top. The
  stream of ``+test=counters`` reaches bit 15, and catches the slice's bit 14
  (``mdf_slice`` 98).
- ``mdf_top`` 90: a packet of target 7 is issued down the pipeline instead of
  being answered by the top level. No partition decodes target 7, so a write
  changes no table and a read still returns zero. Only the cycle in which the
  response is offered moves, and the interface leaves that cycle free, while
  responses keep their order of acceptance. ``+test=config_order`` sends
  writes and reads of target 7 with every table code, between forwarding
  descriptors and other reads, and reads every named row back. They all pass
  with the mutant in place.
- ``mdf_top`` 94: the group SRAM of slice 0 is read in every slot, not only in
  forwarding and group-read slots. The data of a read is taken only in the
  stage after it, so the extra reads change the SRAM's activity and nothing
  that an output shows. Group reads followed in the next cycles by lookups of
  other groups and by writes to other group rows (``+test=tables``) return the
  right rows with the mutant.
- ``mdf_lookup`` 90: the clock gate of the table-clear row counter is not
  opened by reset. Resets from rest with data in rows 0, 1, 99, 100, 127, 128
  and 255 of every macro, in mid-traffic, and 100 cycles into a table clear
  (``+test=reset``) all leave those rows zero with the mutant, and
  ``desc_ready`` still rises only after every partition has finished its
  clear. No reset of the specification's minimum length or longer shows a
  difference at the ports.
- ``mdf_lookup`` 5: the test pin of the clock gate of nickname way 0 is
  inverted, so that gate stays open in functional mode and its bank loads in
  every cycle. Reads of nickname rows followed by transit lookups in the next
  cycles (``+test=tables``) return the right entries, so the extra loads are
  never used. Only power changes.
- ``mdf_lookup`` 22: the transit flag of lookup stage 3 is reset to 1. The
  flag takes the value of stage 2 in the first cycle after reset, so it
  differs only while reset is asserted. The reset sweep puts transit and
  ingress frames at every stage when reset arrives, and the drop counters and
  tables read as zero afterwards.
- ``mdf_lookup`` 12: bit 23 of the drop counter read data stuck at 0. It needs
  2^23 (8,388,608) drops of one reason, about 260 s of simulation, or 45 times
  the time of all runs together. A write clears a drop counter and cannot
  preset it.

The survivors of the previous draw that the new checks catch are listed below.

========================  ===============================================  ==========================
Mutant                    Change                                           Caught by
========================  ===============================================  ==========================
``mdf_lookup`` 102        Adjacency SRAMs not cleared after reset          ``+test=reset``
``mdf_slice`` 17          Clear of port 13's copy counter does nothing     ``+test=tables``
``mdf_slice`` 95          Reset value of a stage-12 write strobe inverted  ``+test=reset``
``mdf_slice`` 98          Bit 14 of port 10's copy counter stuck at 0      ``+test=counters``
========================  ===============================================  ==========================

5 Known weaknesses
==================

The bench leaves the gaps below.

- Copy counters are checked above bit 5 on four ports only (port 10 + k of
  slice k), and above bit 15 on none. Bit 31 needs 2^31 copies on one port,
  which is 2.1 billion cycles at one copy per cycle, or about 19 hours of
  simulation at 32,000 cycles per second. A counter can only be cleared, never
  loaded, so no shorter test reaches it.
- Drop counters count at most a few hundred drops, and their saturation is not
  tested. It needs 2^32 - 1 drops of one reason, over 4.2 billion cycles at one
  drop per cycle, or about 37 hours of simulation. A write clears a drop
  counter and cannot preset it.
- After a reset only the edge rows of each macro are read back. The other rows
  are covered by forwarding only where the traffic uses them.
- Packets offered while the reset reaches the intake are aimed at those cycles
  only in the reset sweep and in ``+then=reset_window``. Elsewhere the bench
  holds the parser off for the first 7 cycles of a reset.
- Reads of the issue credit counters are exact only when no traffic is in
  flight, and copy counter reads allow 24 cycles for a packet to reach a slice.
  An error that stays inside those ranges is not seen.
- The response latency and the cycles in which ``desc_ready`` is low are
  checked only against the limits of the specification (first ready within
  300 cycles of the rise of ``rst_n``, forwarding not held by a waiting read),
  not cycle by cycle.
- ``scan_en`` is raised only in ``+then=scan_noise``. The RTL holds no scan
  chains, so in RTL simulation it only opens the clock gates, and shifting
  through the chains is left to the scan shift simulation.
- While ``scan_en`` is high and until the reset after it, ``+then=scan_noise``
  ignores every output. It prints the copies sent during the shift and fails
  only when no link has taken 64 credit pulses, because on a netlist
  ``copy_valid`` carries chain data during the shift.
- A response taken at E1 to E4 of a reset while the scoreboard expects no read
  is printed and not checked, since it can answer a read accepted after the
  fall.
- Each random run has one fixed seed, so a run explores the same traffic every
  time.
- The slice's assertions are armed at the first reset, so they check nothing
  in the cycles before it. Gate-level simulation with random initial values
  fired ``idle_head_empty_store`` at time 0 before they were armed, in the
  lookup's whole sign-off run of this session.

6 Own checks and their negative cases
=====================================

Each check that the project writes beside sign-off has a negative case in
``tests/cases/``. A case plants one fault in a copy of a real database or
netlist, runs the check on both copies, and passes only when the broken copy
fails on exactly the planted fault and on nothing that the unbroken copy
passed. ``make checks-negative`` runs the cases listed below.

=============================  ============================================================  ==========================================
Check                          Planted fault                                                 Target
=============================  ============================================================  ==========================================
Floorplan and scan             One pruning macro mirrored, ``clk`` moved to the north edge   ``check-floorplan-negative``
SLVT share                     Slice cells swapped to SLVT until 45% of its cells            ``check-vt-negative``
Channels                       ``u_slice1`` moved 6 um east, an 18 um channel                ``check-channels-negative``
Clock tree                     Three HB4 delay cells on the clock of ``u_slice1``            ``check-clock-tree-negative``
Flat timing                    Ten HB4 delay cells on ``slot_valid`` of ``u_slice1``         ``check-flat-timing-negative``
Scan shift simulation          SE of the middle flop of slice chain 2 disconnected           ``scan-sim-negative``
=============================  ============================================================  ==========================================

The cases were first run on placed databases (``PLACED=1``). There the
clock-tree case fails, because the placed top has no tree and its unbroken
copy already misses every clock-tree limit, so a planted fault cannot be told
apart. On the routed databases of flat-02 it failed as well, because its
unbroken top was estimated from placement with the
platform's clock wire (381 ps of skew). The case now extracts a routed top.
Their results on the routed databases are given in the README.

Three further checks compare figures rather than judge a limit of their own,
and have no planted-fault case in ``make checks-negative``. Each was seen to
fail on bad inputs instead, as listed below.

=====================  ===================================================  ============================================================
Check                  What it measures                                      Bad inputs seen to fail
=====================  ===================================================  ============================================================
``check-port-budget``  Top share and time left inside of each port group     A missing netlist, a port group that matches no port, a
                       over every instance, against the budgets              partition figure from other inputs, a link budget of 700 ps
                                                                             on the routed slice of flat-02 (inside -3.5 ps)
``check-view-trust``   The top's slack on the partitions' Liberty views      A missing SPEF, an unparsed line, flat figures of another
                       beside the flat slack of the same port groups         corner or from changed inputs
``handoff-check``      Every hand-off view read back in its tool             A truncated Liberty view, an SDC that names a missing port,
                                                                             a time-out, a missing tool
=====================  ===================================================  ============================================================

