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

The picture shows the routed top level of release 1.4 (run signoff-06,
`runs/signoff-06.rst`), drawn by the flow's GDS stage: the lookup at half
height beside the west strip, the four slices in two columns on either side
of the spine, and the spine from the lookup's east edge to the east edge of
the die. SRAMs are drawn by kind, the cells as a density tint, and the labels
are in capitals because the drawing font has no others. The outline is
343.44 x 228.96 um (78,634 um2, 1.50:1).

## Release 1.4

Release 1.4 is the layout built from commit fde259d, whose RTL, constraints
and flow its figures come from. The release run is signoff-06, one
`make signoff THREADS=8 SIGNOFF_RECORD=--record` in a clone of fde259d with
`build/` linked to a folder under `/var/cache` and an empty home folder, from
11:28 to 13:42. The partitions' flow steps had been run in the same build
from an empty folder at commit f1e963c, whose partition netlists are equal
to fde259d's, so the invocation found them up to date (`runs/signoff-06.rst`,
section 1). Its step summary reads 9 passed, 0 failed:

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mdf_slice` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_lookup` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

The partitions were laid out again from RTL whose synthesized part is
unchanged, and their cells, area, wire length and slack equal release 1.3's;
their databases were not compared with release 1.3's by hash, since that build
is not kept. The pending list is empty.

Release 1.4 changes, against release 1.3:

- `desc_ready` and `resp_valid` are cleared by a reset synchronizer of their
  own, two edges ahead of the top's local reset, so neither west-edge port
  completes a transfer in a cycle in which the logic behind it is in reset.
  The ports close after the first 3 edges that sample `rst_n` low, where the
  descriptor port used to take a packet at the fifth (design review row L10,
  BonettePass-MDF interface, section 7).
- The slice's assertions are off while `scan_en` is high and until the next
  reset of two cycles with `scan_en` low (design review row L11).
- The testbench has two more runs, `+then=reset_window` and
  `+then=scan_noise`, which fail on the RTL of release 1.3
  (`doc/verification.rst`, section 2).
- The ECO repairs hold in two rounds, the second on the first round's own
  extraction, to 10 ps at the top (design review row L8). The top has 686
  hold delay cells and the design 6,835, against 1,692 and 7,841 in
  release 1.3.

Release 1.3 (commit 595d6e0, runs signoff-04 and signoff-05) signed off
every level too; its record is `runs/release-13.rst`.

## Targets and results

Each figure below is from run signoff-06 unless the row names another run.
Runs are listed in `runs/runs.csv` and recorded in `runs/`, and the sign-off
figures are in `runs/signoff.csv`.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, whole run | SIGNOFF PASS | slice PASS (27), lookup PASS (27), top PASS (29) |
| Sign-off, release run | SIGNOFF PASS | slice PASS (28), lookup PASS (28), top PASS (30), in one invocation |
| Setup, every mode and corner, extracted | no violation | slice +11.8 ps, lookup +122.5 ps, top +44.3 ps (sign-off) |
| Hold, every mode and corner | no violation | slice +6.5 ps, lookup +6.7 ps, top +10.8 ps (sign-off) |
| Flat timing over both levels, func and shift, SS and FF | no violation | passes; func SS setup top +25.5 ps, slices +33.9 ps, lookup +122.5 ps; worst hold slices +6.5 ps, lookup +8.7 ps, top +10.8 ps at FF (`runs/signoff-06.rst`) |
| Views against flat timing | within 30 ps on every group | +26.6 ps at most (copy links, hold at FF) |
| Insertion delay from `clk` | 595 ps, 350 ps inside a partition | 462.3 ps at SS (290.4 ps at FF), 257.0 ps inside a slice |
| Skew over both levels | 100 ps | 71.0 ps at SS, 52.0 ps at FF |
| Port registers to their mean arrival | 47.05 ps | slice 19.3 ps, lookup 18.9 ps, top 30.6 ps |
| Clock slew at TT | 60 ps | slice 31.3 ps, lookup 30.0 ps, top 26.7 ps |
| Slew at SS | 320 ps | every level passes |
| Top routing layer | M7 | passes: signals on M2 to M7, clock on M6 and M7 |
| Static IR drop | 1% in a partition, 2% at the top, 3% summed | slice 0.52% (VDD) and 0.33% (VSS), lookup 0.78% and 0.90%, top 0.98% and 0.82%; the top plus the worst partition on each rail, 1.76% on VDD and 1.72% on VSS |
| Copy rate, sustained workload | at least 4.25 G copies/s | 4.2508 G copies/s (RTL and gate level) |
| First copy after acceptance | at most 18 cycles | 15 cycles |
| Port budgets, second set | every instance within its budget | passes at SS and FF; at SS slice station 314.7 ps of 320, credit 518.2 of 520, link 663.7 of 700, return 199.5 of 200; lookup reset 215.9 of 250 |
| Scan shift through every chain | every bit back | 8, 8 and 48 chains pass on the final netlists |
| Own checks' planted faults | each case fails on its fault | every case of `make checks-negative` fails on its fault, `make check-view-trust-negative` and `make handoff-check-negative` among them |
| Hand-off views read back | every view reads | 32 passed, 0 failed |
| Cells | about 114,000 placed (plan) | 90,594 placed over all levels and copies, taps and fill left out (slice 18,746, lookup 8,856, top 6,754) |
| Hold delay cells | none | top 686, lookup 813, slice 1,334 each, 6,835 over the design (`make check-hold-cells`; release 1.3 1,692 and 7,841) |
| Plain channels | at most 12 um | 11.96 and 11.99 um |
| SLVT share | at most 28% of cells | 3.1% over the design (top 0.6%, lookup 3.1%, slice 3.4%) |
| Outline | at most 79,000 um2 | 78,634 um2 (343.44 x 228.96 um) |
| Power, workload, TT | none | slice 17.8 mW, lookup 28.9 mW, block 102.9 mW (102.86 mW against 102.91 mW in release 1.3; estimates) |
| DRC and LVS | clean | clean at every level (the top's DRC on 161 of its 805 windows, as the sign-off deck draws them) |

Figures that rest on the fakeram SRAM models, which have a typical view only,
are estimates.

## State

RTL freeze was declared at commit 54ed957. Since then the RTL has changed
only to mend the faults of design review rows L10 and L11 (commits f1e963c,
9aca25f and fde259d, of which fde259d is the mend that release 1.4 carries).
The second port budgets were set from flat-02 and both partitions were
hardened against them; their budget record is in `doc/constraints.rst`. The
top is balanced on views of the routed partitions. Its west clock branch runs
round the lookup's north corner within M7 as one path of evenly spaced
buffers, and the top's nets across the lookup get chains of buffers along the
same detour. The response collector's read gates enabled from a slice have
one more clock delay buffer, and the top's flow bounds the data path into
each partition's reset to its budget, so the top keeps to every port budget.
Its grid and bump model meet 2%. Two ECO rounds repair the routed
databases, the second on the first round's own extraction.

Still open:

- The IR result rests on an assumed 16 um bump pad on a centred 50 um array,
  which chip integration must confirm.
- The view comparison's largest difference is 26.6 ps against its bound of
  30 ps, and the slice's station, credit and return groups take 314.7 of
  320 ps, 518.2 of 520 ps and 199.5 of 200 ps of their port budgets. Each is
  inside its limit with little room.
- The lookup's cells, area, wire and slack equal release 1.3's, but its
  power at TT reads 28.9045 mW against 28.9029 mW. The workload's activity, which the top's
  changed RTL feeds, is the only input that differs; the cause was not
  traced further.
- The partitions keep release 1.3's hold delay cells: 4,080 on scan hops
  inside a level over the design and 182 on each slice's station inputs
  (`runs/release-14.rst`). A walk down the clock tree as the scan chains'
  order took the slice from 1,334 hold delay cells to 537 (trial 14d), but
  raised the slice's power at TT from 17.784 to 17.826 mW and the lookup's
  from 28.903 to 28.916 mW, so no level uses it.
- The ECO's step that takes out unneeded hold delay cells found none in
  signoff-04, trial 14a or signoff-06, so it has not yet removed a cell in a
  flow run.
- The second synchronizer's two flops sit about 100 um apart, its first
  stage beside the first synchronizer and its second in the west strip, so
  the wire between them eats into the time that a metastable first stage has
  to settle. No MTBF figure is computed for either synchronizer.
- A second whole `make signoff` in the same build was not made.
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
