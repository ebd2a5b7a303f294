Design review
=============

The plan was reviewed against the requirements before any design work, and again later by reading the plan and the requirements with concrete cases. Each fault found is listed below with its failing case, its severity, the fix in the design or the reason for none, and the test or run that covers it. Serious faults are R1 to R11, minor ones M1 to M8, the cases of the second reading N1 to N5, and those of the final revision F1 to F12. Testbench runs are named by their ``+test`` argument (see the testbench README).

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 25 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The platform's SRAM models OR a write into the old word, and its register file model has pins that the Liberty lacks. A slot moved from die 5 to die 2 reads back die 7, and the layout clear leaves X.
     - Each SRAM wrapper has its own model with the Liberty's pins, plain overwrite, ``wmask_in`` and X at start.
     - bench run ``layout`` (die 5 to die 2 rewrites in mid-traffic), gate simulation from random starts in sign-off
   * - R2
     - A weight of 0 left a stream's deficit negative for ever, and a read of slot count 0 never completed, so its stream stopped and later blocked the port.
     - Weights reset to 16, a weight of 0 counts as 1, malformed reads complete at once with status malformed.
     - bench run ``malformed`` (weights of 0, malformed reads, later commands released)
   * - R3
     - A register behind a clock gate whose enable is low in reset kept its power-up value, so a credit counter could start at 0 or 63.
     - Every clock gate's enable is ORed with its level's reset.
     - gate simulation from random starts and all ones in sign-off (partition run P6 passes, 20 of 20), and the four-state reset simulation ``make reset-sim``, which passes at both levels on the generic netlist; with idle inputs it does not see a gate left out of reset at the top, so gate simulation carries that case
   * - R4
     - After a reset in mid-traffic, a completion of a read issued before the reset landed on the same tag given to a new command and released it early.
     - The top and the partitions enter and leave reset on one edge, each die keeps the tag it is busy with, and a completion for an idle die or another tag is dropped. Minimum reset length 8 cycles.
     - bench run ``reset`` (mid-traffic reset, stale completions, access in the first cycle after reset, minimum length, random start)
   * - R5
     - Intake read, merged and wrote the CID word, taking two reads of one port per command and writing stale CIDs into neighbouring lanes.
     - Intake writes its 16-bit lane under the write mask with no read.
     - bench runs ``workload`` (rate) and ``ordering`` (every CID of back-to-back reads of one stream)
   * - R6
     - A die without credit stopped the walker for every stream.
     - The walker parks the read in its pool entry, marks the stream as waiting and serves other streams.
     - bench runs ``saturate`` (part 1), ``drain`` (two streams waiting for credits in mid-window while four others keep 990 die reads per 1000 cycles) and ``ordering`` (a die's 32 credits counted exactly)
   * - R7
     - Deficit debt of a weight-1 stream held its next one-slot read for 64 rounds on an idle planner.
     - The scheduler is work-conserving.
     - bench run ``ordering`` (assertion on 12 cycles) and the first-read figure of ``workload``
   * - R8
     - Four slots of one command on four planes of an idle die left one at a time, so the die took plane 0 alone.
     - Four consecutive slots are read in one cycle and grouped by the walker. The lookahead merges reads waiting for a busy die.
     - bench run ``ordering`` (four-plane groups on idle dies, merges behind a busy die)
   * - R9
     - Release could not read status, class or slots done.
     - The count lane holds slots done, status and class, and the completion echoes the class.
     - release checks of every bench run
   * - R10
     - The partition's clock latency budget could not be met.
     - Top at most 250 ps, partition at most 300 ps, LVT clock buffers, ICGx2 or larger with at most 16 flops.
     - sign-off clocks figures of the partition (run P6: 225.6 ps mean, 252.7 ps at most at SS) and ``make clock-insertion`` flat across the hierarchy, which is written but waits for the routed top
   * - R11
     - The port register skew budget admitted layouts that fail sign-off.
     - Every port register within 45 ps of the mean at SS and FF.
     - sign-off clocks check at each level (partition run P6: 25.2 ps at SS, 14.1 ps at FF) and ``make clock-insertion``, which waits for the routed top

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 25 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - M1
     - A layout write could miss a command held between the pool read and the walker.
     - A read counts as in flight from intake until its last slot is issued.
     - bench run ``layout`` (a layout write in each cycle of a walk)
   * - M2
     - The completion ready crosses the boundary registered on both sides, a four-cycle loop.
     - The top holds four entries for each partition.
     - bench run ``backpressure`` (releases stalled for 400 to 600 cycles, random readiness, and both channels of each group let go at once while malformed reads compete for release, with no completion waiting over 48 cycles)
   * - M3
     - Request writes could starve lookahead refills on the single-port queue SRAM.
     - A refill of an empty lookahead has priority, and a two-entry request buffer absorbs the cycle. N2 gives a request write priority while that buffer is full, so an unbroken run of requests to one channel still holds its refills. The queue SRAM has one port and requests have no ready, so no design inside these ports avoids it. A die can then stay idle with reads in its queue for about as long as the run lasts, and the run is limited only by the credits of the channel's eight dies. A probe with 104 requests one per cycle left a die idle for 58 cycles. This is open as a limitation.
     - bench run ``drain`` (a 40-request run, no die idle for 32 cycles with reads waiting)
   * - M4
     - One stream of one-slot reads cannot reach one read per cycle on 16 tags.
     - The 16-command rule is stated for the host, and the sustained run uses at least four streams.
     - bench run ``workload``
   * - M5
     - A newly given tag and a forwarded count could disagree.
     - A forwarded lane overrides the newly-given flag.
     - release pipeline model, bench run ``ordering``
   * - M6
     - The outline arithmetic rested on an area guess.
     - The partition is sized from the trial synthesis.
     - floorplan check in CI
   * - M7
     - The insertion delay margin is 22 ps once the late derate is applied.
     - Budgets are stated with the derate.
     - ``make clock-insertion``, which waits for the routed top
   * - M8
     - In the final revision a die that ranks critical could win every tie and starve a normal die, and at one die a run of critical reads could hold back an older normal read for ever.
     - Each channel keeps one round-robin pointer for critical-ranked dies and one for normal-ranked dies, and a pick moves only the pointer of its rank. The channel counts its consecutive picks of a critical-ranked die made while a normal-ranked die was idle with a read ready, and a pick made while none was waiting clears the count. Once the count is 4, the next pick made while a normal-ranked die is ready goes to one by the normal pointer and clears the count. While none is ready, picks go on as usual, so the channel never stalls, and an idle die with a ready normal read is picked within 40 picks of its channel. Each die counts its consecutive picks taken from a critical read while an older normal read was in its lookahead. Once that count is 4, the die's next read is its oldest one, and the count restarts.
     - final revision bench run ``classes``, cases ``starvation`` and ``die_order``, and the reference model tests of the tie rule

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 25 35

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - N1
     - Forwarding a whole count word to the next completion gave a new tag the stale count of its lane's previous command, so the tag was marked done two completions early.
     - Only the written lane is forwarded, and only to a completion with the same tag. Otherwise the newly-given flag decides.
     - release pipeline model (counterexample with the old rule), bench run ``ordering`` (tags 0 and 4, and 1 and 5, of stream 15 completing 3 cycles apart either way, from one channel, two channels of a group and two groups)
   * - N2
     - Refills of three emptied lookaheads took the queue SRAM port while requests arrived every cycle, and the two-entry request buffer overflowed and lost a die read.
     - While the request buffer is full, a request write has priority over every refill.
     - bench run ``drain``, overflow assertion in the partition
   * - N3
     - With 64-slot reads, a refill of one weight could not cover a command, so streams of weights 8 and 24 were served 1:1 and deficits fell without limit. Clearing an emptied stream's deficit also cancelled its debt.
     - A refill adds 64 times the weight. An emptied stream loses only a positive deficit.
     - reference model tests, bench run ``fairness``
   * - N4
     - A stream waiting for a die credit kept a positive deficit, which blocked the refill, so no stream could be granted.
     - Waiting streams are left out of the positive-deficit test and the refill.
     - reference model tests, bench run ``saturate``
   * - N5
     - Release reads with priority on the count macro displaced completion reads, so 64-slot reads retired about 985 completions per 1000 cycles.
     - Completion reads have priority. Release reads in the free cycle that each command's first completion leaves.
     - bench run ``fullrate`` (four streams of 64-slot reads at 1000 die reads per 1000 cycles)

Final revision
--------------

The two-class change was read twice against the requirements and the plan before its RTL was written, once by reading the plan and the base design as landed, and once more by reviewers who had only the requirements and the plan, working concrete cases through the change. F1 to F4 are the first reading, F5 to F12 the second. The cover of each case is a case of the final revision's bench run ``classes`` (selected by ``+case=NAME``) or a reference model test. Every model test named below fails on the rule before its amendment. The bench cases fail on the base RTL, except ``critical_head`` and ``starvation``, which the base cannot fail because it has no classes. ``starvation`` was seen to fail on copies of the final die arbiter with the tie limit raised to 5 and removed. ``critical_head`` has not been seen to fail on any design, because no design with one deficit for both classes was built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 25 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - Both weights fed one deficit. Normal weights 16 on streams 0 to 3 and critical weight 64 on stream 0: a refill while stream 0's oldest read is a one-slot critical read lets its next 64 normal reads take about 57% of the slots, where 25% is due. Reversed, a normal 64-slot read at the head of a stream of normal weight 1 spends the refill, and the 15 critical reads behind it wait for the other streams' 3,072 slots.
     - One deficit and one weight for each class and stream, each charged by its own reads, and the class of each stream's oldest read in a per-stream flop.
     - cases ``critical_head`` (25.2%) and ``critical_behind``, ``shares``, model tests of cases A and B
   * - F2
     - minor
     - The tie rule saw only each die's oldest read. Die 2 holds normal read A with critical read B behind it, die 5 holds normal read D, both idle, and B waits behind A.
     - A die ranks critical when any read in its lookahead is critical, and its next read is built from its oldest critical read, merged as usual.
     - case ``die_order``, model test of case C
   * - F3
     - minor
     - A stream waiting for a die credit got nothing at a refill. A critical stream of weight 255 parks, and after its credit returns it waits for three normal streams' 3,072 slots.
     - A refill also adds to a waiting stream whose deficit is not positive, which keeps it out of the positive test.
     - case ``parked``, model test of case D
   * - F4
     - minor
     - The second weights, deficits and class flops add about 1,000 flops to the top's chains, and the scan ports are frozen.
     - None within the frozen pins. The chains stay balanced, and the specification restates the shift time.
     - the floorplan and scan check on the final revision
   * - F5
     - serious
     - A refill added to every deficit of a class with a read in the pool, positive or not. A stream alternating 64-slot normal and one-slot critical reads at weights 16 gains about 1,008 of critical deficit a refill, which overflows any counter.
     - A refill adds only to a deficit that is not positive, so every deficit stays between -63 and 16,320.
     - model test of the deficit bounds
   * - F6
     - serious
     - A normal read inside a die that ranks critical had no bound. Die 5 holds normal read N at its head and a steady run of critical reads behind it, and N never leaves, so its stream stops releasing.
     - Each die counts the critical reads that pass an older normal read, and after 4 its next read is its oldest.
     - model test of the per-die count
   * - F7
     - serious
     - With one round-robin pointer for both ranks, dies 0 to 3 critical and normal dies 4 and 7 ready, every forced normal pick lands on die 4, and die 7 starves.
     - One pointer for each rank, each moved only by picks of its rank.
     - model test of the 40-pick bound, case ``starvation``
   * - F8
     - minor
     - A forced normal pick with no normal-ranked die ready, after the only one took a critical read, stops the channel.
     - The pick is forced only while a normal-ranked die is ready, and a pick made while none waits clears the count.
     - model tests of the tie count
   * - F9
     - serious
     - A critical read arriving in the middle of a round waited for the whole round. Stream 0 at normal weight 255 gets 16,320 slots at a refill, and a critical read of stream 1 a cycle later waits for all of them.
     - A stream that competes as critical with a deficit that is not positive gets its critical weight at once, once a round, marked by a per-stream flag. A positive critical deficit is kept until the next refill, so critical reads sent one at a time are served by that round's credit.
     - model tests of the top-up and of reads sent one at a time
   * - F10
     - minor
     - If the class flop followed a grant a cycle late, a stream with a critical read granted and a normal read behind it would compete as critical once more with a normal deficit that is not positive.
     - The flop holds the class of the read that the next grant starts in every cycle, after a grant, a park and a write into an empty stream.
     - case ``class_changes`` (exact grant order against the rules)
   * - F11
     - minor
     - Building a die read from any lookahead entry needs a wider select than the base's head entry, about 2,900 cells in the partition by estimate, which would take its utilization near the 56% limit.
     - None in the rules. The first synthesis of the final revision measures it, and the utilization check holds the routed partition to 56%.
     - first synthesis counts and ``make utilization`` on the final revision
   * - F12
     - minor
     - The rules gave no reset value for the new state, and an unreset count makes the first pick unknown in the four-state run.
     - Every new flop resets to 0, and the second weights to 16.
     - case ``reset``, ``make reset-sim`` on the final netlists

