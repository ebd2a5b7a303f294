Top level routing and GDS
=========================

Run T4 took ``read_planner`` from the clock tree of run C3 through the repair after the tree (T3), global and detailed routing, fill, extraction and the GDS, with ``make B=build/backend/p2 top`` on 8 threads, on the working tree after ea1900b and the views of the routed partition (P3, equal to P4). It is the first routed top. The GDS holds the four partitions from the partition's own GDS.

Result
------

Global routing on M2 to M7 ended with no overflow after six extra iterations, at 10.9% of the resources overall and 23.4% on M2, the most loaded layer. The detailed router ended with no violation in 818 s. The extracted layout misses setup at SS and hold at FF.

.. code-block:: text

   cells 47375, cell area 7074.2 um2, macro area 47787.3 um2, utilisation 69.5%
   SS setup WNS -78.1 ps, TNS -20929.2 ps, hold WNS 21.1 ps, TNS 0.0 ps
   FF setup WNS 252.6 ps, TNS 0.0 ps, hold WNS -5.1 ps, TNS -13.8 ps

.. list-table:: T4 timing by stage, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - after the tree, before repair
     - -188.6
     - -23,353
     - -79.4
   * - after the repair (T3)
     - -36.0
     - -50.8
     - +4.5
   * - global route, after hold repair
     - -81.6
     - -22,682
     - +12.0
   * - extracted
     - -78.1
     - -20,929
     - -5.1

Causes
------

Setup fell by 46 ps from the repair after the tree to global routing, and 677 endpoints miss on the extracted layout, the worst of them from ``u_pool.pending`` to the scheduler's deficit registers. The estimate at placement is short of the routed wires there, and the global route stage repaired hold alone. A trial on the same database repaired setup on the routed estimate and routed the changed nets again. In the 30 minutes before it was stopped it brought the setup TNS from -22.7 ns to -3.5 ns, while the worst path stayed at -51.2 ps on ``cmd_ready``, the intake's next-state ready path, which no repair closes. The stage now repairs the design, setup and then hold on the routed estimate.

The hold misses at FF run through a leaf buffer of the gates' tap that takes 77 ps (``clkbuf_leaf_45_clock_tap_1_gates``), so the gated registers behind it are clocked late.

Sign-off of T4
--------------

``signoff run signoff/read_planner.toml`` on a copy of T4's files passed lock, size, design, placement, coverage, corners, bench, macros, exceptions, clocks, constrained, sdc, routing and mutants. It failed:

- rtl, structure, crossings, equiv, power, ir and the final netlist's gatesim, because the top's clock tree names a cell and a net alike (``Cannot add cell \clock_branch_0 because a signal with the same name was already created``)
- parasitics, on 315 nets whose names the top's split gates share with their cells (``clock_gate_split_42`` and others)
- lvs and grid, on the VSS rail of the bottom row, which lies on the die edge because the top's core fills the die, so no via reaches it (1,004 supply pins cut off, ``_41994_/VSS on M1 at 13.959 0.000 um does not reach port VSS``)
- electrical, on the enable nets of the split gates (slew up to 562 ps at SS, against 320 ps) and one output at 23.19 fF against 23.04 fF
- slack, on setup at SS (-78.1 ps), hold at FF (-5.1 ps) and hold in shift mode at SS (-31.0 ps from ``rst_n`` to the synchronizer, a path that the functional SDC excepts from hold, so the repair did not see it)

The flow now repairs slew and capacitance after the tree and at global route, and lifts the hold exceptions on inputs during hold repair, since shift mode times every input for hold. The naming of the top's clock cells and the bottom rail are outside these stages (see below).

Stage times
-----------

.. list-table:: T4, seconds on 8 threads
   :header-rows: 1

   * - cts
     - cts_repair
     - global_route
     - detail_route
     - finish
     - gds
   * - 182
     - 2,842
     - 1,933
     - 818
     - 173
     - 16

The repair after the tree spent 20 minutes on setup and 27 on 1,976 hold buffers. Global routing added 1,503 hold buffers for its 12 ps margin.

Not checked
-----------

Flat timing across the partitions and the IR drop from the bumps were not run on T4, since the netlist could not be read. The top's SRAMs and register files have a typical view alone, so paths through them are estimates.

Fixes after T4, and run T5
--------------------------

The naming failures came from the top's clock scripts, which gave each net the name of the cell that drives it. Clock nets now take the suffix ``_net``. The bottom row's ground rail lay on the die's south edge, so the top's core now starts one row (0.270 um) above it, and the tag table register files sit on the core's bottom edge. The worst setup path at SS started at the pool's per-stream pending counters, whose compare with zero led the scheduler's grant and deficit update. The pool now keeps the nonzero test in a flop of its own.

Run T5 took these changes through the tree (``make top`` on 8 threads, working tree after 6713862, with the partition of P5). It was stopped in the repair after the tree, once its timing before the repair had been read. Setup at SS before the repair came to -117.1 ps against -188.6 ps in T4, and the worst endpoints had changed to clock gate enables, fed from the partitions' credit returns.

.. code-block:: text

   Startpoint: credit_data[30]$_DFF_P_
   Endpoint: u_pool.g_entry[28].u_position.g_gate[0].u_gate.u_icg (rising clock gating-check end-point)
     504.7  clock network delay (propagated)
    1597.7  data arrival time
    1503.0  data required time (gate clocked at 387.1 ps, ICG setup 59.9 ps)
     -94.8  slack (VIOLATED)

A returned credit could be taken by the walker in the cycle in which it arrived, so the decode of the credit return ran through the walker's issue decision into the enables of the pool and walker registers. The top's clock gates are clocked about 120 ps ahead of the top's registers, to make up for the tree below the registers' taps, so gate enables have that much less time. The die credits now keep their nonzero test in a flop, so a credit is taken from the cycle after its return. A stream that parks in the cycle in which its die's credit returns does not wait for it, which keeps the rule that a credit returning during the park wakes the stream. The testbench passes every run and catches the same mutants.

.. list-table:: Setup at SS after the tree, before repair, placement parasitics
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - T4
     - -188.6
     - -23,353
     - scheduler deficit, from the pool's pending counters
   * - T5
     - -117.1
     - -24,209
     - clock gate enable, from the credit return
   * - T6
     - -83.4
     - -16,530
     - scheduler deficit

Timing ECO on the routed layout, trial on T4
--------------------------------------------

The flow's ``eco`` stage (``flow/eco.tcl``) runs between detailed routing and the finish stage of the top. It extracts the routed layout, times it at SS and FF, and while setup or hold is missed it repairs setup by resizing cells and hold by inserting buffers, legalizes the changed cells with every other cell locked, destroys and reroutes the nets of the changed cells, and times the result again, for at most two rounds. Two things failed on the way. Rebuffering during setup repair stopped with ``RSZ-0074 Failed to build tree from global routes``, since a routed database has no global routes for the nets it would split, so setup is repaired by sizing alone. Extracting in the same session dropped the router's patches, and the router then found untouched nets broken (``checkConnectivity break, net ch0_cpl_data[14]``), so extraction runs in a session of its own (``flow/extract.tcl``).

On a copy of T4's routed database (4 threads, 8 for routing), the stage ran in 1,545 s with no routing violation left.

.. code-block:: text

   Round 1, before: worst setup -78.1 ps at SS, worst hold -31.9 ps
   Round 1: 99 cells added or resized, 222 nets routed again, 0 routing violations
   Round 2, before: worst setup -5.0 ps at SS, worst hold -0.2 ps
   Round 2: 12 cells added or resized, 23 nets routed again, 0 routing violations
   Round 3, before: worst setup -7.4 ps at SS, worst hold 3.3 ps

Hold was closed, with shift mode's paths from the inputs. Setup gained 70 ps, but the second round lost what it found once its nets were routed again. Sizing alone is therefore a repair for the last few picoseconds, and the stages before routing must bring setup close.

Run T6 and the repair time at the top
-------------------------------------

Run T6 built the top from commit a25ae0f on the routed partition of P6, with ``make top`` on 8 threads. The floorplan gave a die of 404.352 x 202.500 um with a band of 72.9 um, and placement ended at -2.3 ps with ideal clocks. The tree reached the four partition clock pins at 242.9 to 244.2 ps (placement estimate), and setup at SS after the tree came to -83.4 ps (TNS -16.5 ns, 857 endpoints). The repair after the tree failed after 3 hours 15 minutes, in the legalization that follows it, so it wrote no database.

.. code-block:: text

       0* | ... |  -83.390 |   -61958.3 |   -16546.0 |    857 | u_scheduler.deficit\[27\]\[11\]$_DFFE_PP_/D
    final | ... |  -25.399 |   -56091.7 |    -1293.1 |    246 | stream_charge\[38\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 415 instances: 132 up, 0 up match, 0 down, 283 VT
   [INFO RSZ-0046] Found 1152 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1602 hold buffers.
   Total Placement Failures:        126
   [ERROR DPL-0036] Detailed placement failed.

Setup repair took the worst slack from -83.4 to -25.4 ps in about 1,900 moves. Hold repair then inserted 1,602 buffers, and 126 of them found no site. Timing the database after the tree with the hold exceptions lifted, as the repair does, gives 212 hold misses at the partitions' channel completion pins (``u_group0/ch0_cpl_data[11]`` at -7.4 ps, and every ``ch<c>_cpl_data`` bit of every partition), fed straight from the top's north-edge ports. Those nets lie over the partitions, where the top has no rows, so their hold buffers can only go into the 10 um channels between partitions, and the ones in the middle of a partition are out of the legalizer's reach. T3 and T4 met no such misses with the views of P3, so the hold constraint at these pins of the P6 views is the likely change. The cure belongs in the partition, which registers these inputs next to its pins and has room for hold delay there. Its own hold margin on the channel inputs must cover the few picoseconds that the top sees, so that the top never buffers these nets. Partition run P7 does so, and with its views the same pins meet hold at the top by 8.2 ps on T6's database after the tree.

Timing the top's database after the tree in a separate session shows where the time goes. A full timing update takes 14.6 to 16.1 s with clock reconvergence pessimism removal, and 1.4 s without it. Without it, the worst setup slack reads -121.7 ps instead of -83.4 ps, so the removal is worth about 38 ps on the scheduler's paths. A setup repair in that session made 876 moves in about 15 minutes (about 1 s a move) and took the worst slack from -83.4 to -60.1 ps and the endpoint TNS from -16.5 to -6.0 ns. The flow's repair works on all 857 endpoints with a 10 ps margin, and at this rate it needs hours at the top. The partition's repair takes about a minute.

Not done at this landing: the top's routing, ECO, GDS, views and sign-off run on this revision. The next steps are the partition's hold margin on its channel inputs, and a cheaper repair at the top, for example by repairing the worst share of the endpoints first. A repair without the pessimism removal is no cure, since it reads 1,151 failing endpoints and -132 ps where the removal gives 246 and -25 ps.

Run T7: a bounded repair after the tree, and a crash at global routing
----------------------------------------------------------------------

Run T7 built the top with ``make top`` on 8 threads from commit a5cc68c, on the partition of P8, whose views are those of P7. Placement with ideal clocks ended at -31.5 ps (T6: -2.3 ps), on a path from the pool into ``stream_charge`` with a 93 ps wire at the end. The views of P7 changed the timing-driven placement, and nothing else changed before it. The tree reached the partition clock pins at 243.1 to 244.4 ps and the top's registers at 444.9 to 491.5 ps (mean 471.7 ps, 3.0 ps over the target), and setup at SS after the tree came to -86.0 ps (TNS -18.5 ns, 870 endpoints), close to T6.

The repair after the tree was first bounded with ``-repair_tns 20 -max_iterations 1000``. It was stopped after 90 minutes without an end, since ``-max_iterations`` bounds the moves on each endpoint, not in total. A trial on the placed database showed it: with a bound of 50, the repair made 241 moves on 192 endpoints and then sized 100 more cells in its last sweep. The top now repairs the worst endpoint alone (``-repair_tns 0``) and leaves out the last sweep (``-skip_last_gasp``). The repair of each endpoint's path also speeds up the paths that share its logic, so this took setup from -86.0 to -40.9 ps and the TNS from -18.5 to -4.9 ns in about 8 minutes (287 cells resized, 238 of them to a faster Vt, 21 buffers).

.. code-block:: text

       0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -85.952 | -60202.1 | -18508.4 | 870 | stream_charge\[112\]$_SDFFCE_PN0P_/D
    final |  3 | 287 | 21 | 1 | 24 | +0.0% | -40.934 | -56775.1 |  -4866.8 | 390 | stream_charge\[188\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1349 hold buffers.

Hold repair then inserted 1,349 buffers, and the first legalization left one of them without a site (``hold10182`` on ``ch0_cpl_data[11]``, DPL-0036). The channel completion inputs still need a little hold delay at the top, and the buffer goes where the port's net leaves the north edge, over a partition or in a channel. The legalizer's window is now as large as the core at the top (``legalize_options``), and with it the stage ended in 1,048 s at -41.4 ps setup at SS and +6.0 ps hold at FF (placement estimate). The buffer went into the top row of the channel west of ``u_group0``.

.. list-table:: T7 by stage, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - placed, ideal clocks
     - -31.5
     - -762
     - -2.9 at SS, before repair
   * - after the tree, before repair
     - -86.0
     - -18,508
     - -74.8
   * - after the repair
     - -41.4
     - -4,929
     - +6.0
   * - global route, before its repair
     - -218.7
     - -138,712
     - 
   * - global route, after setup repair
     - -91.7
     - -39,444
     - -10.7, before hold repair

The global route stage then routed the top with no overflow (M2 at 25.9%, M7 at 0.5%), but on the routed estimate setup at SS read -218.7 ps on 1,590 endpoints, 177 ps below the placement estimate of the same database. The worst path, from ``park_offset[0]`` to ``u_pool.pointer[9][2]``, runs through buffers whose nets carry up to twice the capacitance that placement estimated (``place5030``: 23.0 fF placed, 41.9 fF routed, 226 ps of slew), so the top's long nets are routed on the lower layers, or with detours, far more than the placement estimate assumes. The repair of the worst endpoint took it to -91.7 ps. Hold repair then started at -10.7 ps on 1,410 endpoints, and the incremental routing after it stopped the stage:

.. code-block:: text

   [ERROR DRT-0073] No access point for hold10796/A (BUFx2_ASAP7_75t_R).
   terminate called after throwing an instance of 'std::runtime_error'
   [read_planner] global_route failed, see build/read_planner/logs/global_route.log

Stage times on 8 threads: placement 270 s, repair 140 s, tree 158 s, repair after the tree 1,048 s, global route about 25 minutes to the crash. The repair after the tree and the global route stage of this run were started by hand, with the commands that make gives them, while the partition was built again (P9 below), and the top's stamps were not brought up to date for them.

Not done at this landing: the top's detailed routing, ECO, GDS, views and sign-off run on this revision. Next, the top's long nets need the upper layers (layer adjustments or a wire length limit in the repair), so that the placement estimate and the routed one agree, and the hold buffer without pin access must be found and kept out of such sites.

Run T8: port nets to the partitions kept out of repair, and fewer routing detours
---------------------------------------------------------------------------------

The hold buffers of T7 that met a partition pin all sat on channel completion nets (seven of 1,349 after the tree, on ``ch0_cpl_data[11]``, ``ch1_cpl_data[3]`` and ``ch1_cpl_data[9]`` of the four partitions), at the north edge in the top rows of the channels. A net that joins a top port to partition pins alone runs over the partition, where the top has no rows and a buffer has no site and no pin access. The repair stages now mark those nets (712 of them) so that no repair touches them, and the partition's own 15 ps hold margin on these inputs stands for them.

Global routing detoured the top's nets because of the capacity that the partition's adjustments hold back on each layer. Routed again on T7's database after the tree with four settings of the adjustments, the routed estimate read:

.. list-table:: Global route of T7's database after the tree, SS setup on the routed estimate
   :header-rows: 1

   * - Adjustments (M2, M3, M4 to M7)
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - 0.85, 0.7, 0.5 (M5 to M7 0.1)
     - -378.1
     - -445,221
   * - 0.7, 0.5, 0.3 (M5 to M7 0.1)
     - -244.2
     - -145,029
   * - 0.5, 0.3, 0.2, the partition's
     - -218.7
     - -138,789
   * - 0.3, 0.15, 0.1
     - -76.4
     - -30,808
   * - 0.05 on every layer
     - -77.6
     - -24,698

The top now routes with 0.3, 0.15 and 0.1, which keep some room for the detailed router. Total wire fell from 495,351 to 466,722 um.

Run T8 took the top from T7's database after the tree (commit 064241e for the repair after the tree, 1b8362c from global routing on, ``make top`` on 8 threads; the repair after the tree was started by hand while the partition ran again as P10, and the stamps of the earlier stages were brought up to date by hand, since none of them reads the settings that changed).

.. list-table:: T8 by stage, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - after the tree, before repair
     - -86.0
     - -18,508
     - -74.8
   * - after the repair (1,068 s, 1,342 hold buffers)
     - -41.4
     - -4,929
     - +4.3
   * - global route, before its repair
     - -76.7
     - -30,812
     - 
   * - global route, after its repair (1,214 s, 1,163 hold buffers)
     - -51.0
     - -10,206
     - +5.4
   * - detailed route (971 s), before the ECO, extracted
     - -84.3
     - 
     - -5.9 with the input hold exceptions lifted
   * - after the ECO (1,945 s, two rounds), extracted
     - -58.1
     - -8,206
     - -1.1

Detailed routing ended with no violation and no antenna violation. The extracted layout read 33 ps worse than the routed estimate. The ECO stage then resized 225 cells and added 15 hold buffers in its first round, which its estimate put at -20.5 ps, but once the 416 nets of those cells were routed again setup read -56.9 ps. The second round changed 21 cells and ended at -58.1 ps. Hold at FF ends at -1.1 ps on ``u_group1/ch1_cpl_data[9]``, one of the nets that the repairs now leave alone, so the partition's 15 ps hold margin on its channel inputs is a little short there. The finish stage reported three slew misses at SS (416.8 ps at a scheduler clock gate's enable, 403.3 ps and 328.7 ps, against 320 ps).

.. code-block:: text

   Round 1, before: worst setup -84.3 ps at SS, worst hold -5.9 ps
   Round 1: 225 cells added or resized, 416 nets routed again, 0 routing violations
   Round 2, before: worst setup -56.9 ps at SS, worst hold -1.1 ps
   Round 2: 21 cells added or resized, 43 nets routed again, 0 routing violations
   Round 3, before: worst setup -58.1 ps at SS, worst hold -1.1 ps
   cells 47457, cell area 7110.8 um2, macro area 49056.3 um2, utilisation 68.7%

The finish stage took 211 s, the GDS 16 s, and the top's LEF and Liberty at SS, TT and FF 35 to 40 s each. The routed top is in ``doc/images/read_planner_routed.png``.

Own checks on T8, with P10 as the partition: SLVT share 0% at both levels (47,457 top cells), channels between partitions 10.368 um, pins (1,026) and macros (10) at the positions of the reference, and the scan shift through all 20 chains of the final netlists (16 through the partitions, four of 1,777 flops in the top).

Sign-off of T8
--------------

``signoff run signoff/read_planner.toml -j 14`` ran on T8's files with the partition of P10. The configuration it read did not yet list the reserved and fixed port bits, so structure failed on them (104 constant outputs, 54 unread inputs). They are listed now, with their reasons, and ``signoff run --only structure`` on the same files passed (7 of 7). The run took 16.5 minutes:

.. code-block:: text

   PASS  lock, size, equiv, crossings, design, bench, coverage, placement, grid, gatesim, parasitics,
         corners, mutants, power, lvs, macros, rtl, routing, drc, exceptions, clocks, constrained, sdc,
         levels, goals
   FAIL  structure    (the port bits above, passing since)
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 9 pins over; worst u_scheduler.g_stream[13].u_weight.g_gate[0].u_gate.u_icg/ENA 0.4168 ns (at most 0.32)
         fail port_buffers: 713 ports meet logic with no buffer or pad between: ch0_cpl_data[0], ... and 708 more
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.05811 ns, u_scheduler.deficit[1][3]$_DFFE_PP_/QN to stream_pending[10]$_SDFF_PN0_/D; 521 of 15571 endpoints miss
         fail hold/func/FF: -0.001149 ns, ch3_cpl_data[9] to u_group1/ch1_cpl_data[9]; 1 of 15569 endpoints miss
         fail hold/shift/FF: -0.001149 ns, the same path
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.6651 % (at most 2), 60.9 mV at u_release.u_cid.u_macro (4.18, 17.232)
         fail drop/VSS: 11.717 % (at most 2), 73.8 mV at u_release.u_cid.u_macro (4.18, 16.848)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for read_planner: run once with --record, and commit it
   figures: synth_cells=42415 die_area_um2=81881 cell_area_um2=6861.3 wire_length_um=3.7715e+05 power_mw=96.334
            setup_slack_ns=-0.05811 hold_slack_ns=-0.001149 timed_endpoints=32129 exceptions=6 excepted_endpoints=4
   SIGNOFF FAIL read_planner (not signed off): 25 passed; failed: structure, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The checks of T4's naming and bottom rail failures (rtl, equiv, gatesim, parasitics, power, lvs, grid) pass on T8. The classes that fail are:

- Slack: setup at SS (-58.1 ps, 521 endpoints) and hold at FF at one channel completion input (-1.1 ps).
- Electrical: the slew at nine pins at SS (up to 416.8 ps at a split clock gate's enable), and port buffers. The 713 ports without a buffer are those joined to partition pins alone (712 nets, which the repairs leave alone, and one more). Read flat, these ports meet the partition's logic directly. The partition's own sign-off passes the same check at its ports, so the flat reading sees no buffer behind the partition's pins. Not traced further.
- Record: ``runs/signoff.csv`` holds no figures of the top yet. They are to be recorded with ``--record`` from the first top that passes, so that later runs are compared with a signed-off layout.
- IR drop: 9.7% on VDD and 11.7% on VSS, at the tag table register file in the south-west corner (``u_release.u_cid``), against 2%. The worst point lies at the register file's west end, 22 um from the nearest VDD bump and 42 um from the nearest VSS bump. Not traced further.

Own checks on T8:

.. code-block:: text

   FAIL setup SS func: WNS -58.5 ps, TNS -8313.8 ps
   PASS hold SS func: WNS 6.8 ps
   PASS setup SS shift: WNS 6420.8 ps
   PASS hold SS shift: WNS 11.4 ps
   PASS setup FF func: WNS 216.1 ps
   FAIL hold FF func: WNS -23.4 ps, TNS -2985.4 ps
   PASS setup FF shift: WNS 6626.4 ps
   FAIL hold FF shift: WNS -20.3 ps, TNS -2205.8 ps
   PASS insertion SS: 516.4 ps at u_layout.g_macro[2].u_sram.u_macro, at most 600 ps, earliest 438.2 ps over 27130 registers
   PASS skew SS: 70.6 ps over 1292 port registers, at most 100 ps
   PASS insertion FF: 357.2 ps at stream_charge[179]$_DFFE_PP_, at most 600 ps
   PASS skew FF: 46.4 ps over 1292 port registers, at most 100 ps
   PASS four-state reset of read_planner

Flat timing, with both netlists and each level's SPEF, finds 20 hold misses at FF, all from the channel completion ports into the partitions' completion check registers (``ch3_cpl_data[9]`` to ``u_group1/u_channel1.check_die[0]`` at -23.4 ps). Through the partition's timing view the same inputs read -1.1 ps, so the view's hold constraint at these pins is about 22 ps looser than the flat path. The views are written from an SDC without a driving cell on the clock port, so that known cause of such a gap is not the one here. Not traced further. The bad-case runs of the own checks (``make test-checks``) were not repeated on T8.

Run T9: SLVT for setup, a denser mesh, and an ECO that routes on its own
------------------------------------------------------------------------

Run T9 built the top with ``make top`` on 8 threads from commit 33dbf29 on the partition of P11. Against T8 it changed four things:

- SLVT cells are free during the top's setup repairs alone (``slvt_for_setup``), so the repair can swap the threshold voltage of the cells on the scheduler's grant path, which has about 1,030 ps of logic at SS.
- The M8 and M9 mesh has 2.0 um straps on a 5 um pitch (T8: 1.0 um on 20 um), and each SRAM and register file has M5 straps of its own at a 0.54 um pitch. The bump points in the sign-off configuration follow the new straps (``scripts/supply_bumps.py``).
- Repair at global routing keeps a 20% slew and 10% capacitance margin, and the ECO repairs slew and capacitance on the extracted layout before setup. Cells whose threshold voltage alone changed keep their place and wires.
- A buffer is put ahead of every output port that logic other than a buffer or an inverter drives (``rel_valid``, driven by a NOR2 in T8).

The grid was chosen by trials on T8's placed database, with the static solver of OpenROAD on the power that sign-off gave T8's instances, the kit's layer resistances and the bump points of each grid. The register file in the south-west corner was the worst point in every trial.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - M5 over the memories
     - VDD drop
     - VSS drop
   * - 1.0 um, 20 um pitch (T8)
     - none
     - 9.37%
     - 11.38%
   * - 1.6 um, 20 um
     - none
     - 7.97%
     -
   * - 1.6 um, 20 um
     - 1.08 um pitch
     - 6.54%
     -
   * - 1.6 um, 10 um
     - 1.08 um pitch
     - 3.96%
     -
   * - 1.6 um, 5 um
     - none
     - 2.50%
     -
   * - 1.6 um, 5 um
     - 1.08 um pitch
     - 1.66%
     - 2.42%
   * - 1.6 um, 5 um
     - 0.54 um pitch
     - 1.63%
     - 2.23%
   * - 2.0 um, 5 um (T9)
     - 0.54 um pitch
     - 1.61%
     - 1.80%

Taking each pad at 16 points along each strap, in place of three, changed the drop by 0.03 points, so the three points a strap stand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - placed, ideal clocks
     - -1.4 ps
     -
     - T8: -31.5 ps
   * - after the tree, before repair
     - -84.9 ps (TNS -18.4 ns)
     - -78.4 ps
     -
   * - after the repair after the tree
     - -13.9 ps (TNS -72 ps)
     - +5.8 ps
     - 1,018 threshold voltage swaps, 1,331 hold buffers, 1,084 s (T8: -41.4 ps)
   * - global routing, after repair
     - -21.5 ps
     - +7.9 ps
     - no overflow, 841 swaps (T8: -51.0 ps)
   * - detailed routing
     -
     -
     - 0 violations, 1,142 s
   * - extracted, before the ECO
     - -24.9 ps
     - -3.6 ps
     - T8: -84.3 ps and -5.9 ps
   * - after the ECO
     - -13.1 ps
     - +3.2 ps
     - 325 swaps, 22 cells added or resized

At global routing the worst paths ran from the four ``ch*_rd_ready`` top ports into the partitions, which P11's hold buffers had left with little setup, and which the top cannot repair. That gave run P12.

The ECO stopped the first time in its detailed routing with DRT-1231, on a pin of a cell that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_release.u_select.done\[229\]$_SDFF_PN0_/SE does not have access point

Routing again in the same session, after destroying that cell's wires, left 2,205 violations, since the second run carried the first one's state. The ECO now routes in a session of its own (``flow/eco_route.tcl``), and on DRT-1231 routes again in a new session with the wires of the named cell destroyed. On T9's routed database that took two routing runs and left no violation. The ECO now makes one repair round, and leaves pin swaps out, since a cell whose pins were swapped keeps its master and so its old wires.

Run T10: the top on P12
-----------------------

Run T10 built the top with ``make top`` on 8 threads on the partition of P12, with the flow of 33dbf29 up to detailed routing and the ECO of 7df3fef.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - placed, ideal clocks
     - -2.3 ps
     -
     -
   * - after the repair after the tree
     - -8.2 ps
     - +6.0 ps
     - 1,029 s
   * - global routing, after repair
     - -28.0 ps
     - +8.2 ps
     - no overflow, 1,356 s. The worst paths run from the pool into ``stream_charge``.
   * - detailed routing
     -
     -
     - 0 violations, 1,229 s
   * - extracted, before the ECO
     - -47.0 ps
     - -2.1 ps
     -
   * - after the ECO
     - +3.4 ps
     - -1.8 ps
     - 471 threshold voltage swaps, 6 cells added or resized, one routing run, 0 violations, 1,125 s
   * - final
     - +3.4 ps
     - -1.8 ps
     - 47,583 cells, utilization 68.7%

``signoff run signoff/read_planner.toml -j 14`` on T10 (17 minutes) passed 26 checks, drc, lvs, grid, routing, clocks, sdc and the slew and capacitance items of electrical among them. Setup passed at every corner and mode. Port buffers are open on the row with reason 'tool:' in ``signoff/pending``, and ``make port-buffers`` passed on the same netlists (913 ports that switch, each meeting a buffer or an inverter first).

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 712 ports meet logic with no buffer or pad between ... [open: tool: ...]
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001759 ns (at least 0), scan_in[3] to u_group0/scan_in[3]; 1 of 15570 endpoints miss
         fail hold/shift/FF: -0.002662 ns (at least 0), rst_n to reset_stage3_n$_DFF_P_/D; 2 of 15571 endpoints miss
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.2367 % (at most 2), 20.4 mV at clkbuf_leaf_68_clock_tap_1_gates_net (193.266, 2.43)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for read_planner: run once with --record, and commit it
   SIGNOFF FAIL read_planner (not signed off): 26 passed; failed: ir, slack, record; open: electrical

The two hold misses have their causes in the ECO. The scan input nets from the west edge to the partitions were kept out of every repair with the channel nets, although they cross the band, where hold buffers find rows. The reset's path through the synchronizer's bypass is timed in shift mode alone, with ``test_mode`` at 1, and the repairs held ``test_mode`` at 0. The ECO now lifts the mark from port nets whose port lies outside the partitions, and leaves ``test_mode`` free during hold repair (run T10b).

VDD dropped 1.60% at worst, within its 2%. VSS dropped 3.24% in a strip along the south edge of the band, in its middle, where the clock leaf buffers and the layout SRAMs draw most. The trials on T9's routed database with its instance power read the same 3.24% with T9's grid, and show the cause in the band's M5 straps, which join the cell rails to the mesh every 5.4 um:

.. list-table::
   :header-rows: 1

   * - Band M5 straps
     - VSS drop
   * - 0.12 um, 5.4 um pitch (T9, T10)
     - 3.24%
   * - 0.12 um, 2.7 um pitch
     - 1.99% (VDD 0.94%)
   * - 0.216 um, 2.7 um pitch
     - 1.68%
   * - 0.12 um, 1.8 um pitch
     - 1.68%

The band's M5 carries 2.8% of the top's signal wiring (T10's global routing), so a denser set of straps there costs little routing. It needs a run of the top from its power grid, which was not made in this session.

Run T10b: the ECO again, with the scan and reset paths repaired
---------------------------------------------------------------

Run T10b repeated T10's ECO and later stages on T10's routed database with the ECO of b795c97 (``make top B=...`` on 8 threads in a build folder of its own, then copied into the project's). The ECO lifted the repair mark from the 8 scan input nets that cross the band.

.. code-block:: text

   Before: worst setup -47.0 ps at SS, worst hold -2.7 ps
   Lifted the repair mark from 8 port nets outside the partitions
   Repair: 8 cells added or resized, 471 changed threshold voltage alone, 16 nets routed again, 1 routing runs, 0 routing violations
   After: worst setup 2.1 ps at SS, worst hold 2.6 ps

The final report reads 47,585 cells, utilization 68.7%, setup +2.1 ps at SS and hold +2.6 ps at FF. ``signoff run signoff/read_planner.toml -j 12 --record`` on T10b took 16 minutes and wrote the top's figures to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 711 ports meet logic with no buffer or pad between ... [open: tool: ...]
   PASS  slack        36 of 36 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.2367 % (at most 2), 20.4 mV at clkbuf_leaf_68_clock_tap_1_gates_net (193.266, 2.43)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.002077 hold_slack_ns=0.002252 timed_endpoints=32131 exceptions=6 excepted_endpoints=4
   SIGNOFF FAIL read_planner (not signed off): 27 passed; failed: ir; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The VSS drop was listed in ``signoff/pending`` after this run, with the flat hold miss below.

Own checks on T10b and P12 (``make flat-timing clock-insertion slvt-share utilization positions port-buffers scan-sim reset-sim``):

.. code-block:: text

   PASS setup SS func: WNS 2.1 ps
   PASS hold SS func: WNS 5.7 ps
   PASS setup FF func: WNS 200.3 ps
   FAIL hold FF func: WNS -21.0 ps, TNS -381.8 ps
   FAIL hold FF shift: WNS -17.4 ps, TNS -207.4 ps
   PASS insertion SS: 520.5 ps at u_scheduler.deficit[20][11]$_DFFE_PP_, at most 600 ps, earliest 434.5 ps over 27130 registers
   PASS skew SS: 77.3 ps over 1292 port registers, at most 100 ps
   PASS insertion FF: 359.6 ps, at most 600 ps
   PASS skew FF: 51.6 ps over 1292 port registers, at most 100 ps
   PASS slvt read_planner: 2202 of 47585 cells are SLVT, 4.6%, at most 32%
   PASS utilization channel_group: 50.4% of the 85.968 x 127.440 um core
   PASS channel u_group0 to u_group1: 10.368 um, at most 12 um (and the two others)
   PASS ports: each of 913 ports that switch meets a buffer or an inverter first, read flat through the partitions
   PASS scan shift of channel_group: 4 chains
   PASS scan shift of read_planner: 20 chains
   PASS four-state reset of read_planner

Flat hold now misses at the partitions' ready inputs (``ch2_rd_ready`` to ``u_group1`` at -21.0 ps), which keep 15 ps of margin since P12, and no longer at the completion inputs. The flat launch reference, the registers' mean arrival over the whole die, lies 11 ps before the top's own (267.1 ps against 277.9 ps at FF), and the partition's view leaves out its inner derates, as with T8's completion inputs. Their setup at the top bounds a larger margin in the partition, since the top's own registers clock later than the partitions'.

The positions check failed on the top's VDD and VSS pins alone, whose shapes follow the new mesh. The reference was saved again from T10b and P12 with ``make save-positions``, and ``make positions`` then passed at both levels (1,026 top pins, 327 partition pins, 10 and 2 macros).

``make test-checks`` on these builds refused every bad case, the synthesized netlists of both levels for the port buffer check among them (``tests/cases/checks/ports_unbuffered.txt``).


Run T12: the top on P13, with wider M5 straps in the band
---------------------------------------------------------

Run T11 started the top from its power grid on P12 with the band's M5 straps at 0.216 um on a 2.7 um pitch (d9fa460), and was stopped at global routing once P13 had passed sign-off. Run T12 then built the top with ``make top`` on 8 threads in a build folder of its own, on P13 and the flow of d9fa460, from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - after the repair after the tree
     - +9.2 ps
     - +5.6 ps
     - 1,730 s (T10: -8.2 ps)
   * - global routing, after repair
     - +13.1 ps
     - +10.7 ps
     - no overflow, 1,244 s (T10: -28.0 ps)
   * - detailed routing
     -
     -
     - 0 violations, 1,594 s
   * - extracted, before the ECO
     - -15.8 ps
     - +0.2 ps
     - T10: -47.0 ps
   * - after the ECO
     - +14.3 ps
     - +1.6 ps
     - 110 threshold voltage swaps, 6 cells added or resized, two routing runs, 0 violations
   * - final
     - +14.3 ps
     - +1.6 ps
     - 46,901 cells, utilization 68.4%

At global routing the worst paths ran from the scheduler into ``stream_charge`` (+13.1 ps), as in T10, and no longer from the ready inputs. Two faults stopped the run after the ECO. The GDS merge stopped on a via of the partition's grid that the top's grid now also generates under the same name, with other cuts:

.. code-block:: text

   /var/cache/.../channel_group/final.gds: cell VIA_VIA45_1_2_58_58 differs from the one already in the layout

The merge now keeps such a via of a partition under a new name (``VIA_VIA45_1_2_58_58_channel_group``), so that each level keeps its own cuts (``flow/gds.py``). The finish stage's supply check then failed on both nets:

.. code-block:: text

   FAIL supply VDD: PSM-0069
   FAIL supply VSS: PSM-0069
   [WARNING PSM-0038] Unconnected shape on net VDD at (0.048um, 0.672um) - (8.312um, 0.768um), layer: M4.

The unconnected shapes are the M4 supply bars of all six memories and the M5 straps of their grids, and the grid stage had removed 1,000 via arrays between M5 and M8 (PDN-0195). The grid stage was run again on T12's database before the grid with five strap settings and ``check_power_grid`` on both nets:

.. list-table::
   :header-rows: 1

   * - Band M5 straps
     - Supplies connected
   * - 0.12 um, 5.4 um pitch (T10b)
     - yes
   * - 0.12 um, 2.7 um pitch
     - yes
   * - 0.12 um, 1.8 um pitch
     - yes
   * - 0.216 um, 5.4 um pitch
     - no, PSM-0069
   * - 0.216 um, 2.7 um pitch (T12)
     - no, PSM-0069

The width alone breaks the memories' grids, so the band takes 0.12 um straps on a 1.8 um pitch, which read 1.68% on VSS in the trial on T9's routed layout, as the wider straps did. The grid stage now runs ``check_power_grid`` on both nets itself and stops on an unconnected shape, which it did on the 0.216 um setting. That gave run T13.

Flat timing on T12 and P13 (``make flat-timing``) no longer misses at the ready inputs. Setup passed at SS (+16.3 ps), and hold at SS passed in both modes. Hold at FF missed by 11.5 ps in functional mode and 9.3 ps in shift mode, at inputs outside the partitions and at two credit outputs of the partitions, where the top's own timing met hold:

.. list-table::
   :header-rows: 1

   * - Start of the path
     - End
     - Paths listed
     - Worst, func
   * - ``scan_in[0]`` to ``scan_in[3]``
     - ``u_group0``
     - 4
     - -11.5 ps
   * - ``cmd_valid``
     - intake and layout registers
     - 8
     - -4.5 ps
   * - ``cmd_data``
     - intake registers
     - 6
     - -2.6 ps
   * - ``u_group1/crd_data[7]``, ``u_group3/crd_data``
     - top credit registers
     - 2
     - -5.5 ps

Flat timing launches the inputs from the mean arrival over every register of the die, which lies before the top's own mean, and reads the partitions without their views' simplifications. The ECO's hold repair now gives the inputs outside the partitions 20 ps more margin. In a timing session on T12's final layout, 15 ps of such margin turned the top's own hold at ``scan_in[2]`` from +3.8 ps to -11.2 ps, close to the flat figure, and left setup from ``cmd_valid`` at +313 ps. The credit outputs are not covered by it.

Run T13: the top with 0.12 um band straps on a 1.8 um pitch
-----------------------------------------------------------

Run T13 took the top from its power grid on P13 with the flow of f157db2 (``make top`` on 8 threads in a build folder of its own, with T12's stages up to the taps). The grid stage found both supplies connected (PSM-0040) and passed its new check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - after the repair after the tree
     - +9.2 ps
     - +5.6 ps
     - 1,674 s, as T12, since the grid does not reach timing before routing
   * - global routing, after repair
     - +8.3 ps
     - +10.1 ps
     - no overflow, 1,122 s
   * - detailed routing
     -
     -
     - 0 violations, 1,265 s
   * - extracted, before the ECO
     - -41.1 ps
     - +1.5 ps
     - T12: -15.8 ps
   * - after the ECO
     - +11.9 ps
     - +3.5 ps
     - 425 threshold voltage swaps, 99 cells added or resized, 201 nets routed again, one routing run, 0 violations
   * - final
     - +11.9 ps
     - +3.5 ps
     - 47,027 cells, utilization 68.4%, both supplies connected

Extracted setup before the ECO read -41.1 ps against T12's -15.8 ps, from the same placement and tree. The band's denser straps are the one difference between the two runs, and the paths were not compared in detail. Most of the 99 added cells are the ECO's hold buffers behind the inputs outside the partitions, which now take 20 ps more margin.

Own checks on T13 and P13 (``make flat-timing clock-insertion slvt-share utilization positions port-buffers scan-sim reset-sim``):

.. code-block:: text

   PASS setup SS func: WNS 16.4 ps, TNS 0.0 ps
   PASS hold SS func: WNS 3.1 ps, TNS 0.0 ps
   FAIL hold FF func: WNS -8.2 ps, TNS -12.4 ps
   FAIL hold FF shift: WNS -8.2 ps, TNS -11.0 ps
   PASS insertion SS: 536.1 ps at stream_charge[151]$_DFFE_PP_, at most 600 ps, earliest 452.0 ps over 27130 registers
   PASS skew SS: 61.8 ps over 876 port registers, from 452.3 ps at u_group0/ch1_rd_valid$_SDFF_PN0_ to 514.1 ps at u_intake.head_full$_SDFF_PN0_, mean 481.5 ps, at most 100 ps
   PASS skew FF: 37.9 ps over 876 port registers, ... mean 337.5 ps, at most 100 ps
   PASS slvt read_planner: 2209 of 47027 cells are SLVT, 4.7%, at most 32%
   PASS utilization channel_group: 50.4% of the 85.968 x 126.900 um core, 46% to 51% in the base revision
   PASS ports: each of 913 ports that switch meets a buffer or an inverter first, read flat through the partitions
   PASS scan shift of read_planner: 20 chains
   PASS four-state reset of read_planner

Flat hold at FF now misses at four endpoints in functional mode (T12: 19 listed, T10b: -21.0 ps at the ready inputs):

.. code-block:: text

   -8.2 u_group1/crd_data[7]$_SDFFE_PN0P_ credit_data[19]$_DFF_P_
   -2.2 u_group3/crd_data[1]$_SDFFE_PN0P_ credit_data[37]$_DFF_P_
   -1.3 scan_in[3] u_group0/u_channel1.g_die[5].u_lookahead.entry_body[49]$_DFF_P_
   -0.6 u_group3/crd_data[3]$_SDFFE_PN0P_ credit_data[39]$_DFF_P_

The ECO's margin at the inputs outside the partitions took the command inputs out of the list and all but one scan input. The credit outputs of the partitions remain, since the partition's outputs keep no hold margin and its view leaves out the derates on its inner clock and output paths. A hold margin on the partition's outputs and scan inputs, in its SDC, is the next step, with a run of the partition and the top.

The positions check failed at both levels, since the partition's outline had changed with P13. In the partition the die is 0.54 um lower, its 200 channel pins on the north edge and its supply pins moved with it (202 pins), and the two queue SRAMs lie 0.24 um lower. In the top the partitions lie 0.54 um higher, the layout SRAMs 0.288 um higher in the band, and 42 pins moved, the supply pins and the scan pins of the west edge among them. The reference was saved again from T13 and P13 with ``make save-positions``, and ``make positions`` then passed at both levels (1,026 top pins, 327 partition pins, 10 and 2 macros). ``make test-checks`` on these builds refused all eight bad cases.

``signoff run signoff/read_planner.toml -j 12 --record`` on T13 took 19 minutes:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 707 ports meet logic with no buffer or pad between ... [open: tool: ...]
   PASS  slack        36 of 36 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/drop/VSS: nothing fails under the pending row read_planner:ir:drop/VSS: remove the row
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
         fail channel_group: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... power_mw=44.944 period_ns=1.176 setup_slack_ns=0.0109 hold_slack_ns=0.003466 timed_endpoints=32127
   SIGNOFF FAIL read_planner (not signed off): 26 passed; failed: ir, levels; open: electrical

IR drop read 0.89% on VDD and 1.67% on VSS, both at the tag table's CID register file in the south-west corner, and the pending row of the VSS drop was removed. The partition's GDS had been written again after P13's sign-off run, when the GDS script changed, and differs from the judged one in its header date alone. The levels check found no run of the partition on it, and the power and IR checks took the partitions at their Liberty power, which is none. The figures above, ``power_mw`` in ``runs/signoff.csv`` among them, leave out the four partitions' 52 mW, and the IR figures leave out their current through the mesh. ``signoff run signoff/channel_group.toml`` on the rewritten GDS followed, to bring the partitions back into these checks.

``signoff run signoff/channel_group.toml -j 14`` on the rewritten partition GDS gave SIGNOFF PASS (28 passed, the record compared and within its bands). ``signoff run signoff/read_planner.toml --only power,ir,levels`` on T13 then passed power and IR again, at the same 44.94 mW, and failed levels in the same way:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 558 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail channel_group: no run of its own has judged this GDS; see 'signoff help levels'

The merge renamed no via in T13 (its log lists none, and the top's GDS holds the partition's ``VIA_VIA45_1_2_58_58`` alone), so the partition cell in the top's GDS comes from the judged file unchanged as far as the merge goes. A run of the partition with ``--record`` into the project's ``build/signoff/channel_group``, on a copy of the same build, then gave SIGNOFF PASS (27 passed), and ``signoff run signoff/read_planner.toml --only levels`` passed the partition and failed only on the pending row, which was removed:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 11 s
         fail pending/channel_group: nothing fails under the pending row read_planner:levels:channel_group: remove the row

Which of the two, the folder or ``--record``, the check needs was not tried apart. T13's power and IR figures above leave out the four partitions, and ``signoff run signoff/read_planner.toml --only power,ir,levels`` with them in then passed all three: power 96.9 mW, VDD 1.60% at ``u_group0`` (53.64, 137.97), VSS 1.67% at the CID register file.
