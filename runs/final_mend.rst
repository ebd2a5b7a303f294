Final revision with the die order and refill cycle mends, runs F7 and F8
=========================================================================

The final revision's RTL patch changed twice after release 1.0. First the scheduler's refill moved to the cycle after the refill grant, with the held read's test and charge reworked for timing (commits f733086, d4ee26f and 3793c07, trials FT1 to FT3 below). Then two rules of the interface specification were mended (commit be40c40):

- Reads at one die. A refill moves a die queue's head at its grant, while the refilled read still spends a cycle in the macro command register and a cycle in the read stage. In those two cycles the die's queue read as empty, and a younger request of the same die took the direct or the late bypass into the lookahead ahead of the older read. With stream 7's slots 24 to 29 on dies 5, 0, 5, 1, 3 and 1 of a channel, die 1 took slot 29's die read 17 cycles after the command and slot 27's 22 cycles after it. The queue control now keeps a die shut to both bypasses while either stage holds a refill of that die.
- The refill cycle. The held stream's test in the refill cycle was ``!refill_due && covered``, so the refill grant's stream never competed in its refill cycle, and a stream with 60 slots of refilled credit lost the grant to the next stream. Each stream now tests its own refilled deficit ahead of the search (a positive deficit or a weight of 2 or more always covers a charge of at most 64, and otherwise a 6-bit compare decides), and the refill flop selects that result.

The final testbench gained the cases ``queue_order`` and ``refill_cycle`` (commit 0b14ee2). On the RTL of 3793c07 the ``classes`` run fails with 16 order errors (``ERROR cycle 56720: queue order: normal read on channel 0, slot 29 left die 1 before slot 27``, and the same on every channel in both classes) and one grant error (``ERROR cycle 62702: refill cycle: tag 423 started at cycle 62680, not after tag 404 at cycle 62684``). On be40c40 it passes in 62,523 cycles. The reference model and the bench's grant model both give stream 24 twice, 25, 26 seven times, 25 four times and 26 twice for the refill case.

The final revision was then laid out once on these sources, the partition as F7 and the top as F8 on F7's views, with ``make final-partition`` and ``make final-build`` into an empty build folder, the partition on 6 threads and the top on 8. The base revision was rebuilt beside it with ``make top`` for the frozen check. The machine was a new one and slower: the partition's global routing took 659 s and its detailed routing 2,836 s, against R1's 238 s and 889 s, with both revisions' partitions side by side.

Mutants of the final top
------------------------

The clean-clone CI run of commit 3ab8e16 (``make test``, 30 min 44 s) passed, but the final top's mutation run left three mutants alive, where R1's caught 30 of 30 and 20 of 20. The mutants are drawn on the synthesized netlist, which the RTL changes after R1 changed:

::

   PASS  mutants      2 of 2 items passed, 1149 s
           note: survivor 26 (all): build/final/src/rtl/common/gated_register.sv:32: u_pool.g_stream[20].u_pointer.g_gate[0].bits[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 12)
           note: survivor 90 (control): build/final/src/rtl/read_planner/stream_scheduler.sv:379: 'push_stream == 5'(index)' stuck at 1, in the logic of u_scheduler.emptied
           note: survivor 106 (control): build/final/src/rtl/read_planner/pending_pool.sv:347: u_pool.stream_critical[17] stuck at 0

That was 29 of 30 and 18 of 20. The first charges stream 20's reads whose slot count has bit 2 clear 4 slots more, the second keeps stream 26's normal credit when any stream sends a normal read in the cycle in which its last normal read starts, and the third hides stream 17's critical reads from the refill. Three cases of ``classes`` were added for them (``exact_charge``, ``kept_credit`` and ``last_normal``, commit d0e6047), and each fails on an RTL copy with its mutant applied by hand:

::

   ERROR cycle 63641: exact charge: tag 336 started at cycle 63616, not after tag 327 at cycle 63622
   ERROR cycle 66467: last normal read: B (tag 417) started at cycle 66254, not after X (tag 448) at cycle 66320
   ERROR cycle 65069: kept credit: tag 276 started at cycle 65044, not after tag 258 at cycle 65044

``last_normal`` needs another stream's read to arrive in the cycle in which stream 26's read starts, which the ports do not show, so its delay was set from a probe of the planner's internal signals and holds for a start up to seven cycles either way. Each case covers the one stream of its mutant.

Run B6 ran ``make final-bench-read_planner`` and ``make final-bench-channel_group`` on commit d0e6047 (lock, design, bench, coverage and mutants). Both passed, and both caught 30 of 30 mutants and 20 of 20 in control logic. F7's recorded sign-off ran the bench before these three cases were added.

Trials before the mends
-----------------------

These trials placed the final top on the RTL of the commits named, with the views of the routed final partition of R1. Their databases were lost with the machine they ran on, and the figures below are those read from their reports at the time. The commit messages of d4ee26f and 3793c07 call FT1 and FT2 "run T1" and "run T2".

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placement
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Outcome
   * - FT1
     - f733086, the held stream's test from one shared select of its deficit, weight and charge
     - the placer's own
     - -463.1
     - -420,547
     - the held read's mux and adder sat in front of the search; the test went back to each stream's own compare (d4ee26f)
   * - FT2
     - d4ee26f
     - the placer's own
     - -54.1
     - -30,390
     - worst path from the held select through the held mux and the 16-bit subtract to the deficits; carry select over bits 5 to 0 and the normal credit cleared a cycle later from a flop (3793c07); 54,875 cells, 69.7%
   * - FT3
     - d4ee26f
     - four placement regions (release, intake, scheduling, walker)
     - none
     - none
     - global placement stopped with GPL-0305 at an overflow of 0.80, since the regions were too dense once timing-driven inflation had added 12.75%

Two full runs of 3793c07, with the placer's own result and with one placement region for the pool and the scheduler, were stopped unfinished when the machine was replaced, and gave no figure. F8 uses the placer's own result, as F6 and R1 did, and no region script is in the flow.

Partition, run F7
-----------------

The partition synthesized to 25,462 cells (R1: 25,295) and placed at +65.2 ps. The tree's repair gave +10.2 ps, global routing +10.8 ps with no overflow, and detailed routing ended with no violation. It closed without an ECO at +4.9 ps setup at SS and +6.9 ps hold at FF, with 28,141 cells and 53.7% utilization (R1: +3.4 ps, +9.2 ps, 28,115 cells, 53.7%). Sign-off, recorded:

::

   PASS  size         2 of 2 items passed, 55 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  frozen       4 of 4 items passed, 287 s
   PASS  bench        15 of 15 items passed, 648 s
   PASS  coverage     3 of 3 items passed, 661 s
   PASS  gatesim      24 of 24 items passed, 907 s
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  power        3 of 3 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1069 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channel_group_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Mutants: 30 of 30 caught (100%), 20 of 20 in control logic. Coverage: 323 of 323 lines and 143 of 143 branches. Power 13.3 mW at SS in the workload run.

The partition's own checks that read it alone ran on F7's layout and netlist with ``REVISION=final``:

::

   PASS utilization channel_group: 53.7% of the 85.968 x 126.900 um core, at most 56% in the final revision
   PASS slvt channel_group: 0 of 28141 cells are SLVT, 0.0%, at most 32%
   PASS outline: 2 unchanged
   PASS pins: 327 unchanged
   PASS macros: 2 unchanged
   PASS scan chain balance: 1315 to 1316 flops, 1 apart against at most 13.2 (1% of the longest), shift 13.16 us a load
   PASS scan shift of channel_group: 4 chains
   PASS four-state reset of channel_group

Flat timing, clock insertion and port skew, channels and port buffers read both levels, so they wait for the top.

Top, run F8
-----------

The top's synthesis has 52,837 cells (R1: 56,338), and sign-off's size check, run alone on it, counts 48,525 without buffers and ties against at most 48,000 (R1: 51,821):

::

   OPEN  size         1 of 2 items passed, 46 s
           fail cells: 48525 cells (at most 48000), buffers and ties aside; 32000 planned

It placed at -18.9 ps with ideal clocks, TNS -319.5 ps, 56,005 cells and 69.9% utilization (R1: -19.6 ps). The worst path runs from the pool's class flop of a stream (``u_pool.follow_class[21]``) through the scheduler's search to its ``last`` register, where R1's ran to the refill select of the deficits. The tree was built in 484 s. With the tree, setup read -92.5 ps on 1,261 endpoints, the worst at the enable of a split clock gate (the base top rebuilt beside it read -81.8 ps on 929 endpoints here, and F6 and R1 reached +0.8 ps after this repair). The repair took it to -12.0 ps on 66 endpoints, the worst at ``stream_charge[67]``, which the pool loads from the started stream:

::

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS     | StTNS    | EnTNS    | Viol
      0 |       0 |       0 |        0 |      0 |     0 | +0.0% | -92.453 | -67459.5 | -33695.4 | 1261
  final |       0 |    1668 |       46 |      2 |    10 | +0.0% | -12.013 | -56075.9 |   -111.2 |   66

The hold repair that follows started from -70.9 ps on 1,043 endpoints. The stage ended after 12,349 s at -12.0 ps setup at SS (TNS -106.5 ps) and +5.0 ps hold at FF, where the base's took 2,601 s. Global routing did not converge. After the first pass it was still removing overflow in its 41st of 50 extra iterations, 2 h 24 min after its last start, each iteration slower than the last, when it was stopped (the base top's needed 4). A probe on the same database with 4 threads, which lets the router end with congestion after 10 extra iterations, left 2,517 overflowed tracks, 2,491 of them horizontal, 1,812 on M6, and 834,896 um of wire, where the base top's first pass routes 458,057 um with no overflow. Every overflowed track lay between x = 175 and 275 um and below y = 100 um, over and around the row of four layout SRAMs (x = 144 to 261 um), which block M1 to M4, so horizontal wires there have M6 alone.

The cause is in the placement. The stage's log shows the routability mode ending short of its target (weighted congestion 1.117 against 1.01; the base's reached 1.007), and then, after the second timing-driven iteration had kept 6,541 buffers inserted and 5,346 removed at an overflow of 0.19, a divergence:

::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.181956, HPWL increase: 36.71%.
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter: 1234 overflow: 0.193 HPWL: 433990475

The placement was thus left at an overflow of 0.19 and legalized from there. After the tree's repair its half-perimeter wire length was 483,708 um against the base top's 311,267 um (55% more for 20% more standard cell area), and the scheduler's flops were spread from x = 100 to beyond x = 300 um, 741 of them east of x = 250 um against 298 in the base, with 226 of the pool's, so that their nets cross the SRAM row. F8 was stopped there and gives no routed figure.

Top, run F9
-----------

F9 takes F8's inputs from global placement on, with one change (commit 4a1871d): the final top's global placement keeps no resizer change of the timing-driven iterations (``-keep_resize_below_overflow 0``), so that those iterations weight the nets without changing the netlist and the density under the placer. The script is ``flow/final/read_planner/global_place.tcl``; the Makefile now takes a stage script from ``flow/REVISION/LEVEL/`` first, so the base revision and the final partition keep their scripts and their stamps.

Global placement converged this time (overflow 0.099 at iteration 1,008, where F8 stopped at 0.193), but its routability mode ran 615 iterations without reaching its target (weighted congestion 1.189 against 1.01) and spread the cells further: the placement ended at a half-perimeter wire length of 534,141 um, against 433,990 um at F8's snapshot and 269,534 um in the base top's placement. Without the timing-driven iterations' resizing, the repair stage found 2,979 endpoints missing setup, and the placed top read -163.1 ps (TNS -112.9 ns) with ideal clocks, against F8's -18.9 ps. F9 was stopped before the tree, and its setting taken out again. The timing-driven resizing is needed, and the divergence was not what spread F8's cells.

Trial FT4 placed the same database with F8's settings and the global router's congestion estimate in the routability mode (``-routability_use_grt``), since the overflow is on the horizontal layers over the SRAMs, which the placer's own estimate does not tell apart. Its congestion figure fell from 1.062 to 1.036 over 17 routability iterations without reaching the target, and at iteration 1,912, in the second timing-driven iteration, the placer stopped on a floating point exception (signal 8) in the detailed placer's legality test of a buffer that the repair inserted (``dpl::Opendp::pointOffMacro`` under ``rsz::RepairDesign::makeRepeater``), giving no placement.

Placement trials FT5 to FT9 ran beside F10 on 3 threads each, from F8's database ahead of placement, each followed by stitching, repair, detailed placement and a probe of global routing without the tree (rounds of 3 extra iterations, ending with congestion):

- FT5, F8's settings: global placement repeated F8's on 3 threads to the digit (the same divergence at iteration 1,234, half-perimeter wire length 433,990,475 nm), so placement does not depend on the thread count. Its probe left 8,077 overflowed tracks. This is the reference for the trials below.
- FT6, one timing-driven iteration alone, at an overflow of 0.64: the placement diverged as well, and went back to a snapshot at an overflow of 0.248. It was stopped before its probe.
- FT7, a placement blockage of at most 40% density over the SRAM row (x = 144 to 261 um across the band): the placer's wire length rose to about 15,000,000 um with the overflow still at 0.38 after 2,770 iterations, and it was stopped.

- FT8, F8's settings without the routability mode: the placement diverged after its second timing-driven iteration as well (back to an overflow of 0.194 at iteration 414). Its probe left 7,632 overflowed tracks on 709,886 um of wire.
- FT9, F8's settings at a target density of 0.7 instead of 0.6: global placement converged (overflow 0.0999 at iteration 885, 401,779 um), the repair after placement met setup with ideal clocks (+0.1 ps, where F8's ended at -12.5 ps), and the legalized wire length was 432,975 um against FT5's 467,494 um. Its probe left 9,019 overflowed tracks on 698,673 um of wire, more than FT5, all of them between x = 150 and 300 um.

No setting of placement tried here removes the overflow over the SRAM row: FT5, FT8 and FT9 leave 7,600 to 9,000 tracks in the same probe, nearly all on M2, M4 and M6, the horizontal layers, between x = 150 and 300 um. The final top's logic needs more horizontal tracks across the row than the fixed macros leave, and the remedy has to reduce the wires that cross it or give them tracks, which none of these trials did.

Top, run F10
------------

F10 takes F8's database after the tree and routes it with the final top's own global routing script (commit 77e3576): the first pass ends after 10 extra iterations, and the incremental routing after the repair ends, with whatever overflow remains, which the detailed router then has to remove, as the ECO stage's incremental routing already allowed. It runs in a build folder of its own, a copy of F8's, whose content stamps up to the tree's repair were computed anew from the committed inputs and match F8's (the global routing stamp of F8's inputs came out the same, 666e98aa). That folder holds F9's placement databases ahead of the tree, which no later stage reads, and F8's ``placed.def``, which the floorplan and scan check reads. F10 stopped when the machine it ran on was replaced. Its first pass had left 2,458 overflowed tracks on 835,160 um of wire after 64 minutes, and the repair that follows was still in its first iteration after about 100 minutes. It gives no routed figure.

Rebuild on a new machine
------------------------

The machine was replaced once more, and the build folder was lost with it. Both revisions were rebuilt from commit 01cec74 into an empty build folder, the partitions side by side on 6 threads and then the tops on 8. This machine is faster: a partition took about 30 minutes to its views, and the base top 2 h 7 min, 27 minutes of it in detailed routing. Every figure repeated the earlier runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Routing violations
     - Same as
   * - base ``channel_group``
     - 25,672, utilization 50.4%
     - +61.0
     - +6.7
     - 0
     - R1
   * - final ``channel_group``
     - 28,141, utilization 53.7%
     - +4.9
     - +6.9
     - 0
     - F7
   * - base ``read_planner``
     - 48,909, utilization 68.6%
     - +12.6 in the flow's own report
     - +3.0
     - 0
     - R1, T17
   * - final ``read_planner``, placed
     - 56,005, utilization 69.9%
     - -18.9 with ideal clocks
     - +12.0 at SS
     - not routed
     - F8

The final top's global placement repeated F8's to the digit, with the same divergence at iteration 1,234.

Where the final top's wire goes
-------------------------------

A probe of global routing was run on each top's placed database, with the top's layer adjustments and three extra iterations, which may end with congestion (4 threads, under a minute of routing each):

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire (um)
     - Overflowed tracks
     - M2, M4, M6
   * - base top
     - 438,304
     - 0
     - 0, 0, 0
   * - final top, F8's placement
     - 725,795
     - 8,128
     - 1,385, 4,074, 2,610

In the final top's probe, 8,093 of the 8,128 overflowed tracks lie between x = 180 and 260 um, in the second half of the SRAM row: over SRAM 1 (x = 180.7 to 197.4 um), in the 10 um gap after it, over SRAM 2, in the walker channel between SRAMs 2 and 3 (x = 224.2 to 244.2 um) and over SRAM 3. Within the SRAMs' height, the gap and that channel are closed in on both sides by SRAMs, which block M1 to M4, so a horizontal wire that leaves them there runs on M6 over at least one SRAM, 16.7 um wide.

Each standard cell was given the unit of most of its neighbours on nets of at most 24 pins, starting from the registers, whose names keep their unit. The pending pool and the scheduler have grown most, and the scheduler lies over the SRAM row:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base: area (um2), x at 10%, 50%, 90% of its cells (um)
     - Final, F8's placement
   * - stream scheduler
     - 1,541; 165, 227, 274
     - 2,578; 142, 229, 295
   * - pending pool
     - 1,812; 110, 137, 200
     - 2,260; 100, 143, 282
   * - release
     - 1,849; 41, 74, 108
     - 1,826; 43, 66, 90

Nets across vertical lines through the band count the horizontal demand. At x = 200, 235 and 255 um the base top has 1,052, 1,091 and 734 nets, the final top 1,766, 2,180 and 1,845. The final top carries 5,059 more nets of three or four pins than the base, 10.6 um long on average against 7.0 um, which add 97,000 um of half-perimeter wire, most of the difference.

Placement trials FT10 to FT15
-----------------------------

The trials ran on commit 01cec74 from the final top's database ahead of global placement, each with a trial copy of the global placement script, on 4 threads, and each placed one probe as above where it got that far:

- FT10, a placement region of x = 265 to 402 um across the band for the cells of the pool and the scheduler (29,827 cells, 48% of the region), with F8's settings: the placer diverged. Its overflow stayed near 0.60 at 7,200,000 um of wire up to iteration 3,860 and then rose to 0.95, and it was stopped.
- FT11, the same region, timing-driven without the routability mode: the same divergence, the overflow near 0.43 at 7,150,000 um. It was stopped.
- FT12, the same region, with neither mode: the placer stopped on GPL-0305 (an invalid step length).
- FT13, no region. The initial placement's positions of the same 29,827 cells were scaled into the same box, keeping their order, and the placement went on from there with F8's settings. It converged as F8 did, reverting to an overflow of 0.189 at iteration 1,315. The pool's median cell came to x = 270 um and the scheduler's to x = 298 um, east of the SRAM row. It placed at -54.5 ps with ideal clocks (TNS -2,217.2 ps), the worst path from ``cmd_data[10]`` to ``cmd_ready``, whose decision reads the pool's stream state, now across the SRAM row from the intake. Its probe left 4 overflowed tracks on 663,012 um of wire.
- FT14, hard placement blockages over the gap and over the middle 12 um of both walker channels, with F8's settings: the placer diverged (10,800,000 um at an overflow of 0.37), and it was stopped.
- FT15, a hard blockage over the gap alone: the placement converged (routability congestion 1.112), but the taps placed in the gap's rows failed the detailed placer's row check (DPL-0033), since the blockage came after the taps stage. Its probe, on the repaired placement ahead of legalization, left 10,980 overflowed tracks, more than F8's placement.

The placer's regions and blockages make it diverge on this top, as FT7's partial blockage did, so the final top's global placement now starts from FT13's seed (commit 8d2ea52, ``flow/final/read_planner/global_place.tcl``), which the base revision does not read. The pool and the scheduler then sit in the east of the band, where no macro stands, and only the intake's pushes and stream state, the walker's issue and the release's local completions cross the SRAM row.

Base revision rebuilt
---------------------

Before the machine was replaced, the base revision had been rebuilt once more with ``make top``, for the final revision's frozen check, which compares with the base's final layouts. Every stage that it reached gave R1's figures. Its rebuild on the new machine, above, reached the views and gave R1's figures at every stage.

Top, run F11
------------

F11 built the final top with the seeded placement of commit 8d2ea52, in the rebuilt build folder, on the views of the rebuilt final partition, with ``make final-build`` on 8 threads. Global placement repeated FT13's on 8 threads to the digit (the same revert at iteration 1,315). The stages gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Overflow
     - Time (s)
   * - placed, ideal clocks
     - -54.5, TNS -2,217.2
     - +9.1 at SS
     - 4 tracks in FT13's probe
     - 605 for global placement
   * - the tree's repair
     - -65.5 on 301 endpoints, TNS -1,775.2
     - +5.5 at FF
     -
     - 1,099
   * - global routing
     - -50.9, TNS -1,083.3
     - +5.0 at FF
     - 0 after 4 extra iterations, 693,996 um
     - 3,544

F8's first pass had left 2,458 overflowed tracks on 835,160 um after 10 extra iterations. The repair at global routing started from -180.3 ps on 1,524 endpoints on the routed estimate and ended at -47.1 ps on 201 endpoints:

::

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS      | StTNS    | EnTNS    | Viol
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -180.299 | -72029.6 | -83738.9 | 1524
  final |       0 |    1675 |       30 |      0 |     9 | +0.0% |  -47.063 | -58250.6 |  -1087.7 |  201

The move has a cost in timing. The pool's per-entry state went back west during placement, towards the intake's pushes (the 1,088 field flops at a median x = 87 um, the positions at 111 um and the links at 128 um), while its per-stream counters, pointers and classes stayed east with the scheduler (medians x = 287 to 327 um). Two kinds of path now cross the SRAM row, and they are the worst: the intake's test of the pool's stream state for ``cmd_ready``, which starts at an input port (-50.9 ps at global routing), and the read of a started read's pool entry, from the started stream through its pointer to the entry's position, link and charge and back to the per-stream pointers (-31 ps placed). Release's own path from a completion boundary's read pointer to its newly-given flag comes next (-41.4 ps at global routing).

Detailed routing took 3,237 s and ended with no violation and no antenna violation. The ECO stage read the extracted layout at -72.0 ps setup at SS and -7.5 ps hold before its repair, and its repair ended at -45.9 ps on 308 endpoints (worst at ``cmd_ready``) and +3.2 ps hold:

::

   Before: worst setup -72.0 ps at SS, worst hold -7.5 ps
   [INFO RSZ-0094] Found 961 endpoints with setup violations.
    final |       0 |     912 |        0 |      0 |     0 |    +0.0% |  -45.898 |   -57410.1 |    -1098.1 |    308 | cmd_ready$_SDFF_PP0_/D

The ECO was taken up again from the routed database in the same build folder (``make final-build`` resumes from the first stage whose output is missing). Its routing ended with no violation, and the stage took 4,047 s in all. The finish stage found no antenna violation, and the extracted layout read:

::

   SS setup WNS -44.0 ps, TNS -1115.0 ps, hold WNS 23.2 ps, TNS 0.0 ps
   FF setup WNS 143.9 ps, TNS 0.0 ps, hold WNS 5.8 ps, TNS 0.0 ps
   cells 60619, cell area 8778.7 um2, macro area 48866.0 um2, utilisation 70.5%

Sign-off of F11 with ``--record`` (``signoff run signoff/read_planner_final.toml -D build=build/final --record``, signoff 1.6d) ended ``SIGNOFF OPEN``, with 27 groups passed and three open:

::

   OPEN  size         1 of 2 items passed
         fail cells: 48525 cells (at most 48000), buffers and ties aside
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 705 ports meet logic with no buffer or pad between
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.044149 ns (at least 0), cmd_data[10] to cmd_ready$_SDFF_PP0_/D;
              119 of 18315 endpoints miss, by 1.115 ns in all

The frozen group compared the layout with the base top's and passed, and so did DRC, LVS, IR drop, the bench, coverage and mutants on this RTL. The port buffer item is the tool row of the base top, tried again here on the current RTL, with 705 ports where the base reads 704. The own checks of ``make final-build`` ran on F11 and the final partition of F7. Every one passed except flat timing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on F11
   * - flat timing
     - fails setup at SS in ``func``: -92.3 ps, TNS -1,254.5 ps; hold +22.8 ps at SS, +5.7 ps at FF in ``func`` and +1.2 ps at FF in ``shift``
   * - clock insertion, flat
     - 464.2 to 547.2 ps at SS, at most 600 ps
   * - port register skew, flat
     - 52.9 ps at SS, 33.9 ps at FF, at most 100 ps
   * - SLVT share
     - 6.7% at the top, 0% in the partition
   * - utilization and channels
     - 53.7% in the partition, channels 10.368 um
   * - positions against the base
     - outline, 327 pins and 2 macros of the partition, outline, 1,026 pins and 10 macros of the top, all unchanged
   * - port buffers, flat through the partitions
     - 913 ports
   * - floorplan and scan, scan shift, four-state reset
     - pass at both levels, 20 chains shifted at the top

The worst flat path is not one that the top's own timing sees. It runs from ``scan_in[12]`` on the west edge to a scan input in ``u_group3``, through one top wire of 191.8 ps that arrives with a 586 ps slew at the partition's pin, and the top's own timing, which reads the partition's timing view, does not report it. Why the two differ at this pin was not examined. Scan inputs are timed in ``func`` as well, since the SDC gives the scan ports their budget in both modes. The top's own worst flat path is the next, from the read pointer of the completion boundary of ``u_group3`` to the release pipeline's newly-given flag (-43.6 ps). The hand-off set of the final revision was made from F11 with ``make handoff-final`` (80 files and a manifest), so that the current RTL has one. F11 is not signed off.

Top, trial FT16 and run F12
---------------------------

F11's placement had kept the pool's stream state with the scheduler east of the SRAM row and its entries west of it. Two trials on the scripts of 0410681, with the seeded units named by an environment variable in a scratch copy, each with its own build folder and 3 threads, started fewer or more units east. FT16 started the scheduler alone in the east band and left the pool free. FT17 started the pool, the scheduler and the intake there. Its repair before the tree ended at -5,880.1 ps on 8,391 endpoints, and its detailed placement then ran for 3 h 30 min without ending and was stopped. Stopping its make had left that stage running unseen, on one core beside the runs below.

FT16's placement did not keep the scheduler east. Its 1,024 deficit flops ended at x = 59 to 138 um (median 100 um), west of the SRAM row, and the pool moved east as a whole, entries with their stream state, and took the intake's stream state with it:

.. list-table::
   :header-rows: 1

   * - Flops
     - F11, median x (um)
     - FT16, median x (um)
   * - scheduler deficits
     - 304
     - 100
   * - pool fields of each entry
     - 87
     - 318
   * - pool positions of each entry
     - 111
     - 305
   * - pool pointers of each stream
     - 287
     - 234
   * - intake's unreleased counts
     - 208
     - 258

The two units still lie on either side of the row, which is what keeps its tracks free, and each unit now holds together. FT16 read -11.8 ps placed with ideal clocks (TNS -192.6 ps), against -54.5 ps for F11's placement and -18.9 ps for F8's, and the ``cmd_ready`` and entry paths left the worst list. A global routing probe with 3 extra iterations left 98 overflowed tracks on 649,191 um, in the strip under the west SRAM (x = 147 to 158 um, y = 4 to 13 um), where F8's placement left 8,128.

Commit 92e0840 seeds the scheduler alone. Run F12 built it with ``make final-build`` on 8 threads in a build folder of its own, on F11's synthesis, floorplan and partition views, and its placement repeated FT16's to the digit. After the tree its setup at SS read -53.0 ps (TNS -5,226.1 ps), with +5.9 ps hold at FF. The worst path is now the walk of a started read's entry, from ``start_stream`` through 25 levels of logic to a stream's charge flop, and the clock costs it about 85 ps: the launch flop is reached at 491.6 ps late and the charge flop, behind its clock gate, at 373 ps early, with 33.7 ps of that given back by clock reconvergence pessimism removal. The repair after the tree works on the worst endpoint alone.

Global routing ended its 10 extra iterations with 4 overflowed tracks on 697,220 um, as good as F11's. Its timing was not. On the routed estimate setup at SS read -233.2 ps on 1,664 endpoints before the repair (F11: -180.3 ps on 1,524), and the repair of the worst endpoint took it to -53.5 ps on 395. Hold repair then met a scan input path that it could not mend within its margin (-40.2 ps at ``local_data[23]``'s scan input, FF), and the stage ended at:

::

   SS setup WNS -97.8 ps, TNS -8653.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
   FF setup WNS 166.2 ps, TNS 0.0 ps, hold WNS -40.1 ps, TNS -625.3 ps

F12 was stopped there, after 6,982 s of global routing, since its detailed routing could only start from a worse database than F11's. Its placement moved the cost and did not remove it: the scheduler's search reads the pool's stream state and starts a read in the pool in one cycle, and with the two units on either side of the SRAM row those paths detour round the SRAMs once routed.

The commit after F12 returns the final top's global placement to commit 8d2ea52's script, which seeds the pool and the scheduler, so that the flow rebuilds F11, the best routed database of this RTL.

Trial FT18 repeated F12's repair before the tree with a setup margin of 40 ps, in a scratch copy and on 4 threads, to take the tree's cost into the repair that can still work on every endpoint. It placed at -13.4 ps with ideal clocks (TNS -47.0 ps, against -192.6 ps without the margin), worst at ``cmd_ready``. After the tree and its repair it read -43.4 ps at SS (TNS -2,189.0 ps), against F12's -53.0 ps (TNS -5,226.1 ps), with +5.9 ps hold at FF. The margin is not in the flow. It is the next thing to try on F11's placement, judged at global routing, where F12 showed that a placement that looks better with ideal clocks can read worse.

