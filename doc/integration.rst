Integration notes
=================

The read planner sits between the host interface and the eight flash channel sequencers. It is delivered as one hard block, ``read_planner``, which contains four instances of the hardened partition ``channel_group``. You connect its ports as the Read planner interface specification gives them. This page lists what the surrounding design must provide and what you receive.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - What it must do
   * - host interface
     - ``cmd_*``, ``rel_*``
     - keep valid and data stable until the transfer, keep at most 16 unreleased reads per stream where the other streams must not wait, since a 17th is accepted but holds the command port until one of them is released, and expect releases of different streams in any order
   * - channel sequencer c
     - ``ch<c>_rd_*``, ``ch<c>_cpl_*``
     - answer each die read with exactly one completion that echoes the tag, the slot count and the class, reset with ``rst_n``, and deliver completions of reads issued before a reset before ``cmd_ready`` rises again
   * - clock root
     - ``clk``
     - drive the clock into the south-west corner
   * - reset
     - ``rst_n``
     - hold it low for at least 8 clock cycles
   * - tester
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - hold ``scan_en`` and ``test_mode`` low in functional use

Timing at the boundary
----------------------

The block is timed at SS (0.63 V, 100 C) with 5% OCV, and for hold also at FF. The budgets below are the specification's and count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``cmd_valid``, ``cmd_data``, ``rel_ready`` in
     - 530 ps
   * - ``cmd_ready``, ``rel_valid``, ``rel_data`` out
     - 470 ps
   * - ``ch<c>_rd_ready``, ``ch<c>_cpl_valid``, ``ch<c>_cpl_data`` in
     - 590 ps
   * - ``ch<c>_rd_valid``, ``ch<c>_rd_data``, ``ch<c>_cpl_ready`` out
     - 640 ps
   * - scan data in ``shift`` mode
     - 3.0 ns

The clock insertion delay of the block is at most 600 ps, to balance with the host interface and the flash channels, and the skew between its port registers at most 100 ps.

Floorplan and pins
------------------

The four partitions abut the north edge of the block, ``u_group0`` in the west. The die read and completion ports of channels 2g and 2g+1 are on the north edge on M7, above partition g. The host command and release ports are on the south edge in the west half, and the clock and reset at the south-west corner. The scan ports are on the west edge. The block routes on M1 to M7, and M8 and M9 carry its power mesh. The chip must feed that mesh from 16 um pads on a 40 um grid, ten across the block and five up, with VDD and VSS alternating (25 of each), each pad joined to the three M9 straps of its supply beneath it. The top's static IR drop is judged against its 2% share of the budget with this supply, and a sparser feed raises it.

Revisions
---------

Two revisions of the block are delivered, in one outline with the same pins, partition places and macro places. The base revision carries the class bits from the command to the channel and to the release and decides nothing on them. The final revision uses them for two-class stream priority. Its ports, fields and timing budgets are those of the base. What differs is seen in behaviour only:

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Final revision
   * - read command, bit [63]
     - carried to the die read, completion and release
     - 1 marks a latency-critical read, which its stream schedules by its critical weight and its die serves ahead of normal reads
   * - weight write, bit [63]
     - a write of class 1 is accepted and has no effect
     - 0 writes the stream's normal weight, 1 its critical weight
   * - order of reads at one die
     - free
     - critical reads first, in their order, with a normal read passed by at most four critical reads; the order within each class is kept
   * - slot shares
     - by the stream weights
     - by the weights of each class, with critical streams served first within a round

The rules are given in full in the Read planner interface specification, section Final revision. A host that sends no critical read and no weight write of class 1 sees the same scheduling from both revisions, apart from the order in which streams of equal standing are served.

Hand-off views
--------------

``make handoff`` collects the views of each revision and level, once ``make signoff`` has built and judged them, into ``build/handoff/REVISION/LEVEL/``, and writes ``build/handoff/REVISION/manifest.txt`` with the name, size and SHA-256 of every file. The target fails on any missing view. The current state of each level, and what is not signed off, is given in the README.

.. list-table:: One level's hand-off folder
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS, merged with the cells and the SRAMs
     - ``LEVEL.gds``
     - ``flow/gds.py`` from the routed database and the macros' GDS
   * - netlist, with scan chains and clock tree
     - ``LEVEL.v``
     - the finish stage, without physical cells
   * - LEF
     - ``LEVEL.lef``
     - the views stage, from the routed database
   * - Liberty at SS, TT and FF
     - ``liberty/LEVEL_CORNER.lib``
     - the views stage, one corner a session, the FF view corrected for hold as described below
   * - SPEF at SS, TT and FF
     - ``spef/LEVEL_CORNER.spef``
     - sign-off's own extraction at each corner
   * - SDC of each mode
     - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``
     - written by hand, with a reason for every exception
   * - partition abstracts, in the top's folder
     - ``abstracts/channel_group.lef``, ``abstracts/channel_group_CORNER.lib``
     - the partition's LEF and Liberty views of the same revision
   * - run record
     - ``record/``
     - sign-off's report, the own checks' output and the level's rows of ``runs/signoff.csv``

The top's channel ports join partition pins with no top logic between them, because the partitions abut the north edge with their channel ports on it. There are 704 such ports (``ch<c>_rd_*`` and ``ch<c>_cpl_*``). Each meets a buffer or an inverter behind the partition's pin, inside the partition. A tool that reads the partition as its timing view sees the port reach the partition cell directly. Timing through the SRAMs and the tag table register files rests on their typical views alone, with a 10% derate on their instances, so every figure on those paths is an estimate. The top's own sign-off reads each partition as its timing view.

Each Liberty view is written in an OpenROAD session of its own, from the extracted layout and an SDC without a driving cell on the clock port. The top's views are timed with the partition's views of the same corner in place of the partitions.

The FF views are built for hold checks. ``write_timing_model`` writes one table for each arc. It takes a clock-to-output arc from the latest path to the pin, which can be a reset path, with the late derate in it, and its hold constraints at the inputs fell below the level's own. The views stage therefore reads, in the same session, the earliest arrival at each output without derates at the SDC's 4 fF load, and the hold requirement at each input with the derates. It then moves each clock-to-output table down to the earliest arrival at that load and raises each hold constraint to the requirement (``flow/hold_view.tcl``). An arc that already lies earlier stays as written, and the uncorrected model is kept as ``build/LEVEL/LEVEL_FF_late.lib``. Your SDC applies its own early derate to the corrected arcs, and no uncertainty is in them.

.. list-table:: FF view of ``read_planner`` on the layout of run T14, written before and after the correction
   :header-rows: 1

   * - Pin
     - Arc
     - Written by ``write_timing_model``
     - Corrected
   * - ``rel_valid``
     - clock to output, 2.88 fF
     - 491.7 ps, from the reset register
     - 354.9 ps, from ``release_valid``
   * - ``cmd_ready``
     - clock to output, 2.88 fF
     - 407.3 ps
     - 378.1 ps
   * - ``ch0_rd_valid``
     - clock to output, 1.44 fF
     - 368.2 ps
     - 341.4 ps
   * - ``cmd_data[0]``
     - hold, rising data
     - 212.4 ps
     - 234.5 ps

The SS and TT views are written as ``write_timing_model`` gives them. Their arcs hold the late paths, which is safe for setup.
