# Read planner

The read planner is the block of an eight-channel NVMe SSD controller that turns host read commands into flash die reads. The host tags each read with a stream and a range of slots in that stream's superblock layout. The planner looks the slots up in its layout table, schedules the 32 streams by deficit round-robin, issues one die read per cycle to free dies across 64 dies, merges reads of one command on different planes of a die, and releases each command to the host once all of its die reads have completed, in order within its stream. It is built in ASAP7 at 850 MHz as a top level, `read_planner`, and four copies of one hardened partition, `channel_group`, each serving two channels.

![Placed top level with four trial partition abstracts](doc/images/read_planner_placed.png)

The picture shows the placed top level of run T2 with the four partition abstracts along the north edge, the four layout SRAMs in the middle of the south band and the two tag table register files at the south-west corner. The routed partition of run P4 is in `doc/images/channel_group_routed.png`.

## Targets and results

Figures come from the runs in `runs/` (run, commit): P4 (31343f5) for the routed partition and its sign-off run, T2 (689e04b) for the placed top, B3 (82a43d0) for the testbench. Routed figures are on the extracted layout with the built clock tree, at SS with 5% OCV and uncertainty, hold at FF. The top is placed with a trial abstract of the partition, so its figures are estimates. Paths through the SRAMs are estimates at every level, since the SRAMs have a typical view alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, partition | 1.176 ns | WNS +10.6 ps routed | P4 |
| hold at FF, partition | 0 | +6.3 ps routed | P4 |
| core clock, setup at SS, top | 1.176 ns | WNS +0.1 ps placed, ideal clocks | T2 |
| die reads to idle dies, four or more streams | 1000 per 1000 cycles | 1000 | B3, P4 |
| command to first die read, idle die | at most 12 cycles | 11 | B3, P4 |
| partition cells | about 24,000 | 23,144 synthesized, 25,735 routed, lookahead depth 4 | P4 |
| top cells of its own | about 16,000 | 42,803 placed | T2 |
| all placed cells | about 112,000 | 145,743 (4 x 25,735 routed + 42,803 placed) | P4, T2 |
| partition utilization | 51% on the routed base | 51.7% | P4 |
| partition outline | about 80 x 120 um, 1:1.5 | die 86.400 x 128.520 um, core 84.240 x 126.360 um | P4 |
| top outline | about 370 x 185 um, 2:1 | die 397.440 x 198.720 um | T2 |
| channels between partitions | at most 12 um | 10.368 um | T2 |
| SLVT share | at most 32% | 0% at both levels | P4, T2 |
| scan chains | four per level, about 1,200 flops each | partition 1,251, 1,251, 1,250, 1,250; top 4 x 1,753 | P4, stitch stage on the T2 placement |
| partition clock insertion at SS | at most 300 ps | 213 ps mean arrival, 249 ps at most | P4 |
| partition port registers from the mean | 45 ps at SS and FF | 23.9 ps at SS, 13.5 ps at FF | P4 |
| top clock to partition pins | at most 250 ps | 241 to 242 ps, placement estimate | C3 |
| clock slew | 60 ps at TT | 48.7 ps, partition | P4 |
| static IR drop | 3% per rail, 1% for the partition | 0.28%, partition | P4 |
| testbench | every run passes | every run passes | B3 |
| line and branch coverage | 90% | 100% and 100%, partition | P4 |
| mutants caught | 85% of all, 70% in control logic | top 100% and 95%; partition 83.3% and 80% | B4, P4 |
| sign-off | SIGNOFF PASS at both levels | partition: 24 checks pass, mutants open; top not run | P4 |

## What is closed and what is open

The design is not signed off. What is done: the specification, the interface specification and the review table in `doc/`, the two Murphi models and the Python reference model, the whole RTL of both levels at full size, the top-level testbench, the constraints for both modes, and the flow from RTL to GDS with the hand-off views of the partition. The partition is routed with no routing or deck violation and passes every sign-off check except mutants (run P4, with the gate simulation and structure failures of that run fixed since and checked again by `--only gatesim` and `--only structure`). The top has its clock tree stage and the flow to GDS, but has not been routed on a commit yet.

What is open, each with its figure in `signoff/pending` where sign-off judges it:

- The top level has not been routed and signed off. Its tree stage now drives each gate's flops directly, as the partition's does (run C3: 241 ps to the partition clock pins, clock slew 55 ps at TT), and the timing repair after the tree is slow at the top, because each full timing update takes 14.6 s. Run T3, which leaves the ports that only feed a partition unbuffered, finished the repair in 47 minutes at -36.0 ps setup at SS (TNS -50.8 ps) and +4.5 ps hold at FF, on placement parasitics. Its global routing was running at landing. The worst gate enable path has 1,051 ps of logic from `credit_valid[0]` and needs RTL work.
- Mutants of the partition: 25 of 30 caught against 26, the survivors in the lookahead's merge compare and head count. At the top one mutant in control logic survives (`!slots_sum[3]` stuck at 0 in the completion boundary's combine), which needs a case where the slot sum overflows 3 bits. CI runs mutants at both levels from this landing on; the whole CI run took 12 min 45 s on a clean clone of commit 2bab167.
- Partition utilization is 51.7% on the routed base against 51%, because hold repair at global route added about 1,000 buffers beyond the 8% that the floorplan allows for.
- The top's own logic is 42,803 cells against the estimate of 16,000, which puts 1,753 flops on each of its four scan chains against about 1,200.
- The top's four-state reset check runs on the generic netlist before technology mapping. On the mapped netlist four bits of the pending pool's counters stay unknown through reset, which is X-pessimism of the mapped gates (two-valued runs from every start clear them). The record is `runs/reset_check.rst`.
- Not run yet: flat timing and clock insertion across the hierarchy, the position reference from the routed base, the top's scan shift on its final netlist, and RTL freeze. Coverage joins CI at RTL freeze.

## Using the repository

You need the installed tools of the ASAP7 flow: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required, not optional. The Murphi models need the Debian package `rumur`. The kit is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

```sh
make test
```

It runs the reference model tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, and the floorplan and scan check with its bad case), the scan and reset checks on their bad cases, and `signoff run --early` at both levels.

| Target | What it does |
|---|---|
| `make partition` | `channel_group` from RTL to GDS, and its views for the top (LEF, Liberty at SS, TT and FF) |
| `make top` | `read_planner` from RTL to GDS on the partition's views |
| `make signoff` | every level to GDS, the own checks, then `signoff run` on each level |
| `make ci` | the partition through placement and the checks that stop a landing |
| `make check-floorplan` | the floorplan and scan check at both levels |
| `make scan-sim`, `make reset-sim` | the scan shift through every chain, and the four-state reset simulation |
| `make flat-timing`, `make clock-insertion` | setup and hold, and clock insertion and port register skew, flat across the hierarchy at SS and FF |
| `make slvt-share`, `make utilization`, `make positions` | SLVT share, partition utilization and channels, and pin and macro positions against `signoff/reference/` |
| `make test-checks`, `make test-scan-checks` | the own checks on their bad inputs, each of which must be refused |
| `make model` | the two Murphi models and their variants that must fail, outside CI |
| `make bench-read_planner` | the testbench and mutants through `signoff` at the top level |

Every stage writes its database under `build/LEVEL/` and is redone when the content of its inputs changes. `build/` can be a link to a cache folder, and `make B=DIR` builds in another folder. `THREADS` sets the thread count of every OpenROAD stage (default 8), and runs repeat exactly at a fixed count.

## Documents

- `doc/plan.rst`, the specification: structure, pipeline, memories, floorplan, clocking and budgets
- `doc/interface.rst`, the interface specification: every port, field and ordering rule
- `doc/design_review.rst`, the findings of the design review and what covers each
- `doc/integration.rst`, notes for chip integration
- `tb/README.rst`, the testbench runs
- `model/README.rst`, the Murphi models and the reference model
- `runs/`, the table of runs and the records of the runs that decided something
- `signoff/pending`, every check that is not met yet, with its figure
