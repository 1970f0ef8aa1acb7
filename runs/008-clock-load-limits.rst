008: a load limit on the clock trees, shorter trunks, and the first SIGNOFF PASS
================================================================================

Run 007 left one sign-off check open: slew at ss, 30 pins over 0.5 ns (24
on the tree builder's nets, 0.51 to 0.62 ns, and six data pins, 0.502 to
0.521 ns). This run takes the frozen RTL (commit c1b9549, unchanged) through
the flow of commit 12f1fd5 and runs the whole sign-off with the bench of
commit 5e12c51, unchanged since run 007.

Cause
-----

The worst clock pins sat on nets that a clkbuf_16 drove with 0.25 to
0.33 pF of load on the flow's extraction, whose branches go round an SRAM
row: ``clkbuf_0__3345_`` (clk_mrg's twin branch) drove 0.325 pF and read
0.56 ns at its own output at sign-off, and ``clkbuf_2_3__f__3348_`` 0.60 ns.
The tree builder works from the placement estimate, on which these nets
read at most 0.42 ns. Its load ratio only scales the aim at the registers
(the builder reports that the limits on slew bring it back to 0.208 ns), so
it does not reach these nets; its option ``-sink_buffer_max_cap_derate``,
the share of each new cell's capacitance limit that the cell may drive, does.

The six data pins were 0.002 to 0.021 ns over at sign-off, whose extraction
reads data slews about a tenth above the flow's.

Probes
------

Each probe built the trees on run 007's stitched database, laid the
ports' and clk_scan's trunks, and read slew on the placement estimate and
after global routing (flow's figures, ss; the latency is the builder's own
figure for the gated tree, before the trunks).

.. list-table::
   :header-rows: 1

   * - probe
     - clock pins over 0.42 ns after global routing, worst
     - clk_core latency (ns)
     - clk_fe0
     - clk_mrg
   * - run 007's settings
     - 262, 0.702 ns
     - 4.61 to 4.75
     - 3.53 to 3.57
     - 3.38 to 3.46
   * - load ratio 1.1 or 1.3 in place of 2.0, or ``-max_slew 0.30``
     - the same tree
     - the same
     - the same
     - the same
   * - cap derate 0.20
     - 38, 0.856 ns
     - 5.02 to 5.21
     - 3.87 to 3.91
     - 3.83 to 3.88
   * - cap derate 0.15
     - 18, 0.522 ns
     - 5.36 to 5.53
     - 4.03 to 4.08
     - 3.11 to 3.17
   * - cap derate 0.15, clkbuf_16 cluster drivers
     - 17, 0.538 ns
     - 5.04 to 5.17
     - 4.04 to 4.08
     - 3.12 to 3.20
   * - cap derate 0.18, clkbuf_16 cluster drivers
     - 37, 0.856 ns
     - 5.03 to 5.21
     - 4.45 to 4.52
     - 3.45 to 3.48
   * - cap derate 0.15, clkbuf_16 drivers, clusters of 64 within 200 um
     - 10, 0.657 ns
     - 5.11 to 5.17
     - 3.87 to 3.89
     - 3.11 to 3.13

Fix
---

* The tree's new cells drive at most 0.15 of their capacitance limit
  (``CTS_CAP_DERATE``), and the clusters' drivers are clkbuf_16
  (``CTS_SINK_BUFFER``).
* The functional ports' trunks (``flow/port_clock.tcl``) space their
  clkbuf_16 repeaters evenly at most 1000 um apart, and the last one drives
  the scan muxes; run 007 placed them every 700 um and added a clkbuf_16
  beside the muxes, a stage of about 0.3 ns into a light load. The wire
  adds a few picoseconds a segment, so the trunks take 0.3 to 0.7 ns less.
* The ECO (``flow/10_eco.tcl``) repairs data nets to 0.44 ns of slew
  (``ECO_MAX_SLEW``) in place of the constraints' 0.5 ns.

Two whole flows from the stitched database decided between the last two
probes' cluster settings (flow's extraction of the routed layout, ss):

.. list-table::
   :header-rows: 1

   * - build
     - clock pins over 0.40 ns
     - data pins over 0.45 ns
     - clk_core skew at ss
     - setup, clk_core
   * - clusters of 64 within 200 um
     - 6, worst 0.482 ns
     - 16
     - 0.699 ns
     - +0.161 ns
   * - clusters of 48 within 150 um (kept)
     - 0, worst 0.398 ns
     - 38 before the ECO's 0.44 ns limit, 0 after (worst 0.431 ns)
     - 0.586 ns
     - +0.170 ns

On the kept build, ``signoff run --only slack,electrical`` passed both
checks and asked for the two slew rows to leave the pending list. The flow
of commit 12f1fd5 then gave the same DEF, byte for byte.

Trial that did not land
-----------------------

clk_scan's trunk rebuilt the same way (clkbuf_16 stages at most 1000 um
apart from a first stage beside the root, in place of clkbuf_8 every
400 um) took the shift mode's insertion at ss from 7.28 to 6.43 ns on
clk_core and from 6.67 to 5.89 ns on clk_mrg. On its layout, though,
clk_core's skew at ss was 0.635 ns, four clock pins read over 0.40 ns and
one data pin 0.502 ns in the flow: the change moved the later repairs and
routes, and the margins of the kept build did not survive. It was not taken
to sign-off.

Layout and checks
-----------------

.. list-table::
   :header-rows: 1

   * - figure (flow, ss unless named)
     - run 007
     - run 008
   * - setup on clk_core after the ECO
     - +0.384 ns
     - +0.170 ns
   * - hold at ff
     - +0.103 ns
     - +0.132 ns
   * - recovery at ss, worst
     - +0.272 ns
     - +0.313 ns
   * - global-route overflow
     - 5,883 tracks on 4,621 edges
     - 5,175 tracks on 4,127 edges, all with free tracks
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
   * - standard cells without taps, fillers and decaps (diodes counted)
     - 206,973 (counted otherwise; not recounted)
     - 204,775

The project's own clock check (``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - tree, functional mode, ss
     - run 007 insertion, skew (ns)
     - run 008 insertion, skew (ns)
     - budget
   * - clk_core
     - 5.905, 0.604
     - 5.985, 0.586
     - 4.0, 0.6
   * - clk_fe0
     - 4.845, 0.163
     - 4.664, 0.200
     - 3.5, 0.6
   * - clk_fe1
     - 4.612, 0.286
     - 4.014, 0.186
     - 3.5, 0.6
   * - clk_mrg
     - 4.318, 0.094
     - 3.462, 0.103 (met)
     - 3.5, 0.6

Through clk_scan the trees reach 6.67 to 7.28 ns at ss and 3.73 to 4.10 at
tt, all over budget; skew is within 0.6 ns in both modes at every corner.
Recovery and removal are met (worst +0.313 ns at ss, +0.172 ns at ff). The
check fails on insertion alone, and ``make signoff`` exits 1 for it. The
scan shift passes on all 32 chains, the routed netlist is proved equal to
the RTL, and the floorplan check and the hand-off views' read-back pass,
each with its failing case.

Sign-off
--------

``make signoff`` took 109 minutes: the flow from the trees on, the views,
the own checks and the whole sign-off on 8 jobs. Its summary:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, equiv, gatesim,
         mutants, rtl, antenna, crossings, placement, electrical,
         parasitics, corners, slack, lvs, grid, power, exceptions, clocks,
         sdc, constrained, macros, drc, ir, routing, goals
   N/A   frozen, rebuilt, levels, faults, record
   figures: bench_bin_cycles=14.3 power_mw=440.54 period_ns=9.98
            setup_slack_ns=0.117 hold_slack_ns=0.11632 timed_endpoints=2.4459e+05
   SIGNOFF PASS ctf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - pins over 0.5 ns at ss
     - 30, worst 0.616 ns
     - 0
   * - setup, functional ss
     - +0.277 ns
     - +0.117 ns (``g_stage[1].u_stage.seed_bin[2]`` to ``chain_value[3]``)
   * - setup, shift ss
     - +4.44 ns
     - +5.56 ns
   * - hold, functional ff / shift ff
     - +0.077 / +0.122 ns
     - +0.116 / +0.122 ns
   * - static IR drop, worst rail
     - 0.047%
     - 0.047% (0.85 mV, VGND)
   * - power at the workload
     - 433 mW
     - 441 mW
   * - mutants, general / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
   * - coverage, lines / branches
     - 99.2% / 98.5%
     - 99.2% / 98.5%

``runs/signoff.csv`` holds the run's figures, as the sign-off wrote them.
Setup at ss is 0.16 ns below run 007's and hold at ff 0.04 ns above it. The
deeper clk_core tree and the ECO's tighter slew limit are the changes that
reach those paths; the paths of the two runs were not compared.

Not done
--------

Clock insertion stays over the plan's budgets on clk_core, clk_fe0 and
clk_fe1, and on every tree through clk_scan. The load limit made the trees
deeper (by the builder's own figures, clk_core's by about 0.4 ns), which the
shorter trunks paid back on every tree but clk_core's. On run 007's layout,
clk_core's tree had seven levels below its root gate where the plan counted
three spreading levels and a leaf; this run's levels were not counted. A
trunk of our own for each domain above the builder's leaves, and clk_scan's
trunk rebuilt as above with the trees' margins kept, are the next steps.
