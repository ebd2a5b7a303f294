# Read planner

The read planner is the block of an eight-channel NVMe SSD controller that turns host read commands into flash die reads. The host tags each read with a stream and a range of slots in that stream's superblock layout. The planner looks the slots up in its layout table, schedules the 32 streams by deficit round-robin, issues one die read per cycle to free dies across 64 dies, merges reads of one command on different planes of a die, and releases each command to the host once all of its die reads have completed, in order within its stream. It is built in ASAP7 at 850 MHz as a top level, `read_planner`, and four copies of one hardened partition, `channel_group`, each serving two channels.

![Placed top level with four trial partition abstracts](doc/images/read_planner_placed.png)

The picture shows the placed top level (commit and run in the table below) with the four partition abstracts along the north edge, the four layout SRAMs in the middle of the south band and the two tag table register files at the south-west corner.

## Targets and results

Figures come from the runs in `runs/` (run, commit): P1 (ce4a86e) for the partition, T2 (689e04b) for the top, B2 (b5bf27a) for the testbench. Timing is at placement, at SS with 5% OCV, uncertainty, scan flops and clock gates, and ideal clocks. The top is placed with a trial abstract of the partition, so its figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, partition | 1.176 ns | WNS +115.8 ps placed | P1 |
| core clock, setup at SS, top | 1.176 ns | WNS +0.1 ps placed | T2 |
| die reads to idle dies, four or more streams | 1000 per 1000 cycles | 999 | B2 |
| command to first die read, idle die | at most 12 cycles | 11 | B2 |
| partition cells | about 24,000 | 23,016 placed, 23,067 synthesized, lookahead depth 4 | P1 |
| top cells of its own | about 16,000 | 42,803 placed | T2 |
| all placed cells | about 112,000 | 134,867 (4 x 23,016 + 42,803) | P1, T2 |
| partition utilization | 51% on the routed base | 49.2% placed | P1 |
| partition outline | about 80 x 120 um, 1:1.5 | die 86.400 x 128.520 um | P1 |
| top outline | about 370 x 185 um, 2:1 | die 397.440 x 198.720 um | T2 |
| channels between partitions | at most 12 um | 10.368 um | T2 |
| SLVT share | at most 32% | 0% at both levels | P1, T2 |
| scan chains | four per level, about 1,200 flops each | partition 4 x 1,250, top 7,012 flops on 4 | P1, T2 |
| clock insertion delay and skew | 600 ps, 100 ps | no clock tree yet | |
| static IR drop | 3% per rail | not run | |
| testbench | every run passes | 9 of 10 runs pass | B2 |
| sign-off | SIGNOFF PASS at both levels | not run in full | |

## What is closed and what is open

The design is not signed off. What is done: the specification, the interface specification and the review table in `doc/`, the two Murphi models and the Python reference model, the whole RTL of both levels at full size, the top-level testbench, the constraints for both modes, and the flow through detailed placement at both levels with timing met at placement. CI runs `signoff run --only lock,design,bench` at both levels, the partition flow with its checks, and `signoff run --early` at both levels.

What is open, each with its figure in `signoff/pending`:

- The `saturate` run gives 979 die reads per 1000 cycles to free dies while channel 0 is stopped, against 990, and the workload run gives 999 against 1000. Tags run short in the one-slot cases, because a release comes about 8 cycles after its last completion. The record is `runs/bench_findings.rst`.
- The top's own logic is 42,803 cells against the estimate of 16,000, which puts about 1,750 flops on each of its four scan chains against about 1,200. The tag flags (512 newly-given and 512 done flops), the pending pool and the scheduler's 32 deficits make up most of it. The size check of sign-off allows 48,000.
- Mutants and coverage are not in CI yet, because the testbench does not pass every run.
- Not built yet: scan chain stitching, clock trees, routing, GDS, the hand-off views beyond the trial abstract, the full sign-off runs, and the own scripts for scan shift, four-state reset, insertion delay and skew, flat timing, SLVT share and utilization. Design review findings R3 (four-state run), R10, R11 and M7 wait for these, and M8 for the final revision.
- The shared-word case of the `ordering` run uses tags 0 to 3, which no longer share a count word since the words hold tags four apart. The rule stays covered by the release pipeline model.

## Using the repository

You need the installed tools of the ASAP7 flow: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required, not optional. The Murphi models need the Debian package `rumur`. The kit is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

```sh
make test
```

It runs the reference model tests, `signoff run --only lock,design,bench` at both levels, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, and the floorplan and scan check with its bad case), and `signoff run --early` at both levels.

| Target | What it does |
|---|---|
| `make partition` | synthesis to detailed placement of `channel_group`, and its trial abstract |
| `make top` | the same for `read_planner`, placed with the partition abstract |
| `make ci` | the partition through placement and the checks that stop a landing |
| `make check-floorplan` | the floorplan and scan check at both levels |
| `make model` | the two Murphi models and their earlier rules, outside CI |
| `make bench-read_planner` | the testbench through `signoff` at the top level |

Every stage writes its database under `build/LEVEL/` and is redone when the content of its inputs changes. `build/` can be a link to a cache folder.

## Documents

- `doc/plan.rst`, the specification: structure, pipeline, memories, floorplan, clocking and budgets
- `doc/interface.rst`, the interface specification: every port, field and ordering rule
- `doc/design_review.rst`, the findings of the design review and what covers each
- `doc/integration.rst`, notes for chip integration
- `tb/README.rst`, the testbench runs
- `model/README.rst`, the Murphi models and the reference model
- `runs/`, the table of runs and the records of the runs that decided something
- `signoff/pending`, every check that is not met yet, with its figure
