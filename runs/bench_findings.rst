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
