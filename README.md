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

The picture shows the routed top level of the clean run below: the lookup at
half height beside the west strip, the four slices in two columns on either
side of the spine, and the spine from the lookup's east edge to the east edge
of the die. The outline is 343.44 x 228.96 um (78,634 um2, 1.50:1).

## Release 1.0

Release 1.0 is the layout built from commit 88d1593, whose RTL, constraints
and flow its figures come from. The commits after it change only documents,
run records and the pending list. The figures are those of run signoff-01, a
`make signoff` from a clean checkout (`runs/signoff-01.rst` gives its three
restarts and their fixes). The design is not signed off: the slice and the
lookup pass, and the top fails on the items listed below and in
`signoff/pending`. `signoff run --release` was made on every level of that
build, with these verdicts:

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mdf_slice` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_lookup` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `mdf_top` | SIGNOFF FAIL, 26 passed, failed routing, drc and electrical | SIGNOFF FAIL, 27 passed, failed routing, drc and electrical |

The top's misses, each with its best figure and cause:

- Top routing layer: 128 nets on M8 against the specification's M7. The
  west clock branch crosses the lookup on M8, and the router took M8 for
  west-east nets over it as well. The branch must return round the lookup
  within M7.
- DRC: 17 markers of rule M8.S.5 on those M8 wires, a rule class that stock
  blocks do not break. The router keeps only the technology LEF's M8 spacing.
  The cause is the same as above.
- Slew: 3 pins over 320 ps at SS, worst 355.9 ps, and 3 at FF up to 320.7 ps.
  The ECO stage repaired 7 pins on the routed top and then routed every net
  again, and the new routes left these.
- Port budget (own check): the return outputs of u_slice1 and u_slice3 take
  209.1 and 206.8 ps of top share at SS against their second budget of
  200 ps. Their flat setup slack is still about 500 ps.

## Targets and results

Each figure below is from run signoff-01 unless the row names another run.
Runs are listed in `runs/runs.csv` and recorded in `runs/`, and the sign-off
figures are in `runs/signoff.csv`.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, whole run | SIGNOFF PASS | slice PASS, lookup PASS, top FAIL (26 passed; routing, drc and electrical failed, listed) |
| Setup, every mode and corner, extracted | no violation | slice +13.0 ps, lookup +153.9 ps, top +38.1 ps (sign-off) |
| Hold, every mode and corner | no violation | slice +6.8 ps, lookup +6.2 ps, top +13.6 ps (sign-off) |
| Flat timing over both levels, func and shift, SS and FF | no violation | passes; worst setup top +22.5 ps, slices +82.9 ps at SS; worst hold slices +6.8 ps, lookup +8.1 ps at FF |
| Insertion delay from `clk` | 595 ps, 350 ps inside a partition | 439.5 ps at SS (274.9 ps at FF), 259.6 ps inside a slice |
| Skew over both levels | 100 ps | 67.5 ps at SS, 52.5 ps at FF |
| Port registers to their mean arrival | 47.05 ps | slice 17.0 ps, lookup 18.4 ps, top 14.2 ps |
| Clock slew at TT | 60 ps | slice 29.3 ps, lookup 27.9 ps, top 21.2 ps |
| Slew at SS | 320 ps | partitions pass; top 3 pins over, worst 355.9 ps (listed) |
| Top routing layer | M7 | 128 top nets on M8 (listed) |
| Static IR drop | 1% in a partition, 2% at the top, 3% summed | slice 0.38%, lookup 0.96%, top 0.98% (VDD) and 0.82% (VSS); at most 1.94% summed |
| Copy rate, sustained workload | at least 4.25 G copies/s | 4.2508 G copies/s (RTL and gate level) |
| First copy after acceptance | at most 18 cycles | 15 cycles |
| Port budgets, second set | every instance within its budget | every group but the return outputs of u_slice1 and u_slice3 (209.1 and 206.8 ps against 200 ps, listed) |
| Scan shift through every chain | every bit back | 8, 8 and 48 chains pass on the final netlists |
| Own checks' planted faults | each case fails on its fault | all six cases of `make checks-negative` pass |
| Hand-off views read back | every view reads | 26 passed, 0 failed |
| Cells | about 114,000 placed (plan) | 88,920 placed over all levels and copies, taps and fill left out (slice 18,678, lookup 8,800, top 5,408) |
| Plain channels | at most 12 um | 11.96 and 11.99 um |
| SLVT share | at most 28% of cells | passes |
| Outline | at most 79,000 um2 | 78,634 um2 (343.44 x 228.96 um) |
| Power, workload, TT | none | slice 17.8 mW, lookup 28.9 mW, block 102.5 mW (estimates) |
| DRC and LVS | clean | slice and lookup clean; top LVS clean, DRC fails on 17 M8.S.5 markers (listed) |

Figures that rest on the fakeram SRAM models, which have a typical view only,
are estimates.

## State

RTL freeze is declared at commit 54ed957, and the RTL has not changed since.
The second port budgets were set from flat-02 and both partitions were
hardened against them; their budget record is in `doc/constraints.rst`. The
slice's tree was rebuilt so that its SRAMs hang on buffers of their own, which
took its port-register skew from 72.8 ps to 17.0 ps. The top is balanced on
views of the routed partitions, its west clock branch crosses the lookup, and
its grid and bump model meet 2%. An ECO stage repairs the routed databases.

Still open: the top's west branch and the longest west-east nets route on M8
over the lookup, against the specification's top layer M7, and the top's ECO
reroute left 3 slew misses. The next top must bring the branch back within M7
round the lookup, with the other branches' delay built of the same mix of wire
and buffers, and repair slew on the ECO's own routes. The dead buffers that
the scan restitch leaves in the top (8 in signoff-01) are kept, because their
removal from the hierarchical netlist crashed repair. Every known miss is in
`signoff/pending`, and the testbench's known weaknesses in
`doc/verification.rst`.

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
`build/handoff/flat`), `make check-view-trust` and `make check-port-budget`,
and `make checks-negative` runs their planted-fault cases.
