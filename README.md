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

The picture shows the routed top level of trial 13b (release 1.3 in
progress, `runs/release-13.rst`), drawn by the flow's GDS stage: the lookup at
half height beside the west strip, the four slices in two columns on either
side of the spine, and the spine from the lookup's east edge to the east edge
of the die. SRAMs are drawn by kind, the cells as a density tint, and the
labels are in capitals because the drawing font has no others. The outline is 343.44 x 228.96 um (78,634 um2, 1.50:1).

## Release 1.2

Release 1.2 is the layout built from commit 00d40b0, whose RTL, constraints
and flow its figures come from. The commits after it change only documents,
run records and the pending list. The figures are those of run signoff-03, a
`make signoff THREADS=8` in a fresh clone with `build/` linked to an empty
folder and an empty home folder (`runs/signoff-03.rst` gives its two passes;
the second, after one commit to the ECO stage, rebuilt only the stages whose
inputs had changed). The partitions' final databases are equal by SHA-256 to
those of signoff-01. Every level's `signoff run` ends in SIGNOFF PASS, and
every own check of `make signoff` passes:

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mdf_slice` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_lookup` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

The `--release` runs were made from the same build, each with its own `--out`
under `build/signoff/release`. The pending list is empty.

## Release 1.3, in progress

The main branch holds the changes of release 1.3, which no `make signoff` has
yet built from end to end (`runs/release-13.rst`):

- Each partition is hardened with its data inputs at an 80 ps edge for setup
  and an ideal edge for hold, and its Liberty views carry 80 ps as the slew
  limit of each data input. The top buffers every net into several
  partitions at each instance, ties each strap bit at its pin and holds every
  partition input pin to 80 ps (`doc/spec.rst`, section 8.6).
- `make check-view-trust` fails where a view reads better than flat timing by
  more than 30 ps on any group, in `func` and `shift`, and
  `make check-view-trust-negative` plants a fast view that carries the slow
  corner's delays.
- The hand-off SDC of each level, mode and corner is written from the final
  layout with every reference resolved, and the read-back fails on an SDC
  that reads or sources a file (`make handoff-check-negative`).
- The ECO stage takes out the top's unloaded buffers and dates its kept copy
  so that make does not run it again.
- The top's scan chains end on the clock group nearest the median arrival.
- `make signoff` also runs `signoff run --release` at every level.
- The layout pictures draw the floorplan in solid colours.

Three `make signoff` attempts were stopped before their end, and the top of
the first was carried on by hand as trials 13a, 13b and 13c. Both partitions gave
SIGNOFF PASS (27 checks each) and the lookup's release run PASS (28). On the
layout of trial 13a, flat timing passes in both modes at both corners
(func SS setup top +22.1, lookup +122.5, slices +63.5 ps; FF hold top +13.0,
lookup +8.7, slices +6.5 ps), the port budget passes at SS and FF, and the view
comparison passes at its bound of 30 ps with +28.8 ps at most, against
+73.6 ps in release 1.2. The top's sign-off timing fails on two items, which
stand in `signoff/pending`:

| Item | Limit | Best figure | Cause |
|---|---|---|---|
| Port-register skew | 47.05 ps | 49.7 ps (trial 13b; 50.4 in 13c, 56.9 in 13a) | The collector's registers behind the read gates enabled from a slice, about 50 ps after a mean that fell by 23 ps when the top was balanced to the new views |
| Slew at SS | 320 ps | two pins, worst 368.6 ps (13b), 381.5 (13c), 385.2 (13a) | The ECO routes every net again, and a net within the limit before it comes out over; a second ECO pass and a second slew repair after legalization did not clear it |

The hand-off of trial 13b was written and read back (32 passed, 0 failed), and
its negative case passes. The top's whole sign-off run (DRC, LVS, equivalence
and the rest), the release runs and the other own checks were not run on
release 1.3. Release 1.2 below is the last layout
that every level signs off.

## Targets and results

Each figure below is from run signoff-03 unless the row names another run.
Runs are listed in `runs/runs.csv` and recorded in `runs/`, and the sign-off
figures are in `runs/signoff.csv`.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, whole run | SIGNOFF PASS | slice PASS (27), lookup PASS (27), top PASS (29) |
| Setup, every mode and corner, extracted | no violation | slice +13.0 ps, lookup +153.9 ps, top +35.5 ps (sign-off) |
| Hold, every mode and corner | no violation | slice +6.8 ps, lookup +6.2 ps, top +12.2 ps (sign-off) |
| Flat timing over both levels, func and shift, SS and FF | no violation | passes; func SS setup top +24.0 ps, slices +82.9 ps, lookup +153.9 ps; worst hold slices +6.8 ps, lookup +8.1 ps, top +11.4 ps at FF |
| Insertion delay from `clk` | 595 ps, 350 ps inside a partition | 461.0 ps at SS (290.4 ps at FF), 259.0 ps inside a slice |
| Skew over both levels | 100 ps | 70.5 ps at SS, 51.3 ps at FF |
| Port registers to their mean arrival | 47.05 ps | slice 17.0 ps, lookup 18.4 ps, top 38.3 ps |
| Clock slew at TT | 60 ps | slice 29.3 ps, lookup 27.9 ps, top 20.7 ps |
| Slew at SS | 320 ps | every level passes |
| Top routing layer | M7 | passes: signals on M2 to M7, clock on M6 and M7 |
| Static IR drop | 1% in a partition, 2% at the top, 3% summed | slice 0.38%, lookup 0.96%, top 0.98% (VDD) and 0.82% (VSS); at most 1.94% summed |
| Copy rate, sustained workload | at least 4.25 G copies/s | 4.2508 G copies/s (RTL and gate level) |
| First copy after acceptance | at most 18 cycles | 15 cycles |
| Port budgets, second set | every instance within its budget | passes at SS and FF; lookup reset 202.5 ps of 250, slice return 169.6 to 176.5 ps of 200 at SS |
| Scan shift through every chain | every bit back | 8, 8 and 48 chains pass on the final netlists |
| Own checks' planted faults | each case fails on its fault | all six cases of `make checks-negative` pass |
| Hand-off views read back | every view reads | 26 passed, 0 failed |
| Cells | about 114,000 placed (plan) | 90,435 placed over all levels and copies, taps and fill left out (slice 18,678, lookup 8,800, top 6,923) |
| Plain channels | at most 12 um | 11.96 and 11.99 um |
| SLVT share | at most 28% of cells | passes |
| Outline | at most 79,000 um2 | 78,634 um2 (343.44 x 228.96 um) |
| Power, workload, TT | none | slice 17.8 mW, lookup 28.9 mW, block 102.7 mW (estimates) |
| DRC and LVS | clean | clean at every level |

Figures that rest on the fakeram SRAM models, which have a typical view only,
are estimates.

## State

RTL freeze is declared at commit 54ed957, and the RTL has not changed since.
The second port budgets were set from flat-02 and both partitions were
hardened against them; their budget record is in `doc/constraints.rst`. The
slice's tree was rebuilt so that its SRAMs hang on buffers of their own, which
took its port-register skew from 72.8 ps to 17.0 ps. The top is balanced on
views of the routed partitions. Its west clock branch runs round the lookup's
north corner within M7 as one path of evenly spaced buffers, and the top's
nets across the lookup get chains of buffers along the same detour. The
response collector's read gates enabled from a slice have one more clock
delay buffer, and the top's flow bounds the data path into each partition's
reset to its budget, so the top keeps to every port budget. Its grid and bump
model meet 2%. An ECO stage repairs the routed databases, and takes out hold
delay cells that a path short of setup margin does not need.

Still open: the IR result rests on an assumed 16 um bump pad on a centred
50 um array, which chip integration must confirm. The top's port-register
skew is 38.3 ps against 47.05 ps, and the registers behind the delayed read
gates set it. In release 1.2 the dead buffers that the scan restitch leaves in the top are
kept, because their removal from the hierarchical netlist crashed repair; the
main branch takes them out in the ECO stage with `remove_buffers` (24, in eight
chains of three, in trial 13a). The top's ECO repairs hold 10 ps above its
route margin and added 992 hold buffers in signoff-03. In release 1.2 make
runs a partition's ECO stage again on every call when that stage kept the
routed database, because the copy keeps the routed database's date
(`runs/signoff-03.rst`); the main branch dates the copy, which no second
`make signoff` has yet been run to show. The ECO's step that takes out unneeded hold delay cells found none in signoff-03, so it has not yet removed a cell in a flow run; it was tried only in a session of its own on the routed top of signoff-02 (`runs/top-route-05.rst`). The pending list is empty; the testbench's known
weaknesses are in `doc/verification.rst`.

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
the routed partitions while the partitions' `signoff run` goes on, and the
top's `signoff run`, the hand-off views with their read-back and the project's
own checks follow. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. A
stage is rebuilt when the content of its inputs changes, not their dates, and
each level's stages are synthesis, floorplan, placement, tree, route, ECO,
final and GDS (`make route-slice`, `make eco-top` and the like stop at one).
The ECO stage extracts the routed database and repairs slew, hold and setup
misses, and keeps the routed database when it finds none.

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
