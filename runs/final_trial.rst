Final revision, first synthesis and placement in the frozen outline
===================================================================

The final revision's RTL is ``eco/final_rtl.patch`` on the base RTL, and its testbench ``eco/final_tb.patch``. ``make final-sources`` applies both to a copy in ``build/final/src``, and the levels are built there with the base's rules, except that the floorplan, macro and pin stages take the outline, every macro and every signal pin from the base layout's positions (``flow/final/``). These runs went through detailed placement only, the top on views of the placed partition (``VIEWS_FROM=placed``), to time the change before routing.

Cell counts
-----------

The specification plans about 26,000 cells for the partition and about 46,000 for the top's own logic in the final revision. Nothing was padded or cut to approach them.

.. list-table:: Synthesized cells, the flow's synthesis
   :header-rows: 1

   * - Level
     - Base, 7cc344b
     - Final, first patch (original class rules)
     - Final, patch of 09:36 (amended rules)
     - Planned
   * - partition
     - 23,005
     - 24,403
     - 25,297 (+10.0%)
     - about 26,000
   * - top, own logic
     - 43,529
     - 55,336
     - 53,817 (+23.6%)
     - about 46,000

The top grows by far more than the 8% of the requirements. By ``make unit-sizes`` on the patched copy, the stream scheduler goes from 10,432 to 17,008 cells (1,062 to 1,862 flops), from the second weight and deficit of each stream with their adders, tests and charge select, and the pending pool from 12,069 to 15,973 (2,464 to 2,880 flops), from the per-stream class flops and the counts of critical reads not yet granted and stored. The partition's lookaheads go from 16,311 to 18,567 cells for the choice of the read that leaves and the per-die count, and its die arbiters from 790 to 1,090. Unit figures move by about 300 cells between runs of the same RTL.

Placement
---------

.. list-table:: Placed, ideal clocks, SS with derates and uncertainty
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS
     - TNS
     - Utilization, placed
   * - P14 (base)
     - partition
     - +95.3 ps
     - 0
     - 47.9%
   * - F1
     - partition
     - +68.3 ps
     - 0
     - 51.4%
   * - T17 (base)
     - top
     - -20.2 ps
     - -761 ps
     - 68.1%
   * - F2, first patch
     - top
     - -131.3 ps
     - -112,438 ps
     - 70.1%
   * - F3, patch of 09:36
     - top
     - -154.0 ps
     - -172,037 ps
     - 70.1%

The partition's routed utilization at base was 2.5 points above its placed figure (47.9% to 50.4%). F1 places at 51.4%, so the final partition is expected near 54% routed, within the 56% of the specification. The frozen outline, pins and macros were taken over unchanged. ``scripts/positions.tcl`` and ``scripts/compare_positions.py``, which ``make positions`` runs, found on F1 and F3 the outline, 327 pins and both macros of the partition and the outline, 1,026 pins and 10 macros of the top unchanged from the base reference.

``scripts/path_slack.tcl`` gives the worst slack of the register groups of the changed units on the placed databases:

.. list-table:: Worst slack by register group, placed (ps)
   :header-rows: 1

   * - Group
     - Base
     - Final, first patch
     - Final, 09:36
   * - partition: die arbiter to die arbiter
     - +453.8
     - +301.2
     - +302.8
   * - partition: lookahead to die arbiter
     - +519.2
     - +291.5
     - +289.0
   * - partition: die arbiter to lookahead
     - +430.7
     - +261.1
     - +172.3
   * - partition: lookahead to lookahead
     - +178.0
     - +107.9
     - +74.3
   * - top: scheduler to scheduler
     - +54.6
     - -100.0
     - -138.6
   * - top: pool to scheduler
     - +153.8
     - -62.0
     - -109.7
   * - top: scheduler to pool
     - +15.9
     - -94.5
     - -148.0
   * - top: pool to pool
     - +88.3
     - -56.6
     - -121.6

The die arbiter's one-cycle loop keeps about 300 ps of slack with the tie rule in it. The top's scheduler does not meet its clock. Its worst path in F2 runs from a stream's ``waiting`` flop through the eligibility terms into a chain of six AND5 gates, the round-robin search for the first eligible stream after the one granted last, built as a ripple over 32 streams, and on through the choice between the class searches into ``held_select``, 1214.7 ps of arrival against 1112.7 ps required. In the synthesized netlist with ideal wires the same loop had 125 ps of slack, so the wires of a select that spans the south band cost about 250 ps. The fix belongs in the RTL patch, before the final revision is routed.

Run F4 carries that fix. The scheduler's three round-robin searches (critical, normal and eligible) now look for the first request in groups of four streams and then in halves of four groups, with the group summaries kept through synthesis, since ABC otherwise folds them back into the ripple. The last granted stream is kept as a 5-bit index, so each search's start bound is a short compare. Each stream works out its own charged deficit, which takes the 32-way select of the held stream and its fanout of 1,024 loads off the deficit update, and the late refill signal selects between two values worked out ahead of it. The pool keeps the link of each stream's next read in a register of its own. Behaviour is unchanged: the new search was proved equivalent to the old one by Yosys for all 32 grant bits, each later rewrite to the one before it, and the final testbench and the cycle-by-cycle rules check pass as before, with the same run logs.

.. list-table:: Final top, placed, after the restructuring
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Setup WNS
     - TNS
     - scheduler loop
     - pool to scheduler
     - scheduler to pool
     - pool loop
   * - T17 (base)
     - 43,529
     - -20.2 ps
     - -761 ps
     - +54.6 ps
     - +153.8 ps
     - +15.9 ps
     - +88.3 ps
   * - F3
     - 53,817
     - -154.0 ps
     - -172,037 ps
     - -138.6 ps
     - -109.7 ps
     - -148.0 ps
     - -121.6 ps
   * - F4
     - 56,338
     - -1.0 ps
     - -5.7 ps
     - +10.0 ps
     - +4.2 ps
     - +10.8 ps
     - 0.0 ps

F4's worst paths lie in the walker, at -1.0 ps, and the placement repair took 123 s. The group slacks of F4 sit just above zero because the repair works until paths pass, so they show where it stopped rather than the margin of the logic, and an intermediate trial that differed from F4 only in an equivalent rewrite of the deficit update placed at -144.2 ps, so one run each does not separate structure from placement. ``scripts/path_slack.tcl`` also misses registers named after the ports of the scheduler (``start_stream``, ``held_select``, ``stream_pending``), which carried the worst paths of F2. The restructuring added about 2,500 cells.

Testbench
---------

``make final-bench-read_planner`` and ``make final-bench-channel_group`` (the RTL patch of 09:36 and the testbench patch of 10:01, applied by ``make final-sources``) ran the final revision's testbench, coverage and mutants through ``signoff``. Both benches passed 15 of 15 items, with ``die_reads_per_kcycle`` 1000 and ``first_read_cycles`` 11 on the workload with both classes, and coverage passed at both levels. The partition's mutants passed. The top's did not:

::

   PASS  bench        15 of 15 items passed, 181 s
   FAIL  mutants      1 of 2 items passed, 618 s
   all      90 % (at least 85), 27 of 30 caught
   control  55 % (at least 70), 11 of 20 caught

Nine control mutants survive. Six are in the class logic of single streams (the top-up condition and the top-up of stream 16, the class flops of streams 8, 11 and 17 and the follow-class load), one in a lookahead's pass count, and two in group 3's channel 1 (the arbiter's space and the completion match). The class cases of the run ``classes`` use a few streams and dies each, so most of these streams never carry the case that would show the mutant. They need cases spread over every stream and group, and the row ``read_planner_final:mutants:control`` stands in ``signoff/pending`` until then. The mutants were not run again on F4's RTL, which draws other mutation points. CI runs the final revision's bench and coverage and leaves its mutants out, since a failing check would stop every landing.

What was not run: routing, the final revision's sign-off and its own checks on a routed layout.
