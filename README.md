# BonettePass-MDF

BonettePass-MDF is the TRILL multi-destination forwarder of one ingress
pipeline of a 64-port data-center bridge. It takes one 256-bit descriptor per
cycle from the ingress parser, selects one of 8 distribution trees, checks the
reverse path of transit frames and replicates each frame into 128-bit copy
descriptors on four credit links to the queue manager, one link for each group
of 16 ports. It is built on ASAP7 with one core clock of 941 ps (1.0627 GHz).
The top level `mdf_top` holds the lookup partition `mdf_lookup` once and the
egress slice partition `mdf_slice` four times, with 18 SRAMs in all.

![Routed top level](doc/images/mdf_top.png)

The picture shows the routed top level of release 1.3 (runs signoff-04 and
signoff-05, whose layouts are equal, `runs/release-13.rst`), drawn by the
flow's GDS stage: the lookup at half
height beside the west strip, the four slices in two columns on either side
of the spine, and the spine from the lookup's east edge to the east edge of
the die. SRAMs are drawn by kind, the cells as a density tint, and the labels
are in capitals because the drawing font has no others. The outline is
343.44 x 228.96 um (78,634 um2, 1.50:1).

## Release 1.3

Release 1.3 is the layout built from commit 595d6e0, whose RTL, constraints
and flow its figures come from; it differs from commit cb93962, which built
run signoff-04, only in documents and in the order of the steps of
`make signoff`. The release run is signoff-05, one
`make signoff THREADS=8 SIGNOFF_RECORD=--record` in a fresh clone with
`build/` linked to an empty folder and an empty home folder, from 00:27 to
04:20 (run 8 in `runs/release-13.rst`). Its step summary reads 9 passed,
0 failed:

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mdf_slice` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_lookup` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

The `--release` runs were made in the same invocation, each with its own
`--out` under `build/signoff/release`. The final netlists, DEF and
parasitics of every level and the partitions' databases and views are equal
to those of signoff-04, so the figures below, which name signoff-04, are
those of signoff-05 too. The pending list is empty. Main has moved on since
to release 1.4's flow (State).

Release 1.3 changes, against release 1.2:

- Each partition is hardened with its data inputs at an 80 ps edge for setup
  and an ideal edge for hold, and its Liberty views carry 80 ps as the slew
  limit of each data input. The top buffers every net into several
  partitions at each instance, ties each strap bit at its pin and holds every
  partition input pin to 80 ps (specification, section 8.6).
- `make check-view-trust` fails where a view reads better than flat timing by
  more than 30 ps on any group, in `func` and `shift`, and
  `make check-view-trust-negative` plants a fast view that carries the slow
  corner's delays. In signoff-04 the largest difference is +29.2 ps (the
  copy links' hold at FF), against +73.6 ps in release 1.2.
- The hand-off SDC of each level, mode and corner is written from the final
  layout with every reference resolved, and the read-back fails on an SDC
  that reads or sources a file (`make handoff-check-negative`).
- The ECO stage takes out the top's 24 unloaded buffers and dates its kept
  copy, so that make does not run it again. It estimates the nets that its
  repairs change instead of reading them as bare pins, and repairs slew a
  second time after legalization.
- The top's scan chains start and end on clock groups near the median
  arrival, which keeps the chain ends within the port-register skew.
- `make signoff` also runs `signoff run --release` at every level.
- The layout pictures draw the floorplan in solid colours.

Release 1.2 (commit 00d40b0, run signoff-03) signed off every level too; its
record is `runs/signoff-03.rst`.

## Targets and results

Each figure below is from run signoff-04, whose layout signoff-05 repeats,
unless the row names another run.
Runs are listed in `runs/runs.csv` and recorded in `runs/`, and the sign-off
figures are in `runs/signoff.csv`.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, whole run | SIGNOFF PASS | slice PASS (27), lookup PASS (27), top PASS (29) |
| Sign-off, release run | SIGNOFF PASS | slice PASS (28), lookup PASS (28), top PASS (30), in one invocation (signoff-05) |
| Setup, every mode and corner, extracted | no violation | slice +11.8 ps, lookup +122.5 ps, top +29.8 ps (sign-off) |
| Hold, every mode and corner | no violation | slice +6.5 ps, lookup +6.7 ps, top +17.0 ps (sign-off) |
| Flat timing over both levels, func and shift, SS and FF | no violation | passes; func SS setup top +23.8 ps, slices +63.5 ps, lookup +122.5 ps; worst hold slices +6.5 ps, lookup +8.7 ps, top +15.1 ps at FF (`runs/flat-04.rst`) |
| Views against flat timing | within 30 ps on every group | +29.2 ps at most (copy links, hold at FF) |
| Insertion delay from `clk` | 595 ps, 350 ps inside a partition | 447.1 ps at SS (282.1 ps at FF), 257.0 ps inside a slice |
| Skew over both levels | 100 ps | 96.7 ps at SS, 55.8 ps at FF |
| Port registers to their mean arrival | 47.05 ps | slice 19.3 ps, lookup 18.9 ps, top 38.5 ps |
| Clock slew at TT | 60 ps | slice 31.3 ps, lookup 30.0 ps, top 17.2 ps |
| Slew at SS | 320 ps | every level passes |
| Top routing layer | M7 | passes: signals on M2 to M7, clock on M6 and M7 |
| Static IR drop | 1% in a partition, 2% at the top, 3% summed | slice 0.52%, lookup 0.90%, top 0.98% (VDD) and 0.82% (VSS); at most 1.76% summed |
| Copy rate, sustained workload | at least 4.25 G copies/s | 4.2508 G copies/s (RTL and gate level) |
| First copy after acceptance | at most 18 cycles | 15 cycles |
| Port budgets, second set | every instance within its budget | passes at SS and FF; at SS slice station 306.3 ps of 320, credit 513.2 of 520, link 689.1 of 700, return 182.0 of 200; lookup reset 210.3 of 250 |
| Scan shift through every chain | every bit back | 8, 8 and 48 chains pass on the final netlists |
| Own checks' planted faults | each case fails on its fault | every case of `make checks-negative` fails on its fault, `make check-view-trust-negative` and `make handoff-check-negative` among them |
| Hand-off views read back | every view reads | 32 passed, 0 failed |
| Cells | about 114,000 placed (plan) | 91,521 placed over all levels and copies, taps and fill left out (slice 18,746, lookup 8,856, top 7,681) |
| Plain channels | at most 12 um | 11.96 and 11.99 um |
| SLVT share | at most 28% of cells | 3.1% over the design (top 1.0%, lookup 3.1%, slice 3.4%) |
| Outline | at most 79,000 um2 | 78,634 um2 (343.44 x 228.96 um) |
| Power, workload, TT | none | slice 17.8 mW, lookup 28.9 mW, block 102.9 mW (estimates) |
| DRC and LVS | clean | clean at every level (the top's DRC on 161 of its 805 windows, as the sign-off deck draws them) |

Figures that rest on the fakeram SRAM models, which have a typical view only,
are estimates.

## State

RTL freeze is declared at commit 54ed957, and the RTL has not changed since.
The second port budgets were set from flat-02 and both partitions were
hardened against them; their budget record is in `doc/constraints.rst`. The
top is balanced on views of the routed partitions. Its west clock branch runs
round the lookup's north corner within M7 as one path of evenly spaced
buffers, and the top's nets across the lookup get chains of buffers along the
same detour. The response collector's read gates enabled from a slice have
one more clock delay buffer, and the top's flow bounds the data path into
each partition's reset to its budget, so the top keeps to every port budget.
Its grid and bump model meet 2%. Two ECO rounds repair the routed
databases, the second on the first round's own extraction (since commit
748ca28).

Still open:

- The IR result rests on an assumed 16 um bump pad on a centred 50 um array,
  which chip integration must confirm.
- The skew over both levels is 96.7 ps at SS against 100 ps (70.5 ps in
  release 1.2): the top's registers now span 350.4 to 447.1 ps in flat
  timing. The view comparison's largest difference is 29.2 ps against its
  bound of 30 ps. Both are inside their limits with little room.
- A second `make` of the flow targets in the same build rebuilt nothing
  (`make gds-slice gds-lookup synth-top` and `make gds-top`, the flow steps of `make signoff`, printed no stage and ended in 4.8 s); a second whole `make signoff`, which runs every sign-off run and
  check again, was not made.
- Release 1.4, which recovers the area and power that hold repair spends,
  is not released. In release 1.3 the top has 1,692 hold delay cells, the
  lookup 813 and each slice 1,334, 7,841 over the design, and release 1.2
  has 1,660 at the top and 7,538 over the design (`make check-hold-cells`,
  `runs/release-14.rst`). Main's flow repairs hold in a second ECO round on
  the first round's own extraction, to 10 ps at the top, where one round at
  22 ps had put 1,129 cells in. Trial 14a, those rounds on release 1.3's
  routed top and partitions, gave 571 hold delay cells at the top and 6,720
  over the design, with flat timing, the view comparison and the port
  budget passing; its top's `signoff run` had passed 26 checks and failed none
  when this was written, with DRC, `levels`, `goals` and `record` still
  running (the record must fail, since the layout changed). No `make signoff` of release
  1.4 has run, so none of its targets is met yet, the power of every level
  at TT from the release run among them.
- A walk down the clock tree as the scan chains' order took the slice from
  1,334 hold delay cells to 537 (trial 14d), but raised the slice's power at
  TT from 17.784 to 17.826 mW and the lookup's from 28.903 to 28.916 mW, so
  no level uses it; the partitions' scan hops and the slice's station
  inputs keep their cells.
- The ECO's step that takes out unneeded hold delay cells found none in
  signoff-04 or in trial 14a, so it has not yet removed a cell in a flow run.
- The testbench's known weaknesses are in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list in `rtl/files.f` |
| `model/`, `tb/` | Reference model and the self-checking top-level testbench |
| `constraints/` | SDC for each level in the modes `func` and `shift`, and the flow's own set |
| `flow/` | Tcl flow library and the settings, floorplan, clock and routing scripts of each level |
| `scripts/` | The project's own checks beside sign-off, the hand-off targets and `make signoff` |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, constraints and budget record, design review, verification and integration notes |
| `runs/` | Table of runs, the sign-off figures and the records of the runs that decided something |

## Building and testing

The tools needed are OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level,
the flow through global placement of the slice, `signoff run --early` on the
placed slice and on the scan-swapped synthesized netlists of the lookup and
the top, and the floorplan and scan check with its negative case.

`make signoff THREADS=8` rebuilds every level from a clean checkout. The slice
and the lookup are built side by side, the top is then built on the views of
the routed partitions while the partitions' `signoff run` and
`signoff run --release` go on, the top's `signoff run`, the hand-off views
with their read-back and the project's own checks follow, and last the top's
`signoff run --release` and the negative cases of the own checks.
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, which each level's
release run then reads. A
stage is rebuilt when the content of its inputs changes, not their dates, and
each level's stages are synthesis, floorplan, placement, tree, route, ECO,
hold, final and GDS (`make route-slice`, `make eco-top`, `make hold-top` and
the like stop at one). The ECO stage extracts the routed database and
repairs slew, hold and setup misses, and keeps the routed database when it
finds none; the hold stage, the ECO's second round, extracts the ECO's own
routing and repairs hold on it to the level's margin (specification,
section 12).

`make handoff` gathers the hand-off views of every level in
`build/handoff/LEVEL` and reads each of them back (`make handoff-check`). The
project's own checks are `make check-floorplan`, `make xsim`, `make
scan-sim-all`, `make check-vt`, `make check-channels`, `make
check-clock-tree` (both corners), `make check-flat-timing` (reports in
`build/handoff/flat`), `make check-view-trust` (views within 30 ps of flat
timing on every group) and `make check-port-budget`, and `make
checks-negative` runs their planted-fault cases, `make
check-view-trust-negative` and `make handoff-check-negative` among them.
`make check-hold-cells` counts the hold delay cells of every level by path
class; it is a measurement and judges nothing.
