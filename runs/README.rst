Runs
====

Every figure below comes from the commit named in its row. Slack is the worst
setup slack on clk_core at ss_100C_1v60 with 5% OCV and 3% setup uncertainty:
with ideal clocks after placement repair for runs 001 and 002, and on the
flow's own extraction of the routed layout, propagated clocks, from run 003
on. Hold is at ff_n40C_1v95.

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
     - 5.63 (cells, taps and macros, 62% of the core)
   * - first routed layouts A to D (record 003)
     - 1c78d45 (A, B, C), 7205b19 (D)
     - A global route (overflow); B, C, D GDS
     - B -0.554, C -0.166, D -0.259
     - B -5.478, C -0.817, D -0.578
     - +0.076 or more
     - A 4% of the die, stopped; B 0.7%, C 1.3%, D 2.6% above the adjusted capacity, all with free tracks
     - 0 router violations
     - B 5.65, C and D 5.61
   * - routed layout at the RTL freeze (record 004)
     - c1b9549 (RTL), 6bf3a03 (bench)
     - GDS, whole sign-off
     - +0.130
     - 0.000
     - +0.122
     - 1.9% of the die above the adjusted capacity, all with free tracks
     - 0 router violations, 0 wiring faults
     - 5.61 (cells, taps and macros, 62% of the core)
   * - shift-mode hold, antennas and port buffers (record 005)
     - c1b9549 (RTL), b078008 (flow)
     - GDS, whole sign-off
     - +0.196 (sign-off: +0.177)
     - 0.000
     - +0.117 (sign-off: +0.081 functional, +0.089 shift)
     - 5,540 tracks on 4,339 gcell edges above the adjusted capacity, no edge short of tracks
     - 0 router violations, 0 wiring faults; sign-off DRC 0
     - 5.62 (cells, taps and macros, 62% of the core)
   * - own trunk for clk_scan (record 006)
     - c1b9549 (RTL), 374f4f1 (flow)
     - GDS, whole sign-off
     - +0.180 (sign-off: +0.160)
     - 0.000
     - +0.111 (sign-off: +0.079 functional, +0.126 shift)
     - 6,123 tracks on 4,782 gcell edges above the adjusted capacity, no edge short of tracks
     - 0 router violations, 0 wiring faults; sign-off DRC 0
     - 5.63 (cells, taps and macros, 62% of the core)
   * - trunks from the functional clock ports (record 007)
     - c1b9549 (RTL), 7a41a3b (flow), 5e12c51 (bench)
     - GDS, whole sign-off
     - +0.384 (sign-off: +0.277)
     - 0.000
     - +0.103 (sign-off: +0.077 functional, +0.122 shift)
     - 5,883 tracks on 4,621 gcell edges above the adjusted capacity, no edge short of tracks
     - 0 router violations, 0 wiring faults; sign-off DRC 0
     - 5.62 (cells, taps and macros, 62% of the core)
   * - load limit on the clock trees, shorter trunks (record 008)
     - c1b9549 (RTL), 12f1fd5 (flow), 5e12c51 (bench)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.170 (sign-off: +0.117)
     - 0.000
     - +0.132 (sign-off: +0.116 functional, +0.122 shift)
     - 5,175 tracks on 4,127 gcell edges above the adjusted capacity, no edge short of tracks
     - 0 router violations, 0 wiring faults; sign-off DRC 0
     - 5.62 (cells, taps and macros, 62% of the core)
   * - scan muxes at the clock pins, clock-inverter trunks (record 009)
     - c1b9549 (RTL), 2a0d869 (flow), 5e12c51 (bench)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.212 (sign-off: +0.270)
     - 0.000
     - +0.138 (sign-off: +0.129 functional, +0.129 shift)
     - 5,503 tracks on 2,849 gcell edges in the final global route's congestion report, no edge without capacity (counted otherwise than run 008's)
     - 0 router violations, 0 wiring faults; sign-off DRC 0
     - 5.63 (cells, taps and macros, 62% of the core)
   * - own levels of clk_core's tree, its gate at the pin, mux2_8 (record 010)
     - c1b9549 (RTL), f280394 (flow), 5e12c51 (bench)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.103 (sign-off: +0.091)
     - 0.000
     - +0.133 (sign-off: +0.120 functional, +0.120 shift)
     - 5,267 tracks on 2,864 gcell edges in the final global route's congestion report, no edge without capacity
     - 0 router violations, 0 wiring faults; sign-off DRC 0
     - 5.62 (cells, taps and macros, 62% of the core)
   * - RTL repairs at the ports, SRAM arcs at the corners, strip blockages (record 011)
     - a631fe2 (RTL), dddbfe8 (flow), 5283be0 (bench)
     - GDS, whole sign-off: SIGNOFF FAIL (electrical)
     - +0.398 (sign-off: +0.282)
     - 0.000
     - +0.112 (sign-off: +0.1075 functional and shift)
     - 840 tracks on 709 gcell edges after the repairs of global routing, no edge short of tracks
     - 0 router violations, 0 wiring faults; sign-off DRC passes
     - 5.63 (cells, taps and macros, 62% of the core)
   * - first beat after a link reset, own trees on clk_mrg, clock slew on the global routes (record 012)
     - 533d02f (RTL), 807a672 (flow), a4d6360 (bench)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.456 (sign-off: +0.231, the worst setup path, a clk_mrg input; recovery +0.414)
     - 0.000
     - +0.113 (sign-off: +0.0986 functional and shift)
     - 416 tracks on 369 gcell edges after the repairs of global routing, no edge short of tracks
     - 0 router violations, 0 wiring faults; sign-off DRC passes
     - 5.64 (cells, taps and macros, 62% of the core)
   * - reset trees, own trees on the links, bench for three mutant survivors (record 013)
     - 533d02f (RTL), a199dd8 (flow), 4de02d1 (bench)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.427 (sign-off: +0.424; recovery +0.336)
     - 0.000
     - +0.105 (sign-off: +0.0986 functional and shift, removal +0.0943)
     - 509 tracks on 443 gcell edges after the repairs of global routing, no edge short of tracks
     - 0 router violations, 0 wiring faults; sign-off DRC passes
     - 5.68 (cells, taps and macros, 63% of the core)

