Base revision closure, runs P14 and T17
========================================

The base revision was closed on one commit. A clean clone of commit 7cc344b (the pool counters and the other reset arrays of the top packed, the floorplan and scan check holding the chains to 1% balance, the four-state reset check on the final netlists, and the outline goals of the limits) was built into an empty build folder with ``make partition`` and then ``make signoff SIGNOFF_FLAGS=--record``, the partition on 6 threads and the top on 8.

Partition, run P14
------------------

The partition was rebuilt in 30 minutes. Its final netlist is the same byte for byte as that of P13, and so are its figures, since its RTL and flow did not change. Sign-off gave SIGNOFF PASS with 27 checks passed, the outline goal among them (88.128 x 129.060 um).

Top, run T17
------------

The top's synthesis has 43,539 cells and 7,098 flops, 10 flops fewer than before the arrays were packed. Placement came out at -20.2 ps setup with ideal clocks, where T16 had met it, and the tree's repair took it to +8.9 ps at SS and -0.5 ps hold at FF. Global routing ended with no overflow at -4.4 ps setup and -3.6 ps hold.

The ECO stage stopped at its incremental global route:

::

   Before: worst setup -54.5 ps at SS, worst hold -13.0 ps
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: eco.tcl, 261 GRT-0116

Its repair had already met timing (+15.2 ps setup and +3.1 ps hold in the resizer's own estimate) with 120 cells added or resized and 167 swapped to another threshold voltage. The incremental router counts the routed wires around the 233 nets that it routes again and found overflow that the first global route had not. The stage now lets that router go on past congestion and leaves the overflow to the detailed router, whose violations it reports (commit aef1ba1). The clone was brought to that commit and the run went on from the ECO stage with ``make signoff-revision SIGNOFF_FLAGS=--record``, which runs the same build, checks and sign-off for one revision. The content stamps of every earlier stage were unchanged, so only the ECO and the stages after it ran again.

::

   Repair: 120 cells added or resized, 167 changed threshold voltage alone, 233 nets routed again, 2 routing runs, 0 routing violations
   After: worst setup 12.6 ps at SS, worst hold 3.0 ps

.. list-table:: Top through the flow, T17
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cells
   * - placed, ideal clocks
     - -20.2
     - +9.6 at SS, before hold repair
     - 44,782
   * - tree and its repair
     - +8.9
     - -0.5 at FF
     -
   * - global route
     - -4.4
     - -3.6 at FF
     -
   * - ECO on the extracted layout
     - +12.6
     - +3.0 at FF
     - 48,909 routed, utilization 68.6%

Own checks
----------

Every own check of ``make signoff`` passed on P14 and T17:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both netlists and parasitics
     - setup +14.0 ps at SS, hold +2.9 ps at FF, both modes
   * - clock insertion, flat at SS
     - 466.6 to 546.9 ps over 27,120 registers, at most 600
   * - port register skew, flat
     - 69.5 ps at SS, 44.9 ps at FF, at most 100
   * - SLVT share
     - partition 0%, top 4.3% (2,123 of 48,909 cells)
   * - partition utilization and channels
     - 50.4%, channels 10.368 um
   * - positions against the reference
     - outline, 327 pins and 2 macros of the partition, outline, 1,026 pins and 10 macros of the top unchanged
   * - port buffers, flat through the partitions
     - each of 913 switching ports meets a buffer or an inverter first
   * - floorplan and scan
     - both levels pass; chains of 1,250 to 1,251 flops in the partition and 1,774 to 1,775 in the top, within 1%
   * - scan shift
     - 4 chains of the partition and 20 of the top shift through
   * - four-state reset on the final netlists
     - both levels pass, no control output unknown after reset

Sign-off
--------

Both levels were judged with ``--record``, and ``runs/signoff.csv`` holds the figures. The partition gave SIGNOFF PASS. The top gave SIGNOFF OPEN with 27 checks passed and one item open on its pending row:

::

   SIGNOFF PASS channel_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  electrical   12 of 13 items passed, 380 s
   SIGNOFF OPEN read_planner (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The open item is the port buffer check, ``704 ports meet logic with no buffer or pad between: ch0_cpl_data[0], ...``. These are the channel ports, which join partition pins with no top logic between them because the partitions abut the north edge with their channel ports on it. The check reads each partition as its timing view and so meets the partition cell. Read flat through the partition netlists, each of the 913 switching ports meets a buffer or an inverter first (``make port-buffers``). The pending row's reason starts with 'tool:'. The lock check does not apply in a clone outside the project's folder, and it passes in the project's own checkout.

.. list-table:: Sign-off figures, T16b before and T17 after
   :header-rows: 1

   * - Figure
     - T16b
     - T17
   * - setup slack at SS
     - +3.8 ps
     - +12.5 ps
   * - hold slack at FF, both modes
     - +3.5 ps
     - +3.0 ps
   * - synthesized cells of the top
     - 42,856
     - 43,529
   * - routed cells of the top
     - 48,689
     - 48,909
   * - power
     - 97.3 mW
     - 96.9 mW
   * - static IR drop, VDD and VSS
     - 1.60%, 1.66%
     - 1.60%, 1.66%
   * - wire length
     - 398,198 um
     - 370,266 um
   * - mutants caught, all and control
     - 100%, 100%
     - 100%, 85%
   * - outline goal, 81,881 um2
     - not in the limits yet
     - pass

The top's control-mutant figure fell from 100% to 85% against the bar of 70%. On the RTL with the packed arrays the mutation run drew other control points, and three of them survived the same testbench, all on parks of streams 11 and 12:

::

   survivor 106 (control): rtl/read_planner/stream_scheduler.sv:221: u_scheduler.g_stream[12].waited stuck at 1 as the condition of 'waiting_die[index] <= park_die;'
   survivor 108 (control): rtl/read_planner/pending_pool.sv:185: 'park_stream == 5'(index)' stuck at 0, in the logic of u_pool.g_stream[11].parked
   survivor 109 (control): rtl/read_planner/stream_scheduler.sv:221: u_scheduler.g_stream[11].waited stuck at 1 as the condition of 'waiting_die[index] <= park_die;'

The bench parked only some streams, so it did not see these. The ``saturate`` run now ends with a phase that parks all 32 streams on 32 held dies at once, half of them while the other half wait, and lets the dies go one at a time. It catches survivor 108, whose stream loses its parked read, and the top's mutation run then catches 18 of 20 control mutants (``signoff run signoff/read_planner.toml --only bench,mutants`` after the change). Survivors 106 and 109 stay: a stream whose ``waiting_die`` follows the walker in every cycle wakes on another die's credit, walks its slot again, finds no credit and parks once more, and at the ports this shows only as walker cycles that nothing checks. The partition's figures are those of P13.

Hand-off views
--------------

``make handoff-base`` on the same build folder collected the base revision's hand-off set: 38 files for each level (GDS, netlist, LEF, Liberty and sign-off's SPEF at SS, TT and FF, the SDC of both modes, the sign-off report, the own checks' output and the level's rows of ``runs/signoff.csv``), the partition's abstracts beside the top, and a manifest of 80 files with their sizes and SHA-256.

What was not run: the ``make signoff`` run was not one unbroken run from the empty folder, as described above. The ``make signoff`` of later commits builds both revisions, and it has not been run end to end.
