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

The picture shows the routed top level (run top-route-02 below): the lookup at
half height beside the west strip, the four slices in two columns on either
side of the spine, and the spine from the lookup's east edge to the east edge
of the die. The outline is 343.44 x 228.96 um (78,634 um2, 1.50:1).

## Targets and results

Each figure below names the run that made it. Runs are listed in
`runs/runs.csv` and recorded in `runs/`. The lookup is signed off (SIGNOFF
PASS). The slice and the top are not, and their misses stand in
`signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, whole run | SIGNOFF PASS | lookup PASS (27 checks); slice FAIL on clock port skew and 2 slew pins (25 passed); top FAIL on setup, hold, slew, clock slew, IR drop and the slice's verdict (24 passed), all listed | lookup-route-10, slice-route-10, top-route-02 |
| Setup, func, SS, extracted | no violation | lookup +112.4 ps, slice +16.3 ps, top -24.3 ps on 5 endpoints (sign-off) | lookup-route-10, slice-route-10, top-route-02 |
| Hold, every mode and corner | no violation | lookup +0.84 ps, slice +1.6 ps, top -13.0 ps at SS on one scan hop (sign-off) | lookup-route-10, slice-route-10, top-route-02 |
| Flat timing over both levels | no violation | every slice instance passes (setup +71.7 ps at SS at worst, hold +1.6 ps at FF); top -24.3 / -13.0 ps, lookup hold -0.9 ps at FF | flat-02 |
| Copy rate, sustained workload | at least 4.25 G copies/s | 4.2508 G copies/s (RTL and gate level) | bench-02, lookup-route-10 |
| First copy after acceptance | at most 18 cycles | 15 cycles | bench-02 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 17, lookup 27 / 19, slice 30 / 20 | bench-02 |
| Line and branch coverage | 90% | 100% at every level, in CI | bench-02 |
| Scan shift through every chain | every bit back | 8 chains of each partition and 48 at the top pass on the final netlists | top-route-02 |
| Cells | about 114,000 placed (plan) | 88,855 logic cells placed over all levels and copies, taps and fill left out (slice 18,574, lookup 8,499, top 6,060) | slice-route-10, lookup-route-10, top-route-02 |
| Partition utilization at the floorplan | 53% | 52.7% (slice), 52.9% (lookup) | slice-route-10, lookup-fp-02 |
| Plain channels | at most 12 um | 11.96 um (lookup to west column), 11.99 um (between columns) | top-route-02 |
| SLVT share | at most 28% of cells | 3.1% over the design, 3.4% at most per level | top-route-02 |
| Insertion delay from `clk` | 595 ps, 350 ps inside a partition | 575.9 ps at the latest sink, 339.3 ps inside a slice | flat-02 |
| Skew over both levels | 100 ps | 135.5 ps at SS (listed) | flat-02 |
| Static IR drop | 1% in a partition, 2% at the top | lookup 0.79%, slice 0.31%, top 2.81% (VDD) and 3.33% (VSS) with a 50 um bump array (listed); estimates, fakeram power as the limits state | lookup-route-10, slice-route-10, top-route-02 |
| Power, workload, TT | none | lookup 28.8 mW, slice 17.8 mW (estimates) | lookup-route-10, slice-route-10 |
| DRC and LVS | clean | clean at every level (the top's DRC took 40 minutes); LVS traces metal to pins, since ASAP7 has no LVS deck | lookup-route-10, slice-route-10, top-route-02 |

Figures that rest on the fakeram SRAM models, which have a typical view only,
are estimates.

## State

RTL freeze is declared at commit 54ed957: the RTL under `rtl/` is frozen as of
that commit, and a change after it needs a reason from a report, a review or a
failing test. The last change before it armed the slice's simulation
assertions after a reset of two cycles, which the lookup's gate-level
simulation called for; the synthesized netlists did not change.

Every level has a routed database and a GDS, and a whole `signoff run` of
each level has been made. The lookup passes. The slice fails on two items,
and the top on setup, hold, slew, clock slew and IR drop, all listed in
`signoff/pending` with their figures; `runs/top-route-02.rst` gives the
causes. No ECO on the routed databases has been made yet. The top is
built against slice views written from the slice's clock-tree database with
estimated parasitics (`flow/flow.mk`), because the slice's detailed route came
too late for the top's run. Flat timing reads the routed slice.

The project's own checks are in `scripts/`: the floorplan and scan check
(`make check-floorplan`), the four-state reset simulation (`make xsim`), the
scan shift simulation through every chain (`make scan-sim LEVEL=...`), the
SLVT share (`make check-vt`), the channels and partition utilization
(`make check-channels`), insertion delay and skew over both levels
(`make check-clock-tree`) and flat timing over both levels
(`make check-flat-timing`). Each has a negative case in `tests/cases/` that
plants one fault in a copy of a real database and passes only when the check
fails on exactly that fault; `make checks-negative` runs all six. The
constraints set no clock-path transition limit, so the clock-tree script does
not measure clock slew; sign-off's clock check bounds it at 60 ps. Every
known miss is listed in `signoff/pending`, and the testbench's known
weaknesses in `doc/verification.rst`.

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

`make signoff` rebuilds every level from a clean checkout to GDS, runs a whole
`signoff run` of each level and then the project's own checks and their
negative cases, and prints a count of passed and failed steps. It takes
several hours. `make handoff` gathers the hand-off views of every level (GDS,
LEF, Liberty at SS, FF and TT, netlist, SPEF and the sign-off SDC) in
`build/handoff/LEVEL`. `make flow-all` builds the levels to GDS only, and
`make place-slice`, `make route-lookup` and the like stop at a stage. A stage
is rebuilt when the content of its inputs changes, not their dates.
