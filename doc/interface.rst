Read planner interface
======================

The read planner takes host read commands on one 128-bit port, turns each into die reads for eight flash channels, and releases every command to the host once all of its die reads have completed, in order within its stream. This page gives what you see at the ports: every port, every descriptor field, and the rules that hold wherever requests meet on one address or resource. It is the specification that the testbench and the reference model are written from.

All ports are synchronous to ``clk``. Every transfer uses a valid and ready pair. A transfer takes place on a rising edge of ``clk`` at which both are high. A source that raises valid keeps it high and keeps its data unchanged until the transfer takes place. The planner follows this rule on its outputs and expects it on its inputs. A ready may rise and fall freely.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - reset, active low, asynchronous at the pin
   * - ``cmd_valid``, ``cmd_ready``
     - 1, 1
     - in, out
     - command handshake
   * - ``cmd_data``
     - 128
     - in
     - command or configuration packet
   * - ``rel_valid``, ``rel_ready``
     - 1, 1
     - out, in
     - release handshake
   * - ``rel_data``
     - 48
     - out
     - release word
   * - ``ch<c>_rd_valid``, ``ch<c>_rd_ready``
     - 1, 1
     - out, in
     - die read handshake of channel c (0 to 7)
   * - ``ch<c>_rd_data``
     - 64
     - out
     - die read word
   * - ``ch<c>_cpl_valid``, ``ch<c>_cpl_ready``
     - 1, 1
     - in, out
     - completion handshake of channel c
   * - ``ch<c>_cpl_data``
     - 32
     - in
     - completion word
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - in, out
     - scan chains, four for each channel group and four for the top

Bit 0 is the least significant bit of every field. Reserved bits must be written as zero and are ignored.

Dies and channels
-----------------

The planner addresses 64 dies, numbered 0 to 63. Die ``d`` sits on channel ``d[5:3]`` and is die ``d[2:0]`` of that channel. Channels 2g and 2g+1 belong to channel group g (``u_group<g>``), which numbers its 16 dies 0 to 15 as ``d[3:0]``.

Command port
------------

A packet is taken on each transfer at ``cmd_*``. Its kind is in bits [1:0].

.. list-table:: Command word, every kind
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind: 0 read, 1 layout write, 2 weight write, 3 reserved
   * - [12:8]
     - stream (0 to 31)

.. list-table:: Read command
   :header-rows: 1

   * - Bits
     - Field
   * - [31:16]
     - command identifier (CID), returned in the release
   * - [47:32]
     - page
   * - [53:48]
     - first slot of the stream's layout (0 to 63)
   * - [62:56]
     - slot count (1 to 64)
   * - [63]
     - class (1 marks a latency-critical read)

.. list-table:: Layout write
   :header-rows: 1

   * - Bits
     - Field
   * - [53:48]
     - slot (0 to 63)
   * - [95:64]
     - layout entry

.. list-table:: Weight write
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - class of the weight (0 normal, 1 critical)
   * - [71:64]
     - weight (0 counts as 1)

A packet of kind 3 is accepted and discarded.

Layout entry
~~~~~~~~~~~~

Each stream has a layout of 64 slots. Slot ``s`` of stream ``t`` tells where the data of slot ``s`` lies.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - valid
   * - [6:1]
     - die (0 to 63)
   * - [8:7]
     - plane (0 to 3)
   * - [20:9]
     - block
   * - [31:21]
     - reserved

After reset every entry is not valid.

Reads
-----

A read of stream ``t`` with first slot ``f`` and slot count ``n`` covers slots ``f`` to ``f+n-1`` of the layout of ``t``. Each covered slot with a valid entry is read once, at the command's page, on the entry's die, plane and block.

Tags
~~~~

Each accepted read, malformed ones included, gets the tag ``{t, q}`` (9 bits), where ``q`` is a 4-bit sequence number that counts the stream's reads from 0 after reset and wraps at 16. The tag is carried in every die read and completion of the command and in its release.

Slots, groups and die reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planner walks a command in windows of four slots, ``f`` to ``f+3``, then ``f+4`` to ``f+7``, and so on, cut at the command's last slot. Within a window it forms groups from the first slot not yet taken:

* a run of valid slots that are consecutive, name the same die and the same block, and name different planes, as long as possible, forms one group and becomes one die read with a plane mask,
* a run of consecutive slots that are not valid forms one group and completes at once with status unmapped, without a die read.

A die read waiting for a busy die can later be merged with another die read of the same command on the same die, block and page whose planes differ. You will therefore see at the channel port die reads that carry the planes of one or more groups of one command. Each valid slot of a command is read exactly once, in exactly one die read. When a command's valid slots in one window are consecutive and name one die and block and different planes, and that die is idle, they leave as one die read.

Die read port
~~~~~~~~~~~~~

.. list-table:: Die read word (``ch<c>_rd_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - tag
   * - [12:9]
     - die within the channel group (``d[3:0]``)
   * - [16:13]
     - plane mask, bit p for plane p
   * - [28:17]
     - block
   * - [44:29]
     - page
   * - [51:45]
     - slot count of the command
   * - [52]
     - class of the command
   * - [63:53]
     - reserved, zero

The planner sends a die read to a die only while the die is idle. A die is busy from the transfer of a die read to it until the transfer of a completion with the same die and tag on its channel. The order in which the dies of one channel, or the die reads waiting for one die, are served is free. Every die read needs one of the die's 32 credits, which keeps at most 32 reads waiting for any die inside the planner.

Completion port
~~~~~~~~~~~~~~~

The channel sequencer answers each die read with one completion on the same channel. It echoes the tag, the slot count and the class of the die read.

.. list-table:: Completion word (``ch<c>_cpl_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - tag
   * - [11:9]
     - die within the channel (``d[2:0]``)
   * - [14:12]
     - slots done, the number of planes in the plane mask (1 to 4)
   * - [16:15]
     - status: 0 ok, 1 media error
   * - [23:17]
     - slot count
   * - [24]
     - class
   * - [31:25]
     - reserved, zero

A completion for a die that is idle, or that carries another tag than the die's read, is accepted and dropped. Completions of one command can arrive in any order, on any of its channels, and on consecutive cycles, and their slots are added up in the release. This covers completions of die reads issued before a reset. ``ch<c>_cpl_ready`` is low for at most 11 cycles at a time while the completions of both channels of a group queue for release behind those of the other groups, the unmapped groups and the malformed reads. It can stay low longer while two commands of one stream whose sequence numbers differ by 4, 8 or 12 both have completions on their way to release. The release path then passes over a group whose oldest completion belongs to one of them while completions of the other arrive from other groups, and both channels of that group can wait for as long as those last (61 cycles in a testbench probe with one 62-slot read on another group). Completions never wait for ``rel_ready``.

Release port
~~~~~~~~~~~~

.. list-table:: Release word (``rel_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - CID
   * - [20:16]
     - stream
   * - [29:21]
     - tag
   * - [36:30]
     - slots done
   * - [38:37]
     - status: 0 ok, 1 media error, 2 unmapped, 3 malformed
   * - [39]
     - class
   * - [47:40]
     - reserved, zero

A command is released once every one of its slots has completed. Slots done is the sum of the slots done of its completions, unmapped groups included, so it equals the slot count. Status is the most severe status seen, in the order ok, media error, unmapped, malformed. The commands of one stream are released in the order in which they were accepted. Releases of different streams are taken round-robin, one per cycle, and their order is free.

Malformed reads
~~~~~~~~~~~~~~~

A read is malformed when its slot count is 0 or above 64, or when ``f+n-1`` is above 63. It takes a tag, issues no die read and is released in its turn with slots done 0 and status malformed.

Stream scheduling
-----------------

Accepted reads wait in a pool of 32 entries shared by all streams, and a read keeps its entry until the walker has issued its last die read. A deficit round-robin scheduler picks the stream whose oldest read is walked next. Each stream has a weight (reset value 16, and a weight of 0 counts as 1) and a signed deficit (reset value 0).

* A stream is eligible when it has a read in the pool and is not waiting for a die credit.
* The scheduler grants the first eligible stream with a positive deficit, searching in stream order from the stream granted last, that one included.
* When no eligible stream has a positive deficit, every eligible stream has 64 times its weight added to its deficit, and the first eligible stream after the one granted last is granted in the same cycle.
* A grant charges the slot count of the stream's oldest read, once per read.
* When a stream has no read left in the pool, a positive deficit is cleared and a negative one is kept.

Over a long run with every stream backlogged, streams are therefore served slots in proportion to their weights. A weight write takes effect at the stream's next refill. In the base revision a weight write with class 1 is accepted and has no effect.

The scheduler makes its choice one cycle ahead of the walker and holds it while the walker is still busy with the read before. A grant takes effect when the walker starts the granted read: the read is charged then, and it counts as out of the pool then for the clearing of a deficit. A read that a stream sends while its held grant waits for the walker therefore finds the stream's credit still there. The walker starts a read in the cycle in which it fetches the last window of the read before. Up to three windows, that last one included, can then still be waiting to issue, so the start comes up to three windows ahead of the last die read of the read before. The scheduler makes its next choice in that cycle. The first die read of the started read leaves at least 8 cycles later, and a read takes part in a choice from the second cycle after its acceptance at the earliest, so a read accepted 9 cycles or less before that first die read is not in the choice.

When a die has no credit, the walker leaves the command in the pool at its next slot, marks its stream as waiting for that die, and serves other streams. The stream is eligible again as soon as that die has a credit, including a credit that returned while the walker was parking the read. Die reads to free dies go on at one per cycle meanwhile.

Ordering and flow control
-------------------------

Packets are taken in port order, one per cycle at most. Every packet is first taken into the intake register. A packet that cannot go on from there is held in it with ``cmd_ready`` low, so the packets behind it wait at the port. At most one packet is therefore held inside the planner while the port is stalled.

* A read is held while the pool is full.
* A read is held while its stream has 16 commands that are not yet released. It gets its tag only when one of them has been released, so no two unreleased commands ever share a tag. The host must keep at most 16 unreleased reads per stream if other streams are not to wait behind it.
* A layout write for stream ``t`` is held until no read of ``t`` is in the pool or still being walked. A read is therefore always walked with the layout that was in force when it was accepted. A layout write to a stream with reads in flight stalls the port until those reads have issued their last die read.
* A layout write is held until the layout table has written the one before, so layout writes in a row are taken one every three cycles.
* A malformed read is held until the malformed read taken before it has been passed to release, so malformed reads in a row are taken more slowly than one per cycle.
* A weight write is taken at once.

One stream of one-slot reads cannot keep one die read per cycle on its 16 tags, because a tag is free only after its release. A steady rate of one die read per cycle needs at least four streams.

Each channel's die queues share one single-port SRAM, and die reads from the top have no ready. While the partition's two-entry request buffer is full, every request is written into the queues and no lookahead is refilled from them. An unbroken run of die reads to one channel, one per cycle, therefore holds that channel's refills for its length, and a die whose lookahead has run empty stays idle meanwhile with reads in its queue. Such a run is limited by the 32 credits of each of the channel's eight dies, since the top issues no die read without a credit. The rate of one die read per cycle holds when the reads of a workload are spread over the channels.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die reads to idle dies, at least four streams active
     - one per cycle, whatever the command length
   * - command accepted to its first die read accepted, planner otherwise empty, die idle, channel ready
     - at most 12 cycles (11 by design)
   * - completions taken
     - one per cycle over all channels
   * - releases
     - one per cycle

Each channel group returns at most one completion per cycle to the top, and a malformed read takes a cycle of the completion path as well. A workload whose reads all go to the dies of one group can therefore lose die reads whenever the completion path takes another completion ahead of that group's, or stalls for a cycle, as it can where completions of two reads of one stream with sequence numbers 4, 8 or 12 apart meet. For 64-slot reads of four streams, each slot a die read of its own on the 16 dies of one group in turn and dies busy for 8 cycles, the rate is at least 975 die reads per 1000 cycles with one malformed read for each 64-slot read and at least 940 with three, whatever the streams and places of the malformed reads. These floors allow one cycle of the link for each malformed read and, for the stalls, the longest seen in 2,400 testbench probes of the final revision (20 and 54 cycles in 4,000), so the stall part is measured rather than bounded. Spread over all four groups, the same traffic keeps one die read per cycle.

Reset
-----

``rst_n`` is asynchronous at the pin. It is synchronized by two flip-flops and passes two more registers before it reaches the logic, so the whole planner enters reset on the fourth rising edge of ``clk`` at which ``rst_n`` is low, and leaves it on the fourth rising edge after ``rst_n`` has risen. ``rst_n`` must stay low for at least 8 cycles. In ``test_mode`` the synchronizer is bypassed, so the planner enters and leaves reset on the second rising edge.

Reset returns every register to its reset value: the pool is empty, every tag sequence restarts at 0, deficits are 0, weights are 16, every die is idle with 32 credits, and no command is in flight. The layout table is then cleared to not valid, which takes 256 cycles after the logic leaves reset.

While the logic is in reset, every valid and every ready output is low, so no port takes a transfer. ``cmd_ready`` stays low until the layout clear has ended. The completion ports are ready from the first cycle after reset. A die read or completion that was in flight at the channel when reset began is lost to the planner, and a completion that arrives afterwards is dropped as stale, because the die is idle. A channel must present such a completion before ``cmd_ready`` rises again after the layout clear, because a new read can then take the same tag on the same die and would take the stale completion as its own. The channel sequencers share ``rst_n``. The host and the channels must not offer a transfer from the cycle in which ``rst_n`` falls until the planner leaves reset, and they must ignore the planner's outputs in that time.

Test mode
---------

``scan_en`` and ``test_mode`` must be low in functional use. ``scan_out`` is low until the chains are inserted.

Final revision
--------------

The final revision adds two classes of stream priority, normal and latency-critical. It uses the class bits that the descriptors already carry and changes no port, field or timing of the base revision.

.. list-table:: Class bits
   :header-rows: 1

   * - Word
     - Bit
     - Meaning in the final revision
   * - read command
     - [63]
     - 1 marks a latency-critical read, 0 a normal one
   * - weight write
     - [63]
     - 0 writes the stream's normal weight, 1 its critical weight
   * - die read, completion, release
     - [52], [24], [39]
     - class of the command, echoed as in the base revision

Two-class stream scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has two weights, normal and critical, two signed deficits, normal and critical, and a top-up flag, which marks a stream that has had its critical credit for the current round. A read belongs to the round in which it is charged. A weight of 0 counts as 1. A stream competes in the class of its oldest read not yet granted, which is the read that its next grant starts, a parked read included. For the refill, the top-up and the clearing of a deficit, a read counts as in the pool from its acceptance until it is granted, and again from a park until it is granted once more, as the clearing of a deficit counts it in the base revision. A read that is being walked therefore no longer counts.

* A stream is eligible as in the base revision, when it has a read in the pool not yet granted and is not waiting for a die credit.
* The scheduler grants the first eligible stream that competes as critical and has a positive critical deficit, searching in stream order from the stream granted last, that one included. If there is none, it grants the first eligible stream that competes as normal and has a positive normal deficit, by the same search.
* When no eligible stream has a positive deficit in the class it competes in, the first eligible stream after the one granted last is granted, streams that compete as critical first. This is the refill grant. A waiting stream stays ineligible, so it takes no part in the test for a positive deficit.
* The refill is made in the cycle after the refill grant, the refill cycle, and a new round starts with it. It works on the deficits, weights and reads as they stand in the refill cycle. Every stream, eligible or waiting for a die credit, has 64 times its normal weight added to its normal deficit if it has a normal read in the pool and that deficit is not positive, and 64 times its critical weight added to its critical deficit on the same two conditions. A deficit is tested after the charge of a read that starts in the refill cycle. The refill grant counts as a read in the pool of its class, so its stream is always refilled in that class. A stream with no critical read in the pool has a positive critical deficit cleared. The top-up flag of each stream is then set exactly where the stream has a critical read in the pool, the refill grant included, and cleared elsewhere.
* A stream whose grant is held is tested, while its next read has the class of the held read, with the held read's slot count taken off the deficit of that class. A parked read charges nothing.
* In the refill cycle every eligible stream other than that of the refill grant counts as having credit, so its grant is made as if the refill had already been added. The stream of the refill grant is tested with its read charged and the refill added. If that leaves it no credit and no other stream is eligible, the refill cycle makes another refill grant, and the next cycle is a refill cycle in turn.
* A stream that competes as critical, eligible or waiting, whose critical deficit is not positive and whose top-up flag is clear, has 64 times its critical weight added to its critical deficit at once, and its flag is set. An addition that a refill and a top-up would make in the same cycle is made once.
* A grant charges the slot count of its read to the deficit of the read's class alone, once per read, when the walker starts the read. A refill grant that starts in its refill cycle is charged and refilled in one step. A parked read is not charged again.
* When the walker starts a stream's normal read and the stream has no other normal read in the pool, and none arrives in that cycle, a positive normal deficit that is left after the charge is cleared, as in the base revision. A refill grant that starts in its refill cycle is cleared on the same terms after its charge and refill. A positive critical deficit is kept until the next refill, which clears it if the stream has no critical read in the pool then. A negative deficit of either class is kept.

Unlike the base revision, a stream that waits for a die credit is refilled with the eligible ones, in both classes. A grant that is held while the walker is busy is never replaced, so a critical read that arrives then waits for the held read to start. A stream that has to wait for a die credit has its held grant dropped, and the held read counts in the pool again. A weight write takes effect at the next addition to the deficit of its class that is made in the second cycle or later after the edge at which the command port takes the write. Every addition is made to a deficit that is not positive, and a read is charged only from a positive deficit or together with the refill that adds to it, so every deficit stays between -63 and 64 x 255 = 16,320 and fits 16 bits, signed.

The refill cycle changes no grant while the set of reads and weights stays the same, because the grant of the refill cycle is the one that the refilled deficits would give. It differs from a refill in the grant's own cycle only where something changes between the two cycles. A read that arrives at an empty stream in the cycle of the refill grant is refilled with the others and competes with credit in the refill cycle, and a weight write in the cycle of the refill grant is used by the refill.

Critical streams are therefore served first within a round, and over a round the slots of each class are shared by the weights of that class. A stream gets critical credit at most once a round: kept from the round before, added by the refill or added by a top-up later in the round. A read is granted only on a positive deficit, so at a constant critical weight a stream's critical reads take at most 64 times that weight plus 63 slots in any round. For example, a stream at critical weight 2 whose reads alternate between 64-slot critical and normal ones takes 128 critical slots in every round after the first two, within the bound of 191 (reference model test ``test_final_critical_service_in_a_round_stays_within_one_top_up``).

The top-up lets a critical read in as soon as it arrives, even in the middle of a long round of normal reads. What it leaves of the critical deficit serves the stream's later critical reads in the round, also when the host sends them one at a time and the stream has no critical read in the pool between them. For example, with stream 0 backlogged with 64-slot normal reads at normal weight 255, one-slot critical reads that stream 1 sends one at a time are each granted at once while stream 1's critical deficit lasts (test ``test_final_critical_reads_sent_one_at_a_time_use_the_rounds_top_up``). Once it is spent, the next critical read of the stream waits for the next refill. A stream whose critical reads wait behind a normal read has its critical deficit refilled in the same refill, so those reads compete at the critical weight as soon as the normal read is granted.

Reads at one die
~~~~~~~~~~~~~~~~

The lookahead of a die holds its oldest waiting die reads, at most four (the partition's ``LOOKAHEAD_DEPTH``), and the die's later reads wait in its queue behind them. A die ranks critical when any read in its lookahead is critical. When a die that ranks critical is picked, its die read is built from its oldest critical read in the lookahead. Otherwise it is built from its oldest read, as in the base revision. Merging is unchanged and joins die reads of one command only, so reads of the two classes are never merged. The order of the reads at one die is therefore free between the classes and kept within each class.

To keep a normal read from waiting at its die behind an endless run of critical reads, each die counts its consecutive picks that were built from a critical read while an older normal read was in its lookahead. Once that count reaches 4 (``TIE_LIMIT`` of the reference model), the die's next read is built from its oldest read, although the die still ranks critical, and that pick clears the count. Any pick of the die built from its oldest read clears it as well. A normal read at the front of a lookahead therefore leaves after at most four critical reads have passed it.

Among the idle dies of a channel with a read ready, a die that ranks critical wins over one that does not. Each channel keeps one round-robin pointer for the critical-ranked dies and one for the normal-ranked dies, and a pick moves only the pointer of the picked die's rank, so the dies of each rank are served in turn as in the base revision. To bound the wait of the normal-ranked dies, each channel counts its consecutive picks of a critical-ranked die made while a normal-ranked die was also idle with a read ready. Every other pick clears the count, in particular a pick made while no normal-ranked die was waiting. Once the count is 4, the next pick made while a normal-ranked die is idle with a read ready goes to a normal-ranked die, by the normal pointer, and clears the count. While no normal-ranked die is ready, picks go on among the critical-ranked dies as usual, so the channel never waits. An idle die with a ready normal read is therefore picked within (4 + 1) x 8 = 40 picks of its channel. The arbiter picks while the channel's output stage has room, so up to three picked die reads wait at a stalled port, and the rules apply at each pick.

Reset clears every top-up flag, every count and a refill that is due, sets both weights of each stream to 16 and both deficits to 0, and starts both round-robin pointers of each channel so that the first pick of each rank searches from die 0.

Everything else is as in the base revision: the ports, the descriptors and tags, the release order within a stream, the bound of 12 cycles from a command to its first die read (11 by design), one die read per cycle sustained, one completion and one release per cycle, and the reset behaviour.
