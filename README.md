# BonettePass-MDF

BonettePass-MDF is the TRILL multi-destination forwarder of one ingress
pipeline of a 64-port data-center bridge. It takes one 256-bit descriptor per
cycle from the ingress parser, selects one of 8 distribution trees, checks the
reverse path of transit frames and replicates each frame into 128-bit copy
descriptors on four credit links to the queue manager, one link for each group
of 16 ports. It is built on ASAP7 with one core clock of 941 ps (1.0627 GHz).
The top level `mdf_top` holds the lookup partition `mdf_lookup` once and the
egress slice partition `mdf_slice` four times, with 18 SRAMs in all.

![Placed egress slice](doc/images/mdf_slice_place.png)

The picture shows the placed egress slice (run place-01 below): the two pruning
macros at the west and east edges, the group macro beside the west one, and
the band along the south edge that faces the spine.

## Targets and results

Each figure below names the run that made it. Runs are listed in
`runs/runs.csv` and recorded in `runs/`. No level has had a full sign-off run
yet, so no figure below is signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, func, placed | 941 ps at SS, 0.63 V, 100 C, 5% OCV | setup WNS +20.8 ps (slice), +48.1 ps (lookup), +58.8 ps (top, scratch build against ideal-clock abstracts) | place-01 |
| Clock period, func, after the clock tree | as above, clocks propagated | -1.3 ps (lookup), -24.5 ps (slice, on `scan_en` paths that only the flow constraints time) | lookup-cts-07, slice-cts-07 |
| Copy rate, sustained workload | at least 4.25 G copies/s | 4.2508 G copies/s (RTL) | bench-02 |
| First copy after acceptance | at most 18 cycles | 15 cycles (RTL) | bench-02 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 17, lookup 27 / 19, slice 30 / 20 | bench-02 |
| Line and branch coverage | 90% | 100% at every level | bench-02 |
| Cells at first synthesis | 20,000 / 20,000 / 14,000 (plan) | 16,143 / 7,189 / 3,391 (slice / lookup / top) | place-01 |
| Partition utilization at the floorplan | 53% | 52.6% (slice), 52.9% (lookup) | place-01, lookup-fp-02 |
| SLVT share | at most 28% of cells | 0.5% (slice), 0.1% (lookup) after the clock tree | slice-cts-07, lookup-cts-07 |
| Setup and hold, both modes, SS and FF, extracted | no violation | lookup: setup +127.3 ps (func, SS), hold -6.0 ps on one scan input (listed); slice and top not routed | lookup-route-09 |
| Insertion delay and skew | 595 ps, 350 ps in a partition, 100 ps skew | lookup: 221.5 ps mean from its clock port, 29.2 ps skew; top not built | lookup-route-09 |
| Static IR drop | 3% per rail (1% partition, 2% top) | lookup 0.84% (estimate, fakeram power as stated in the limits) | lookup-route-09 |
| DRC and LVS | no error beyond a stock block's | not yet run | |

Figures that rest on the fakeram SRAM models, which have a typical view only,
are estimates.

## State

The design is not signed off. The RTL, the reference model and testbench, the
constraints of every level and mode, and the flow through placement are in
place, and every level is synthesized at full size and placed on its designed
floorplan within the period. The lookup is routed with no violation and has a
GDS, and its sign-off timing and layout groups pass but for one hold miss and
the port buffers of its scan ports (both listed). The slice's detailed route
has not converged yet, and the top's clock tree and routing, the whole
sign-off runs, flat timing across both levels and the RTL freeze are open. Every known miss is listed in `signoff/pending`, and the testbench's
known weaknesses are listed in `doc/verification.rst`.

The project's own checks are in `scripts/`: the floorplan and scan check
(`make check-floorplan`, seen to fail on a broken copy by
`make check-floorplan-negative`), the four-state reset simulation
(`make xsim`, seen to fail on a forced unknown by `make xsim-inject`), the scan
shift simulation through every chain (`make scan-sim LEVEL=...`), and the
SLVT share, channel, clock-tree and flat-timing scripts, which have not yet
been run on routed databases. The floorplan, SLVT share, channel,
clock-tree, flat-timing and scan shift checks each have a negative case in
`tests/cases/` that plants one fault in a copy of a real database and passes
only when the check fails on exactly that fault. `make checks-negative` runs
all six. The clock-tree case cannot be seen until the top has a clock tree,
because the placed top already fails every clock-tree limit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list in `rtl/files.f` |
| `model/`, `tb/` | Reference model and the self-checking top-level testbench |
| `constraints/` | SDC for each level in the modes `func` and `shift`, and the flow's own set |
| `flow/` | Tcl flow library and the settings, floorplan and clock scripts of each level |
| `scripts/` | The project's own checks beside sign-off |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, constraints, design review and integration notes |
| `runs/` | Table of runs and the records of the runs that decided something |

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

`make flow-all` builds the partitions to GDS, writes their views from the
routed databases and then builds the top, one database a stage under
`build/LEVEL/`. `make place-slice`, `make route-lookup` and the like stop at a
stage, and a stage is rebuilt when the content of its inputs changes.
