Partition clock tree, routing and hand-off views
================================================

Runs P2 and P3 took ``channel_group`` from the RTL of the working tree on top of commit 8477aed through every stage to ``final.gds`` and the views for the top, with ``make B=build/backend partition`` (P2) and ``make B=build/backend/p2 partition`` (P3). P2 ran on 8 threads, P3 on 4 cores with the detailed router pinned at 8 threads. Both used the stitched scan chains. P3 differs from P2 in three flow fixes described below, and is the one that was signed off.

Clock tree
----------

The stock tree, built by ``clock_tree_synthesis`` on every clock net with BUFx12, put two levels of buffers under each of the 336 clock gates, added dummy loads to balance them and inserted three delay buffers at the root of the ungated flops. That gave 1,519 clock buffers and a late insertion delay of up to 308 ps at SS, over the 300 ps budget. Trials on the same placed database (P2's RTL) then built the tree on the clock port's net alone, so that each gate drives its flops directly, with every gate upsized to ICGx4 in LVT. That cut the latency to 285 ps, but a gate whose flops lay up to 117 um apart had a 131 ps clock edge at its far flop. The flow now splits such a gate in two, each copy beside its half of the flops, until every gate's flops lie within 30 um.

.. list-table:: Tree variants on one placed database, estimated clock wires on M5
   :header-rows: 1

   * - Variant
     - Late insertion at SS, mean / max (ps)
     - Port register furthest from the mean (ps)
     - Clock buffers
     - Slowest clock edge at SS (ps)
   * - stock tree on every clock net
     - 282.0 / 308.2
     - -12.7
     - 1,519
     - 
   * - ICGx4 LVT, no tree below the gates
     - 239.7 / 284.8
     - -20.3
     - 190
     - 130.7
   * - the same, gates split above 30 um (the flow)
     - 241.4 / 260.9
     - -21.0
     - 197
     - 56.6

The tree buffer is BUFx12_ASAP7_75t_L. Its input load is 1.16 fF against 2.26 fF for BUFx12f and BUFx16f, so each stage drives more for the same delay. The 336 gates of the RTL are ICGx2 with at most 16 flops each, as the stage checks. After splitting there are 402 gates, all ICGx4_ASAP7_75t_L. The two queue SRAMs are taken off the tree before it is built and hung on the leaf net nearest their clock pin, 11 and 13 um away.

On the extracted layout of P3 the insertion delay from ``clk`` to the 5,002 registers at SS with the late derate is 229.6 ps on average, 202.4 ps at least and 249.1 ps at most. The 392 port registers lie within 23.9 ps of the mean arrival at SS and 13.5 ps at FF. These figures are in ``reports/clock_latency.txt`` and ``reports/clock_arrivals.txt``.

Hold repair on the tree
-----------------------

In a trial before P2 the repair after the tree reported a hold slack of +6.0 ps at FF, but the same database read in a fresh session showed -14.4 ps on the SRAM write data, whose hold time is 50 ps. The estimate of placement parasitics had been made while the clock was still ideal, and it leaves the nets of an ideal clock out, so the repair saw clock nets with no wire. The flow now propagates the clock before the estimate. In P3 the repair then found 799 hold endpoints and inserted 1,137 buffers, with scan_en left free so that the scan chains were repaired too.

.. code-block:: text

   SS setup WNS 60.4 ps, TNS 0.0 ps, hold WNS -35.0 ps, TNS -3373.5 ps
   FF setup WNS 350.3 ps, TNS 0.0 ps, hold WNS -29.4 ps, TNS -5728.1 ps
   [INFO RSZ-0046] Found 799 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1137 hold buffers.
   FF setup WNS 341.4 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps

Routing
-------

Global routing on M2 to M5, with 50% of M2, 30% of M3 and 20% of M4 and M5 kept back, ended with no overflow after three extra iterations. M3 carried the most (50.4%) and M4 the least (24.2%). The detailed router ended with no violation in both runs, and no antenna violation was found, since ASAP7 has no antenna rules.

In P2 the hold slack at FF fell from +6.0 ps at global route to +0.3 ps on the extracted layout. The top's flat timing finds a partition's hold a few ps worse than the partition alone, so P3 repairs hold at global route with a 12 ps margin. That added 1,019 hold buffers, against 81 in P2, and cost 9 ps of setup slack.

.. list-table:: Extracted timing, SS setup and hold, FF hold
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - setup WNS at SS
     - +19.4 ps
     - +10.6 ps
   * - hold WNS at SS
     - +13.3 ps
     - +18.3 ps
   * - hold WNS at FF
     - +0.3 ps
     - +6.3 ps
   * - cells (taps and fillers out)
     - 24,769
     - 25,735
   * - utilization (cells, taps and macros over the core)
     - 51.0%
     - 51.7%
   * - routing violations
     - 0
     - 0

Failures on the way
-------------------

The first finish stage stopped with ``DPL-0050 No fillers found for RVTN``, because the repair uses RVT buffers beside LVT cells. Fillers are now taken in every threshold voltage.

The sign-off run of P2 failed rtl, structure, crossings, equiv, power, ir and parasitics on one cause: the copy of a split gate and its output net had the same name, which the written Verilog cannot hold (``Cannot add cell \clock_gate_split_1 because a signal with the same name was already created``). The net is now named ``clock_gate_split_N_clock``. The same run failed electrical on ``ch1_rd_ready`` and ``rsp_ready``, which met logic with no buffer. The flow now puts a buffer behind every input port that meets anything but a buffer (115 ports).

Sign-off of P3
--------------

``signoff run signoff/channel_group.toml -D build=build/backend/snap_p2`` on a copy of P3's files passed lock, size, design, lvs, crossings, equiv, routing, placement, grid, electrical, parasitics, corners, slack, bench, macros, coverage, rtl, exceptions, constrained, clocks, sdc, power, ir and drc. It failed:

- structure, on 30 constant outputs and 26 unread inputs (reserved bits of the channel ports), which need ``[[allow]]`` entries with their reasons
- gatesim, in every run on both netlists, on an assertion of the top's completion pipeline RTL in the working tree (``completion_pipeline.sv:239``), which the top-level testbench reaches through the partition
- mutants, with 25 of 30 caught (83.3% against 85%), the survivors in the lookahead
- record, since ``runs/signoff.csv`` has no row for the partition yet

.. code-block:: text

   figures: ... cell_area_um2=4050.6 wire_length_um=2.106e+05 power_mw=12.991 period_ns=1.176
   setup_slack_ns=0.010561 hold_slack_ns=0.006263 timed_endpoints=21354 exceptions=4
   SIGNOFF FAIL channel_group (not signed off): 24 passed; failed: mutants, gatesim, structure, record

DRC found no marker outside the 12 rules that stock blocks break (12,395 markers there, not judged). IR drop passed with the partition fed at its 16 M5 supply pins.

Stage times
-----------

.. list-table:: P3, seconds
   :header-rows: 1

   * - synth to report
     - cts
     - cts_repair
     - global_route
     - detail_route
     - finish
     - gds
     - views (SS, TT, FF)
   * - 222
     - 32
     - 54
     - 253
     - 1,887
     - 88
     - 3
     - 69

P2 on 8 cores took 28 s for cts, 49 s for cts_repair, 146 s for global routing and 919 s for detailed routing.

Not checked
-----------

The SRAMs have a typical view alone, so every path through them is an estimate at SS and FF. The kit has one set of extraction rules, so one SPEF serves every corner. The partition's hold margin against flat timing of the top has not been measured yet.

Run P4 on a commit
------------------

P4 rebuilt the partition from commit 31343f5 in the main build folder with ``make partition`` (4 threads, the detailed router at 8), and ``signoff run signoff/channel_group.toml --record`` judged it. Every figure equals P3's, since the partition RTL changed only in its assertions, which synthesis leaves out. The run wrote ``runs/signoff.csv``. It passed 24 checks and failed three.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1: %Error: completion_pipeline.sv:239: Assertion failed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL channel_group (not signed off): 24 passed; failed: mutants, gatesim, structure

Gate simulation starts from random states, and the testbench drives random inputs for 12 cycles before its reset. A reset pulse of two cycles could reach one level in that time and arm the assertions while the other level still held random state. The assertions now arm only after a reset of the minimum length, 8 cycles, and ``signoff run --only gatesim`` on the same netlists then passed 20 of 20. The structure check listed the reserved and fixed bits of the ports and the unused ``test_mode`` pin, which now have ``[[allow]]`` entries with their reasons, and ``--only structure`` passed. The mutants miss stays open (survivors in the lookahead's merge compare and head count).

.. list-table:: P4 sign-off figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS
     - +10.6 ps
     - 0
   * - hold slack, func, FF
     - +6.3 ps
     - 0
   * - clock latency, SS, mean arrival
     - 213 ps
     - 300 ps
   * - port register skew, SS
     - 23.9 ps from the mean
     - 58.8 ps
   * - clock slew, TT
     - 48.7 ps
     - 60 ps
   * - static IR drop, VDD
     - 0.28%
     - 1%
   * - power, workload, SS
     - 13.0 mW
     - 
   * - lines and branches covered
     - 100%, 100%
     - 90%
   * - DRC markers outside the stock rules
     - 0
     - 0

Repair of the design at every repair stage (P5)
-----------------------------------------------

The top's first routed run (see the record of the top's routing) showed that the stages after the tree repaired neither slew nor setup on the routed estimate, and that hold exceptions on inputs hid paths that shift mode times. The repair after the tree and the global route stage now repair slew, capacitance and fanout first, global routing also repairs setup, and both lift the hold exceptions on inputs while they repair hold. Run P5 built the partition from commit 90d1531 with these stages, with ``make B=build/backend partition`` on 8 threads. Its RTL differs from P4's in the assertions that arm after reset, and synthesis gave 23,249 cells against 23,144. After the repair following the tree, setup at SS stood at +91.9 ps against +60.4 ps in P4, and the extracted layout kept most of it.

.. list-table:: P4 against P5, extracted
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - setup WNS at SS
     - +10.6 ps
     - +79.1 ps
   * - hold WNS at FF
     - +6.3 ps
     - +8.3 ps
   * - cells (taps and fillers out)
     - 25,735
     - 25,807
   * - utilization
     - 51.7%
     - 51.7%
   * - insertion delay at SS, late, mean and max
     - 229.6 ps, 249.1 ps
     - 225.9 ps, 246.8 ps
   * - port register furthest from the mean, SS and FF
     - -23.9 ps, -13.5 ps
     - -25.0 ps, -13.9 ps
   * - power, workload, SS
     - 13.0 mW
     - 12.9 mW

``signoff run signoff/channel_group.toml -D build=build/backend/snap_final`` on a copy of P5's files passed 26 checks, gatesim (20 of 20), structure and drc among them. It failed only on the pending row of the mutants, under which nothing fails any more, and on the record, whose setup slack moved from 0.0106 ns to 0.0791 ns.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed
           fail pending/all: nothing fails under the pending row channel_group:mutants:all: remove the row
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: 0.079093, recorded as 0.010561 (within 0.0235)
   SIGNOFF FAIL channel_group (not signed off): 26 passed; failed: mutants, record

Commit 6713862 holds the testbench under which every mutant is caught, drops the pending row and commits P5's repair stages. ``make partition`` rebuilt P5 from it with the same figures, and ``signoff run signoff/channel_group.toml -D build=build --record`` on that build gave the first full pass of the partition, in both modes, with the figures now in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 94 s
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed, 428 s
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 581 s
   SIGNOFF PASS channel_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Utilization stayed at 51.7% against 51%, which only the project's own check measures. The floorplan then took the growth that P5 measured (see the next section).

.. list-table:: P5 stage times, seconds on 8 threads
   :header-rows: 1

   * - synth to report
     - cts
     - cts_repair
     - global_route
     - detail_route
     - finish
     - gds
     - views (SS, TT, FF)
   * - 154
     - 22
     - 54
     - 161
     - 733
     - 69
     - 4
     - 55

Core sized for the measured growth (P6)
---------------------------------------

P5 grew the cell area by 10.1% from the scan netlist (3,721 um2, each flop at its scan twin's area) to the routed layout (4,098 um2), against the 8% that the floorplan allowed, so utilization came to 51.7%. The floorplan now takes a growth of 10%, which gives a die of 88.128 x 129.600 um and a core of 85.968 x 127.440 um. Run P6 built the partition from commit e5b72fb with ``make B=build/p6 partition`` on 8 threads, and the build was then copied to ``build/``, which the content stamps allow. The top's outline grows with it.

.. list-table:: P5 against P6, extracted
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - die
     - 86.400 x 128.520 um
     - 88.128 x 129.600 um
   * - utilization (own check)
     - 51.7%
     - 50.2%
   * - cells (taps and fillers out)
     - 25,807
     - 25,890
   * - setup WNS at SS
     - +79.1 ps
     - +58.1 ps
   * - hold WNS at FF
     - +8.3 ps
     - +3.3 ps
   * - insertion delay at SS, mean and max
     - 225.9 ps, 246.8 ps
     - 225.6 ps, 252.7 ps
   * - port register furthest from the mean, SS and FF
     - -25.0 ps, -13.9 ps
     - -25.2 ps, -14.1 ps
   * - clock slew at TT
     - 
     - 51.7 ps
   * - IR drop, worst rail
     - 
     - 0.27%
   * - power, workload, SS
     - 12.9 mW
     - 12.9 mW

``signoff run signoff/channel_group.toml -D build=build --record`` on P6 passed every check in both modes, and its figures replace P5's in ``runs/signoff.csv``.

.. code-block:: text

   PASS  clocks       port_skew/func/SS/core_clk: 0.025218 ns (at most 0.0588); slew/func/TT: 51.661 ps (at most 60)
   PASS  electrical   slew/func/SS: worst place1648/A 0.2691 ns (at most 0.32)
   PASS  ir           drop/VSS: 0.26698 % (at most 1)
   SIGNOFF PASS channel_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold at FF is 5 ps lower than in P5. Flat timing of the top finds hold inside a partition a few picoseconds worse than the partition alone, so the flat check is the one to watch.

.. list-table:: P6 stage times, seconds on 8 threads
   :header-rows: 1

   * - synth to report
     - cts
     - cts_repair
     - global_route
     - detail_route
     - finish
     - gds
     - views (SS, TT, FF)
   * - 150
     - 25
     - 64
     - 193
     - 887
     - 80
     - 4
     - 60

Hold margin on the channel inputs (P7)
--------------------------------------

The top's run T6 found hold 7.4 ps short at the partitions' channel completion pins, which the top drives straight from its ports over the partitions, where it cannot place hold buffers (see the record of the top's routing). The partition's functional SDC now gives its channel inputs a minimum input delay of -15 ps, so the partition's own hold repair keeps that margin on them. The specification's minimum of 0 ps is met, since a lower minimum is the tighter constraint. Run P7 built the partition from the working tree of commit da86b49, with ``make B=build/p7 partition`` on 8 threads.

.. list-table:: P6 against P7, extracted
   :header-rows: 1

   * - Figure
     - P6
     - P7
   * - hold buffers at the tree and at global route
     - 1,142 and 1,075
     - 1,223 and 1,048
   * - cells (taps and fillers out)
     - 25,890
     - 25,944
   * - utilization (own check)
     - 50.2%
     - 50.3%
   * - setup WNS at SS
     - +58.1 ps
     - +57.5 ps
   * - hold WNS at FF
     - +3.3 ps
     - +3.2 ps
   * - insertion delay at SS, mean and max
     - 225.6 ps, 252.7 ps
     - 225.0 ps, 250.8 ps
   * - worst hold at a channel completion pin, seen from the top after T6's tree
     - -7.4 ps (212 pins miss)
     - +8.2 ps

The top's figure comes from timing T6's database after the tree with the views of each run, with the hold exceptions lifted as the repair does. Pins and macros of P7 match the reference saved from P6, and the scan shift passes through its four chains on P7's final netlist.

``signoff run signoff/channel_group.toml -D build=build/p7`` passed every check in both modes, the record included, whose figures (those of P6) P7 matches within its tolerance, so ``runs/signoff.csv`` keeps P6's.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Run P8, the same layout at a5cc68c
----------------------------------

Commit a5cc68c lets a level bound its setup repair after the tree and at global routing (``setup_repair_limits`` in the level's settings). The partition sets no bound and keeps the repair of every failing endpoint, but the stage scripts changed, so ``make partition`` on 8 threads ran it again from the repair after the tree (cts_repair 61 s, global_route 168 s, detail_route 827 s, finish 70 s, views 56 s). The reports after the tree and at global routing are the same as P7's, and the LEF and the three timing views are byte for byte the same. ``signoff run signoff/channel_group.toml -j 6`` on this build again gave SIGNOFF PASS with the figures of P7 (setup +57.5 ps, hold +3.2 ps).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Commit a208826 gave the legalization after repair a level option, which the partition leaves empty. Its stage scripts changed again, so ``make partition`` ran it once more from the repair after the tree (run P9, cts_repair 59 s, global_route 182 s, detail_route 849 s, finish 75 s). The reports and the views were again the same as P7's, and ``signoff run signoff/channel_group.toml -j 8`` on this build gave SIGNOFF PASS in both modes once more, with the same figures.

Commit 064241e keeps the repairs off the nets that join a top port to partition pins alone, and lets a level set its global routing adjustments. Neither touches the partition, which has no such nets and keeps its adjustments, but its stage scripts changed, so it ran once more from the repair after the tree (run P10, detail_route 874 s). The reports and views were the same as P7's again, and ``signoff run signoff/channel_group.toml -j 6`` gave SIGNOFF PASS in both modes.

Run P11, 50 ps of hold margin at the channel inputs
---------------------------------------------------

Flat timing of T8 at FF missed hold by up to 23.4 ps at 20 completion check registers inside the partitions, fed from the channel completion ports, where the top, timed on the partition's view, read -1.1 ps. The view's hold constraint leaves out the derates and the pin capacitance ranges inside the partition, and flat timing launches the port data from the registers' mean clock arrival over the whole die, with no clock reconvergence pessimism removal between that reference and the capturing register. Timed flat without derates, the same path had +9.1 ps.

.. code-block:: text

   -15.0   90.38 v input external delay          (partition alone, FF)
   129.12   data required time, 143.34 arrival     slack 14.21
   ...
   266.1    u_group2/...entry_body[4]/CLK, the reference at the mean arrival (flat, FF)
   330.1    u_group1/u_channel1.check_die[0]/CLK  slack -23.4

The partition's input delay at the channel inputs went from -15 to -50 ps (38 ps that T8's flat timing needed, and 12 ps for the next top tree), and ``make partition`` on 8 threads ran it again from the floorplan (detail_route 836 s). The FF view's hold constraint at ``ch1_cpl_data[9]`` fell from 51.8 and 59.8 ps (rise and fall) to 16.3 and 22.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
     - P11
   * - cells, routed
     - 25,944
     - 26,115
   * - utilization (flow report)
     - 50.3%
     - 50.4%
   * - setup WNS at SS
     - +57.5 ps
     - +35.6 ps
   * - hold WNS at FF
     - +3.2 ps
     - +3.3 ps

``signoff run signoff/channel_group.toml -j 6`` on P11 gave SIGNOFF PASS in both modes, the record included (P11 is within its tolerance of P6's figures).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The flow scripts that changed after P11 for the top (the SLVT cells freed for the top's setup repair, the top's repair margins at global routing, and buffers ahead of output ports that logic drives) change nothing at the partition: it sets neither option, and every output port of its database after the tree is driven by a buffer or an inverter (183 of 183). Its stamps were renewed by hand for these commits. A rebuild from an empty build folder with the scripts of 1e3e8a4 (``make partition B=...`` on 8 threads, synthesis included) gave the same netlist, DEF, LEF and three timing views as P11, byte for byte, and a SPEF that differs only in its date line.

Run P12, the ready inputs back to 15 ps
---------------------------------------

With P11's views, global routing of the top (T9) missed setup by 21.5 ps at the four partitions' ``ch0_rd_ready`` pins (``ch0``, ``ch2``, ``ch4`` and ``ch6_rd_ready`` at the top). The ready input passes through the output stage's select logic, and P11's hold buffers on it left 35.6 ps of setup at the partition alone (P10: 93.4 ps). The top launches the port data from its own registers' mean arrival, about 80 ps later at SS than the mean of the partition's registers, which takes more than that.

.. code-block:: text

   533.9 ^ u_release.u_select.done[290]/CLK     (the top's reference at its mean arrival)
   590.0 1123.9 v input external delay
   1405.1 ^ u_group3/clk                        (next edge)
   -264.3 1105.9   library setup time (the view's constraint at ch0_rd_ready)
   -21.5   slack (VIOLATED)

The ready inputs met hold in T8's flat timing with the old 15 ps margin, so they went back to it, and the completion inputs keep 50 ps. ``make partition`` on 8 threads ran P12 from the floorplan in a build folder of its own while T9 went on, and it was then copied into the project's build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - P11
     - P12
   * - cells, routed
     - 26,115
     - 26,110
   * - utilization (flow report)
     - 50.4%
     - 50.4%
   * - setup WNS at SS
     - +35.6 ps
     - +54.1 ps
   * - hold WNS at FF
     - +3.3 ps
     - +2.8 ps

``signoff run signoff/channel_group.toml -j 6`` on P12 gave SIGNOFF PASS in both modes, the record included.

.. code-block:: text

   figures: ... setup_slack_ns=0.054124 hold_slack_ns=0.002829 timed_endpoints=21294 exceptions=4
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults


Run P13, the ready inputs at 50 ps, with the output stage's second entry loaded on every advance
------------------------------------------------------------------------------------------------

With P12's 15 ps of margin at the ready inputs, flat timing of the top (T10b) missed hold at them by 21.0 ps at FF. The flat launch reference is a partition register on the same leaf buffer as the capture register, taken early, while the capture register is taken late, so the 5% OCV acts on the whole 330 ps of the clock path from the corner. The partition's own SDC sees only its inner part of that path. The ready inputs could not take the completion inputs' 50 ps in P11, since their setup at the top then missed by 21.5 ps (T9).

The ready's setup paths in P12 (sign-off's timing session with ``report_checks -from [get_ports *rd_ready]`` added) showed where that setup went. The worst 104 endpoints were the second entry of the output stage, whose load enable held ``pop``:

.. code-block:: text

   u_channel0.u_output.second_word[8]$_DFFE_PP_/D    1.31    1.22    0.09 (MET)
   ...
   u_channel1.u_output.second_valid$_SDFF_PN0_/D     1.29    1.10    0.20 (MET)
   u_channel0.u_output.u_first.g_gate[1].u_gate.u_icg/ENA   1.26   0.99   0.27 (MET)

The second entry is read only while ``second_valid`` is set, and that flag rises only in a cycle that loads the entry, so the entry now loads on every advance of the issue register and the ready drives no data enable (``rtl/channel_group/read_output.sv``). The ready inputs then take 50 ps of hold margin like the completion inputs. The partition's testbench, coverage and mutants passed on the changed RTL (``make bench-channel_group``) before the run.

``make partition`` ran P13 on 6 threads in a build folder of its own (commit efb111e). The netlist came out 244 cells smaller, so the floorplan, which sizes the core from the synthesized area, took one row less (die 88.128 x 129.060 um, core 85.968 x 126.900 um, against 129.600 and 127.440 um). The position reference of the base revision was saved again from this outline (see ``top_route.rst``, run T12).

.. list-table::
   :header-rows: 1

   * - Figure
     - P12
     - P13
   * - cells, synthesized
     - 23,249
     - 23,005
   * - cells, routed
     - 26,110
     - 25,672
   * - utilization (flow report)
     - 50.4%
     - 50.4%
   * - setup WNS at SS
     - +54.1 ps
     - +61.0 ps
   * - hold WNS at FF
     - +2.8 ps
     - +7.4 ps
   * - clock insertion at SS, mean and largest
     - 225.3 ps, 253.5 ps
     - 226.6 ps, 244.6 ps
   * - clock slew at TT
     - 52.2 ps
     - 57.9 ps, against 60 ps

The first ``signoff run signoff/channel_group.toml -j 6`` on P13 failed the record alone, since the wire length moved by more than its band:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
         fail wire_length_um: 2.0335e+05, recorded as 2.0759e+05 (within 4.15e+03)

The run with ``--record`` then gave SIGNOFF PASS in both modes and wrote the new figures to ``runs/signoff.csv``. IR drop read 0.18% on VDD and 0.25% on VSS, port skew 21.9 ps at SS. The scan shift through the four chains (1,251, 1,251, 1,250 and 1,250 flops) and the four-state reset passed on P13's netlists.

.. code-block:: text

   figures: ... setup_slack_ns=0.060986 hold_slack_ns=0.007412 timed_endpoints=21386 exceptions=4
   SIGNOFF PASS channel_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Rebuild of P13 from a clean clone
---------------------------------

``make partition THREADS=6`` in a clean clone of commit ec0a5af, from an empty build folder, rebuilt the partition of run P13. The synthesized netlist, the final netlist, the DEF and the LEF and Liberty views came out identical to P13's. The SPEF differs only in its ``*DATE`` line, and the GDS, of the same size, in 462 bytes of its library and structure dates. The FF view was then written again with the hold correction of commit e15edd2 and equals the one written on P13's own build.

Run T15 rebuilt the partition again from an empty build folder on a new machine, with ``make partition THREADS=6`` at commit 7c6d448, in 25 minutes. The final report gave the same figures as P13 (setup +61.0 ps at SS, hold +6.7 ps at FF in the flow, 25,672 cells, utilization 50.4%), and ``signoff run signoff/channel_group.toml --record`` gave SIGNOFF PASS with 27 checks passed.
