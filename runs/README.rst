Runs
====

Each run that decided something is listed here with the commit it ran on. Timing is at SS with 5% OCV, the setup and hold uncertainty, scan flops and clock gates in, and ideal clocks, since no clock tree is built yet. Figures that rest on the partition abstract or on the typical-only SRAM Liberty are estimates. Routing has not been run, so overflow and DRC counts do not exist yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - P1
     - ce4a86e
     - channel_group
     - detailed placement
     - +115.8
     - 0
     - -7.2
     - not routed
     - not routed
     - 23,016, utilization 49.2%
     - ``partition_trial.rst``
   * - T1
     - before 7201954
     - read_planner
     - detailed placement
     - +2.0
     - 0
     - -5.6
     - not routed
     - not routed
     - 41,432 of its own
     - ``top_trial.rst``
   * - T2
     - 689e04b
     - read_planner
     - detailed placement
     - +0.1
     - 0
     - +13.9
     - not routed
     - not routed
     - 42,803 of its own
     - ``top_trial.rst``
   * - B1
     - 7201954
     - read_planner bench
     - ``signoff --only design,bench``
     - 
     - 
     - 
     - 
     - 
     - 5 of 10 runs fail, 941 die reads per 1000 cycles
     - ``bench_findings.rst``
   * - B2
     - b5bf27a
     - read_planner bench
     - ``signoff --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 
     - 1 of 10 runs fails, 999 die reads per 1000 cycles
     - ``bench_findings.rst``
   * - M1
     - b1bb942
     - models
     - ``make model``
     - 
     - 
     - 
     - 
     - 
     - both models pass, four earlier rules fail as expected
     - ``model/README.rst``

Hold at placement is reported before hold repair, which comes with the clock tree.
