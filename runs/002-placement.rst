Placement on the designed floorplan
===================================

The flow ran from synthesis through scan flop swap, global placement,
repair_design and repair_timing at ss_100C_1v60 with the functional
constraints (5% OCV on cells and nets, 10% on the SRAMs, 3% setup
uncertainty). Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - group
     - after global placement (ns)
     - after repair_design (ns)
     - after repair_timing (ns)
   * - clk_core
     - -15.570
     - -5.682
     - +0.788
   * - clk_fe0
     - +1.902
     - +1.896
     - +2.843
   * - clk_fe1
     - +2.382
     - +2.340
     - +4.068
   * - clk_mrg
     - +1.964
     - +1.228
     - +2.064
   * - recovery and removal
     - +0.621
     - -0.966
     - +1.390

The worst clk_core path after repair runs from a bank's ``written_bin`` to a
link stage's pair-age check (``g_row[5].u_bank.written_bin[0]`` to
``g_stage[5].u_stage.ring_expired[1]``), and the worst clk_mrg path is the
pass-through input stage. The target of the trial netlist (WNS of at least
-0.50 ns on clk_core and -0.62 ns on the others) is met on every clock.

A placement density target of 0.35 was chosen from three global-route
estimates on one netlist (10,362, 2,269 and 656 overflowing tracks at 0.45,
0.40 and 0.35), because horizontal capacity on met1 and met3 runs short. The
final estimate leaves 0.1% of the die above 100%. The core reset net still
runs through a chain of 28 repair buffers, which the clock and reset tree
stage must replace.

Not run: clock trees, hold repair at the fast corner, routing, extraction and
the whole sign-off.

The early sign-off on this DEF (11 minutes) passed lock, tap placement, sdc
(24 of 24) and constrained (19 of 19). Exceptions failed only on the two
scan-port bounds of the functional mode, which match no path until the
chains are stitched; that item stands in the pending list.
