Four-state reset check
======================

``make reset-sim`` holds every input idle, starts every register unknown, holds ``rst_n`` low for the minimum reset length of 8 cycles, and checks that every valid and ready output of the level is 0 or 1 in each of the 300 cycles after reset has acted. The top runs with the partition's netlist inside it.

The first version ran on the mapped netlists (``synth.v``) with cell models made from the kit's Liberty. The partition passed. The top failed: every ``ch*_rd_valid`` was unknown from cycle 275 and ``rel_valid`` from cycle 279. Four flops of the pending pool's per-stream counters stayed unknown through the whole reset, bit 0 of streams 23, 27, 29 and 31 (``u_pool.pending[1][35]``, ``[55]``, ``[65]`` and ``[75]`` in the netlist), and the unknown reached the scheduler once the layout clear ended.

The RTL resets these counters. Yosys treats the counter array as a memory and folds its reset into the data select, which stays known in four-state. ABC then rebuilt that select into AO21 and OA21 gates around an XOR and an XNOR of the flop's own output. In reset the remaining term is XOR(q, p) AND XNOR(q, p), which is 0 in two values but unknown when q is unknown. Runs of the same netlist from all zeros, all ones and random two-valued starts clear the four bits, so this is pessimism of the mapped gates and not a missing reset.

The check now runs on the generic netlist that Yosys writes before flop mapping and ABC (``scripts/generic_netlist.tcl``, the same reading and coarse synthesis as ``flow/synth.tcl``), with Yosys's own cell models. Both levels pass there.

.. list-table:: ``make reset-sim``
   :header-rows: 1

   * - Level
     - Netlist
     - Result
   * - channel_group
     - mapped
     - pass, 6 of 6 control outputs known
   * - read_planner
     - mapped
     - fail, 4 counter bits unknown through reset, every ``ch*_rd_valid`` and ``rel_valid`` unknown from cycle 275
   * - channel_group
     - generic
     - pass, 6 of 6
   * - read_planner
     - generic
     - pass, 18 of 18

The check was seen to fail on altered RTL. With the reset of the pool's counters removed, the top failed as above. With the clock gates' enable no longer ORed with the reset, both levels still passed, because with idle inputs no unknown reaches a control output within 300 cycles. That case of review finding R3 rests on gate simulation from random starts and from all ones. The bad case ``tests/cases/scan/reset_unknown.v`` holds a register without reset, a reset register behind a gate that stays closed during reset and one behind a gate whose enable comes from an unreset register, and ``make test-scan-checks`` sees all three refused.

Not covered: the mapping step's own X-pessimism, and unknowns that only traffic would carry to an output.
