Read planner specification
==========================

The read planner turns host read commands into die reads for the eight-channel flash back end of an NVMe SSD controller. The host tags each read with a stream (0 to 31) and a range of slots in that stream's superblock layout. The planner looks each slot up in the layout, issues die reads to the 64 dies, merges reads of one command that fall on different planes of one die, and releases each command to the host once all of its die reads have completed, in order within its stream. The ports, fields and ordering rules are given in the Read planner interface specification. This document gives the structure, the pipeline, the memories, the floorplan, the clocking and the budgets.

The planner is built in ASAP7 at 850 MHz as a top level (``read_planner``) and four copies of one hardened partition (``channel_group``). Each channel group serves two channels of eight dies each.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells, base and final revision
   * - top
     - ``read_planner``
     - 1
     - about 43,000 and 46,000 of its own
   * - partition
     - ``channel_group``
     - 4, ``u_group0`` to ``u_group3`` from west to east
     - 24,000 and 26,000
   * - all levels, placed
     -
     -
     - about 151,000 and 163,000

The partition is hardened once and placed four times in the same orientation. Its lookahead depth is the module parameter ``LOOKAHEAD_DEPTH``, which is never overridden at an instance. The depth was chosen from the first synthesis as the value between 2 and 6 whose partition cell count is nearest 24,000 (see the README for the counts).

Size
~~~~

The planned cells were first estimated at 16,000 for the top's own logic, 17,000 in the final revision, and about 112,000 and 121,000 placed in all. The partition met its estimate, with 23,005 cells at a lookahead depth of 4. The top did not. Its own logic synthesizes to about 43,500 cells and routes to about 48,700 (run T16b), with every unit at the size that this specification gives it. The estimate and the design part on the top's state. The top holds 7,098 flops, and most of them are per-stream or per-tag state that is read through 32-way or 512-way selects in one cycle: the 32 pool entries and their per-stream links (2,464 flops), 32 deficits and weights with the waiting state (1,062), the newly-given and done flag of each of the 512 tags (1,024), 64 credit counters (448) and the four completion boundaries (484). The pending pool, the stream scheduler and release make up about three quarters of the top. The planned size is corrected to the measured one rather than the design to the estimate, so it is about 43,000 of the top's own cells at base and about 46,000 in the final revision, and about 151,000 and 163,000 placed cells in all.

The tables below count each unit with everything below it, from a synthesis with the units kept as modules (``make unit-sizes``, on the RTL of commit 7cc344b). Small wrappers (registers, clock gates, round-robin pickers and SRAM wrappers) are counted in the unit that uses them. Synthesis across unit boundaries is not the flow's, so the units add up to 0.3% more cells than the flat synthesis in the partition and about 8% more in the top, where a unit's own count moves by up to 5% with the boundaries kept. The flat totals are the flow's own synthesis.

.. list-table:: Synthesized cells of ``channel_group`` by unit (``make unit-sizes``)
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
     - Share of the level
   * - request buffer
     - ``request_buffer``, 2 instances
     - 740
     - 212
     - 3.2%
   * - queue control and die queue
     - ``queue_control``, 2 instances, 2 ``fakeram_256x64``
     - 2,347
     - 438
     - 10.2%
   * - lookahead
     - ``lookahead``, 16 instances
     - 16,311
     - 3,456
     - 70.7%
   * - die arbiter
     - ``die_arbiter``, 2 instances
     - 790
     - 206
     - 3.4%
   * - read output
     - ``read_output``, 2 instances
     - 1,061
     - 338
     - 4.6%
   * - completion queue
     - ``completion_queue``, 2 instances
     - 746
     - 268
     - 3.2%
   * - completion return
     - ``completion_return``
     - 156
     - 29
     - 0.7%
   * - rest
     - ``channel_group`` and ``channel_planner``, own cells
     - 914
     - 55
     - 4.0%
   * - total, hierarchy kept
     - ``channel_group``, 2 ``fakeram_256x64``
     - 23,065
     - 5,002
     - 100.0%
   * - total, flat synthesis
     - ``channel_group``, 2 ``fakeram_256x64``
     - 23,005
     - 5,002
     -

.. list-table:: Synthesized cells of ``read_planner`` by unit (``make unit-sizes``)
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
     - Share of the level
   * - intake
     - ``command_intake``
     - 2,909
     - 404
     - 6.2%
   * - pending pool
     - ``pending_pool``
     - 12,069
     - 2,464
     - 25.7%
   * - stream scheduler
     - ``stream_scheduler``
     - 10,432
     - 1,062
     - 22.2%
   * - layout table
     - ``layout_table``, 4 ``fakeram_256x64``
     - 673
     - 44
     - 1.4%
   * - layout walker
     - ``layout_walker``
     - 3,183
     - 387
     - 6.8%
   * - die credits
     - ``die_credits``
     - 3,480
     - 448
     - 7.4%
   * - release
     - ``tag_release``, 2 ``fakeregfile_128x64``
     - 13,463
     - 2,038
     - 28.7%
   * - completion boundary (in release)
     - ``completion_boundary``, 4 instances
     - 2,509
     - 484
     - 5.3%
   * - walker and malformed inputs (in release)
     - ``completion_input``, 2 instances
     - 336
     - 98
     - 0.7%
   * - completion pipeline (in release)
     - ``completion_pipeline``
     - 4,078
     - 612
     - 8.7%
   * - release select (in release)
     - ``release_select``
     - 5,443
     - 713
     - 11.6%
   * - release output (in release)
     - ``release_output``
     - 482
     - 116
     - 1.0%
   * - source arbiter and tag tables (in release)
     - ``tag_release``, own cells, 2 ``fakeregfile_128x64``
     - 615
     - 15
     - 1.3%
   * - group boundary
     - ``group_boundary``, 4 instances
     - 624
     - 272
     - 1.3%
   * - reset synchronizer
     - ``reset_sync``
     - 5
     - 2
     - 0.0%
   * - own glue
     - ``read_planner``, own cells, 4 ``channel_group``
     - 123
     - 2
     - 0.3%
   * - total, hierarchy kept
     - ``read_planner``, 4 ``channel_group``, 4 ``fakeram_256x64``, 2 ``fakeregfile_128x64``
     - 46,961
     - 7,123
     - 100.0%
   * - total, flat synthesis
     - ``read_planner``, 4 ``channel_group``, 4 ``fakeram_256x64``, 2 ``fakeregfile_128x64``
     - 43,529
     - 7,098
     -

The same netlists showed one kind of cell with no function: 10 flops of the scheduler and intake that held copies of registered read addresses, because synthesis read the ``deficit`` and ``given`` arrays as memories. Those arrays are now packed, which removed the 10 flops and kept every reset on its flops (``runs/reset_check.rst``). Other cells that look idle serve the interface. Constant port bits (reserved and fixed fields, and ``scan_out`` before stitching) are each driven through a buffer from a tie cell, and four completion fields of each partition (the die and channel in ``rsp_data``) are driven although the top reads the tag alone, because the partition's ports are as specified.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clock port
     - ``clk``, SDC clock ``core_clk`` in both modes
   * - mode ``func``
     - ``core_clk`` at 1.176 ns, ``scan_en`` = 0, ``test_mode`` = 0
   * - mode ``shift``
     - ``core_clk`` at 10.0 ns, ``scan_en`` = 1, ``test_mode`` = 1
   * - uncertainty
     - setup 35 ps, hold 8 ps, in both modes
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, TT for power

``rst_n`` is asynchronous at the pin. A two-flop synchronizer (``reset_sync``) turns it into a synchronous reset, which passes two more registers in the top. The output of the first of these drives the ``rst_n`` port of every channel group, which registers it once. The top's own logic takes its reset from the second. The top and the four partitions therefore enter and leave reset on the same edge, four edges after ``rst_n`` is sampled. Every flip-flop has a synchronous reset or none, because the ASAP7 scan flop has no asynchronous reset. In ``test_mode`` the synchronizer is bypassed, so the planner enters and leaves reset on the second rising edge.

The minimum reset length is 8 cycles. Four cycles bring the reset to the logic, and the longest pipeline that a reset must clear is the two-register boundary between the partitions and the top, which is cleared in the first reset cycle because both sides are reset together. The 8 cycles leave a margin of four.

Clock gating is done in the RTL with the ``clock_gate`` wrapper around ICGx2_ASAP7_75t_R. Its test enable is ``scan_en``, and its enable is ORed with the level's reset, so that every gated register sees the synchronous reset. The ``gated_register`` module puts at most 16 flops on a gate, to hold the 60 ps clock slew limit.

Every flop is a scan flop. The flow stitches four chains in each partition (``scan_in[3:0]`` to ``scan_out[3:0]``) and four in the top, by placement, so the top's ``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains that are loaded together. The four chains of a level must be within 1% of each other in length, and the longest chain of the planner sets the shift time of one load at the 100 MHz shift clock. The ASAP7 scan flop has only QN, so a chain inverts at every flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chain length
     - Shift time of one load
   * - partition, each of four copies
     - 5,002
     - 1,250 or 1,251
     - 12.5 us
   * - top, base revision
     - 7,098
     - about 1,775
     - about 17.8 us, which sets the planner's load time
   * - top, final revision
     - about 8,000 (estimate)
     - about 2,000
     - about 20 us

``scripts/check_floorplan.py`` holds the chains to the 1% balance and prints the shift time, and ``make scan-sim`` shifts a pattern through every chain of the final netlists.

Units and pipeline
------------------

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - reset
     - ``reset_sync`` and the stage registers
     - synchronizer, stage 3 to the partitions, stage 4 to the top
   * - intake
     - see the RTL file list
     - registers ``cmd_*``, decodes the packet, gives a read its tag, writes its CID into the tag table, and stalls the port as the interface specification requires
   * - pending pool
     -
     - 32 entries in flops, linked per stream
   * - stream scheduler
     -
     - deficit round-robin over 32 streams, two stages, one grant per cycle
   * - layout table
     -
     - four fakeram_256x64, cleared after reset in 256 cycles
   * - layout walker
     -
     - windows of four slots, groups, one die read per cycle, credits, parking
   * - die credits
     -
     - 64 counters of 0 to 32
   * - release
     - ``tag_release``
     - completion boundary buffers, tag tables, newly-given and done flags, forwarding, round-robin release

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - request decode
     - two-entry request buffer, write into the die queue or bypass into the lookahead
   * - die queues
     - one fakeram_256x64 per channel, 8 dies x 32 reads
   * - lookahead
     - the oldest reads of each die, merged into multi-plane reads while the die is busy
   * - die arbiter
     - one per channel, picks an idle die and marks it busy in one cycle
   * - channel output
     - two-entry output stage per channel, loaded against registered space
   * - completion return
     - drops stale completions, merges both channels onto ``rsp_*``, returns credits

Command to first die read
~~~~~~~~~~~~~~~~~~~~~~~~~

With the planner otherwise empty, the die idle and the channel ready, a read reaches its first die read as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Action
   * - 0
     - intake
     - command accepted at the port and registered
   * - 1
     - intake
     - decoded, tag given, pool entry written
   * - 2, 3
     - scheduler
     - stream picked, read taken from the pool
   * - 4
     - walker
     - layout address at the SRAM
   * - 5
     - walker
     - layout word registered
   * - 6
     - walker
     - die read formed, credit taken, request register loaded
   * - 7
     - partition
     - request registered at the boundary
   * - 8
     - partition
     - bypass into the lookahead
   * - 9
     - partition
     - die picked and marked busy
   * - 10
     - partition
     - ``ch<c>_rd_valid`` registered high
   * - 11
     - channel
     - die read accepted

That is 11 cycles against the bound of 12.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - layout table
     - fakeram_256x64
     - 4, top
     - macro ``slot[2:1]``, word ``{stream, slot[5:3]}``, half ``slot[0]``, so any four consecutive slots are read in one cycle
   * - tag table, CID
     - fakeregfile_128x64
     - 1, top
     - 512 tags of 16 bits, four lanes to a word, written by intake under the mask, read by release. Word ``{stream, seq[1:0]}``, lane ``seq[3:2]``, so the tags that share a word are four apart in their stream
   * - tag table, count
     - fakeregfile_128x64
     - 1, top
     - slots done in bits [6:0], status in [8:7] and class in [9] of each 16-bit lane, with the CID macro's word and lane, read and written by the completion pipeline, read by release
   * - die queues
     - fakeram_256x64
     - 2 in each partition
     - one macro per channel, 8 dies x 32 reads x 64 bits

A tag's count needs no initial write. A flop per tag marks the tag as newly given, and its first completion takes its count as zero without a read. The completion pipeline forwards the lane of its own last two writes to a completion of the same tag. Completion reads have priority on the count macro's read port, and release reads in cycles that the completion pipeline leaves free. A command with c completions needs at most c - 1 completion reads and one release read, so one completion per cycle fits the port. No unit relies on a read and a write of one word in the same cycle. A completion whose read would meet the pipeline's own write of that word waits in the first stage for up to two cycles, and the completion arbiter passes over it while another source has a completion ready. Consecutive tags of a stream lie in different words, which keeps such waits rare.

Each completion boundary buffer adds a completion to the newest completion that it holds when both carry the same tag and their slots done fit in 3 bits, keeping the more severe status. A run of one command's completions that queued behind a wait then passes the pipeline in fewer cycles. The release pick passes over a stream whose oldest tag shares the word that the pipeline writes in the next cycle, so that its read does not hold up the releases of other streams. A stream is passed over only while the pipeline writes its own word, which only its other unreleased tags do, so it is never starved.

Each SRAM wrapper has its own simulation model with the Liberty's pins, which overwrites a word plainly, honours ``wmask_in`` and starts unknown. The models of the platform are not used, because they OR a write into the old word and the two-port one has pins that the Liberty does not have.

Timing budgets
--------------

The period is 1176 ps. After the 35 ps setup uncertainty, 1141 ps remain for a register-to-register path at SS with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside, before uncertainty
   * - ``cmd_*`` and ``rel_ready`` in
     - 530 ps
     - 646 ps
   * - ``cmd_ready`` and ``rel_*`` out
     - 470 ps
     - 706 ps
   * - channel die read out, at the top
     - 640 ps
     - 536 ps
   * - channel completion in, at the top
     - 590 ps
     - 586 ps
   * - channel die read out, at the partition
     - 660 ps
     - 516 ps
   * - channel completion in, at the partition
     - 610 ps
     - 566 ps
   * - request, credit and completion between top and partition
     - half the period on each side
     - 588 ps

Every partition port is registered next to its pin, inside and outside, so each side of a boundary path is a flop, a short wire and a flop. The channel ports of a partition take the top's budgets plus 20 ps for the short wire from the partition's north edge to the top's pins above it. Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), so the skew between port registers is part of the budget.

The typical-only SRAM Liberty files get a 10% derate on their instances in the SDC, on top of the 5% on cells and nets.

Clock latency
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget at SS, with the 5% late derate
     - Figure
   * - corner to partition clock pin
     - at most 250 ps
   * - partition clock pin to its registers
     - at most 300 ps
   * - insertion delay at any register
     - at most 600 ps, 550 ps planned
   * - skew between any two port registers, flat
     - at most 100 ps
   * - each port register from the mean arrival, at SS and FF
     - within 45 ps

Other budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - SLVT cells
     - at most 32% of each level's cells
   * - partition utilization
     - 51% in the base revision, at most 56% in the final one, same outline
   * - plain channels between partitions
     - at most 12 um
   * - static IR drop
     - 3% per rail in all, 2.0% for the top from its bumps to the partition pins and 1.0% inside each partition, with 2.5 mW for each SRAM

Floorplan
---------

The partition is sized from its synthesis. The core area is the cell area, with every flop counted at the area of its scan flop and 10% added for taps, buffers, repair and the clock tree (run P5 grew 10.1%), plus the two queue SRAMs, divided by the 51% utilization target. The core is 1.5 times as tall as it is wide, with 1.08 um around it for the pins. The die width is rounded to 1.728 um, a whole number of placement sites and of M5 and M7 pitches, so that every channel pin of the top lies over its partition pin. The die height is rounded to two rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - die
     - 88.128 x 129.060 um
     - 404.352 x 202.500 um
   * - core
     - 85.968 x 126.900 um
     - the die less its bottom row (0.270 um), so that the bottom ground rail lies inside the die
   * - routing layers
     - M1 to M5
     - M1 to M7, power on M8 and M9
   * - macros
     - two queue SRAMs
     - four layout SRAMs, two tag table register files, four partitions

In the partition the channel 0 queue SRAM is placed on the west edge, mirrored so that its pins on M4 face east into the channel 0 logic, and the channel 1 SRAM on the east edge facing west. Both are centred at 45% of the core height with a 2 um keep-out. The channel ports are on the north edge on M5, each channel over its own half. The south edge carries the test pins and the request pins, then the clock and reset at the centre, then the credit, completion and scan output pins.

The top is four partition widths and five 10.368 um channels wide (two at the sides and three between the partitions), and half as tall, which leaves a band of 72.9 um below the partitions. The partitions abut the north edge. The four layout SRAMs stand in two facing pairs in the middle of the band, with 20 um channels for the walker between them. The two tag table register files are at the south-west corner, facing the release logic. The channel ports are on M7 directly above their partition pins, the host ports on the south edge in the west half, the clock and reset at the south-west corner and the scan ports on M6 on the west edge.

The partition grid has M1 and M2 rails and M5 straps at a 5.4 um pitch, which are also its supply pins and reach the SRAMs' M4 supply bars. The top adds M5 and M6 straps and an M8 and M9 mesh of 2.0 um straps at a 5 um pitch, which drops onto the top's straps and the partitions' M5 pins. Each SRAM and tag table register file gets M5 straps of its own at a 0.54 um pitch, joined to its M4 supply bars and to the mesh, because these macros draw several milliwatts each through their supply bars. The mesh is the main part of the top's drop, since M8 and M9 are thin, and the bumps are modelled as 16 um pads on a 40 um grid with VDD and VSS alternating, each joined to the three straps of its supply under it. Note that the top's M6 straps also cross the partitions, because pdngen does not build the via stacks down to the partition pins without them.

Final revision
--------------

The final revision adds the two-class stream priority given in the interface specification (section Final revision) to the base. No port changes. It changes three units of the top and three of the partition. Every other unit, the pipeline from command to first die read, the memories and the timing budgets stay as in the base.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Change
   * - top
     - intake
     - passes a weight write of class 1 on to the scheduler, where the base drops it
   * - top
     - pending pool
     - keeps the class of each stream's next read in a flop, and counts each stream's critical reads
   * - top
     - stream scheduler
     - a critical weight, a critical deficit and a top-up flag per stream, the grant in two classes, the refill per class of spent deficits alone, made in the cycle after the refill grant, the critical top-up once a round, and critical credit kept until the next refill
   * - partition
     - lookahead
     - presents the read that its die sends next, counts the critical reads sent past an older normal read, and lets an entry leave from any position
   * - partition
     - die arbiter
     - ranks each die by class, keeps a round-robin pointer for each rank and counts ties, inside its one-cycle loop

Stream class and deficits
~~~~~~~~~~~~~~~~~~~~~~~~~

A stream competes in the class of its oldest read not yet granted. The pool already keeps, for each stream, the entry that its next grant starts and the slot count that grant charges. It keeps the class of that read in one flop per stream beside them. The scheduler's select therefore reads 32 flops and does not go through the pool's entry lookups, which are already on the start path.

The class flop must give the class of the read that the stream's next grant starts in every cycle, not only once the pool's pointer has moved. It is loaded at these edges:

* at a grant, with the class of the read behind the granted one, so that a grant of the same stream in the next cycle, while the first is held for the second stage, competes in the right class,
* when intake writes a read into a stream that has no read left to grant, with the class bit of the decoded command, at the same edge as the pool entry. The scheduler then sees the class in the next cycle, and the first read still takes 11 cycles,
* at a park, with the class of the parked read.

The second flop, with the class of the read behind the next one, is loaded in the same way one read further on, and also when intake writes a read that lands right behind the read at the stream's pointer. A grant of a stream's last read at the edge at which intake writes a new read into that stream therefore leaves the new read's class in the second flop, and the stream competes in that class from the next cycle.

Note that the class of the read behind a granted one is needed at the grant edge, when the granted stream is known only late in the cycle. It must therefore come from state kept for each stream ahead of the select, for example a second flop per stream with the class of the read behind its next one (32 flops that the table below does not count), and not from a lookup through the pool's links after the select. The pool also counts the critical reads that each stream holds, so that the scheduler knows which classes a stream has in the pool for the refill and for clearing a deficit.

The scheduler keeps a normal and a critical weight of 8 bits, a normal and a critical deficit of 16 bits, signed, and a top-up flag for each stream. A grant charges the deficit of its read's class. The refill is decided by the grant that finds no credit, and is made in the next cycle from a flop (``refill_due``), so that no deficit register waits in its own cycle for the search across all 32 streams. A refill adds to each deficit that is not positive, for each class that the stream has in the pool, eligible or waiting, and clears a positive critical deficit of a stream that has no critical read in the pool. After a refill a stream's critical deficit is therefore positive where the stream has a critical read in the pool, except for a critical refill grant whose charge in the refill cycle uses up the refill, so the refill loads each top-up flag from the pool's count of the stream's critical reads and the held refill grant (flag set when either is there) and not from the adder's result. The counts are those of the refill cycle, so a critical read written at the refill edge is not counted. The refill grant itself has left the pool's counts by then, so the held grant is counted in its class, and the refill grant is always charged from refilled credit. A stream with no other critical read then gets its credit for the round by a top-up once it competes as critical. Each stream's critical adder, which makes the refill of its critical deficit, also makes its top-up, so a refill and a top-up in the same cycle add once, and a top-up sets the flag. When the walker starts a stream's last normal read, the positive normal deficit left after its charge is cleared as in the base, and in the refill cycle after the charge and the refill together. Its critical deficit is left alone until the next refill, so the critical reads of a host that sends them one at a time are served from the round's credit.

The select counts a stream whose top-up is due (class flop critical, critical deficit not positive, flag clear) as having a positive critical deficit, so the top-up costs no cycle. In the refill cycle it counts every eligible stream as having credit, which is what the refill is about to give it, apart from the refill grant's own stream, which is tested with its charge and the refill. The refill cycle therefore decides a second refill only when the refill grant's stream is the only eligible one and its own charge uses up the refill (weight 1 and 64-slot reads). Every addition is made to a deficit that is not positive, or together with the charge of the refill grant, so the deficits stay between -63 and 16,320 and need no saturation. The select searches four sets at once, each in stream order from the last grant, and takes the first that is not empty in this order:

#. eligible streams that compete as critical with a positive critical deficit, a top-up due or a refill due,
#. eligible streams that compete as normal with a positive normal deficit or a refill due,
#. when the first two are empty, eligible streams that compete as critical, from the stream after the last grant,
#. when the first two are empty, eligible streams that compete as normal, from the stream after the last grant.

For a stream whose grant is held, the test of the first two sets takes the held read's charge off the deficit of the held read's class, as the base does for its one deficit, and in the refill cycle adds the refill to it as well. Each stream makes both tests ahead from its own registers, and the class and the refill flop only select a result, so the held grant's select stays off the search. The refilled test needs no adder: a charge is at most 64 and a deficit at least -63, so a positive deficit or a weight of 2 or more always covers the charge, and otherwise the refilled deficit is 64 for a deficit of 0 and bits 5 to 0 of a negative one, which a 6-bit compare with the charge settles. For the update, the held read's deficit, weight and charge are selected once, by the held grant's one-hot flops, and both sums are formed from them in parallel. Each stream's deficit update then only chooses between the shared charged value, its own refilled value and zero, behind a clock gate of its own, and none of its inputs comes from the search.

Die arbiter and lookahead
~~~~~~~~~~~~~~~~~~~~~~~~~

The lookahead keeps its entries in age order. The class is already a field of every entry (die read bit [52]), so no bit is added. It presents the read that its die sends when it is next picked: the oldest critical read when it holds one, otherwise the oldest read. Each lookahead has a pass counter of 3 bits, which counts its consecutive picks that took a critical read while an older normal read was in it. At 4 (the tie limit) the lookahead presents its oldest read instead, and a pick that takes the oldest read clears the counter. The choice depends on the lookahead's own entries and counter alone, so it is made ahead of the pick and adds nothing to the arbiter's loop. A read can therefore leave from any position, and the entries that stay keep their order.

The die arbiter's pick and its busy mark must still close in one cycle. A die ranks critical when any valid entry of its lookahead is critical, whatever its pass counter says. The arbiter keeps the ranks in flops beside its registered set of idle dies with a read, formed in the same way from the lookahead entries and the read being inserted. It runs two round robins of the base's form side by side, one over the idle critical-ranked dies and one over the idle normal-ranked dies, each with its own pointer, which only a pick of its rank moves. The loop then gains only a choice between their two results and the test of the tie counter.

Each channel has a tie counter of 3 bits. It counts the consecutive picks of a critical-ranked die made while a normal-ranked die was also idle with a read ready, and every other pick clears it. When it has reached the tie limit and a normal-ranked die is idle with a read ready, the pick takes the normal round robin's result and clears the counter. When no normal-ranked die is ready, the pick takes the critical result as usual and clears the counter, so the loop never waits.

Die queue
~~~~~~~~~

The final revision keeps the order of the reads of one class at a die, so a request must not pass an older read of its die on the way into the lookahead. A refill moves the queue's head at its grant, while the refilled read still spends a cycle in the macro command register and a cycle in the read stage before it reaches the insert register. In those two cycles the die's queue reads as empty, and a request for that die could take the direct or the late bypass ahead of it. The queue control therefore keeps a die shut to both bypasses while the command register or the read stage holds a refill of that die. The test decodes the die of both stages from their own flops, beside the compare of head and tail, and adds no flop.

Added state and area
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - State
     - Reset value
     - Flops
   * - top
     - pending pool
     - class of each stream's next read, 1 bit, and its count of critical reads, 5 bits
     - 0
     - 192
   * - top
     - stream scheduler
     - critical weight, 8 bits, per stream
     - 0, read as 16 with bit 4 kept inverted, as for the base's weight
     - 256
   * - top
     - stream scheduler
     - critical deficit, 16 bits, and top-up flag, 1 bit, per stream
     - 0
     - 544
   * - partition
     - lookahead
     - pass counter, 3 bits, per die
     - 0
     - 48
   * - partition
     - die arbiter
     - rank of each die, 1 bit, and per channel the tie counter, 3 bits, and the pointer of the second round robin, 8 bits
     - 0 (a pointer of 0 starts its search at die 0, as the base's does)
     - 38

That is 992 flops in the top and 86 in each partition, besides the second class flop of each stream (32), the refill flop (1) and whatever the lookahead's reordering needs.

The added logic is an estimate until the final RTL is synthesized. In the partition it comes to about 2,000 to 3,500 cells, most of it in the 16 lookaheads (about 1,000 cells each in the base) for the choice of the presented read and the reordering. That is 9% to 15% of the 23,005 synthesized cells of run P13. The two queue SRAMs (16.720 x 42.000 um each in their LEF) take 12.9 points of the 50.4% utilization of run P13 and the standard cells 37.5 points, so the frozen outline comes out at about 54% to 56%. The budget of 56% therefore holds only toward the low end of the estimate, and the partition's synthesis of the final RTL decides it. In the top the added logic comes to about 6,000 to 8,000 cells, most of it the second deficit of each stream with its adder, its tests and its select for the charge. That is 14% to 18% of the top's 43,529 synthesized cells (``make unit-sizes``). The top's own cells take about 8.8 points of its routed utilization of 68.6% (run T16, the rest being the partitions, SRAMs and register files), which would then come to about 70%.

The final revision is built on the frozen outlines, pins and macros of the base, the partition die of 88.128 x 129.060 um from run P13 and the top die of 404.352 x 202.500 um from run T16b. The pin and macro positions are those saved in ``signoff/reference/``, and ``make positions`` checks a build against them. Since no port changes, no pin is added or moved.

The top's own logic of the final revision is placed differently. Its pending pool and stream scheduler have grown most, and left to the placer they spread over the row of layout SRAMs and into the walker channel and the gap between the SRAMs, where the SRAMs block M1 to M4 and horizontal wires have M6 alone. Global placement therefore starts the cells of these two units in the south band east of the SRAMs, from about 4 um past the SRAMs' east edge to about 2 um short of the core's east edge, and goes on from there. The intake's pushes and its reads of the pool's stream state, the walker's issue and the local completions to release then cross the SRAM row instead.
