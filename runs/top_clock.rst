Top level clock tree
====================

The top's clock tree is built by ``flow/read_planner/cts.tcl``, with its helpers in ``flow/read_planner/clock.tcl`` and its settings under "Clock tree" in ``flow/read_planner/settings.tcl``. It reads the placed database and the partition's ``reports/clock_latency.txt``, which lies beside the partition's views (one folder above the views that ``BLOCK_LIBS`` names), and writes ``cts.odb``, ``reports/clock_gates.txt`` and ``reports/clock_tree.txt``. The stage stops if the latency file is missing or holds anything but its mean, min and max lines, since the top's registers would then have no latency to match.

The clock enters at ``clk`` in the south-west corner. Six INVx13 inverters in LVT carry it east along the bottom rows and north through the gap between the two pairs of layout SRAMs to the centre of the H-tree, 6 um below the partitions. There an inverter for each half drives 48 um to a repeater, which drives 48 um to the branch point between two partitions. An inverter for each partition then drives 48 um to a leaf inverter under the partition's clock pin. Every partition clock pin is thus ten inverters and the same length of wire from the port. The trunk and H-tree nets carry a rule with twice the spacing on M6 and M7.

Every clock gate must be ICGx2 or larger and drive one to 16 flops and no other gate, or the stage stops. Each gate is swapped to ICGx4 in LVT. A gate whose flops spread over more than 30 um (half perimeter of their clock pins) is split in two along the longer side, and the far half of its flops goes to a copy named ``clock_gate_split_N`` on the same clock, enable and test enable, until no gate's flops spread further. Each gate is then placed at the centre of its flops and legalised. No tree is built below a gate, so every gate drives its flops directly and is clocked ahead of them only by its own delay.

The top's own flops and clock gates are split by the nearest partition clock pin into four quadrants, and each quadrant has one tap for its flops and one for its clock gates. Each tap is fed from the leaf net of its quadrant through a chain of BUFx12 padding buffers in LVT, the partition tree's buffer type. The first buffer of a chain sits at the leaf and drives the wire to the sinks. The others stand at the sinks' centroid 8 um apart, so that one buffer more or less moves the tap by one buffer delay. ``clock_tree_synthesis -clk_nets`` builds the trees below the eight taps alone, on the M5 wire estimate, so the gates are the sinks of the gate taps. Each of the eight memory clock pins then gets a BUFx12 of its own on the register tree, on the net within 60 um whose arrival best matches the registers of its tap. A clock gate whose registers come more than half a buffer earlier than the median of its tap gets buffers in front of its clock pin. Finally the padding of each tap is set so that its registers' mean arrival meets the target, which is the mean partition clock pin arrival plus the partition's internal latency. Going from one padding buffer to two moves a tap by about 44 ps, against 26 for each buffer after that, because the second buffer takes over the long wire. A tap could therefore swing between one and two buffers, so a tap whose next count is one it has already tried takes the tried count that came closest to the target.

Runs
----

Runs C1 and C2 are from before the clock gate treatment above, when the tree builder built a tree below each gate. Both runs used the placed database of run T2 (42,803 cells, 7,012 flops, 266 clock gates) and the partition's trial abstract from run P1, with this record's scripts on the working tree after commit 8477aed. ``build/channel_group/reports/clock_latency.txt`` does not exist yet, so the internal latency is the setting ``partition_clock_latency`` of 250 ps, which has since been removed. The trial abstract has no clock tree, so its clock pin carries the whole flop load of the partition as one ideal net, 1.1 pF at SS. Run C1 used the abstract as it is. Run C2 used a copy of its three Liberty views with the clock pin set to 5 fF, about the input of a root buffer and its wire, which stands in for the abstract of a partition with its tree built. All figures come from placement parasitics, with the trunk and H-tree estimated on M6 and M7 at minimum width and the rest of the tree on M5, so they are estimates.

.. code-block:: sh

   THREADS=3 DESIGN=read_planner BUILD=build/read_planner INPUT=build/read_planner/placed.odb \
     BLOCK_LEFS=build/channel_group/views/channel_group.lef BLOCK_LIBS=build/channel_group/views/channel_group_SS.lib \
     openroad -exit -no_init -no_splash flow/read_planner/cts.tcl

The other corners were read from ``cts.odb`` in a session of their own, with ``CORNER`` set and ``INPUT`` pointing to ``cts.odb``, as follows for FF (186.0 ps in place of 149.4 at TT). The latency passed at TT and FF is 250 ps scaled by the ratio of the top's own tree below the partition pins at that corner to its value at SS (0.744 and 0.598), which assumes that the partition tree, built of the same buffer, scales alike.

.. code-block:: tcl

   source flow/load.tcl
   source flow/read_planner/clock.tcl
   set_propagated_clock [all_clocks]
   estimate_clock_wires
   report_clock_tree {} 149.4 $build/reports/clock_tree_$corner.txt

Results of C2
-------------

.. code-block:: text

   partition u_group0 clock pin: 238.4 late, 184.6 early, slew 18.9
   partition u_group3 clock pin: 238.0 late, 184.3 early, slew 18.8
   partition clock pins: mean 238.4, spread 1.2
   clock_tap_1_gates: 1461 registers, 490.2 to 521.3, mean 503.9, spread 31.1
   top registers: 7012, 469.6 to 521.3, mean 493.8, spread 51.6, mean +5.4 from the target 488.4
   port registers with the partitions at pin plus 250.0: 128, mean 490.9, spread 32.4, at most 16.7 from the mean
   worst clock slew 63.4 at u_release.g_group\[3\].u_boundary.g_entry\[2\].u_entry.g_gate\[1\].u_gate.u_icg/CLK

.. list-table::
   :header-rows: 1

   * - Figure, late arrivals with derates
     - Target
     - SS
     - TT
     - FF
   * - clock port to partition clock pins
     - at most 250 ps at SS
     - 238.0 to 239.1 ps
     - 191.5 to 192.5 ps
     - 167.0 to 168.0 ps
   * - top registers, least to greatest
     - at most 600 ps
     - 469.6 to 521.3 ps
     - 363.5 to 400.8 ps
     - 304.9 to 338.3 ps
   * - top registers, mean against the partitions' registers
     -
     - +5.4 ps
     -
     -
   * - port registers, flat, spread
     - at most 100 ps
     - 32.4 ps
     - 23.8 ps
     - 19.4 ps
   * - port registers, farthest from the mean
     - 45 ps
     - 16.7 ps
     - 13.0 ps
     - 11.2 ps
   * - memory clock pins
     -
     - 501.5 to 527.8 ps
     - 
     -
   * - worst clock slew, every pin of the tree
     - 60 ps at TT
     - 63.4 ps
     - 55.6 ps
     - 54.1 ps

The stage added 18 inverters to the trunk and H-tree, 28 padding buffers, 12 buffers in front of clock gates, 8 memory buffers and 1,297 buffers from the tree builder, 792 of them below the clock gates. It took 175 s on 3 threads and 1.6 GB, or 245 s beside another run. Run C1, beside C2, took 339 s and 2.4 GB.

Cause and fix in C1 and C2
--------------------------

The first trunk was built of BUFx24 at 52 um and a BUFx12 under each partition pin. An LVT buffer at SS takes about 30 ps a stage and an inverter about 15, so the pins came at 256 ps. The trunk and H-tree were rebuilt of inverters. With the branch inverters driving the partition pins over 48 um the pins came at 228 ps, but the slew at the pins was 81 ps, so a repeater went halfway along each half and a leaf inverter under each pin.

The tree builder leaves a gate with one to four registers unbuffered, and gives a gate with sixteen a root buffer and leaves below it, so the registers behind the gates of one tap spread over 57 ps. The gates now get their own taps, and the early ones are delayed by whole buffers, which took the spread in the largest gate tap to 31 ps. Without trees below the gates, an ICGx2 in RVT drove up to sixteen flops with a slew of up to 242 ps and the gated registers spread over 83 ps, so the gated nets stay in the list.

With the first padding chains spread evenly from the leaf to the sinks, one buffer fewer also moved the last buffer along the wire, and a tap moved by up to 35 ps where one buffer is 26. The counts did not settle within four rounds. The first buffer now stays at the leaf and the others at the sinks, the delay of one buffer is measured on the buffers after the first, and the timer is reset after each change, since arrivals beside removed cells were left stale. The counts now settle in two or three rounds.

Hanging a memory buffer one level higher when it came late overshot by up to 63 ps. Each memory clock pin now has a buffer of its own, hung once on the tree net whose arrival best matches its tap's registers. The register files still come about 29 ps after the registers of their tap, because no higher tree net lies within 60 um of them in the south-west corner.

Two tool traps were met on the way. ``clock_tree_synthesis -clk_nets`` stopped with ``[ERROR CTS-0056] Error when finding -clk_nets in DB.`` when given a Tcl list, whose escaped net names come with braces, so the names are joined into one string. ``create_ndr -spacing`` takes layer and value pairs, and ``{M6:0.064 M7:0.064}`` gave ``[WARNING ODB-1002] Layer 0.064 not found`` and a wrong rule.

.. list-table::
   :header-rows: 1

   * - Build, C2 inputs, SS
     - Partition pins
     - Top registers spread
     - Worst clock slew
   * - BUFx24 trunk, BUFx12 under each pin
     - 256.2 ps
     - 70.7 ps
     - 16 ps at the pins
   * - inverters, branch driving the pins
     - 228.3 ps
     - 92.7 ps
     - 81 ps at the pins
   * - final, leaf inverters, gates delayed, memories placed by arrival
     - 238.4 ps
     - 51.6 ps
     - 63.4 ps at a gate

Run C1 shows what the stage gives with the trial abstract as it stands. The leaf inverters cannot drive 1.1 pF, so the partition pins come at 764 to 772 ps with slews of 1,257 to 1,287 ps, and the top's registers, padded to match, at 999 to 1,057 ps. These figures say nothing about the design, and the stage must be run again on the abstract of the partition with its tree.

Run C3: clock gates driving their flops
---------------------------------------

Run C3 used the top's placed database on the routed partition's views (43,169 cells, 7,088 flops, 266 clock gates), whose ``clock_latency.txt`` reads a mean of 229.7 ps, a min of 203.5 and a max of 249.2 at SS. It ran on the working tree after commit 86e7055 and is compared with the stage as committed there, run on the same inputs. Timing after the tree was read at SS and FF with placement parasitics and the SDC read again with ``::clock_tree_built`` set, as ``flow/cts_repair.tcl`` reads it.

.. code-block:: sh

   THREADS=3 DESIGN=read_planner BUILD=build/topclock2 INPUT=build/topclock2/placed.odb \
     BLOCK_LEFS=build/backend/channel_group/views/channel_group.lef \
     BLOCK_LIBS=build/backend/channel_group/views/channel_group_SS.lib \
     openroad -exit -no_init -no_splash flow/read_planner/cts.tcl

In the committed stage the tree builder built a tree below each gate (792 buffers in run C2), and each gate's clock pin came 74 to 99 ps before its registers. Every enable path into a gate lost that time, so 56 gate enables missed setup at SS, the worst by 91.2 ps at ``u_walker.g_buffer[1].g_held_slots.u_slots.g_gate[3].u_gate.u_icg/ENA``. Repair after the tree was stopped in its first iteration. The padding of that run did not settle either. Tap 1's flops swung between one and two buffers and were left at one, 23 ps ahead of the target, so the top's registers spread over 116 ps.

The gates are now treated as the partition treats its own. They are swapped to ICGx4 in LVT, the 37 gates whose flops spread over 30 um are split, every gate stands at the centre of its flops, and only the taps get trees, so no buffer is left below a gate. A gate's registers now come 20.6 to 50.1 ps after its clock pin at SS, the gate's own delay with one to sixteen flops. The padding takes the best count it has tried when a tap comes back to one, and the tree builder works on the M5 estimate by which the tree is timed. A first run without that estimate in the builder gave the same figures within 3 ps.

.. code-block:: text

   266 clock gates in the netlist, each ICGx2 or larger with at most 16 flops
   37 more after splitting the gates whose flops spread over 30.0 um, all ICGx4_ASAP7_75t_L
   partition clock pins: mean 241.7, spread 1.0
   clock_tap_1_flops: 1601 registers, 459.3 to 503.1, mean 490.4, spread 43.8
   clock gates: 303, 0 with buffers below, registers 20.6 to 50.1 after the gate, mean 34.8
   top registers: 7088, 452.3 to 503.1, mean 481.5, spread 50.8, mean +10.1 from the target 471.4
   port registers with the partitions at pin plus 229.7: 128, mean 484.8, spread 26.7, at most 13.9 from the mean
   worst clock slew 67.3 at u_release.g_group\[3\].u_boundary.g_entry\[1\].u_entry.g_gate\[1\].u_gate.u_icg/CLK

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - Committed stage
     - C3
   * - clock port to partition clock pins
     - 241.2 to 242.3 ps
     - 241.2 to 242.2 ps
   * - top registers, least to greatest
     - 415.3 to 531.8 ps
     - 452.3 to 503.1 ps
   * - top registers, mean against the target
     - +2.5 ps
     - +10.1 ps
   * - port registers with the partitions, spread, farthest from the mean
     - 51.0 ps, 29.9 ps
     - 26.7 ps, 13.9 ps (FF 22.3 ps, 12.8 ps)
   * - gate clock pin to its registers, mean
     - 87.6 ps
     - 34.8 ps
   * - worst clock slew, SS and TT
     - 112.3 ps, 108.1 ps
     - 67.3 ps, 55.3 ps (FF 51.1 ps)
   * - buffers from the tree builder
     - 1,327
     - 590
   * - clock gates
     - 266 ICGx2 in RVT
     - 303 ICGx4 in LVT
   * - worst gate enable setup slack, gates failing
     - -91.2 ps, 56
     - -71.2 ps, 40
   * - setup WNS, TNS
     - -91.2 ps, -22.6 ns
     - -78.5 ps, -46.4 ns
   * - hold WNS, TNS at SS
     - -101.5 ps, -8.3 ns
     - -99.5 ps, -6.0 ns
   * - hold WNS, TNS at FF
     - -78.1 ps, -14.8 ns
     - -79.3 ps, -9.5 ns
   * - endpoints that repair set out to fix
     - 1,251
     - 1,190
   * - stage run time on 3 threads
     - 169 s
     - 175 to 230 s, 1.3 GB

The gating checks gained what the trees below the gates took, but the worst enable path still misses by 71.2 ps. It is 1,051 ps of logic from ``credit_valid[0]``, which sits at the far end of tap 1's tree, at the foot of the channel between the second and third partitions, and the gate's setup time is 51 ps. That path needs a logic change or repair, not a clock change.

The setup TNS doubled because most of the failing paths run from tap 1's flops to tap 2's flops and gates (893 of 1,079 endpoints in the first run, -44.2 ns of -46.7). Those paths share the clock only down to the end of the trunk, so the 5% derates cost them about 33 ps, and tap 1's flops now come 12.5 ps after tap 2's where the committed run had them 30 ps before by accident. Setup at FF passes with 204.2 ps. The worst hold miss, at SS, runs from the input ``cmd_data[27]`` into ``u_intake.cid[11]``, whose minimum input delay counts from the mean register arrival. Hold is left to repair.

Repair after the tree still does not get past its first iteration. On C3's database ``flow/cts_repair.tcl`` on 3 threads set out to fix 1,190 endpoints and had printed no row after the starting one when it was stopped after 49 minutes. On the first run's database it was stopped after 38 minutes with 1,206. Note that ``flow/cts_repair.tcl`` changed between these runs, and the committed run, the first run and C3 had no port buffers, 360 and 80 before repair, so their endpoint counts differ by more than the tree. Samples of the running tool show it in the timer's full searches of arrival and required times (``Search::findArrivals1`` with ``pruneCrprArrivals``, and ``Search::findRequireds``), called from ``repairSetup_Legacy``. On this database one full update takes 14.6 s with clock reconvergence pessimism removal and 3.0 s without it, while an update after a single resize takes 0.11 s. The time therefore goes into repeated full updates, not into the gate enables, and the repair stage has to change before it can get through these 1,190 endpoints.

.. code-block:: text

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -78.474 |   -59522.6 |   -46416.9 |   1190 | u_scheduler.deficit\[28\]\[1\]$_DFFE_PP_/D
   2927.76 s wall, 6600.84 s user, 2181596 kB

Not checked
-----------

- Nothing was routed. The trunk and H-tree are estimated on M6 and M7, but only the spacing rule is set on them, and the router may take them to lower layers, which have up to 1.6 times the resistance. Note that ``flow/load.tcl`` estimates every clock wire on M5 once the tree is built, so timing after the tree sees the partition pins and all registers about 35 ps later than the stage's own report. The shift is common to every sink.
- The specification asks for twice the width and spacing on M6 and M7. Twice the minimum width is an even multiple of it, which the kit forbids (M6.W.3 and M7.W.3), and the next legal width, 0.16 um, needs vias as wide as the wire (V5.M6.AUX.2), so only the spacing is doubled.
- The worst clock slew in C3 is 55.3 ps at TT, under the 60 ps limit, and 67.3 ps at SS, both at gate clock pins on one leaf net of the gate tap in quadrant 0. Routed wires will take some of the margin at TT.
- Tap 1's flops come 19 ps after the target, since one padding buffer fewer would bring them 24 ps before it, and they spread over 44 ps along their tree. A gate with one or two flops clocks them up to 30 ps before a gate with sixteen.
- The partitions' latency at FF (134.7 ps) is the late mean of the partition's extracted clock arrivals. There is none for TT, so the port registers at TT were not matched against the partitions.
- Setup repair after the tree was not finished, so slack after repair, and the hold buffers it needs, are unknown.
- The split gates add load to their enable and test enable nets, which repair has to take up.
- Sign-off was not run.
