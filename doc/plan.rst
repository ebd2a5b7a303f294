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
     - Planned cells
   * - top
     - ``read_planner``
     - 1
     - 16,000 of its own
   * - partition
     - ``channel_group``
     - 4, ``u_group0`` to ``u_group3`` from west to east
     - 24,000

The partition is hardened once and placed four times in the same orientation. Its lookahead depth is the module parameter ``LOOKAHEAD_DEPTH``, which is never overridden at an instance. The depth was chosen from the first synthesis as the value between 2 and 6 whose partition cell count is nearest 24,000 (see the README for the counts).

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

``rst_n`` is asynchronous at the pin. A two-flop synchronizer (``reset_sync``) turns it into a synchronous reset, which passes two more registers in the top. The output of the first of these drives the ``rst_n`` port of every channel group, which registers it once. The top's own logic takes its reset from the second. The top and the four partitions therefore enter and leave reset on the same edge, four edges after ``rst_n`` is sampled. Every flip-flop has a synchronous reset or none, because the ASAP7 scan flop has no asynchronous reset. In ``test_mode`` the synchronizer is bypassed, so the tester drives the reset directly.

The minimum reset length is 8 cycles. Four cycles bring the reset to the logic, and the longest pipeline that a reset must clear is the two-register boundary between the partitions and the top, which is cleared in the first reset cycle because both sides are reset together. The 8 cycles leave a margin of four.

Clock gating is done in the RTL with the ``clock_gate`` wrapper around ICGx2_ASAP7_75t_R. Its test enable is ``scan_en``, and its enable is ORed with the level's reset, so that every gated register sees the synchronous reset. The ``gated_register`` module puts at most 16 flops on a gate, to hold the 60 ps clock slew limit.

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
     - 88.128 x 129.600 um
     - 404.352 x 202.500 um
   * - core
     - 85.968 x 127.440 um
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
