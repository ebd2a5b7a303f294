Runs
====

Each run that decided something is listed here with the commit it ran on. Timing is at SS with 5% OCV, the setup and hold uncertainty, scan flops and clock gates in. Runs up to detailed placement have ideal clocks. Routed runs are timed on the extracted layout with the built tree, hold at FF. Figures that rest on a partition abstract or on the typical-only SRAM Liberty are estimates. ``runs/signoff.csv`` holds the figures of the last sign-off run recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - P1
     - ce4a86e
     - channel_group
     - detailed placement
     - +115.8
     - 0
     - -7.2
     - not routed
     - not routed
     - 23,016, utilization 49.2%
     - ``partition_trial.rst``
   * - T1
     - before 7201954
     - read_planner
     - detailed placement
     - +2.0
     - 0
     - -5.6
     - not routed
     - not routed
     - 41,432 of its own
     - ``top_trial.rst``
   * - T2
     - 689e04b
     - read_planner
     - detailed placement
     - +0.1
     - 0
     - +13.9
     - not routed
     - not routed
     - 42,803 of its own
     - ``top_trial.rst``
   * - B1
     - 7201954
     - read_planner bench
     - ``signoff --only design,bench``
     - 
     - 
     - 
     - 
     - 
     - 5 of 10 runs fail, 941 die reads per 1000 cycles
     - ``bench_findings.rst``
   * - B2
     - b5bf27a
     - read_planner bench
     - ``signoff --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 
     - 1 of 10 runs fails, 999 die reads per 1000 cycles
     - ``bench_findings.rst``
   * - M1
     - b1bb942
     - models
     - ``make model``
     - 
     - 
     - 
     - 
     - 
     - both models pass, four earlier rules fail as expected
     - ``model/README.rst``
   * - P2
     - working tree after 8477aed
     - channel_group
     - GDS
     - +19.4
     - 0
     - +0.3
     - 0
     - 0 routing, 0 deck
     - 24,769, utilization 51.0%
     - ``partition_route.rst``
   * - P3
     - working tree after 8477aed
     - channel_group
     - GDS, full sign-off
     - +10.6
     - 0
     - +6.3
     - 0
     - 0 routing, 0 deck
     - 25,735, utilization 51.7%
     - ``partition_route.rst``
   * - P4
     - 31343f5
     - channel_group
     - GDS, full sign-off with ``--record``
     - +10.6
     - 0
     - +6.3
     - 0
     - 0 routing, 0 deck
     - 25,735, utilization 51.7%
     - ``partition_route.rst``
   * - C1, C2
     - working tree after 8477aed
     - read_planner
     - clock tree on the placed T2 database
     - 
     - 
     - 
     - not routed
     - not routed
     - 238 ps to the partition clock pins (C2)
     - ``top_clock.rst``
   * - C3
     - working tree after 13d1155
     - read_planner
     - clock tree with gates on the taps, on the placed top with the P4 views
     - -78.5
     - -46,400
     - -99.5
     - not routed
     - not routed
     - 241 ps to the partition clock pins, repair after the tree did not converge
     - ``top_clock.rst``
   * - T3
     - working tree after ea1900b
     - read_planner
     - repair after the clock tree, placement parasitics, P4 views
     - -36.0
     - -50.8
     - +4.5 at FF, +19.2 at SS
     - routing in progress at landing
     - not routed
     - 1,976 hold buffers added
     - ``top_clock.rst``
   * - T4
     - working tree after ea1900b
     - read_planner
     - GDS, ``signoff`` run
     - -78.1
     - -20,929
     - -5.1 at FF, -31.0 in shift mode
     - 0
     - 0 routing violations
     - 47,375 with the tree and repair
     - ``top_route.rst``
   * - P5
     - 90d1531 with the repair stages of 6713862
     - channel_group
     - GDS, ``signoff`` run
     - +79.1
     - 0
     - +8.3
     - 0
     - 0
     - 25,807, utilization 51.7%
     - ``partition_route.rst``
   * - P6
     - e5b72fb
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS
     - +58.1
     - 0
     - +3.3
     - 0
     - 0
     - 25,890, utilization 50.2%
     - ``partition_route.rst``
   * - T6
     - a25ae0f
     - read_planner
     - repair after the tree, failed in legalization after 3 h 15 min
     - -25.4 after setup repair
     - -1,293
     - 1,602 hold buffers, 126 of them unplaced
     - not routed
     - not routed
     - 43,861 placed
     - ``top_route.rst``
   * - P7
     - da86b49
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS
     - +57.5
     - 0
     - +3.2
     - 0
     - 0
     - 25,944, utilization 50.3%
     - ``partition_route.rst``
   * - B3
     - 82a43d0
     - read_planner bench
     - ``signoff --only design,bench``
     - 
     - 
     - 
     - 
     - 
     - every run passes, 1000 die reads per 1000 cycles
     - ``bench_findings.rst``
   * - B4
     - working tree before c2560b9
     - read_planner bench
     - ``signoff --only design,bench,mutants``
     - 
     - 
     - 
     - 
     - 
     - every run passes, mutants 30 of 30 and 19 of 20 caught
     - ``bench_findings.rst``
   * - B5
     - 43efb29 with the testbench patch of 922e8c5
     - channel_group bench, final revision
     - ``signoff --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - every run passes, case ``lookahead_order`` added, mutants 30 of 30 and 20 of 20 caught (R1: 28 and 18)
     - ``release_1_0.rst``
   * - M2
     - 2e08d97
     - models
     - ``make model``
     - 
     - 
     - 
     - 
     - 
     - both models pass, eight variants fail as expected
     - ``model/README.rst``
   * - P8
     - a5cc68c
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS, the layout of P7 again
     - +57.5
     - 0
     - +3.2
     - 0
     - 0
     - 25,944, utilization 50.3%
     - ``partition_route.rst``
   * - T7
     - a5cc68c to the tree, a208826 after it
     - read_planner
     - global route, stopped in its incremental routing (DRT-0073)
     - -41.4 after the repair after the tree, -91.7 at global route
     - -4,929 after the repair after the tree
     - +6.0 after the repair after the tree
     - 0
     - not routed
     - 43,875 placed
     - ``top_route.rst``
   * - P9
     - a208826
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS, the layout of P7 again
     - +57.5
     - 0
     - +3.2
     - 0
     - 0
     - 25,944, utilization 50.3%
     - ``partition_route.rst``
   * - P10
     - 064241e
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS, the layout of P7 again
     - +57.5
     - 0
     - +3.2
     - 0
     - 0
     - 25,944, utilization 50.3%
     - ``partition_route.rst``
   * - P11
     - 22ed0f5
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS, 50 ps of hold margin at the channel inputs
     - +35.6
     - 0
     - +3.3
     - 0
     - 0
     - 26,115, utilization 50.4%
     - ``partition_route.rst``
   * - P12
     - 63770fb
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS, ready inputs back to 15 ps of hold margin
     - +54.1
     - 0
     - +2.8
     - 0
     - 0
     - 26,110, utilization 50.4%
     - ``partition_route.rst``
   * - P13
     - efb111e
     - channel_group
     - GDS, ``signoff`` run: SIGNOFF PASS, ready inputs at 50 ps of hold margin, second output entry loaded on every advance
     - +61.0
     - 0
     - +7.4
     - 0
     - 0
     - 25,672, utilization 50.4%
     - ``partition_route.rst``
   * - T8
     - a5cc68c to the tree, 064241e to b624e77 after it
     - read_planner
     - GDS and views, ``signoff`` run (see ``top_route.rst``)
     - -58.1
     - -8,206
     - -1.1
     - 0
     - 0
     - 47,457 routed
     - ``top_route.rst``
   * - T9
     - 33dbf29, ECO of 7df3fef
     - read_planner
     - GDS on the partition of P11; ``signoff --only drc,grid,ir``
     - -13.1
     -
     - +3.2
     - 0
     - 0
     - routed, VSS drop 3.23%
     - ``top_route.rst``
   * - T10
     - 33dbf29, ECO of 7df3fef
     - read_planner
     - GDS and views on P12, ``signoff`` run: 26 pass; slack (hold), IR drop and record fail
     - +3.4
     - 0
     - -1.8
     - 0
     - 0
     - 47,583 routed, utilization 68.7%
     - ``top_route.rst``
   * - T10b
     - b795c97, ECO and later stages on T10
     - read_planner
     - GDS and views, ``signoff`` run: 27 pass, IR drop fails, port buffers open
     - +2.1
     - 0
     - +2.6
     - 0
     - 0
     - 47,585 routed, utilization 68.7%
     - ``top_route.rst``
   * - T12
     - d9fa460 on P13
     - read_planner
     - ECO and finish; GDS merge stopped on a via name, supply check failed on the memories' grids (0.216 um band straps)
     - +14.3
     - 0
     - +1.6
     - 0
     - 0
     - 46,901 routed, utilization 68.4%
     - ``top_route.rst``
   * - T13
     - f157db2 on P13
     - read_planner
     - GDS and views, ``signoff`` run: 26 pass, levels and a stale IR pending row fail, port buffers open; IR without the partitions' power
     - +11.9
     - 0
     - +3.5
     - 0
     - 0
     - 47,027 routed, utilization 68.4%
     - ``top_route.rst``
   * - T14
     - 657e86c, ECO and later stages on T13
     - read_planner
     - GDS and views, ``signoff`` run: SIGNOFF OPEN, 28 pass, port buffers open on its tool row; flat hold passes
     - +11.8
     - 0
     - +3.5
     - 0
     - 0
     - 47,046 routed, utilization 68.4%
     - ``top_route.rst``
   * - T15
     - 7c6d448 on P13
     - read_planner
     - release run from an empty build folder, GDS and views, ``signoff`` run: SIGNOFF OPEN, 28 pass, port buffers open on its tool row; own checks pass but scan chain length
     - +9.8
     - 0
     - +3.2
     - 0
     - 0
     - 47,087 routed, utilization 68.4%
     - ``top_route.rst``
   * - T16
     - fa6247a on P13
     - read_planner
     - GDS and views on the pending pool fix, ``signoff`` run stopped: electrical failed on one slew violation (353 ps), besides port buffers
     - +5.6
     - 0
     - +3.5
     - 0
     - 0
     - 48,689 routed, utilization 68.6%
     - ``top_route.rst``
   * - T16b
     - b7f1060, ECO and later stages on T16
     - read_planner
     - GDS and views, ``signoff`` run: SIGNOFF OPEN, 28 pass, port buffers open on its tool row; own checks pass but scan chain length
     - +5.6
     - 0
     - +3.5
     - 0
     - 0
     - 48,689 routed, utilization 68.6%
     - ``top_route.rst``
   * - P14
     - 7cc344b, clean clone
     - channel_group
     - release run from an empty build folder, GDS and views, ``signoff`` run: SIGNOFF PASS, 27 pass; netlist the same as P13's byte for byte
     - +61.0
     - 0
     - +7.4
     - 0
     - 0
     - 25,672 routed, utilization 50.4%
     - ``base_closure.rst``
   * - T17
     - 7cc344b, clean clone, ECO and later stages of aef1ba1
     - read_planner
     - release run: ECO stopped at GRT-0116, went on from the ECO on the fix; GDS and views, ``signoff`` run: SIGNOFF OPEN, 27 pass, port buffers open on its tool row; every own check passes
     - +12.5
     - 0
     - +3.0
     - 0
     - 0
     - 48,909 routed, utilization 68.6%
     - ``base_closure.rst``
   * - F1
     - final revision, eco/final_rtl.patch of 09:36 on aef1ba1
     - channel_group
     - detailed placement in the frozen outline
     - +68.3
     - 0
     - -57.2
     - not routed
     - not routed
     - 25,297 synthesized, 25,345 placed, utilization 51.4% placed
     - ``final_trial.rst``
   * - F2
     - final revision, first RTL patch (original class rules) on df22fd9
     - read_planner
     - detailed placement in the frozen outline, on the placed views of the partition of the same patch
     - -131.3
     - -112,438
     - +13.7
     - not routed
     - not routed
     - 55,336 synthesized, 58,375 placed
     - ``final_trial.rst``
   * - F3
     - final revision, eco/final_rtl.patch of 09:36 on aef1ba1
     - read_planner
     - detailed placement in the frozen outline, on F1's placed views
     - -154.0
     - -172,037
     - +1.1
     - not routed
     - not routed
     - 53,817 synthesized, 58,363 placed, utilization 70.1%
     - ``final_trial.rst``
   * - F4
     - final revision, eco/final_rtl.patch of 11:00 on c2c86f7
     - read_planner
     - detailed placement in the frozen outline, on F1's placed views, with the scheduler's searches restructured
     - -1.0
     - -5.7
     - not read
     - not routed
     - not routed
     - 56,338 synthesized, 59,423 placed
     - ``final_trial.rst``
   * - F5
     - final revision on f153d7c
     - channel_group
     - GDS and sign-off, not recorded
     - +3.4
     - 0
     - +9.2
     - 0
     - 0
     - 25,295 synthesized, 28,115 routed, utilization 53.7%
     - ``final_route.rst``
   * - F6
     - final revision on 5e8476a
     - read_planner
     - GDS with the ECO and sign-off, not recorded
     - -14.8
     - -380.5
     - +3.3
     - 0
     - 0
     - 56,338 synthesized, 64,049 routed
     - ``final_route.rst``
   * - F6b
     - F6 with long wires over 20 ps split in the ECO (not kept)
     - read_planner
     - ECO and GDS
     - -38.6
     - -306.2
     - +3.2
     - 0
     - 0
     - 64,139 routed
     - ``final_route.rst``
   * - F6c
     - F6 with long wires over 60 ps split in the ECO (not kept)
     - read_planner
     - ECO
     - -26.5
     - not read
     - +3.3
     - 0
     - 0
     - not read
     - ``final_route.rst``
   * - R1 base partition
     - cfe2794, clean clone
     - channel_group
     - release 1.0: GDS and views in ``make signoff``, ``signoff --record``: SIGNOFF PASS, 27 pass; every own check passes
     - +61.0
     - 0
     - +7.4
     - 0
     - 0
     - 23,005 synthesized, 25,672 routed, utilization 50.4%
     - ``release_1_0.rst``
   * - R1 base top
     - cfe2794, clean clone
     - read_planner
     - release 1.0: GDS with the ECO and views, ``signoff --record``: SIGNOFF OPEN, 27 pass, port buffers open on its tool row; every own check passes
     - +12.5
     - 0
     - +3.0
     - 0
     - 0
     - 43,529 synthesized, 48,909 routed
     - ``release_1_0.rst``
   * - R1 final partition
     - cfe2794, clean clone, judged on 43efb29
     - channel_group
     - release 1.0: GDS and views, ``signoff --record``: SIGNOFF PASS, 28 pass; every own check passes
     - +3.4
     - 0
     - +9.2
     - 0
     - 0
     - 25,295 synthesized, 28,115 routed, utilization 53.7%
     - ``release_1_0.rst``
   * - R1 final top
     - cfe2794, clean clone, judged on 43efb29
     - read_planner
     - release 1.0: GDS with the ECO and views, ``signoff --record``: SIGNOFF OPEN, 26 pass, setup at SS, cell count and port buffers open on their rows; flat setup at SS fails (-15.1 ps), every other own check passes
     - -14.8
     - -380.5
     - +3.3
     - 0
     - 0
     - 56,338 synthesized, 64,049 routed
     - ``release_1_0.rst``
   * - FT1
     - f733086
     - read_planner
     - global placement, trial
     - -463.1
     - -420,547
     - not reported
     - not routed
     - not routed
     - not reported
     - ``final_mend.rst``
   * - FT2
     - d4ee26f
     - read_planner
     - global placement, trial
     - -54.1
     - -30,390
     - not reported
     - not routed
     - not routed
     - 54,875 placed, utilization 69.7%
     - ``final_mend.rst``
   * - FT3
     - d4ee26f, four placement regions
     - read_planner
     - global placement stopped (GPL-0305, overflow 0.80)
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - ``final_mend.rst``
   * - F7
     - be40c40
     - channel_group
     - GDS, views, ``signoff --record``: SIGNOFF PASS, 29 pass; own checks of the partition pass
     - +4.9
     - 0
     - +6.9
     - 0
     - 0
     - 25,462 synthesized, 28,141 routed, utilization 53.7%
     - ``final_mend.rst``
   * - F8
     - be40c40
     - read_planner
     - the tree's repair (-12.0 ps setup, +5.0 ps hold); global routing stopped unconverged after 41 extra iterations, since the placement had diverged (GPL-0324)
     - -18.9 placed
     - -319.5 placed
     - +12.0 at SS, before hold repair
     - 2,517 tracks in a probe after 10 extra iterations
     - not routed
     - 52,837 synthesized, 56,005 placed, utilization 69.9%
     - ``final_mend.rst``
   * - F9
     - 4a1871d
     - read_planner
     - detailed placement, stopped before the tree; global placement without the timing-driven iterations' resizing converged but spread the cells further
     - -163.1 placed
     - -112,932.2 placed
     - +8.6 at SS, before hold repair
     - not routed
     - not routed
     - 55,595 placed, utilization 70.0%, half-perimeter wire length 572,383 um
     - ``final_mend.rst``
   * - FT4
     - 653f284
     - read_planner
     - global placement with the global router's congestion estimate; the placer stopped with a floating point exception
     - none
     - none
     - none
     - none
     - none
     - none
     - ``final_mend.rst``
   * - F10
     - 77e3576
     - read_planner
     - F8's database after the tree, global routing with the overflow left to the detailed router; stopped in the repair after the first pass when the machine was replaced
     - -12.0 after the tree's repair
     - -106.5 after the tree's repair
     - +5.0
     - 2,458 tracks after the first pass
     - not routed
     - as F8
     - ``final_mend.rst``
   * - FT5
     - 41c207a
     - read_planner
     - F8's placement repeated on 3 threads, then a probe of global routing without the tree
     - none
     - none
     - none
     - 8,077 tracks in the probe
     - not routed
     - legalized wire length 467,494 um
     - ``final_mend.rst``
   * - FT6
     - 41c207a
     - read_planner
     - one timing-driven iteration alone; placement diverged, stopped before the probe
     - none
     - none
     - none
     - not probed
     - not routed
     - none
     - ``final_mend.rst``
   * - FT7
     - 41c207a
     - read_planner
     - a placement blockage of at most 40% over the SRAM row; placement did not converge, stopped
     - none
     - none
     - none
     - not probed
     - not routed
     - none
     - ``final_mend.rst``
   * - FT8
     - 41c207a
     - read_planner
     - F8's settings without the routability mode; placement diverged
     - none
     - none
     - none
     - 7,632 tracks in the probe
     - not routed
     - legalized wire length 453,661 um
     - ``final_mend.rst``
   * - FT9
     - 41c207a
     - read_planner
     - target density 0.7; placement converged, +0.1 ps after the repair with ideal clocks
     - none
     - none
     - none
     - 9,019 tracks in the probe
     - not routed
     - legalized wire length 432,975 um
     - ``final_mend.rst``
   * - FT10
     - 01cec74
     - read_planner
     - a placement region east of the SRAM row for the pool and the scheduler; placement diverged, stopped
     - none
     - none
     - none
     - not probed
     - not routed
     - none
     - ``final_mend.rst``
   * - FT11
     - 01cec74
     - read_planner
     - the same region, timing-driven mode alone; placement diverged, stopped
     - none
     - none
     - none
     - not probed
     - not routed
     - none
     - ``final_mend.rst``
   * - FT12
     - 01cec74
     - read_planner
     - the same region, neither mode; the placer stopped on GPL-0305
     - none
     - none
     - none
     - not probed
     - not routed
     - none
     - ``final_mend.rst``
   * - FT13
     - 01cec74
     - read_planner
     - the pool and the scheduler started east of the SRAM row; detailed placement, then a probe of global routing
     - -54.5 placed
     - -2,217.2 placed
     - +9.1 at SS, before hold repair
     - 4 tracks in the probe (F8's placement: 8,128)
     - not routed
     - 56,132 placed, utilization 69.9%
     - ``final_mend.rst``
   * - FT14
     - 01cec74
     - read_planner
     - hard blockages over the gap and the middle of both walker channels; placement diverged, stopped
     - none
     - none
     - none
     - not probed
     - not routed
     - none
     - ``final_mend.rst``
   * - FT15
     - 01cec74
     - read_planner
     - a hard blockage over the gap; placement converged, legalization failed on the taps in the gap
     - none
     - none
     - none
     - 10,980 tracks in the probe
     - not routed
     - none
     - ``final_mend.rst``
   * - F11
     - 8d2ea52
     - read_planner
     - the pool and the scheduler started east of the SRAM row; global routing with no overflow, detailed routing with no violation, ECO, GDS and views; ``signoff --record``: SIGNOFF OPEN, 27 pass, setup at SS, cell count and port buffers open; flat setup at SS fails (-92.3 ps), every other own check passes
     - -44.0
     - -1,115.0
     - +5.8
     - 0 (693,996 um)
     - 0
     - 52,837 synthesized, 60,619 routed
     - ``final_mend.rst``
   * - FT16
     - 0410681, scheduler alone started east
     - read_planner
     - detailed placement, then a probe of global routing; the scheduler ended west of the SRAM row and the pool east of it
     - -11.8 placed
     - -192.6 placed
     - -6.6 at SS, before hold repair
     - 98 tracks in the probe
     - not routed
     - 56,804 placed, utilization 70.0%
     - ``final_mend.rst``
   * - FT17
     - 0410681, pool, scheduler and intake started east
     - read_planner
     - repair before the tree ended at -5,880.1 ps on 8,391 endpoints; detailed placement ran 3 h 30 min without ending, stopped
     - -5,880.1 after the repair
     - none
     - none
     - not probed
     - not routed
     - none
     - ``final_mend.rst``
   * - F12
     - 92e0840
     - read_planner
     - placement as FT16; the tree's repair (-53.0 ps); global routing with 4 overflowed tracks left to the detailed router, repair to -53.5 ps, then hold repair short by 40.2 ps at a scan input; stopped after global routing
     - -97.8 at global routing
     - -8,653.0 at global routing
     - -40.1 at FF
     - 4 tracks (697,220 um)
     - not routed
     - 52,837 synthesized, 56,804 placed
     - ``final_mend.rst``
   * - FT18
     - 6a7f4ba, F12's placement, repair before the tree with a 40 ps setup margin
     - read_planner
     - the tree's repair, trial (-43.4 ps setup, TNS -2,189.0 ps, +5.9 ps hold at FF)
     - -13.4 placed
     - -47.0 placed
     - +5.9 at FF after the tree's repair
     - not routed
     - not routed
     - 56,835 placed
     - ``final_mend.rst``
   * - B6
     - d0e6047
     - both levels, final revision
     - lock, design, bench, coverage, mutants: top and partition 30 of 30 and 20 of 20
     - none
     - none
     - none
     - none
     - none
     - none
     - ``final_mend.rst``

Hold at placement is reported before hold repair, which comes with the clock tree.
