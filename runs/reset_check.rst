Four-state reset check
======================

``make reset-sim`` holds every input idle, starts every register unknown, holds ``rst_n`` low for the minimum reset length of 8 cycles, and checks that every valid and ready output of the level is 0 or 1 in each of the 300 cycles after reset has acted. The top runs with the partition's netlist inside it.

The first version ran on the mapped netlists (``synth.v``) with cell models made from the kit's Liberty. The partition passed. The top failed: every ``ch*_rd_valid`` was unknown from cycle 275 and ``rel_valid`` from cycle 279. Four flops of the pending pool's per-stream counters stayed unknown through the whole reset, bit 0 of streams 23, 27, 29 and 31 (``u_pool.pending[1][35]``, ``[55]``, ``[65]`` and ``[75]`` in the netlist), and the unknown reached the scheduler once the layout clear ended.

The RTL resets these counters. Yosys treats the counter array as a memory and folds its reset into the data select, which stays known in four-state. ABC then rebuilt that select into AO21 and OA21 gates around an XOR and an XNOR of the flop's own output. In reset the remaining term is XOR(q, p) AND XNOR(q, p), which is 0 in two values but unknown when q is unknown. Runs of the same netlist from all zeros, all ones and random two-valued starts clear the four bits, so this is pessimism of the mapped gates and not a missing reset.

.. list-table:: First results, before the fix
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

The check ran for a while on the generic netlist that Yosys writes before flop mapping and ABC (``scripts/generic_netlist.tcl``), where both levels passed. Chip integration simulates the handed-off netlist, though, so the cause was fixed and the check moved back to the final netlists.

Fix
---

The Yosys log of the top's synthesis shows the counter arrays read as memories, each reset as a write of every word (``Removed top 27 address bits (of 32) from memory init port read_planner.$7510 (u_pool.pending)``). Nine arrays with a reset went that way: the pool's ``stored``, ``pending``, ``tail``, ``pointer`` and ``charge``, intake's ``given`` and ``unreleased``, the scheduler's ``deficit`` and ``waiting_die``, and the walker's ``descriptor``. The pool's counters are now declared as packed arrays (``logic [31:0][4:0]``), which Yosys keeps as plain registers with their synchronous reset on each flop. The RTL is otherwise unchanged, and the top's bench passes on it (14 of 14 items, ``die_reads_per_kcycle`` 1000, ``first_read_cycles`` 11).

The failure was reproduced on the commit that first showed it, and the same change was applied there:

.. list-table:: Mapped top netlist (``synth.v``), ``make reset-sim-read_planner``
   :header-rows: 1

   * - RTL
     - Result
   * - pool counters as memories, as first recorded
     - fail, every ``ch*_rd_valid`` unknown from cycle 275
   * - the same RTL with the pool counters packed
     - pass, 18 of 18 control outputs known in every cycle
   * - later RTL with the park fix, counters as memories
     - pass
   * - later RTL with the park fix, counters packed
     - pass

The later RTL passed before the fix as well, because the park fix changed the pool's logic and ABC built other gates. The other seven arrays still pass through the memory path. None of them leaves an unknown at a control output on the final netlists, but the same pessimism can come back with any change to their logic, so the four-state run on the final netlists is part of ``make signoff``.

Final netlists
--------------

``make reset-sim`` now runs on ``final.v`` of each level, the netlist that is handed off, with cell models made from the kit's Liberty. On the routed base netlists before the fix (run T16b) both levels passed: the partition 6 of 6 control outputs known, the top 18 of 18. The result on the rebuilt layout is in the record of the release run.

The check was seen to fail on altered RTL. With the reset of the pool's counters removed, the top failed as above. With the clock gates' enable no longer ORed with the reset, both levels still passed, because with idle inputs no unknown reaches a control output within 300 cycles. That case of review finding R3 rests on gate simulation from random starts and from all ones. The bad case ``tests/cases/scan/reset_unknown.v`` holds a register without reset, a reset register behind a gate that stays closed during reset and one behind a gate whose enable comes from an unreset register, and ``make test-scan-checks`` sees all three refused.

Not covered: the mapping step's own X-pessimism, and unknowns that only traffic would carry to an output.
