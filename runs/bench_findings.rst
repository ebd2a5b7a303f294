Testbench findings on the first top-level RTL
=============================================

The first complete top-level RTL (commit 7201954) was run through ``signoff run --only design,bench`` with the ten runs of the testbench. Five runs failed and the workload run gave 941 die reads per 1000 cycles against 1000.

.. code-block:: text

   fail run/test=ordering: BENCH FAIL watchdog, after: ERROR cycle 1687: read of stream 6 taken with 16 commands unreleased
   fail run/test=reset,seed=3: BENCH FAIL 5 errors, after: ERROR cycle 415: a valid or ready output is high 4 cycles into reset
   fail run/test=saturate: BENCH FAIL 2 errors, after: ERROR cycle 4242: die reads to free dies fell to 922 per 1000 cycles while die 5 had no credit
   figures: bench_die_reads_per_kcycle=941 bench_first_read_cycles=11

Causes and fixes
----------------

The 16-command rule was stated as "a read waits at the port", but ``cmd_ready`` comes from a flop and cannot see the stream of a packet that has just arrived. The plan's pipeline registers every packet first and decodes it a cycle later. The interface specification now says that every packet is first taken into the intake register and that a read of a stream with 16 unreleased commands is held there, without a tag, with ``cmd_ready`` low. The testbench checks that rule, and intake computes ``cmd_ready`` from the state after the edge, so the port still takes one packet per cycle while some other stream is full.

``rel_valid`` stayed high for a cycle after the logic entered reset. It is now masked with the top's reset register.

The die read rate was limited by tags, because the release pipeline retired completions below one per cycle. A counter bound into the release unit in a private simulation showed every lost cycle as a wait in the first stage of the completion pipeline, where a read of a count word meets the pipeline's own write of that word. Tags 0 to 3 of a stream shared a word, so completions of consecutive tags collided often. The words now hold tags four apart (word ``{stream, seq[1:0]}``, lane ``seq[3:2]``), and the completion arbiter passes over a completion that would wait while another source has one ready. The wait itself stays, as the release pipeline model requires.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Commit 7201954
     - Commit 689e04b
   * - workload, die reads per 1000 cycles
     - 941
     - 999
   * - saturate, die 5 without credit
     - 922
     - 1000
   * - saturate, channel 0 stopped
     - 696
     - 979
   * - ordering, malformed, backpressure, reset
     - fail
     - pass
   * - first read, cycles
     - 11
     - 11

Still open
----------

The workload run is one die read short of 1000 per 1000 cycles, and ``saturate`` falls to 979 while channel 0 is stopped, against 990. In the one-slot cases the planner runs out of tags, because a release reaches ``rel_valid`` about 8 cycles after its last completion reaches the partition pin. Eight boundary entries in place of four did not help and cost 113 ps, so they were not kept. Both items are in ``signoff/pending``. The bench checks that use tags 0 to 3 of one stream no longer share a count word after the mapping change, so the shared-word cases need tags 0 and 4 to exercise it.

Attempts on the release latency
-------------------------------

Five variants of the release unit that release a tag which completes as its stream's oldest without the usual count read were run through ``signoff run --only design,bench`` on commit b5bf27a. None passed every run, and none was kept.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``saturate``, channel 0 stopped
     - ``workload``
   * - none (b5bf27a)
     - 979
     - 999
   * - oldest tag released from the stage 2 write, with nothing else waiting
     - 985
     - 998
   * - the same, whenever no queued release reads that cycle
     - 988
     - 998
   * - the same, and done reported from stage 1
     - 985
     - 1000
   * - done reported from stage 0
     - 942
     - 1000

The shortest release path gave the worst figure, so release latency is not the whole cause. In that phase the host holds 16 reads on each of eight streams, about 128 in flight, and reads probably wait upstream (scheduler, die queues, or channel group 0, whose channel 1 shares the partition with the stopped channel 0). That has not been traced yet. Freeing a tag at the release pick instead of its transfer cannot help either, because the testbench host counts a read as released only when the release is taken, and the interface specification forbids two unreleased commands on one tag.

Release throughput, traced and fixed
------------------------------------

A probe bound to the testbench in a private build (not in the RTL) counted, for every cycle of the ``saturate`` window with channel 0 stopped, what held each unit. Nothing upstream limited the rate. The pool averaged 20.6 of its 32 entries and was never full, the walker issued 1,857 reads in 2,000 cycles without a park, and channel 1 lost 4 cycles. One-slot commands took 11.5 cycles from acceptance to first die read and 3.0 to completion, and then waited 120.6 cycles for release. The release unit granted a release in 1,855 of the 2,000 cycles. In the other 145 its pending read was held because the completion pipeline wrote the same count word in that cycle, so tags ran out and the command port was empty for 144 cycles. The limit was the number of releases per cycle, not the latency of one, which is why the shorter release paths above did not help.

The release pick now passes over a stream whose oldest tag shares the word that the completion pipeline writes in the next cycle. The release unit then granted 1,981 of 2,000 cycles, with no cycle lost to count writes and 19 to the intake's tag writes.

In the workload run the walker issued a read in every cycle of the window, and the lost reads piled up in the partitions behind completions that waited in the first stage of the completion pipeline. Over 20,000 cycles (seed 1) there were 77 such waits, and the channels waited for ``cpl_ready`` in 15,819 cycles. Each completion boundary buffer now adds an incoming completion to the newest completion that it holds with the same tag, while the sum fits the 3-bit slots field, keeping the more severe status. Releases are unchanged. Channel waits fell to zero and first-stage waits to 11 to 28 per 20,000 cycles.

Every RTL assertion now waits until its level's reset has been asserted for two cycles in a row, since a random start can pulse one level's reset alone. Runs from random starts (seeds 4 to 6) and from all ones failed in the first cycle before, and pass now on RTL.

.. list-table:: Before and after, ``signoff run --only design,bench``
   :header-rows: 1

   * - Run
     - Commit 1de43f6
     - This change
   * - ``saturate``, channel 0 stopped, seeds 1 to 8
     - 929 to 943
     - 999 to 1000
   * - ``workload``, die reads per 1000 cycles, seeds 1 to 6
     - 998 to 999
     - 1000 to 1002
   * - every run
     - 12 of 13 pass
     - all pass

The placed top at SS went from +0.4 ps to -18.2 ps at detailed placement with this RTL, on the pending pool's ``stream_charge`` path, which these changes did not touch. The changed logic has at least 91 ps of slack. The release pipeline model covers both new rules (``model/README.rst``), and its variants without the 3-bit limit, with combining into a leaving entry, and with the wrong status kept fail as they should.

Parks while the die's credit returns
------------------------------------

A private run with 64-slot reads of four streams on the 16 dies of channel group 0, each slot on a random die of the group, failed after a walker park. It is now the testbench's ``groupmix`` run. The first failure on commit 7c6d448 (layout of random dies, no malformed reads, seed 3):

.. code-block:: text

   ERROR cycle 4108: die read on die 9 for tag 19, which has no command
   ERROR cycle 4113: die read on die 8 for tag 19, which has no command
   %Error: completion_pipeline.sv:243: Assertion failed in read_planner_tb.dut.u_release.u_pipeline

The walker parked a read of stream 1 for a die credit in cycle 3995, and the credit returned in that cycle, so the stream did not wait, as the interface specification asks. The scheduler's second stage held a grant of stream 1 from cycle 3992, and that grant then started the parked read. On the park, the pool had set the stream's count of reads not yet granted to all of its stored reads, the parked one included. The stream was therefore granted once more than it had reads, and the extra grant at cycle 4021 followed the link of its last entry into a freed entry, whose walk gave die reads for the released tag 19. A stream that waits is not affected, because the scheduler drops its held grant.

The pool now leaves such a grant out of the count. When a stream parks and its credit returns in the same cycle, a grant that the scheduler holds for it without starting, or makes for it in that cycle, starts the parked read, and the count is one lower (``rtl/read_planner/pending_pool.sv``, commit fa6247a). The scheduler gives the pool the park's returning credit (``park_resumes``).

.. list-table:: Before and after, 64-slot reads on group 0, die busy 8 cycles, on RTL
   :header-rows: 1

   * - Runs
     - Commit 7c6d448
     - Commit fa6247a
   * - four streams, four layouts, 0, 50, 75 and 90% malformed reads, seeds 1 to 3, 3,000-cycle window (48 runs)
     - 10 fail, all with random dies
     - all pass
   * - four streams, alternating channels, 75% malformed, 20,000-cycle window, seeds 1 and 2
     - both fail, from cycles 15,833 and 15,362
     - both pass
   * - eight streams, alternating channels and random dies, 50% malformed, 20,000-cycle window, seeds 4 to 8
     - not run
     - all pass
   * - the ten earlier runs of the testbench
     - pass
     - pass

None of the ten earlier runs met a park whose credit returned in the park cycle while a grant of the stream was held, which is why the fault went unseen. The rule is not part of the Murphi models, which have no scheduler.

One loaded group with malformed reads
-------------------------------------

The same private runs traced the rate below one die read per cycle that was seen with 64-slot reads on one group mixed with malformed reads. With four streams, slots alternating between the group's two channels, dies busy for 8 cycles and no merges, the rate at group 0's ports over 3,000 cycles was as follows (seeds 1 to 3, commit 7c6d448).

.. list-table::
   :header-rows: 1

   * - Malformed reads
     - Die reads per 1000 cycles
     - Cycles with group 0's ``rsp_ready`` low
   * - none
     - 1000
     - 0
   * - 50%
     - 985 to 987
     - 38 to 44
   * - 75%
     - 961 to 966
     - 101 to 116
   * - 90%
     - 902 to 920
     - 241 to 293

A group returns at most one completion per cycle to the top, and in this workload it has one to return in nearly every cycle. The completion pipeline takes one completion per cycle from the four groups and the intake, and a malformed read enters it as a completion. In a cycle in which it takes a malformed read, group 0's boundary buffer does not drain, and its ready rule, which must cover the registered ready across the boundary, lowers ``rsp_ready`` for a cycle. A cycle lost on that link cannot be made up later, so completions wait at the channel ports and each die stays busy longer. In the main case (75%, seed 1) the link was held in 116 cycles and 116 die reads were lost, while the walker issued in every cycle, the pool was never full, and no die was without a credit.

The same reads spread over all 64 dies gave 1000 in 23 of 24 runs at 0 to 90% malformed reads, since each group then carries a quarter of the completions. A private trial with eight boundary entries gave 999 to 1000 in all 48 one-group runs. Eight entries cost 113 ps of setup in an earlier trial (above), so the change was not made. The interface specification now states the limit under Performance. Intake also holds a malformed read while the malformed read before it has not yet been passed to release, and that rule is now listed with the others under Ordering and flow control.
