# Read planner

The read planner is the block of an eight-channel NVMe SSD controller that turns host read commands into flash die reads. The host tags each read with a stream and a range of slots in that stream's superblock layout. The planner looks the slots up in its layout table, schedules the 32 streams by deficit round-robin, issues one die read per cycle to free dies across 64 dies, merges reads of one command on different planes of a die, and releases each command to the host once all of its die reads have completed, in order within its stream. It is built in ASAP7 at 850 MHz as a top level, `read_planner`, and four copies of one hardened partition, `channel_group`, each serving two channels.

![Placed top level with the four routed partitions](doc/images/read_planner_placed.png)

The picture shows the placed top level of run T6 with the views of the four routed partitions along the north edge, the four layout SRAMs in the middle of the south band and the two tag table register files at the south-west corner. The routed partition of run P6, which P7 matches but for a few hold buffers, is in `doc/images/channel_group_routed.png`, and the routed top of run T8 in `doc/images/read_planner_routed.png`.

## Targets and results

Figures come from the runs in `runs/` (run, commit): P7 (da86b49) for the routed partition and its sign-off run, repeated with the same layout and verdict as P8 to P10 (a5cc68c to 064241e), T8 (placement and tree at a5cc68c, repair after the tree at 064241e, routing and ECO at 1b8362c to b624e77) for the routed top, T7 for the top's first repair, and `make bench-read_planner` and `make bench-channel_group` (run "bench" in the table) for the testbench, coverage and mutants, which CI repeats on every landing. Routed figures are on the extracted layout with the built clock tree, at SS with 5% OCV and uncertainty, hold at FF. Paths through the SRAMs are estimates at every level, since the SRAMs have a typical view alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, partition | 1.176 ns | WNS +57.5 ps routed | P7 |
| hold at FF, partition | 0 | +3.2 ps routed | P7 |
| core clock, setup at SS, top | 1.176 ns | -58.1 ps routed, after the ECO (-31.5 ps placed with ideal clocks, -41.4 ps after the repair after the tree) | T8 |
| hold at FF, top | 0 | -1.1 ps routed, at one partition channel input; -23.4 ps in flat timing | T8 |
| die reads to idle dies, four or more streams | 1000 per 1000 cycles | 1000 | bench |
| command to first die read, idle die | at most 12 cycles | 11 | bench |
| partition cells | about 24,000 | 23,249 synthesized, 25,944 routed, lookahead depth 4 | P7 |
| top cells of its own | about 16,000 | 43,875 placed, 47,457 routed | T8 |
| all placed cells | about 112,000 | 151,233 (4 x 25,944 + 47,457 routed) | P10, T8 |
| partition utilization | 51% on the routed base | 50.3% | P7 |
| partition outline | about 80 x 120 um, 1:1.5 | die 88.128 x 129.600 um, core 85.968 x 127.440 um | P7 |
| top outline | about 370 x 185 um, 2:1 | die 404.352 x 202.500 um | T8 |
| channels between partitions | at most 12 um | 10.368 um | T8 |
| SLVT share | at most 32% | 0% at both levels | P10, T8 |
| scan chains | four per level, about 1,200 flops each | partition 1,251, 1,251, 1,250, 1,250; top 4 x 1,777; shift passes through all 20 on the final netlists | P10, T8 |
| partition clock insertion at SS | at most 300 ps | 225.0 ps mean, 250.8 ps at most | P7 |
| partition port registers from the mean | 45 ps at SS and FF | 25.1 ps at SS, 14.0 ps at FF | P7 |
| top register clock insertion at SS | at most 600 ps | 465.7 to 517.6 ps, mean 496.3 ps, the flow's report on the extracted layout | T8 |
| top clock to partition pins | at most 250 ps | 243.1 to 244.4 ps, placement estimate | T8 |
| clock slew | 60 ps at TT | 51.7 ps, partition | P7 |
| static IR drop | 3% per rail, shared as 1% for the partition and 2% for the top | 0.27%, partition; top 9.7% on VDD and 11.7% on VSS | P7, T8 |
| testbench | every run passes | every run passes | bench |
| line and branch coverage | 90% | 100% and 100% at both levels | bench |
| mutants caught | 85% of all, 70% in control logic | top 100% and 100%; partition 100% and 95% | bench |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top fails slack, electrical and IR drop | P10, T8 |

## What is closed and what is open

The partition is signed off: run P7 gave SIGNOFF PASS in both modes, with every check of the command passing, and its own checks pass (utilization 50.3%, SLVT share 0%, scan shift through its four chains on its final netlist, and the four-state reset simulation on its generic netlist). Runs P8 to P10 repeated it with the flow of a5cc68c to 064241e, with the same layout, views and verdict. The top level is not signed off. Its first routed run, T4 on an earlier revision, reached GDS and a sign-off run, which showed every class of failure that the top had then. Each of them has a fix in the RTL or the flow since (`runs/top_route.rst`). Run T8, on the present revision, is the first routed top since T4. It reached GDS with no routing violation, at -58.1 ps setup at SS and -1.1 ps hold at FF on the extracted layout, and its sign-off run is recorded in `runs/top_route.rst`. That run passed 25 checks, among them drc, lvs, grid, routing, rtl, equiv, gatesim, parasitics, power, clocks, sdc, crossings, bench, coverage and mutants, and failed slack, electrical (slew at nine pins, and port buffers), IR drop and record (no recorded figures of the top yet). Its configuration now lists the reserved port bits whose absence failed structure.

What is open, each with its figure in `signoff/pending` where sign-off does not judge it:

- The top misses setup at SS by 58.1 ps on the extracted layout (T8). Its setup read -41.4 ps after the repair after the tree, -51.0 ps after the repair at global routing, -84.3 ps once extracted, and the ECO's sizing brought it back to -58.1 ps. The worst paths run from the scheduler's deficit registers into the stream pending and charge registers.
- The top misses hold at FF by 1.1 ps at one partition channel input (`ch3_cpl_data[9]` into `u_group1`), a net that the top's repairs leave alone since it lies over the partition. The partition's 15 ps hold margin on these inputs needs a few picoseconds more.
- Sign-off finds slew over 320 ps at nine pins of the top at SS (416.8 ps at a scheduler clock gate's enable), and 713 top ports that meet the partitions' logic with no buffer between when the layout is read flat. These are the ports joined to partition pins alone. The partition passes the same check on its own. Not traced yet.
- The top's static IR drop is 9.7% on VDD and 11.7% on VSS at the tag table register file in the south-west corner, against 2% (T8). Not traced yet.
- Flat timing at FF finds hold misses of up to 23.4 ps at 20 partition completion check registers, fed from the channel completion ports, where the partition's timing view reads -1.1 ps at the pin. The view's hold constraint at these inputs is about 22 ps looser than the flat path. Not traced yet.
- The top's own logic is 43,875 cells against the estimate of 16,000, which puts 1,777 flops on each of its four scan chains against about 1,200 (`top_scan_chain_length`).
- A timing update of the top with the tree takes seconds, because of clock reconvergence pessimism removal over its cells, so its setup repair works on the worst endpoint alone after the tree, at global routing and in the ECO stage. A repair of the worst fifth of its failing endpoints ran over 90 minutes without ending (T7), and one of all of them three hours (T6).
- A run of die reads to one channel, one per cycle, holds that channel's lookahead refills for its length, because the queue SRAM has one port and die reads have no ready (interface specification, section Ordering and flow control, and review item M3). A probe with 104 such reads left a die idle for 58 cycles.
- Throughput was seen below one die read per cycle in workloads outside the sustained run's: 962 to 982 per 1000 cycles with short reads on one group's two channels alone, and 986 and below with 64-slot reads on one group mixed with many malformed reads, at 929 when the command port was mostly stalled. The second case is not traced yet.
- The top's four-state reset check runs on the generic netlist before technology mapping. On the mapped netlist four bits of the pending pool's counters stay unknown through reset, which is X-pessimism of the mapped gates (`runs/reset_check.rst`).
- The testbench leaves one mutant of the partition alive: the die arbiter's round-robin pointer moving in every cycle, which changes only the order in which idle dies are served, and that order is free (`tb/README.rst`, Known limits).

## RTL freeze

The RTL is frozen at this revision for the base. From here on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in `runs/`. The outlines below are those of the frozen base, and the partition utilization is measured by the plan's one definition (standard cells without fill, taps and clock tree in, plus macros, over the core) on the routed base.

| Level | Die | Core | Utilization |
|---|---|---|---|
| `channel_group` | 88.128 x 129.600 um | 85.968 x 127.440 um (1.080 um margin) | 50.3% (run P7) |
| `read_planner` | 404.352 x 202.500 um | 404.352 x 202.230 um (bottom row left out) | 68.2% placed, partitions and SRAMs in (runs T6 and T7) |

## Using the repository

You need the installed tools of the ASAP7 flow: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required, not optional. The Murphi models need the Debian package `rumur`. The kit is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

```sh
make test
```

It runs the reference model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, and the floorplan and scan check with its bad case), the scan and reset checks on their bad cases, and `signoff run --early` at both levels. On a clean clone of commit b60fe35 it took 12 min 0 s.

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
