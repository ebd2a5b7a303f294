Final revision to GDS in the frozen outline, runs F5 and F6
===========================================================

The final revision was built to GDS on commit f153d7c (the partition, F5) and 5e8476a (the top, F6) with ``make final-partition`` and ``make final-top`` into a build folder of its own, the partition on 6 threads and the top on 8. The two commits differ in the final testbench alone, which no layout stage reads. The floorplan, macro and pin stages took the outline, every macro and every signal pin from the base layout's positions, and the top was built on the views of the routed F5. The sign-off runs were made without ``--record``, against the base layouts of P14 and T17 for the frozen check. These are trial runs: the release run is still to be made from a clean clone.

Partition, run F5
-----------------

The partition routed with no violation and closed without an ECO. Its layout has 28,115 cells, 53.7% utilization by the flow's report, and +3.4 ps setup at SS and +9.2 ps hold at FF, where the base's P14 has +61.0 ps and +7.4 ps. Sign-off passed every check that it ran, the frozen outline, ports, pins and pin order among them, and failed only the record check, since the run was not recorded:

::

   PASS  frozen       4 of 4 items passed, 82 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  goals        2 of 2 items passed, 0 s
           note: synth_cells = 25295, with no bound
           note: placed_cells = 28115, with no bound
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL channel_group_final (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its power is 13.3 mW at SS in the workload run, against 13.0 mW for the base's partition in P14 (this record said TT before release 1.0; sign-off computes power at SS).

Top, run F6
-----------

The top's synthesis has 56,338 cells, as in F4. It placed at -19.6 ps on the routed partition's views, where F4 had -1.0 ps on the placed partition's. The tree's repair took it to +0.8 ps with 1,600 cells swapped to SLVT, and global routing ended with no overflow at -8.1 ps setup and -1.9 ps hold. Detailed routing lost 59 ps of setup, more than T17's 50 ps, and the ECO stage recovered most of it:

::

   Before: worst setup -66.8 ps at SS, worst hold -12.1 ps
   Repair: 121 cells added or resized, 866 changed threshold voltage alone, 238 nets routed again, 2 routing runs, 0 routing violations
   After: worst setup -14.8 ps at SS, worst hold 3.3 ps

.. list-table:: Top through the flow, F6 against T17
   :header-rows: 1

   * - Stage
     - T17 setup (ps)
     - F6 setup (ps)
     - F6 hold (ps)
   * - placed, ideal clocks
     - -20.2
     - -19.6
     - -2.6 at SS, before hold repair
   * - tree and its repair
     - +8.9
     - +0.8
     - +2.3 at FF
   * - global route
     - -4.4
     - -8.1
     - -1.9 at FF
   * - detailed route, extracted
     - -54.5
     - -66.8
     - -12.1
   * - ECO, extracted
     - +12.6
     - -14.8
     - +3.3 at FF

F6 ends with 64 failing endpoints and -380.5 ps of TNS in the flow's own timing, 64,049 cells and 70.9% of the top's core. The worst paths run from the scheduler's eligibility and class tests through the search for a stream with credit to the refill select, which drives every deficit register of the scheduler. The search sits near x = 240 um in the band and a group of deficit registers near x = 100 um, and one buffer drives the select across, with 94 ps of wire delay and 283 ps of slew at its far end:

::

   place9239/Y (BUFx6f_ASAP7_75t_SL)    236.0, 13.2 um
   place9238/A (BUFx12f_ASAP7_75t_SL)   101.6, 14.8 um   wire 94.3 ps, slew 283.1 ps
   stream_pending[23] -> u_scheduler.deficit[525]          slack -14.8 ps
   u_walker.die[12] -> cmd_ready                            slack -14.1 ps
   start_stream[0] -> u_scheduler.deficit[574]             slack -12.7 ps

``doc/images/read_planner_final_units.png`` shows F6's cells by unit (``make pictures`` on F6's layout). The scheduler's 13,274 cells (blue) lie in two parts along the south edge, one west of the layout SRAMs around x = 100 um, below the pending pool, and a larger one around the SRAMs and east of them, so the select that its search makes crosses the pool and the SRAMs to reach the western deficits. The east end of the band is still nearly empty.

The ECO sizes cells and swaps threshold voltages only, on the worst endpoint, and cannot split such a wire. Two trials added a step to it that split each long wire of a failing path with a buffer half way, driving the loads on the far side. Neither was kept:

.. list-table:: Long-wire trials on F6's routed layout
   :header-rows: 1

   * - Trial
     - Wires split
     - Resizer's estimate
     - Routed and extracted
   * - F6, no split
     - none
     - -15.1 ps
     - -14.8 ps
   * - F6b, wires over 20 ps, BUFx6f
     - 72
     - +4.3 ps
     - -38.6 ps (TNS -306.2 ps)
   * - F6c, wires over 60 ps, BUFx12f
     - 7
     - +1.7 ps
     - -26.5 ps

Both lost more on the nets that they routed again than the splits gained. In F6b the worst path passed through two of the new buffers, which added their own delay to a path that was not held by its wires. The repair inside the ECO judges new wires by estimates, and the routed wires came out up to 40 ps slower. The flow therefore stays as it was, and the final top misses setup by 14.8 ps. A fix needs the deficit registers and the search placed together, or the refill select driven from copies of the search, and a full run of the top. Neither was tried.

Own checks
----------

The own checks of ``make final-build`` ran on F5 and F6. The first of them, flat timing, failed on setup at SS, and the target stopped there, so the rest were run with ``make -k`` for the same build folder. ``build-revision`` now runs every check with ``-k`` and fails at the end.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both netlists and parasitics
     - setup -15.1 ps at SS in functional mode, TNS -405.3 ps (fails); hold +3.3 ps at FF and +23.7 ps at SS; shift mode passes at both corners
   * - clock insertion, flat at SS
     - 460.1 to 536.7 ps over 29,509 registers, at most 600
   * - port register skew, flat
     - 66.6 ps at SS, 42.7 ps at FF, at most 100
   * - SLVT share
     - partition 0%, top 6.2% (3,964 of 64,049 cells)
   * - partition utilization and channels
     - 53.7% of the core, at most 56% in the final revision; channels 10.368 um
   * - positions against the base reference
     - outline, 327 pins and 2 macros of the partition, outline, 1,026 pins and 10 macros of the top unchanged
   * - port buffers, flat through the partitions
     - each of 913 switching ports meets a buffer or an inverter first
   * - floorplan and scan
     - both levels pass; chains of 1,315 to 1,316 flops in the partition (13.2 us a load) and 2,111 to 2,112 in the top's own four (21.1 us), within 1%
   * - scan shift
     - 4 chains of the partition and 20 of the top shift through
   * - four-state reset on the final netlists
     - both levels pass, every control output known 305 cycles after reset

The output of ``make positions``:

::

   Positions in build/final/checks/positions/channel_group.positions against signoff/reference/channel_group.positions
   PASS outline: 2 unchanged
   PASS pins: 327 unchanged
   PASS macros: 2 unchanged
   Positions in build/final/checks/positions/read_planner.positions against signoff/reference/read_planner.positions
   PASS outline: 2 unchanged
   PASS pins: 1026 unchanged
   PASS macros: 10 unchanged

The top's own four chains hold 2,111 to 2,112 flops against the base's 1,774 to 1,775, since the final top has 8,447 flops against 7,098, and each partition's chains 1,315 to 1,316 against 1,250 to 1,251.

Sign-off
--------

The top's sign-off run (``signoff run signoff/read_planner_final.toml``, the build folder and the base's given with ``-D``) passed 26 checks, the frozen outline, ports, pins and pin order, drc, lvs, routing, ir, equiv, gatesim, bench, coverage and mutants among them, and failed five:

::

   FAIL  size         1 of 2 items passed, 25 s
           fail cells: 51821 cells (at most 48000), buffers and ties aside; 32000 planned
   FAIL  electrical   12 of 13 items passed, 476 s
           fail port_buffers: 704 ports meet logic with no buffer or pad between: ch0_cpl_data[0], ...
   FAIL  slack        35 of 36 items passed, 478 s
           fail setup/func/SS: -0.01476 ns (at least 0), stream_pending[23]$_SDFF_PN0_/QN to u_scheduler.deficit[525]$_SDFFE_PN0P_/D; 64 of 18281 endpoints miss, by 0.3805 ns in all
   FAIL  levels       0 of 1 items passed, 0 s
           fail channel_group: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL read_planner_final (not signed off): 26 passed; failed: size, slack, electrical, levels, record; not applicable: antenna, rebuilt, faults

The setup and size misses are true and have rows in ``signoff/pending`` under ``read_planner_final``. The port buffer item is the same tool fault as in the base, with its own tool row. The record items fail because neither run was recorded. The levels item needs the partition's own run to say PASS on the same GDS, and F5's ended in FAIL on its record item alone. Each partition copy's power also comes from that run, so the power figure of this run, 47.1 mW, leaves the partitions out and is not comparable with T17's 96.9 mW. Hold is +3.3 ps at FF in both modes.

What was not run
----------------

F5 and F6 were not built from a clean clone, their sign-off runs were not recorded, and no hand-off set was built from them. Release run R1 has since done all three on the same inputs, with the same figures (``runs/release_1_0.rst``).
