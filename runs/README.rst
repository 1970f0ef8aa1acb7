Runs
====

Every figure below comes from the commit named in its row. Slack is the worst
setup slack at ss_100C_1v60 with ideal clocks, 5% OCV and 3% setup
uncertainty, after placement repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm2)
   * - first synthesis, counted by unit (record 001)
     - 9387843
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2.13
   * - placement on the designed floorplan (record 002)
     - 9387843
     - detailed placement with timing repair
     - +0.788
     - 0.000
     - not repaired (no fast corner yet)
     - 0.1% of the die above 100% (estimate)
     - not routed
     - 5.53 (cells, taps and macros, 61% of the core)
