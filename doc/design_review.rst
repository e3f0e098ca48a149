.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

===============================
BonettePass-MDF design review
===============================

1 Record
========

The plan was reviewed twice against the requirements, by readers who had no
part in it. Each fault below was shown with a concrete case worked through the
plan. Rows F1 to F9 come from the first review and rows R1 to R5 from the
second. The fixes are part of the specification and of BonettePass-MDF
interface, and each row names the testbench run or the sign-off step that
covers it. High severity means that the block would give wrong results, hang
or fail sign-off. Medium severity means a wrong figure or a check that would
be lost.

The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - At the planned depth of 16 the issue gate has no credit in hand on
       single-copy traffic, because a credit can be spent again 16 cycles
       after it is taken. One more register in the loop would cut the rate to
       16/17 of full, 4.0 G copies/s against 4.25. At depth 8, traffic with
       two copies per slice would fall short in the same way.
     - high
     - ``COPY_QUEUE_DEPTH`` is at least the loop length plus one, counted on
       the final pipeline, and each register added to the loop raises the
       floor. Within the floor and 24 the depth is set by the slice's cell
       count (specification, section 4.1).
     - ``workload``, with single-copy traffic and ``copy_rate_gcps`` of 4.25
       or more
   * - F2
     - Reads R1 and R2 and a write W to the row of R2 arrive in that order.
       If R2 waits for R1 and W passes it, R2 returns the new value. With
       ``resp_ready`` low, a third read has nowhere to wait and stops all
       forwarding.
     - high
     - Configuration packets stay in order, and a read is outstanding until
       its response handshake. A configuration packet behind a waiting read
       holds ``desc_ready`` low (interface, section 8.1).
     - ``config_order``, with read, read and write to one row under
       ``resp_ready`` low
   * - F3
     - Twelve copies to port 5 wait for link credits when the copy counter of
       port 5 is cleared. The counter reads 12 after they leave, although all
       twelve were queued before the clear.
     - medium
     - None in the logic, because the counter sits after the copy queue. The
       counters count copies in the order in which they leave, and the
       interface states this as an exception to the write order (section
       8.2).
     - ``config_order``, with a clear while copies are queued
   * - F4
     - Registers with a reset value sit behind clock gates that only their
       enable opens, and no enable is high in reset. From an all-ones start
       the credit counters stay at 31 and the queues overfill. From all zeros
       nothing is issued.
     - high
     - The local reset opens each clock gate whose bank has a reset value.
     - ``reset`` at the minimum length, on RTL and on netlists from random
       and all-ones starts, and the four-state simulation
   * - F5
     - The queue manager holds all credits of a link while this block alone
       is reset. The slice restarts with a full credit count, sends that many
       copies into a full buffer and stays that far ahead.
     - high
     - The link credit counter is zero after reset, and the queue manager
       grants credits only after the rise of ``copy_link_up`` (interface,
       section 6.3).
     - ``link_credits``, with credits held by the queue-manager model
   * - F6
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the gates.
       The gated registers are untimed and shift hold is not repaired, while
       sign-off times it. A false path on ``slice_id`` would also remove the
       input bound that sign-off requires.
     - medium
     - The flow reads one SDC with ``scan_en`` free, and the sign-off modes
       set it by case analysis. ``slice_id`` is timed with the station budget
       and has no exception.
     - Sign-off timing in ``shift`` at FF at each level, and the ``slice_id``
       assertion in all bench runs
   * - F7
     - A 96 um slice over 84 um macros leaves a 12 um band, below the 14 um
       row minimum, and the slice starts near 60%. Two slice rows and the
       spine need 216 um in a 214 um outline, and the lookup starts at 45%.
     - high
     - The slice is 100 um tall, which leaves a 16 um band. The partitions and
       the outline are sized from cell area, macros and halos (specification,
       section 10), and trial synthesis replaces the figures.
     - Utilization of each partition at the first placement, in the
       floorplan check
   * - F8
     - The copy link and credit of a west-column slice cross about 130 um of
       top-level wire and a port buffer, 125 to 160 ps at SS, but the plan
       gave the top 130 ps and 100 ps. The one slice constraint set would fail
       on the west instances.
     - high
     - The slice budgets are set by the west column, with 680 ps on the
       copy-link outputs and 620 ps on ``copy_credit`` (specification, section
       8.2).
     - Flat timing across both levels, with the slack of each slice instance
       recorded before and after the rebudget
   * - F9
     - A tall lookup cuts the west strip off from the spine. The clock branch
       to the strip runs about 490 um (about 300 ps), and the return nets of
       the credit loop take the same detour.
     - medium
     - The lookup stands at half height. The top regions beside it carry the
       return nets and a named clock branch to the west strip, and the top
       tree is balanced to that branch.
     - Insertion and skew script on the routed top level, and the flat skew
       over both levels
   * - R1
     - Holding ``scan_en`` at 1 in the shift sign-off SDC holds the SE pin of
       each clock gate at 1. OpenSTA passes no edge through such a gate, so
       the scan flops behind it get no setup or hold check in shift, and a
       hold violation on the final layout would pass sign-off.
     - high
     - The shift SDC sets the value 1 on the SE pins of the scan flops only
       and leaves the SE pins of the clock gates free. Sign-off then fails if
       a scan flop has no clock.
     - Sign-off timing in ``shift`` at SS and FF at each level
   * - R2
     - A read of an unused table, or a read with target 5 (all slices, which
       is defined only for writes), gets no response. The read stays
       outstanding, and the next configuration packet holds ``desc_ready`` low
       for good.
     - high
     - Each read gets one response. The addressed partition returns zero for
       unused tables and addresses, and the top level answers targets 5 and 7
       itself (interface, section 3.2).
     - ``config_order``
   * - R3
     - The plan let forwarding descriptors pass a configuration packet that
       waits behind an outstanding read. A descriptor could then pass a write
       and be copied to a port that the write had removed.
     - high
     - Only a read waits for an outstanding read, and only a waiting read can
       be passed. Writes issue in order (interface, section 8.1).
     - ``config_order``, with a port-mask write under a stalled response
   * - R4
     - A credit pulse for an old copy in the cycle in which ``copy_link_up``
       rises is counted, and the queue manager then grants all its entries,
       which is one credit too many.
     - high
     - The queue manager sends no credit until it has sampled
       ``copy_link_up`` high, and the slice ignores credit pulses up to and
       including the cycle of the rise (interface, section 6.3).
     - ``link_credits``, with credit pulses around the rise
   * - R5
     - Software moves a nickname to another way of its hash set by writing
       the new way and then clearing the old one. A transit descriptor
       accepted between the two writes finds the nickname valid in two ways.
       The plan gave no result for two hits, and a hit-way encoder that
       merges them would address the adjacency record of another RBridge.
     - high
     - More than one hit drops the descriptor for reason 3 (several hits),
       ahead of the tree and reverse-path checks, and drop counter 3 counts
       it (interface, sections 4.1 and 5.2).
     - ``drops``, with a nickname moved between ways, no copy from the
       descriptors between the two writes and their count read from drop
       counter 3

2 Changes after layout
======================

Two changes to the plan came from the routed top, and their rows are listed
below in the same form. L1 keeps the plan's route for the clock branch to the
west strip, round the lookup through the free top region beside it, and
changes how the branch and the top's west-east nets are built along it. L2
changes the top's flow, not its constraints, so that the top keeps to the
budgets that flat timing and the port budget check count. L3 to L5 came from
reading release 1.2 as a hand-off to chip integration. L3 changes the
partitions' flow sets, their views and the top's flow, and gives the view
comparison a bound. L4 changes the hand-off, and L5 the top's netlist. L10
and L11 change the RTL after layout. Low severity means a cost in area or a
tidiness fault that no check sees.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The clock branch to the west strip ran round the lookup through the
       region south of it, 376 um of wire and five buffers, and the strip's
       registers came at 496 ps against the partitions' 405 ps mean. The
       spine's registers and the partition ports were held back by chains of
       up to seven BUFx4 cells to meet them. Wire and cells scale apart
       between SS and FF, so at SS the spine launched late into the strip's
       response clock gate (setup -24.3 ps), and a scan hop from the
       strip into the spine missed hold (-13.0 ps at SS, run top-route-02).
     - high
     - Three attempts were made, the first being the failing case. The
       second ran the branch straight west over the lookup on M8 and met
       setup, hold and skew, but broke the
       specification's top routing layer, M7 (128 nets on M8 and 17 M8.S.5
       markers, run signoff-01), and was withdrawn. The third keeps the
       branch within M7 round the lookup's north corner, as one path of
       four BUFx16f cells evenly spaced over 295.8 um from the tap to the
       centroid of its sinks; the strip's registers then come at 423.0 ps
       against the partitions' 374.8 ps, and the other branches are held
       back by one to four BUFx4 cells. Every branch is mostly cell delay,
       so the balance set at SS holds at FF (specification, section 7).
       The top's west-east nets, which repair had buffered on the straight
       line over the lookup and left to the legalizer to move to its edge,
       get chains of buffers along the same detour.
     - Runs top-route-04 and signoff-02
   * - L2
     - With every level signed off, two of the project's own checks failed
       at the top (run signoff-02). Flat timing read -1.4 ps at SS on
       ``desc_data[78]`` into ``head_word[78]``, through three hold delay
       cells, while the top alone read +24.5 ps: flat timing counts the
       block pins' external delays from a register 25.8 ps later than the
       top's constraints do. The port budget failed on the lookup's reset
       input (281.9 ps of 250), which no repair saw because the view's setup
       check left the top 439.5 ps, and on the east column's return outputs
       (204.5 and 202.9 ps of 200), of which the collector's read gates took
       all but 1.4 ps.
     - medium
     - The ECO stage takes out hold delay cells that a path under the route's
       40 ps setup margin does not need on the extracted database, and
       repairs hold 10 ps above the route margin. The top's route and ECO
       stages bound the data path into each partition's ``rst_n`` to its
       budget less 20 ps. Each read gate enabled from a slice gets one more
       BUFx4 on its clock pin (specification, sections 7, 8.4 and 12).
     - Runs top-route-05 and signoff-03
   * - L3
     - The partitions' Liberty views read up to 73.6 ps better than flat
       timing on input groups at SS (run signoff-03). Each view took its
       input checks with an ideal edge, while the top drove ``slot_valid``
       into all four slices from one INVx2 with 217 ps of slew at the pins,
       and the lookup's requests and the slices' scan inputs arrived with up
       to 222 and 517 ps. The comparison had no bound, so it passed at any
       figure.
     - high
     - Each partition is hardened with its data inputs at 80 ps for setup
       and an ideal edge for hold, and its views carry 80 ps as the slew
       limit of each data input, which the top's repair and sign-off hold
       at the pins. The top gives each net into several partitions a buffer
       at every instance and each strap bit a tie cell of its own. The
       comparison fails above 30 ps on any group in ``func`` and ``shift``,
       and fails on a slice fast view that carries the slow corner's delays
       (specification, section 8.6, and integration notes, section 8.4).
     - Run signoff-04, ``make check-view-trust`` (+29.2 ps at most) and
       ``make check-view-trust-negative``
   * - L4
     - The hand-off SDC of every level sourced the sign-off command's helper
       by its install path, so an integrator's tools could not read it.
     - medium
     - The hand-off writes each mode's constraints from the final layout at
       SS and at FF with every reference pin resolved, and the read-back
       fails on an SDC that reads or sources any file (integration notes,
       section 8).
     - Run signoff-04, ``make handoff`` (32 passed, 0 failed) and
       ``make handoff-check-negative``
   * - L5
     - Threading the scan chains again at the top's tree stage left 8
       buffers that drive nothing in the final netlist, each the last of a
       chain of three.
     - low
     - The ECO stage takes out every buffer that drives only such buffers,
       24 in all, with ``remove_buffers``, which keeps the top's module
       hierarchy whole.
     - Run signoff-04: the top's ``lvs`` and ``equiv`` pass without the
       buffers

   * - L6
     - The top's port-register skew read 49.7 to 56.9 ps against 47.05 ps
       in the trials of release 1.3. The first flop of scan chain 5, a
       register of ``scan_in[5]``, sat behind a read gate with one more
       delay buffer, 50.4 ps after the mean of the port registers, because
       the serpentine starts a chain on the latest flop of a group.
     - medium
     - At the top, a chain whose first or last clock group comes more than
       10 ps after the median arrival of the top's flops starts or ends on
       the nearest group of the same edge (specification, section 11).
     - Trial 13d (37.9 ps) and run signoff-04 (38.5 ps)
   * - L7
     - The ECO's slew repair saw no wire on the nets that it changed, since
       a changed net loses its extracted parasitics and no estimate was
       made. It left a BUFx2 driving 146 um, and up to two pins over the
       320 ps slew limit at SS after the ECO (trials 13a to 13d).
     - medium
     - The ECO sets the parasitics source to the placement estimate once
       the SPEF is read. Its slew repair estimates at M2's RC for a wire
       half as long again, its hold repair at the kit's average. It repairs
       slew again after legalization, and reports the slew on its own
       extraction after routing (specification, section 12).
     - Trials 13d to 13f and run signoff-04 (every level's slew passes)
   * - L8
     - The ECO repaired hold in one round to the route's margin plus 10 ps,
       22 ps at the top, on every build, since the routed top always has
       slew misses. In signoff-04 it put 1,129 of the top's 1,692 hold
       delay cells in, while the routed database's own extraction read the
       worst hold at 7.7 ps at FF with 6 endpoints under 10 ps.
     - medium
     - The ECO runs in two rounds, each a stage with its own database; the
       second extracts the first round's own routing and repairs hold on it,
       to 10 ps at the top, 5 ps in the slice and misses only in the lookup.
       The top's first round repairs misses only (specification, section 12).
     - Trial 14a (``runs/release-14.rst``) and run signoff-06: 686 hold
       delay cells at the top against 1,692 in release 1.3; flat timing, the
       view comparison and the port budget pass.
   * - L9
     - Most of the partitions' hold delay cells sit on scan hops between
       clock groups whose clock paths part near the root: 1,796 of the
       slices' 3,764 scan hop cells in signoff-04 would leave their hop
       under 0 ps without them.
     - low
     - Not changed. A walk down the clock tree in each chain took the slice
       from 1,334 hold delay cells to 537 (trial 14d), but its longer hops
       drew more power at TT than the cells had; the flow keeps the walk as
       an option that no level sets (specification, section 11).
     - Trials 14b to 14f and 14h; open
   * - L10
     - The descriptor port accepted a packet in the cycle in which the
       intake's reset was asserted. ``desc_ready`` is a register of the
       intake that only the top's local reset clears, one register after
       the distribution stage, so with ``desc_valid`` held high a transfer
       completed at E5, the fifth edge that samples ``rst_n`` low, and the
       intake's reset then dropped the packet. ``resp_valid`` had the same
       structure.
     - high
     - ``desc_ready`` and ``resp_valid`` are also cleared by a second
       synchronizer of ``rst_n``, so the last transfer after the fall
       completes at E3 (specification, section 6, and interface, section 7).
       Two other mends were laid out and dropped. With the distribution
       register clearing them, the lookup's reset path read 273.1 ps at
       global route against the flow's 230 ps bound (commit f1e963c). With
       the first synchronizer's output, placement drew it and the
       distribution register to the west edge, and ``u_slice1/rst_n`` read
       386.3 ps against 290 ps (commit 9aca25f).
     - ``+then=reset_window``, which fails at E5 on the RTL before the
       change
   * - L11
     - With ``scan_en`` high every clock gate is open, and in RTL simulation
       the slice's link credit counter counted each pulse on
       ``copy_credit``. A queue manager that shifts its own chains drives
       those pulses at random, and after 63 pulses with no copy sent the
       assertion ``credit_no_overflow`` stopped the simulation, although a
       reset after the shift clears the counter.
     - medium
     - The assertions of the slice are off while ``scan_en`` is high and
       stay off until the next reset of two cycles with ``scan_en`` low.
     - ``+then=scan_noise``, which stops on ``credit_no_overflow`` on the
       RTL before the change
