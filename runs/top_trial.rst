Top level trial placement
=========================

Runs T1 and T2 placed ``read_planner`` with four instances of the partition's trial abstract, written from the placed partition of run P1 (LEF, and Liberty for SS, TT and FF, each in an OpenROAD session of its own from an SDC without a driving cell on the clock port). The four layout SRAMs, the two tag table register files and the four partitions are the top's macros.

T1 ran a working copy of the first top RTL that was later committed, with changes, as 7201954, so it cannot be rebuilt exactly. T2 ran the RTL after the testbench fixes (commit 689e04b), in which intake computes ``cmd_ready`` from the next state and the completion arbiter passes over completions that would wait.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - cells of its own (placed, without taps)
     - 41,432
     - 42,803
   * - flops
     - 7,118
     - 7,012
   * - setup WNS at SS
     - +2.0 ps
     - +0.1 ps
   * - hold WNS at SS, before hold repair
     - -5.6 ps
     - +13.9 ps
   * - utilization, partitions counted as macros
     - 68.6%
     - 68.8%

The worst setup paths of T2 start at the scheduler's granted stream and end at its deficit registers and the pool's charge flag, through the deficit update, 26 cells deep. Intake's new ``cmd_ready`` path was at -22 ps in an intermediate run and was restructured before T2.

.. list-table:: T2 stage run times on 8 threads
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
   * - 44 s
     - 6 s
     - 6 s
     - 6 s
     - 6 s
     - 7 s
     - 6 s
     - 319 s
     - 54 s
     - 11 s
     - 16 s

Failures on the way
-------------------

The first attempt at T2 stopped in the pin stage with ``ch0_rd_data[12] joins no partition pin``, because the top now drives the constant die bit and the reserved bits of the die read ports itself, and those ports have no net to a partition pin. The pin script now places such a port over the partition pin of the same name. Before the change, the partition's timing model had no arcs for its constant outputs, and the 96 top ports behind them were unconstrained endpoints in ``signoff run --early``.

Not checked
-----------

The partition abstract counts the 5% derate inside its timing arcs, and the top's SDC applies it again, so paths through the partitions are timed pessimistically. Flat timing across the hierarchy has not been run.
