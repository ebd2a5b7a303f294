# Read planner

The read planner is the block of an eight-channel NVMe SSD controller that turns host read commands into flash die reads. The host tags each read with a stream and a range of slots in that stream's superblock layout. The planner looks the slots up in its layout table, schedules the 32 streams by deficit round-robin, issues one die read per cycle to free dies across 64 dies, merges reads of one command on different planes of a die, and releases each command to the host once all of its die reads have completed, in order within its stream. It is built in ASAP7 at 850 MHz as a top level, `read_planner`, and four copies of one hardened partition, `channel_group`, each serving two channels.

![Routed top level, the power mesh left out](doc/images/read_planner_routed.png)

The picture shows the routed top level of run T16b, with its M8 and M9 power mesh left out, the four routed partitions along the north edge, the four layout SRAMs in the middle of the south band and the two tag table register files at the south-west corner. The routed partition of run P6 is in `doc/images/channel_group_routed.png`, and the placed top of run T6 in `doc/images/read_planner_placed.png`.

## Targets and results

Figures come from the runs in `runs/` (run, commit): P13 (efb111e) for the routed partition and its sign-off run, T16b (the ECO and later stages of b7f1060 on the routed layout of T16, which is commit fa6247a on P13) for the routed top, its sign-off run and the own checks, and `make bench-read_planner` and `make bench-channel_group` (run "bench" in the table) for the testbench, coverage and mutants, which CI repeats on every landing. Routed figures are on the extracted layout with the built clock tree, at SS with 5% OCV and uncertainty, hold at FF. Paths through the SRAMs are estimates at every level, since the SRAMs have a typical view alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, partition | 1.176 ns | WNS +61.0 ps routed | P13 |
| hold at FF, partition | 0 | +7.4 ps routed | P13 |
| core clock, setup at SS, top | 1.176 ns | +3.8 ps in sign-off, +5.6 ps in the flow after the ECO (-15.8 ps before it); +13.8 ps in flat timing | T16b |
| hold at FF, top | 0 | +3.5 ps routed; +3.3 ps in flat timing, both modes | T16b |
| die reads to idle dies, four or more streams | 1000 per 1000 cycles | 1000 | bench |
| command to first die read, idle die | at most 12 cycles | 11 | bench |
| partition cells | about 24,000 | 23,005 synthesized, 25,672 routed, lookahead depth 4 | P13 |
| top cells of its own | about 16,000 | 44,489 placed, 48,689 routed | T16, T16b |
| all placed cells | about 112,000 | 151,377 (4 x 25,672 + 48,689 routed) | P13, T16b |
| partition utilization | 51% on the routed base | 50.4% | P13 |
| partition outline | about 80 x 120 um, 1:1.5 | die 88.128 x 129.060 um, core 85.968 x 126.900 um | P13 |
| top outline | about 370 x 185 um, 2:1 | die 404.352 x 202.500 um | T16b |
| channels between partitions | at most 12 um | 10.368 um | T16b |
| SLVT share | at most 32% | partition 0%, top 4.8% (2,345 of 48,689 cells, from setup repair) | P13, T16b |
| scan chains | four per level, about 1,200 flops each | partition 1,251, 1,251, 1,250, 1,250; top 4 x 1,777; shift passes through all 20 on the final netlists | P13, T16b |
| partition clock insertion at SS | at most 300 ps | 226.6 ps mean, 244.6 ps at most | P13 |
| partition port registers from the mean | 45 ps at SS and FF | 21.9 ps at SS, 12.2 ps at FF | P13 |
| register clock insertion at SS, flat | at most 600 ps | 460.0 to 549.7 ps | T16b |
| port register skew, flat | at most 100 ps | 83.5 ps at SS, 48.4 ps at FF | T16b |
| clock slew | 60 ps at TT | 57.9 ps, partition; sign-off's clocks check passes at the top | P13, T16b |
| static IR drop | 3% per rail, shared as 1% for the partition and 2% for the top | partition 0.18% on VDD, 0.25% on VSS; top 1.60% on VDD, 1.66% on VSS, partitions in | P13, T16b |
| testbench | every run passes | every run passes | bench |
| line and branch coverage | 90% | 100% and 100% at both levels | bench |
| mutants caught | 85% of all, 70% in control logic | top 100% and 100%; partition 96.7% and 95% | bench |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN, 28 checks pass and port buffers is open on a tool fault (see below) | P13, T16b |

## What is closed and what is open

The partition is signed off: run P13 gave SIGNOFF PASS in both modes, with every check of the command passing, and its own checks pass (utilization 50.4%, SLVT share 0%, scan shift through its four chains and the four-state reset on its final netlist). A rebuild from a clean clone of commit ec0a5af, with `make partition` on 6 threads as in P13, gave the same netlists, DEF and views byte for byte, and run T15 rebuilt it again from an empty build folder on a new machine, with the same figures and the same sign-off result (27 checks pass and the rest do not apply).

The top level is not signed off. Run T16b, on the RTL with the pending pool fix (below), reached GDS with no routing violation, at +3.8 ps setup at SS and +3.5 ps hold at FF in sign-off's timing of the extracted layout. Its sign-off run gave SIGNOFF OPEN: 28 checks passed, slack in every mode and corner, drc, lvs, grid, routing, ir, power, levels, clocks, sdc, constrained, exceptions, rtl, equiv, gatesim, parasitics, crossings, bench, coverage and mutants among them, and the port buffer item of electrical is open on a fault of the command (below). Power reads 97.3 mW and IR drop 1.60% on VDD and 1.66% on VSS, with the partitions in. Every own check passes on T16b, flat timing in both modes at SS and FF among them, except the length of the top's scan chains. Run T15, the release run of `make signoff` from an empty build folder on the RTL before the fix, gave the same verdict.

The FF views of both levels are corrected for hold by the views stage (`doc/integration.rst`, Hand-off views), so the top reads the partitions' earliest clock-to-output, and in T15 and T16b the top's own hold and flat hold agree within 0.2 ps.

What is open, each with its figure in `signoff/pending` where it is a miss:

- Sign-off's port buffer check reads each partition as its timing view, so the 704 top ports that join partition pins alone (T16b) meet the partition cell, although a buffer or an inverter sits behind each of those pins inside the partition. The row's reason starts with 'tool:', signoff 1.6d gives the same result in every run since T10b, and `make port-buffers`, which reads both netlists flat, stands in for it and passes (913 ports).
- The top's own logic is 44,489 placed cells (T16) against the early estimate of 16,000. The specification's planned size is corrected to the measured one, and the scan chains are held to balance within each level (1,777 flops on each of the top's four chains, 17.8 us a load at 100 MHz) in place of the estimate's 1,200.
- A timing update of the top with the tree takes seconds, because of clock reconvergence pessimism removal over its cells, so its setup repair works on the worst endpoint alone after the tree, at global routing and in the ECO stage. SLVT cells are free for these repairs at the top, which swapped the threshold voltage of several hundred cells at each of them.
- A run of die reads to one channel, one per cycle, holds that channel's lookahead refills for its length, because the queue SRAM has one port and die reads have no ready (interface specification, section Ordering and flow control, and review item M3). A probe with 104 such reads left a die idle for 58 cycles.
- A workload whose reads all go to one group's dies runs below one die read per cycle when malformed reads are mixed in (985 to 987 per 1000 cycles at one malformed read for each 64-slot read, 961 to 966 at three). A group returns one completion per cycle at most, and each cycle in which the completion path takes a malformed read instead costs that link a cycle for good (`runs/bench_findings.rst`, One loaded group with malformed reads). The interface specification states the limit. Eight boundary entries would remove it, at an estimated 113 ps of setup, and were not added. The 962 to 982 seen earlier with short reads on one group alone was not traced apart from this.
- The testbench leaves one mutant of the partition alive: the die arbiter's round-robin pointer moving in every cycle, which changes only the order in which idle dies are served, and that order is free (`tb/README.rst`, Known limits).
- The testbench cannot see from the ports whether a park met a returning credit, so `groupmix` provokes such parks by its traffic (`tb/README.rst`, Known limits).

## RTL freeze

The RTL is frozen for the base. From here on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in `runs/`. Run P13 made one, in the partition's output stage, for the flat hold misses at the ready inputs (`runs/partition_route.rst`). Commit fa6247a made a second, in the top's pending pool, for the testbench run `groupmix`, which failed with die reads for released and malformed tags after a park whose die credit returned in the park cycle (`runs/bench_findings.rst`, Parks while the die's credit returns). The partition's outline follows its synthesized area at 51% until the base is signed off, so P13 came out one row shorter than P12, and the position reference in `signoff/reference/` was saved again from P13 and T13, and T14 to T16b match it. The partition utilization is measured by the plan's one definition (standard cells without fill, taps and clock tree in, plus macros, over the core) on the routed base.

| Level | Die | Core | Utilization |
|---|---|---|---|
| `channel_group` | 88.128 x 129.060 um | 85.968 x 126.900 um (1.080 um margin) | 50.4% (run P13) |
| `read_planner` | 404.352 x 202.500 um | 404.352 x 202.230 um (bottom row left out) | 68.1% placed (run T16), 68.6% routed (run T16b), partitions and SRAMs in |

## Using the repository

You need the installed tools of the ASAP7 flow: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required, not optional. The Murphi models need the Debian package `rumur`. The kit is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

```sh
make test
```

It runs the reference model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, and the floorplan and scan check with its bad case), the scan and reset checks on their bad cases, and `signoff run --early` at both levels. On a clean clone of commit b7f1060 it took 14 min 33 s.

| Target | What it does |
|---|---|
| `make partition` | `channel_group` from RTL to GDS, and its views for the top (LEF, Liberty at SS, TT and FF) |
| `make top` | `read_planner` from RTL to GDS on the partition's views, with the timing ECO on the routed layout, and its own LEF and Liberty |
| `make signoff` | every level to GDS, the own checks, then `signoff run` on each level |
| `make ci` | the partition through placement and the checks that stop a landing |
| `make check-floorplan` | the floorplan and scan check at both levels |
| `make scan-sim`, `make reset-sim` | the scan shift through every chain, and the four-state reset simulation |
| `make flat-timing`, `make clock-insertion` | setup and hold, and clock insertion and port register skew, flat across the hierarchy at SS and FF |
| `make slvt-share`, `make utilization`, `make positions` | SLVT share, partition utilization and channels, and pin and macro positions against `signoff/reference/` |
| `make test-checks`, `make test-scan-checks` | the own checks on their bad inputs, each of which must be refused |
| `make model` | the two Murphi models and their variants that must fail, outside CI |
| `make bench-read_planner` | the testbench, coverage and mutants through `signoff` at the top level |

Every stage writes its database under `build/LEVEL/` and is redone when the content of its inputs changes. `build/` can be a link to a cache folder, `make B=DIR` builds in another folder, and a build folder can be moved or copied without being redone. `THREADS` sets the thread count of every OpenROAD stage (default 8), and runs repeat exactly at a fixed count.

The hand-off files of each level are `final.gds`, `final.v`, `final.spef` and `final.def` under `build/LEVEL/`, the views under `build/LEVEL/views/`, and the constraints in `constraints/` (one SDC for each level and mode). `doc/integration.rst` describes them.

## Documents

- `doc/plan.rst`, the specification: structure, pipeline, memories, floorplan, clocking and budgets
- `doc/interface.rst`, the interface specification: every port, field and ordering rule
- `doc/design_review.rst`, the findings of the design review and what covers each
- `doc/integration.rst`, notes for chip integration
- `tb/README.rst`, the testbench runs
- `model/README.rst`, the Murphi models and the reference model
- `runs/`, the table of runs and the records of the runs that decided something
- `signoff/pending`, every check that is not met yet, with its figure
