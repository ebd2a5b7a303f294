Release 1.0, run R1
===================

Release 1.0 is commit 43efb29. Run R1 built and judged it from a clean clone of the repository into an empty build folder, on a machine that had none of the earlier build folders. It was made in two steps:

1. ``make signoff SIGNOFF_FLAGS=--record`` on commit cfe2794 built both revisions at both levels side by side to GDS, with the ECO stage of each top, ran every own check of both revisions, judged the base revision's two levels with ``signoff``, and then ran ``make handoff``. It took 209 min and ended in failure for the reasons below.
2. The judge of the final revision did not run in step 1. Its recipe named the configuration as ``signoff/$level_final.toml``, which the shell read as one empty variable, so both of its runs stopped at once with ``SIGNOFF ERROR: signoff/.toml: [Errno 2] No such file or directory``. Commit 43efb29 writes ``${level}_final``, and changes nothing else. The clone was brought to that commit, and ``make final-judge SIGNOFF_FLAGS=--record`` judged both levels of the final revision on the build folder of step 1. No stage reads the Makefile's judge recipe, so no stage ran again. ``make handoff``, whose final half had failed in step 1 for the missing sign-off report of the final partition, was then run again.

The partitions ran on 6 threads each and the tops on 8, the two revisions side by side. The figures of every level are those of the earlier runs of the same inputs, P14 and T17 for the base and F5 and F6 for the final revision, at every stage that both report.

Stage times
-----------

The main stages, in seconds, from each level's ``logs/times.txt``. The tops' routing stages ran with both tops side by side, 16 threads on 15 cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - base partition
     - final partition
     - base top
     - final top
   * - synthesis
     - 14
     - 14
     - 34
     - 56
   * - global placement
     - 66
     - 78
     - 225
     - 436
   * - tree and its repair
     - 76
     - 82
     - 1,070
     - 1,284
   * - global route
     - 195
     - 238
     - 1,528
     - 1,629
   * - detailed route
     - 845
     - 889
     - 1,610
     - 2,000
   * - ECO
     - none
     - none
     - 1,368
     - 1,710
   * - finish, GDS and views
     - 133
     - 133
     - 440
     - 530

Base revision
-------------

The partition, run R1 on P14's inputs: 23,007 cells at synthesis (23,005 in sign-off's count), 25,672 routed, +61.0 ps setup at SS and +7.4 ps hold at FF. The top, run R1 on T17's inputs: 43,539 cells at synthesis (43,529 in sign-off's count), -4.4 ps setup at global route, and the ECO stage:

::

   Before: worst setup -54.5 ps at SS, worst hold -13.0 ps
   Repair: 120 cells added or resized, 167 changed threshold voltage alone, 233 nets routed again, 2 routing runs, 0 routing violations
   After: worst setup 12.6 ps at SS, worst hold 3.0 ps

Sign-off, with ``--record``. The recorded figures are the same as those in ``runs/signoff.csv`` before the run, so the base rows did not change:

::

   SIGNOFF PASS channel_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  electrical   12 of 13 items passed, 378 s
           fail port_buffers: 704 ports meet logic with no buffer or pad between: ch0_cpl_data[0], ch0_cpl_data[10], ... and 699 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 728 s
           note: survivor 106 (control): rtl/read_planner/stream_scheduler.sv:221: u_scheduler.g_stream[12].waited stuck at 1 as the condition of 'waiting_die[index] <= park_die;', in the logic of u_scheduler.waiting_die
           note: survivor 109 (control): rtl/read_planner/stream_scheduler.sv:221: u_scheduler.g_stream[11].waited stuck at 1 as the condition of 'waiting_die[index] <= park_die;', in the logic of u_scheduler.waiting_die
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN read_planner (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's mutation run caught 29 of 30 mutants (96.7%) and 19 of 20 in control logic (95%), with two survivors:

::

   survivor 8 (all): rtl/channel_group/die_arbiter.sv:106: the value after 'armed[die] <= 1'b0;' stuck at 1 in 'armed[die] <= 1'b1;', in the logic of u_channel1.u_arbiter.armed
   survivor 100 (control): rtl/channel_group/die_arbiter.sv:44: u_channel0.u_arbiter.u_pick.advance stuck at 1

Survivor 100 is the known limit of the testbench (testbench README, section Known limits). Survivor 8 had not been listed before this record. A die of channel 1 that stays armed once its first read has left takes a completion with its tag while its next read has been picked and not yet sent. Only a completion from before a reset can arrive then, and the interface specification requires the channel to present such a completion before ``cmd_ready`` rises again (section Reset). The testbench keeps to that rule, so no run sees the mutant. A directed case would break the rule on purpose: hold a channel's ``rd_ready`` low after the pick of a read whose tag a completion from before a reset still carries, and check that the planner drops it.

Final revision
--------------

The partition, run R1 on F5's inputs: 25,297 cells at synthesis (25,295 in sign-off's count), 28,115 routed, +3.4 ps setup at SS and +9.2 ps hold at FF, 53.7% utilization. The top, run R1 on F6's inputs: 56,338 cells at synthesis (56,328 in sign-off's count), -8.1 ps setup at global route, and the ECO stage:

::

   Before: worst setup -66.8 ps at SS, worst hold -12.1 ps
   Repair: 121 cells added or resized, 866 changed threshold voltage alone, 238 nets routed again, 2 routing runs, 0 routing violations
   After: worst setup -14.8 ps at SS, worst hold 3.3 ps

Sign-off on commit 43efb29, with ``--record``:

::

   PASS  frozen       4 of 4 items passed, 136 s
   PASS  bench        15 of 15 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  goals        2 of 2 items passed, 0 s
           note: synth_cells = 25295, with no bound
           note: placed_cells = 28115, with no bound
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channel_group_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top's run gave SIGNOFF OPEN, with 26 checks passed and three open on their pending rows:

::

   OPEN  size         1 of 2 items passed, 37 s
           fail cells: 51821 cells (at most 48000), buffers and ties aside; 32000 planned [open: ...]
   OPEN  electrical   12 of 13 items passed, 501 s
           fail port_buffers: 704 ports meet logic with no buffer or pad between: ch0_cpl_data[0], ... and 699 more [open: tool: ...]
   OPEN  slack        35 of 36 items passed, 505 s
           fail setup/func/SS: -0.01476 ns (at least 0), stream_pending[23]$_SDFF_PN0_/QN to u_scheduler.deficit[525]$_SDFFE_PN0P_/D; 64 of 18281 endpoints miss, by 0.3805 ns in all [open: ...]
   PASS  mutants      2 of 2 items passed, 900 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
           note: synth_cells = 56328, with no bound
           note: placed_cells = 64049, with no bound
   SIGNOFF OPEN read_planner_final (not signed off): 26 passed; open: size, slack, electrical; not applicable: lock, antenna, rebuilt, faults, record

The levels item passes now that the partition's own run has said PASS on the same GDS. Hold is +3.3 ps at FF. The whole block, final partitions in, draws 100.2 mW at SS in the workload run, against 96.9 mW for the base. The top's mutation run caught all 30 mutants and all 20 in control logic. The judge of both final levels took 42 min.

The final partition's mutation run caught 28 of 30 mutants (93.3%) and 18 of 20 in control logic (90%). Its four survivors lie in the lookahead's age order and merge logic, as the final revision's testbench README says (section Final revision):

::

   survivor 14 (all): lookahead.sv:79: 'j != i && set[j] && order[j][i]' stuck at 0, in the logic of u_channel0.g_die[6].u_lookahead.first_urgent
   survivor 23 (all): lookahead.sv:110: u_channel0.g_die[3].u_lookahead.merge_hit[3] stuck at 0
   survivor 106 (control): lookahead.sv:99: 'entry_read[e][PAGE_MSB:BLOCK_LSB] == compare_read[PAGE_MSB:BLOCK_LSB]' stuck at 0, in the logic of u_channel0.g_die[7].u_lookahead.same_read
   survivor 109 (control): lookahead.sv:110: '~earlier' stuck at 1, in the logic of u_channel1.g_die[7].u_lookahead.merge_hit

Survivor 14 takes every critical entry of die 6 of channel 0 as the oldest. With two critical reads waiting on that die behind an older normal read, the pick then chooses both critical entries at once, where the rule builds the die read from the oldest critical read alone. ``die_sweep`` leaves a critical read beside an older critical one in five of the twelve ordered pairs of lookahead entries, and this mutant needs one of the others. Survivors 23 and 106 stop merges into entry 3 of die 3 and into every entry of die 7 of channel 0, which costs die reads and changes no result that the bench checks on those dies. Survivor 109 lets an insert merge into every matching entry of die 7 of channel 1 instead of the first, which needs two entries of one command, block and page on that die at once. The merge logic is written as in the base, whose mutation run drew no mutant there, so the base bench may have the same gaps.

After the release run, commit 922e8c5 added the case ``lookahead_order`` to the final revision's ``classes`` run. At every die it puts two critical reads behind an older normal read in each of the twelve ordered pairs of lookahead entries, merges reads of one page into each entry, and merges a read into the first of three matching entries only. It adds 6,111 cycles to the run. Run B5, ``signoff run signoff/channel_group_final.toml --only lock,design,bench,coverage,mutants`` on 43efb29 with the new testbench patch, caught all four survivors:

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The top's bench and coverage passed with the new case as well (``--only lock,design,bench,coverage``). No build stage reads the testbench, so R1's layouts and their sign-off figures stand, and R1's own sign-off runs of the final revision ran without the case.

Own checks
----------

``make signoff`` ran the own checks of both revisions with ``make -k``. Every check passed on both revisions except flat timing of the final revision, which fails on setup at SS in functional mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Final revision
   * - flat timing, both netlists and parasitics
     - setup +14.0 ps at SS and +215.0 ps at FF, hold +2.9 ps at FF and +20.9 ps at SS, functional mode; shift mode passes
     - setup -15.1 ps at SS, TNS -405.3 ps (fails), +212.1 ps at FF; hold +3.3 ps at FF and +23.7 ps at SS; shift mode passes
   * - clock insertion, flat at SS
     - 466.6 to 546.9 ps over 27,120 registers, at most 600
     - 460.1 to 536.7 ps over 29,509 registers
   * - port register skew, flat
     - 69.5 ps at SS, 44.9 ps at FF, at most 100
     - 66.6 ps at SS, 42.7 ps at FF
   * - SLVT share
     - partition 0%, top 4.3% (2,123 of 48,909 cells)
     - partition 0%, top 6.2% (3,964 of 64,049 cells)
   * - partition utilization
     - 50.4% of the core, 46% to 51% in the base revision
     - 53.7%, at most 56% in the final revision
   * - channels between partitions
     - 10.368 um each, at most 12
     - 10.368 um each
   * - positions against ``signoff/reference/``
     - outline, 327 pins and 2 macros of the partition, outline, 1,026 pins and 10 macros of the top unchanged
     - the same
   * - port buffers, flat through the partitions
     - each of 913 switching ports meets a buffer or an inverter first
     - the same
   * - floorplan and scan
     - both levels pass; chains of 1,250 to 1,251 flops in the partition (12.51 us a load) and 1,774 to 1,775 in the top (17.75 us)
     - both levels pass; 1,315 to 1,316 (13.16 us) and 2,111 to 2,112 (21.12 us)
   * - scan shift
     - 4 chains of the partition and 20 of the top shift through
     - the same
   * - four-state reset on the final netlists
     - both levels pass, every control output known 305 cycles after reset
     - the same

The output of ``make positions`` for the final revision, against the base reference:

::

   Positions in build/final/checks/positions/channel_group.positions against signoff/reference/channel_group.positions
   PASS outline: 2 unchanged
   PASS pins: 327 unchanged
   PASS macros: 2 unchanged
   Positions in build/final/checks/positions/read_planner.positions against signoff/reference/read_planner.positions
   PASS outline: 2 unchanged
   PASS pins: 1026 unchanged
   PASS macros: 10 unchanged

The base revision's output is the same with ``build/checks`` in place of ``build/final/checks``.

Hand-off set
------------

``make handoff`` on the build folder, after the final revision's judge, collected 38 files for each level of each revision (GDS, netlist, LEF, Liberty and sign-off's SPEF at SS, TT and FF, the SDC of both modes, the sign-off report, the own checks' output and the level's rows of ``runs/signoff.csv``), the partition's abstracts beside each top, and a manifest of 80 files for each revision with their sizes and SHA-256. The base set holds 696 MB and the final set 799 MB. The first lines of the final revision's manifest:

::

   channel_group/channel_group.gds 53573018 0a2cc5f906f587a0...
   channel_group/channel_group.lef 52734 6b597b7bccf5c7a6...
   channel_group/channel_group.v 3879772 b1a84db428b0ef33...
   read_planner/read_planner.gds 199766754 5962724d0e6f0df4...
   read_planner/read_planner.v 7910626 98452e6f09efe45e...

The manifest gives the full checksums. ``make handoff`` in step 1 wrote the base set and then failed on the final set, since the final revision had not been judged.

What failed or was not checked
------------------------------

- The final revision's top misses setup at SS by 14.8 ps in sign-off and 15.1 ps in flat timing, and its own logic is over the size limit (``signoff/pending``).
- The port buffer item of both tops is open on a fault of the command, and ``make port-buffers`` stands in for it (``signoff/pending``).
- The lock check does not apply in a clone outside the project's folder.
- The release run was not one unbroken ``make signoff`` of one commit: the final revision was judged on commit 43efb29 after step 1 on commit cfe2794, as described above. The clone was not built again on 43efb29.
- Survivor 8 of the base partition and the two of the base top have no directed case (README, section What is closed and what is open). The four of the final partition are caught by ``lookahead_order`` in run B5, which was made after R1 and not as part of it.
