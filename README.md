# Read planner

The read planner is the block of an eight-channel NVMe SSD controller that turns host read commands into flash die reads. The host tags each read with a stream and a range of slots in that stream's superblock layout. The planner looks the slots up in its layout table, schedules the 32 streams by deficit round-robin, issues one die read per cycle to free dies across 64 dies, merges reads of one command on different planes of a die, and releases each command to the host once all of its die reads have completed, in order within its stream. It is built in ASAP7 at 850 MHz as a top level, `read_planner`, and four copies of one hardened partition, `channel_group`, each serving two channels.

![Routed top level of run T17, its standard cells coloured by unit](doc/images/read_planner_units.png)

The picture shows the routed top level of run T17, each of its 48,909 standard cells coloured by the unit it belongs to, with the four partitions along the north edge, the four layout SRAMs in the middle of the south band and the two tag table register files at the south-west corner (`make pictures`). The top's logic fills the west and middle of the band and leaves its east end nearly empty, since the host ports, the pool, the scheduler and release sit in the west. `doc/images/read_planner_clock.png` shows the same layout's clock structure: the trunk from the south-west corner, the H-tree to the four partition clock pins, the taps and the tree below them. The routed partition of run P6 is in `doc/images/channel_group_routed.png`.

The block ships in two revisions in one outline. The base revision carries the class bits of the descriptors and decides nothing on them. The final revision adds two-class stream priority: streams that the host marks latency-critical get their own weight in the scheduler and win ties in the die arbiter (interface specification, section Final revision). Its RTL and testbench are patches in `eco/`, which make applies to a copy of the sources.

**Release 1.0 is commit 43efb29.** Release run R1 built both revisions at both levels from a clean clone into an empty build folder, ran every own check and judged every level with `signoff --record` (`runs/release_1_0.rst`). The base revision's RTL, constraints, flow and sign-off configuration have not changed since (the Makefile now takes a stage script from `flow/REVISION/LEVEL/` first, for the final top alone, and the base top's global placement and global routing stamps computed at commit 4d6bf71 equal those of its rebuild), so R1's base layouts stand for the latest commit, and the base table below comes from R1. The final revision's RTL patch has changed: the scheduler's refill is made in the cycle after the refill grant (commits f733086 to 3793c07), and commit be40c40 mends the order of reads of one class at a die and the grant of the refill cycle (`runs/final_mend.rst`). Its partition was laid out again on be40c40 as run F7 and signed off with `--record`. Its top did not route with the placer's own result (runs F8 to F10), since the pending pool and the scheduler spread over the row of layout SRAMs and global routing overflowed there. Commit 8d2ea52 starts those two units east of the SRAMs in global placement, and run F11 built the top so on the rebuilt partition's views to GDS, with no routing violation, and judged it with `--record`: SIGNOFF OPEN at -44.1 ps setup at SS, with the cell count and the port buffer tool row also open. Commit 92e0840 starts the scheduler alone east, and run F12 placed it at -11.8 ps with ideal clocks but read -97.8 ps at global routing and was stopped there, and the flow now seeds both units again, as for F11. The final table therefore gives F7 for the partition and F11 for the top, each figure marked with its run.

## Base revision: targets and results

The figures come from release run R1 (`runs/release_1_0.rst`). It built the same inputs as the base's closure runs P14 and T17 (`runs/base_closure.rst`) and gave the same figures at every stage, so the pictures of T17 show R1's layout. The testbench, coverage and mutants are those of R1's sign-off runs, and CI repeats them on every landing. Routed figures are on the extracted layout with the built clock tree, at SS with 5% OCV and uncertainty, hold at FF. Paths through the SRAMs are estimates at every level, since the SRAMs have a typical view alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, partition | 1.176 ns | WNS +61.0 ps routed | R1 |
| hold at FF, partition | 0 | +7.4 ps routed | R1 |
| core clock, setup at SS, top | 1.176 ns | +12.5 ps in sign-off (-54.5 ps before the ECO); +14.0 ps in flat timing | R1 |
| hold at FF, top | 0 | +3.0 ps in sign-off, both modes; +2.9 ps in flat timing | R1 |
| die reads to idle dies, four or more streams | 1000 per 1000 cycles | 1000 | R1 |
| command to first die read, idle die | at most 12 cycles | 11 | R1 |
| partition cells | 24,000 (specification, corrected plan and estimate alike) | 23,005 synthesized, 25,672 routed, lookahead depth 4 | R1 |
| top cells of its own | about 43,000 (corrected plan); 16,000 (first estimate) | 43,529 synthesized, 48,909 routed | R1 |
| all placed cells | about 151,000 (corrected plan); 112,000 (first estimate) | 151,597 (4 x 25,672 + 48,909 routed) | R1 |
| partition utilization | 51% on the routed base | 50.4% | R1 |
| outline, frozen at RTL freeze | partition 88.128 x 129.060 um, top 404.352 x 202.500 um | the same, goals pass at both levels | R1 |
| channels between partitions | at most 12 um | 10.368 um | R1 |
| SLVT share | at most 32% | partition 0%, top 4.3% (2,123 of 48,909 cells, from setup repair) | R1 |
| scan chains | four per level, within 1% of each other | partition 1,250 to 1,251 flops (12.5 us a load at 100 MHz); top 1,774 to 1,775 (17.8 us); shift passes through all 20 on the final netlists | R1 |
| partition clock insertion at SS | at most 300 ps | 226.6 ps mean, 244.6 ps at most | R1 |
| partition port registers from the mean | 45 ps at SS and FF | 21.9 ps at SS, 12.2 ps at FF | R1 |
| register clock insertion at SS, flat | at most 600 ps | 466.6 to 546.9 ps | R1 |
| port register skew, flat | at most 100 ps | 69.5 ps at SS, 44.9 ps at FF | R1 |
| clock slew | 60 ps | 57.9 ps in the partition, 42.9 ps at the top | R1 |
| static IR drop | 3% per rail, 1% in the partition and 2% at the top, fed by 25 VDD and 25 VSS pads of 16 um on a 40 um grid, each on the three M9 straps of its supply | partition 0.18% on VDD, 0.25% on VSS; top 1.60% on VDD, 1.66% on VSS, partitions in | R1 |
| power at SS, workload run | | 96.9 mW for the whole block, partitions in | R1 |
| four-state reset on the final netlists | no control output unknown | both levels pass | R1 |
| testbench | every run passes | every run passes | R1 |
| line and branch coverage | 90% | 100% and 100% at both levels | R1 |
| mutants caught | 85% of all, 70% in control logic | top 100% and 90% (2 survivors, below); partition 96.7% and 95% (2 survivors, below) | R1 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN, 27 checks pass and port buffers is open on a tool fault (below) | R1 |

## Final revision: targets and results

Both levels are built in the frozen outline, the top on the routed final partition's views. The partition's figures come from run F7 on commit be40c40, which built and judged it with `signoff --record` and ran its own checks (`runs/final_mend.rst`); it is signed off. The partition was rebuilt from commit 01cec74 on a new machine and gave F7's figures again, and its sign-off run with `--record` gave SIGNOFF PASS with the same figures. The top's figures come from run F11 on the same RTL with the seeded placement of commit 8d2ea52, built to GDS and judged with `signoff --record`, with its own checks (`runs/final_mend.rst`). It misses setup at SS and the size limit. Run F12, on commit 92e0840, was stopped after global routing at -97.8 ps, so F11 is the best routed database of the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, partition | 1.176 ns | +4.9 ps routed, no ECO | F7 |
| hold at FF, partition | 0 | +6.9 ps routed | F7 |
| core clock, setup at SS, top | 1.176 ns | -44.1 ps in sign-off on 119 endpoints (TNS -1,115 ps; -72.0 ps before the ECO); flat timing -92.3 ps, from a scan input port to a partition's scan input, and -43.6 ps on the top's own paths | F11 |
| hold at FF, top | 0 | +5.8 ps in sign-off; flat +5.7 ps in `func`, +1.2 ps in `shift` | F11 |
| die reads to idle dies, both classes in the workload | 1000 per 1000 cycles | 1000 | F7 |
| command to first die read | at most 12 cycles | 11 | F7 |
| partition cells | about 26,000 | 25,462 synthesized, 28,141 routed | F7 |
| top cells of its own | about 46,000 (plan); at most 48,000 without buffers and ties (limits) | 52,837 synthesized, 48,525 without buffers and ties, 60,619 routed | F11 |
| partition utilization in the frozen outline | at most 56% routed | 53.7% | F7 |
| pins, macros and outline against the base | unchanged | unchanged: partition outline, 327 pins and 2 macros; top outline, 1,026 pins and 10 macros (`make positions`, and sign-off's frozen check on the top) | F7, F11 |
| register clock insertion at SS, flat | at most 600 ps | 464.2 to 547.2 ps | F11 |
| port register skew, flat | at most 100 ps | 52.9 ps at SS, 33.9 ps at FF | F11 |
| SLVT share | at most 32% | partition 0%, top 6.7% | F7, F11 |
| scan chains | four per level, within 1% of each other | partition 1,315 to 1,316 flops (13.2 us a load); top 2,080 flops in each chain (20.8 us); shift passes through all 20 chains on the final netlists | F7, F11 |
| power at SS, workload run | | partition 13.3 mW (base 13.0 mW); 98.2 mW for the whole block, partitions in | F7, F11 |
| four-state reset on the final netlists | no control output unknown | both levels pass | F7, F11 |
| testbench and coverage | every run passes; 90% of lines and branches | every run passes, the `classes` run with its cases `queue_order` and `refill_cycle` among them; partition 100% of lines and branches | F7 |
| mutants caught | 85% of all, 70% in control logic | partition 100% and 100% (30 of 30, 20 of 20); top 100% and 100% (30 of 30, 20 of 20) with the cases that catch the three survivors of the CI run of 3ab8e16 (below) | F7, B6 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks; top SIGNOFF OPEN, 27 checks pass, setup, size and port buffers open | F7, F11 |

## What is closed and what is open

Release run R1 judged the base revision's levels, run F7 the final partition and run F11 the final top, with `signoff --record`, and the final partition's rebuild on a new machine was judged again with the same result.

| Revision | Level | Verdict | Open items | Run |
|---|---|---|---|---|
| base | `channel_group` | SIGNOFF PASS, 27 checks passed | none | R1 |
| base | `read_planner` | SIGNOFF OPEN, 27 checks passed | port buffers, on a fault of the command (tool row) | R1 |
| final | `channel_group` | SIGNOFF PASS, 29 checks passed, the frozen outline, ports, pins and pin order, testbench, coverage and mutants among them | none | F7 |
| final | `read_planner` | SIGNOFF OPEN, 27 checks passed | own cells (48,525 against 48,000, a true miss), setup at SS (-44.1 ps), port buffers as in the base (tool row); flat setup at SS (-92.3 ps) in the own checks | F11 |

Both partitions are signed off. Neither top is. The base top misses nothing that the command judges correctly: it reached GDS with no routing violation at +12.5 ps setup at SS and +3.0 ps hold at FF, and its open item is the port buffer check, which `make port-buffers` reads flat and passes. The final top misses the size limit and setup at SS. In R1 every own check passed on both revisions, except flat setup at SS of the final top (-15.1 ps): flat timing in both modes at SS and FF, clock insertion and port skew, SLVT share, utilization and channels, positions against the base, port buffers read flat, the floorplan and scan check at both levels, scan shift through all 20 chains, and the four-state reset on the final netlists of both levels. On the current RTL the same own checks ran on F7 and F11, and every one passed except flat setup at SS (-92.3 ps, worst from `scan_in[12]` to a scan input of `u_group3`, then -43.6 ps on the top's own paths). The hand-off sets of both revisions and levels were built from R1 (`make handoff`), and the final revision's set was built again from F7 and F11 (`make handoff-final`), which are not signed off.

The FF views of both levels are corrected for hold by the views stage (`doc/integration.rst`, Hand-off views), so the top reads the partitions' earliest clock-to-output, and the top's own hold and flat hold agree within 0.1 ps in R1's base top.

What is open, each with its figure in `signoff/pending` where it is a miss:

- Sign-off's port buffer check reads each partition as its timing view, so the 704 channel ports of the top, which join partition pins with no top logic between them because the partitions abut the north edge with their channel ports on it, meet the partition cell, although a buffer or an inverter sits behind each of those pins inside the partition. The row's reason starts with 'tool:', signoff 1.6d gives the same result in every run since T10b, at both tops in R1, and again on the base top rebuilt beside run F8 and on its rebuild on a new machine, and `make port-buffers`, which reads both netlists flat, stands in for it and passes (913 ports).
- Two control mutants of the base top survive in R1: `waiting_die` of stream 11 or 12 written in every cycle instead of at a park (`runs/base_closure.rst`). Such a stream wakes on another die's credit, walks its slot again, finds no credit and parks once more, which costs walker cycles that no check reads at the ports. The `saturate` run now parks all 32 streams on 32 dies at once and catches the third survivor of T17, a lost park of stream 11. With it the top catches 18 of 20 control mutants (90%), against 17 of 20 in T17's sign-off run.
- The final revision's top misses setup at SS. In R1, on the RTL of 43efb29, it missed by 14.8 ps on 64 endpoints from the scheduler's search to its refill select, which drove all 64 deficit registers in the same cycle (`runs/final_route.rst`); the current RTL makes the refill in the cycle after the refill grant, from a flop. With the placer's own result the current top did not route: the pending pool and the scheduler, which have grown most, spread over the row of layout SRAMs and into the walker channel and the gap between them, which the SRAMs close in at M1 to M4, and global routing and its probes left 2,458 to 10,980 overflowed tracks there, where the base top has none (runs F8 to F10, trials FT4 to FT15, `runs/final_mend.rst`). The placer's regions and blockages make it diverge on this top. Commit 8d2ea52 started the pool and the scheduler east of the SRAM row, and run F11 routed with no overflow and no violation, but placement split the pool across the row and F11 read -44.1 ps in sign-off on 119 endpoints, worst from `cmd_data` to `cmd_ready`. Commit 92e0840 starts the scheduler alone east. The placer then moved the scheduler west of the row and the whole pool east of it, and run F12 read -11.8 ps placed with ideal clocks and -53.0 ps after the tree, but -233.2 ps on the routed estimate and -97.8 ps after the repair at global routing, since the scheduler's paths to the pool detour round the SRAMs once routed; F12 was stopped there. Neither seeding keeps every path of the pool, the scheduler and the intake off the SRAM row. The flow seeds both units again, as for F11, which is the best routed database of this RTL and the one that `make final-build` rebuilds. Its own logic is 48,525 cells without buffers and ties against the limits' 48,000 and the plan's 46,000 (51,821 in R1), a true miss. Both are rows of `signoff/pending`, with the port buffer check's tool row as for the base (705 ports on F11) and the flat timing row of the own checks.
- A timing update of the top with the tree takes seconds, because of clock reconvergence pessimism removal over its cells, so its setup repair works on the worst endpoint alone after the tree, at global routing and in the ECO stage. SLVT cells are free for these repairs at the top, which swapped the threshold voltage of about 170 cells in T17's ECO.
- A run of die reads to one channel, one per cycle, holds that channel's lookahead refills for its length, because the queue SRAM has one port and die reads have no ready (interface specification, section Ordering and flow control, and review item M3). A probe with 104 such reads left a die idle for 58 cycles.
- A workload whose reads all go to one group's dies runs below one die read per cycle when malformed reads are mixed in (at least 975 die reads per 1000 cycles at one malformed read for each 64-slot read and 940 at three, with each slot a die read of its own on the group's 16 dies in turn and dies busy for 8 cycles). A group returns one completion per cycle at most, and each cycle in which the completion path takes a malformed read instead costs that link a cycle for good (`runs/bench_findings.rst`, One loaded group with malformed reads). The interface specification states the limit. Eight boundary entries would remove it, at an estimated 113 ps of setup, and were not added.
- In the final revision, the testbench's grant model takes a read out of the pool at its grant, while a grant takes effect when the walker starts the read (interface specification, section Stream scheduling). The sweeps avoid the difference, so no run checks when a held grant takes effect. The case `refill_guard` passes a copy of the RTL whose refill adds to a positive critical deficit too, and `class_changes` and `stream_sweep` fail that copy (`tb/README.rst`, Known limits, in the final revision's testbench).
- The sustained run's figure counts die reads in a 6,000-cycle window, and a window placed elsewhere in the same run counts 5,984 to 6,012, so the figure can read 997 to 1002 from a design that loses no die read (`tb/README.rst`, Known limits, in the final revision's testbench).
- The testbench leaves two mutants of the base partition alive in R1. One moves the die arbiter's round-robin pointer in every cycle, which changes only the order in which idle dies are served, and that order is free. The other keeps a die armed once its first read has left, so that it would take a completion from before a reset as its next read's own while that read waits to be sent. The interface forbids the channel such a completion, the testbench keeps to that rule, and no case breaks it on purpose (`tb/README.rst`, Known limits).
- The final partition's mutation run left four mutants alive in R1, all in the lookahead: the oldest-critical choice of one die, which would pick two critical entries at once, and three in the merge of reads on several planes of one die. The case `lookahead_order`, added after R1, reaches every ordered pair of lookahead entries and every merge entry at every die, and run B5 catches all four (`runs/release_1_0.rst`). R1's sign-off runs of the final revision were made without it. The case's script relies on the lookahead taking its lowest vacant entry (`tb/README.rst`, Known limits, in the final revision's testbench).
- `ch<c>_cpl_ready` is low for at most 11 cycles at a time, except while two commands of one stream whose sequence numbers differ by 4, 8 or 12 both have completions on their way to release. The release path then passes over a group whose oldest completion belongs to one of them, and both channels of that group wait as long as completions of the other keep arriving (61 cycles in a testbench probe, interface specification, section Completion port). The same stalls set the stall part of the loaded group's rate floor above, which rests on probes rather than a bound.
- The final top's mutation run in CI on commit 3ab8e16 left three mutants alive (29 of 30, 18 of 20): bit 2 of stream 20's charge stuck at 1, stream 26's test for a normal read arriving in the start cycle of its last one stuck true, and stream 17's count of critical reads read as zero (`runs/final_mend.rst`). The cases `exact_charge`, `kept_credit` and `last_normal` of `classes` fail on RTL copies with these mutants and pass on the RTL, and run B6 (`make final-bench-read_planner` and `make final-bench-channel_group` on d0e6047) catches 30 of 30 and 20 of 20 at both levels. Each covers the one stream of its mutant, a resumed parked read's charge of nothing is not checked, and `last_normal` relies on a delay set from a probe of internal signals, since the ports do not show the cycle in which a read starts.
- The final testbench's cases `queue_order` and `refill_cycle` each check one timing: a younger read that reaches an idle die while the older read is on its way from the die queue, and a normal refill grant of a stream at weight 1 with a deficit of 0. The late bypass to a busy die, a critical refill grant and a refill grant of a stream in debt are not provoked, and the scoreboard checks the order at one die nowhere else (`tb/README.rst`, in the final revision's testbench).
- The testbench cannot see from the ports whether a park met a returning credit, so `groupmix` provokes such parks by its traffic (`tb/README.rst`, Known limits).

## RTL freeze

The RTL is frozen for the base. From here on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in `runs/`. Run P13 made one, in the partition's output stage, for the flat hold misses at the ready inputs (`runs/partition_route.rst`). Commit fa6247a made a second, in the top's pending pool, for the testbench run `groupmix`, which failed with die reads for released and malformed tags after a park whose die credit returned in the park cycle (`runs/bench_findings.rst`, Parks while the die's credit returns). Commits 232e439 and 7cc344b made a third, declaring the top's reset arrays packed: as memories, their resets were folded into data selects that left four pool counter bits unknown through reset in the mapped netlist (`runs/reset_check.rst`), and two registered read addresses were copied into 10 flops that served no function (specification, section Size). The outline is frozen as the limits give it, and the position reference in `signoff/reference/` was saved from P13 and T13. T14 to T17 match it, and the final revision's floorplan, macro and pin stages read it. The partition utilization is measured by the plan's one definition (standard cells without fill, taps and clock tree in, plus macros, over the core) on the routed base.

| Level | Die | Core | Utilization |
|---|---|---|---|
| `channel_group` | 88.128 x 129.060 um | 85.968 x 126.900 um (1.080 um margin) | 50.4% (run P14) |
| `read_planner` | 404.352 x 202.500 um | 404.352 x 202.230 um (bottom row left out) | 68.1% placed, 68.6% routed (run T17), partitions and SRAMs in |

## Using the repository

You need the installed tools of the ASAP7 flow: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required, not optional. The Murphi models need the Debian package `rumur`. The kit is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

```sh
make test
```

It runs the reference model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels of both revisions, four runs side by side, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, and the floorplan and scan check with its bad cases), the scan and reset checks on their bad cases, and `signoff run --early` at both levels. On a clean clone of commit 7b9aa8a it took 26 min 40 s on this machine, while two layout runs of 8 threads shared it (17 min 52 s on ba3b465 on an idle machine of the same kind).

| Target | What it does |
|---|---|
| `make partition` | `channel_group` from RTL to GDS, and its views for the top (LEF, Liberty at SS, TT and FF) |
| `make top` | `read_planner` from RTL to GDS on the partition's views, with the timing ECO on the routed layout, and its own LEF and Liberty |
| `make signoff` | both revisions at both levels to GDS, side by side, their own checks, `signoff run` on each level, then `make handoff` |
| `make signoff-revision` | the same for one revision, the base unless `REVISION=final` and its build folder are given |
| `make final-sources`, `make final-partition`, `make final-top` | the final revision's patched sources in `build/final/src`, and its levels in the frozen outline |
| `make final-bench-read_planner`, `make final-bench-channel_group` | the final revision's testbench, coverage and mutants through `signoff` |
| `make handoff` | the hand-off views of both revisions and levels, with a manifest, in `build/handoff/` |
| `make pictures` | the routed top's cells by unit and its clock structure, into `doc/images/` |
| `make unit-sizes` | synthesized cells and flops of each unit of both levels |
| `make ci` | the partition through placement and the checks that stop a landing |
| `make check-floorplan` | the floorplan and scan check at both levels |
| `make scan-sim`, `make reset-sim` | the scan shift through every chain, and the four-state reset simulation |
| `make flat-timing`, `make clock-insertion` | setup and hold, and clock insertion and port register skew, flat across the hierarchy at SS and FF |
| `make slvt-share`, `make utilization`, `make positions` | SLVT share, partition utilization and channels, and pin and macro positions against `signoff/reference/` |
| `make test-checks`, `make test-scan-checks` | the own checks on their bad inputs, each of which must be refused |
| `make model` | the two Murphi models and their variants that must fail, outside CI |
| `make bench-read_planner` | the testbench, coverage and mutants through `signoff` at the top level |

Every stage writes its database under `build/LEVEL/` and is redone when the content of its inputs changes. `build/` can be a link to a cache folder, `make B=DIR` builds in another folder, and a build folder can be moved or copied without being redone. `THREADS_channel_group` and `THREADS_read_planner` set the thread count of each level's OpenROAD stages (6 and 8, as every recorded run was made), and runs repeat exactly at a fixed count.

`make handoff` collects the hand-off files of each revision and level into `build/handoff/REVISION/LEVEL/`: GDS, netlist, LEF, Liberty at SS, TT and FF, sign-off's SPEF at each corner, the SDC of each mode, the partition's abstracts beside the top, and the run record, with a manifest. `doc/integration.rst` describes them.

## Documents

- `doc/plan.rst`, the specification: structure, pipeline, memories, floorplan, clocking and budgets
- `doc/interface.rst`, the interface specification: every port, field and ordering rule
- `doc/design_review.rst`, the findings of the design review and what covers each
- `doc/integration.rst`, notes for chip integration
- `tb/README.rst`, the testbench runs
- `model/README.rst`, the Murphi models and the reference model
- `runs/`, the table of runs and the records of the runs that decided something
- `signoff/pending`, every check that is not met yet, with its figure
