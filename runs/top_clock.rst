Top level clock tree
====================

The top's clock tree is built by ``flow/read_planner/cts.tcl``, with its helpers in ``flow/read_planner/clock.tcl`` and its settings under "Clock tree" in ``flow/read_planner/settings.tcl``. It reads the placed database and writes ``cts.odb`` and ``reports/clock_tree.txt``.

The clock enters at ``clk`` in the south-west corner. Six INVx13 inverters in LVT carry it east along the bottom rows and north through the gap between the two pairs of layout SRAMs to the centre of the H-tree, 6 um below the partitions. There an inverter for each half drives 48 um to a repeater, which drives 48 um to the branch point between two partitions. An inverter for each partition then drives 48 um to a leaf inverter under the partition's clock pin. Every partition clock pin is thus ten inverters and the same length of wire from the port. The trunk and H-tree nets carry a rule with twice the spacing on M6 and M7.

The top's own flops and clock gates are split by the nearest partition clock pin into four quadrants, and each quadrant has one tap for its flops and one for its clock gates. Each tap is fed from the leaf net of its quadrant through a chain of BUFx12 padding buffers in LVT, the partition tree's buffer type. The first buffer of a chain sits at the leaf and drives the wire to the sinks. The others stand at the sinks' centroid 8 um apart, so that one buffer more or less moves the tap by one buffer delay. ``clock_tree_synthesis -clk_nets`` builds the trees below the eight taps and below all 266 clock gates. Each of the eight memory clock pins then gets a BUFx12 of its own on the register tree, on the net within 60 um whose arrival best matches the registers of its tap. A clock gate whose registers come more than half a buffer earlier than the median of its tap gets buffers in front of its clock pin. Finally the padding of each tap is set so that its registers' mean arrival meets the target, which is the mean partition clock pin arrival plus the partition's internal latency.

Runs
----

Both runs used the placed database of run T2 (42,803 cells, 7,012 flops, 266 clock gates) and the partition's trial abstract from run P1, with this record's scripts on the working tree after commit 8477aed. ``build/channel_group/reports/clock_latency.txt`` does not exist yet, so the internal latency is the setting ``partition_clock_latency`` of 250 ps. The trial abstract has no clock tree, so its clock pin carries the whole flop load of the partition as one ideal net, 1.1 pF at SS. Run C1 used the abstract as it is. Run C2 used a copy of its three Liberty views with the clock pin set to 5 fF, about the input of a root buffer and its wire, which stands in for the abstract of a partition with its tree built. All figures come from placement parasitics, with the trunk and H-tree estimated on M6 and M7 at minimum width and the rest of the tree on M5, so they are estimates.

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

Cause and fix
-------------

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

Not checked
-----------

- Nothing was routed. The trunk and H-tree are estimated on M6 and M7, but only the spacing rule is set on them, and the router may take them to lower layers, which have up to 1.6 times the resistance.
- The specification asks for twice the width and spacing on M6 and M7. Twice the minimum width is an even multiple of it, which the kit forbids (M6.W.3 and M7.W.3), and the next legal width, 0.16 um, needs vias as wide as the wire (V5.M6.AUX.2), so only the spacing is doubled.
- The partitions' internal latency is the 250 ps setting, and at TT and FF a scaled guess. The match at FF rests on that guess until the partition writes its views with its tree.
- The worst clock slew at SS is 63.4 ps, at eight clock gate pins of one net of the gate tap in quadrant 0, and two more tree pins lie between 60 and 61 ps. At TT the worst is 55.6 ps, under the sign-off limit there, with little margin for routed wires.
- The tap means lie within half a buffer (13 ps) of the target, so two taps can differ by one buffer.
- Setup and hold after the tree were not judged. With the trial abstract the partition registers come 39 ps after their pins instead of about 250, and paths from the partitions into the top miss hold by up to 180 ps, which says nothing until the abstract has its tree. The clock gates are clocked about 90 ps before their registers, which takes that much from the gating checks.
- The 792 buffers below the clock gates cost about 185 um2. The partition's tree script instead upsizes its gates to ICGx4 in LVT and splits gates with spread flops, and the same would let the top drop most of them.
- Sign-off was not run.
