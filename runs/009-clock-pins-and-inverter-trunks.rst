009: scan muxes at the clock pins, clock-inverter trunks and a trimmed twin chain
=================================================================================

Run 008 signed off with every functional tree but clk_mrg's over its
insertion budget at ss (clk_core 5.99 ns, clk_fe0 4.66, clk_fe1 4.01) and
every tree through clk_scan at 6.67 to 7.28 ns. This run takes the frozen RTL
(commit c1b9549) through the flow of commit 2a0d869 and runs the whole
sign-off with the bench of commit 5e12c51, both unchanged since run 007.

Cause
-----

On run 008's layout clk_core's latest register was reached like this at ss
(a timing session set up as ``make check-clocks``'s, with the final SPEF and
late delays):

.. code-block:: text

   clk_core (in)                        0.145
   trunk, two clkbuf_16 stages          1.111
   scan mux (mux2_1)                    1.498
   builder's delay chain, ten clkbuf_8  3.669
   twin gate                            4.070
   four clkbuf_16 levels                5.985

and the gated branch's registers came through the root gate at 1.82 ns and
nine or eleven builder levels at 0.2 to 0.6 ns each. Three things cost time
that the trees themselves don't need:

* The builder leaves each scan mux beside its gates, so the trunk runs from
  the pin to the mux and clk_scan has to cross the block to every mux as
  well: its own trunk of clkbuf_8 stages every 400 um came to 1.3 ns ahead of
  the muxes.
* Each trunk stage was a clkbuf_16 at 0.45 to 0.5 ns into its segment. From
  the slow Liberty view, clkinv_16 takes 0.28 ns into 0.2 pF where clkbuf_16
  takes 0.50, with a sharper edge (0.21 against 0.32 ns).
* The builder sizes each mux for the light load beside the gates (mux2_1 on
  clk_core and clk_fe0, and a clkbuf_16 after clk_fe0's), against the RTL's
  mux2_4.

Fix
---

* ``flow/port_clock.tcl`` moves each functional clock's scan mux beside its
  pin, 20 um inside the north edge, where the plan's floorplan puts the
  muxes. Copies of the mux that the builder made hand their loads to the
  design's own mux, which takes the RTL's mux2_4 back and is kept from later
  repairs. The mux drives a trunk of clkinv_16 stages spaced evenly at most
  1200 um apart along a way through the SRAM channel nearest the gates; all
  four trunks have two stages (1,332 to 2,343 um). clk_fe0's lone builder
  buffer ahead of its gates hands its loads to the trunk.
* ``flow/scan_clock.tcl`` drives the four muxes, all within 900 um of the
  clk_scan pin, from one clkbuf_16 beside it. The delay cells that balance
  the domains in the shift mode go ahead of each domain's mux.
* The first layout of these trunks read clk_core's skew at 0.660 ns at ss,
  over the 0.6 ns budget: routing lengthened the wires of the twin's 50
  registers, spread over about 1 mm, more than the gated branch's, and the
  twin's mean arrival came 0.26 ns after the gated branch's (0.02 ns on the
  placement estimate that the builder balances on, 0.18 ns on the global
  routes). After the first global route (``flow/8_grt.tcl``) each branch
  that is later than its domain's largest loses the buffers of its delay
  chain next to its gate, one at a time, while that brings the mean arrivals
  closer. clk_core's twin lost one clkbuf_8 (0.19 ns); no other chain did.

Measured by ``make check-clocks`` (flow's extraction, late delays, ss):

.. list-table::
   :header-rows: 1

   * - tree at ss
     - run 008 insertion, skew (ns)
     - first layout of the trunks
     - run 009
     - budget
   * - clk_core
     - 5.985, 0.586
     - 5.723, 0.660
     - 5.495, 0.495
     - 4.0, 0.6
   * - clk_fe0
     - 4.664, 0.200
     - 3.667, 0.165
     - 3.655, 0.157
     - 3.5, 0.6
   * - clk_fe1
     - 4.014, 0.186
     - 3.772, 0.178
     - 3.750, 0.158
     - 3.5, 0.6
   * - clk_mrg
     - 3.462, 0.103
     - 3.160, 0.149
     - 3.161, 0.147 (met)
     - 3.5, 0.6
   * - through clk_scan
     - 6.67 to 7.28
     - 5.46 to 6.00
     - 5.47 to 5.77
     - 3.5 (4.0 on clk_core)

At tt every tree meets its budget in both modes (clk_core 3.16 ns, 3.32
through clk_scan), and skew is within 0.6 ns everywhere. Recovery and
removal are met (worst removal +0.187 ns on clk_fe0 at ff).

Probes that did not land
------------------------

Each probe built the trees on run 008's stitched database. The first two
are read by the builder's own latency figures, the others at the latest
register at ss on the placement estimate, against the kept flow's 5.22 ns
on clk_core, 3.75 on clk_fe0 and 3.62 on clk_fe1 there.

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - clock inverters (clkinv_8, clkinv_16) in the builder's cell list
     - deeper trees: clk_core 6.30 to 6.46 ns against 5.04 to 5.17, with
       19 to 25 levels against 14 to 19; with inverters alone, 5.55 to 5.82
   * - clk_core's levels above the leaf buffers rebuilt from clock
       inverters, grouped bottom up under a load of 0.28 pF a driver
     - ten levels and 5.34 ns at the latest register against the builder's
       5.46, but 1.55 ns of latency spread against 0.69. The top levels
       join pairs at best, since two nodes 600 um apart already fill a
       driver's load
   * - every root gate and twin moved to the middle of its registers ahead
       of the builder
     - clk_core 6.21 ns; the builder's trees from the moved gates were
       deeper
   * - the link domains' gates alone moved so
     - clk_fe0 3.67 ns, clk_fe1 4.33
   * - the link domains' levels above the leaf buffers rebuilt from clock
       inverters, with smaller drivers on early branches; four whole flows
       with different load limits, gate sizes and gate places
     - routed: clk_fe1 3.19 to 3.59 ns, clk_fe0 3.61 to 3.70, with 0.29 to
       0.44 ns of skew in place of 0.16. The top driver's wire from the gate
       to the registers goes round a bank row and read 0.26 pF routed. Not
       landed: clk_fe0 stays over its budget and the skew triples

clk_core's tree is bounded by its wires. A clkbuf_16 at ss drives about
0.15 pF (the load limit of run 008) or a clkinv_16 about 0.28 pF, some 700
or 1,300 um of met3, and the farthest registers lie 3.7 mm from the root
gate. The top levels of any tree over the die therefore join two or three
branches a level, and the builder's nine to eleven levels below the gate are
close to what the wires allow. Reaching 4.0 ns would need the gate's
branches to start about 1.5 ns earlier or the die to be smaller.

Layout and checks
-----------------

.. list-table::
   :header-rows: 1

   * - figure (flow, ss unless named)
     - run 008
     - run 009
   * - setup on clk_core after the ECO
     - +0.170 ns
     - +0.212 ns
   * - hold at ff
     - +0.132 ns
     - +0.138 ns
   * - recovery at ss, worst
     - +0.313 ns
     - +0.355 ns
   * - worst slew on a clock pin, data pin
     - 0.398 ns, 0.431 ns
     - 0.391 ns, 0.393 ns
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

The scan shift passes on all 32 chains, the routed netlist is proved equal
to the RTL, and the floorplan check and the hand-off views' read-back pass,
each with its failing case. clk_mrg's clock-to-output at ss in the views
fell from 4.515 to 4.204 ns.

Sign-off
--------

Three whole sign-offs ran, each by ``make signoff``:

* On commit 6497274 the netlist checks stopped: the trunk cells' nets had
  their cells' names, and a net and a cell of one name stop the reading of
  the routed netlist (rtl, structure, crossings, equiv and gatesim ended in
  errors). Commit f07519e names the nets apart; the layout is otherwise the
  same, cell for cell. That run was stopped there.
* On commit f07519e (99 minutes) it ended SIGNOFF FAIL on one check: one
  data pin at ss, ``rebuffer49611/A``, read 0.5039 ns against the 0.5 ns
  limit, where the flow had read 0.429 ns under the ECO's limit of 0.44 ns.
  Every other check passed, the port skew of ``clocks`` among them, with
  setup at +0.282 ns and hold at +0.129 ns. Commit 2a0d869 holds data nets
  to 0.40 ns in the ECO (the flow's worst data pin then reads 0.393 ns, setup
  and hold unchanged); nothing before the ECO changes.
* On commit 2a0d869 (``make signoff``, 81 minutes with the ECO, the
  finish, the views and the own checks) it passed:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, equiv, gatesim,
         crossings, mutants, rtl, antenna, electrical, parasitics, corners,
         slack, grid, lvs, macros, placement, power, exceptions, clocks,
         sdc, constrained, drc, ir, routing, goals
   N/A   frozen, rebuilt, levels, faults, record
   figures: bench_bin_cycles=14.3 power_mw=440.48 period_ns=9.98
            setup_slack_ns=0.27034 hold_slack_ns=0.12876 timed_endpoints=2.4461e+05
   SIGNOFF PASS ctf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
   * - pins over 0.5 ns at ss
     - 0
     - 0
   * - setup, functional ss
     - +0.117 ns
     - +0.270 ns (``g_stage[3].u_stage.seed_bin[3]`` to ``condition_ready``)
   * - setup, shift ss
     - +5.56 ns
     - +4.08 ns (``stop_ack_fe0`` output)
   * - hold, functional ff / shift ff
     - +0.116 / +0.122 ns
     - +0.129 / +0.129 ns
   * - recovery ss, removal ff
     - not recorded
     - +0.369 ns, +0.169 ns
   * - static IR drop, worst rail
     - 0.047%
     - 0.047% (0.85 mV, VGND)
   * - power at the workload
     - 441 mW
     - 440 mW
   * - mutants, general / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
   * - coverage, lines / branches
     - 99.2% / 98.5%
     - 99.2% / 98.5%

``runs/signoff.csv`` holds the run's figures, as the sign-off wrote them.
The port skew of ``clocks`` passes in both modes. Setup at ss is 0.15 ns
above run 008's; the worst path moved from link stage 1 to link stage 3, and
the paths of the two runs were not compared in detail.

Not done
--------

Clock insertion stays over budget at ss on clk_core (1.5 ns over), clk_fe0
(0.16 ns) and clk_fe1 (0.25 ns), and on every tree through clk_scan, where
each domain is delayed to clk_core's tree so that the crossings that become
paths of one clock while shifting keep their hold. The own levels for the
link domains are the nearest step for clk_fe1; clk_core needs the branches
of its tree to start earlier or a smaller die. ``.ci/run`` was not run again
on a clean clone for this run.
