Partition trial placement and lookahead depth
=============================================

Run P1 took ``channel_group`` from the RTL of commit ce4a86e through synthesis, floorplan, macro and pin placement, taps, power grid, scan flop replacement, global placement, timing repair and detailed placement, from an empty build folder as CI does.

Lookahead depth
---------------

The depth was chosen from the cell count of the first synthesis. A trial synthesis of the partition at each depth, with the same script, gave the counts below. The flow's own synthesis at depth 4 gave 23,067 cells. Depth 5 adds about 3,800 cells to that, which puts it 2,850 above 24,000, against 930 below for depth 4. The depth is therefore 4, as planned.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells (trial synthesis)
     - Flops
     - Clock gates
   * - 2
     - 13,903
     - 3,290
     - 208
   * - 3
     - 17,683
     - 4,154
     - 272
   * - 4
     - 21,941
     - 5,002
     - 336
   * - 5
     - 25,721
     - 5,866
     - 400
   * - 6
     - 30,064
     - 6,698
     - 464

Result
------

.. code-block:: text

   die 86.400 x 128.520 um, core 84.240 x 126.360 um
   cells 23016 (flops 5002, clock gates 336, buffers and inverters 3575, SLVT 0), taps 1472, macros 2
   cell area 3828.1 um2, macro area 1404.5 um2, utilisation 49.2%
   setup WNS 115.8 ps, TNS 0.0 ps, hold WNS -7.2 ps at SS, placed, ideal clocks

.. list-table:: Stage run times on 8 threads
   :header-rows: 1

   * - synth
     - floorplan
     - macros
     - pins
     - taps
     - pdn
     - scan
     - global_place
     - repair
     - detail_place
     - report
   * - 20 s
     - 10 s
     - 10 s
     - 9 s
     - 9 s
     - 9 s
     - 6 s
     - 81 s
     - 15 s
     - 6 s
     - 10 s

The outline is larger than the planned 80 x 120 um, because the core is sized for 51% utilization after routing with every flop at its scan flop's area. The placed utilization is 49.2%, which leaves room for the clock tree and hold buffers.

In an earlier placement of the same partition, made while its RTL was written, the merge compare sat behind a three-way multiplexer and missed by 410 ps after repair. The compare now takes its operand from the insert register alone, idle dies take the direct path, and the idle set is kept in flops.

Checks
------

``make ci`` holds this run to the checks that stop a landing. In this run they passed: ``check_setup`` in both modes, no unmatched SDC object, legal macros, every supply pin connected, and the floorplan and scan check (4 chains of 1,250 flops). The floorplan check refused its bad case (a pin on the wrong edge and a wrongly oriented macro), which shows that it can fail. The supply check failed once during flow development, on the buffers that repair had added before ``global_connect`` was run again, and the flow was corrected.

Not checked
-----------

No clock tree, routing, hold repair, SPEF or full sign-off run has been made. Scan chains are not stitched.
