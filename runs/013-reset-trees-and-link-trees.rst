013: reset trees, own trees on the links, bench for three mutant survivors
==========================================================================

Run 012 signed off the mended RTL but left clk_fe0 and clk_fe1 at 3.75 and
3.77 ns at ss, later than run 010's 3.59 and 3.67 ns. Own inverter trees on
the links had met their budgets in its trials, but global routing then left
the core's recovery short. This run finds and mends that cause in the flow,
lays out the same RTL once more and signs it off: RTL of commit 533d02f,
flow of commit a199dd8, bench of commit 4de02d1.

Reset trees
-----------

The core's reset reached its far registers through a chain of some 45
buffers, about 10 ns at ss, which timing-driven placement and its repair
built below the synchronizer's test bypass. The chain's delay moved by
0.28 ns when the links took own trees, more than its margin. Placement
repair now takes out every buffer and inverter below the bypass gates of
the core's reset and of each link's reset and builds a balanced buffer tree
in their place (``flow/reset_tree.tcl``): pins cut into parts of equal count
in fours, at most 0.15 pF a buffer, a repeater every 600 um along ways that
go round the SRAMs, and a slew repair to 0.30 ns on the placement estimate
and again on the global routes. Later repairs leave the tree alone.

A first version left the tree open to repair. The placement stage's repair
then cut its buf_12 cells down to buf_2 and strung slew buffers along the
wires, and the worst recovery fell to -2.6 ns before timing repair. Kept
from repairs but repaired on the placement estimate alone, the tree read
0.54 ns at the inputs of bottom buffers on the routed layout, where the
global routes had read 0.52 and the placement estimate 0.28, so the repair
now runs on the global routes too.

.. list-table::
   :header-rows: 1

   * - core reset, from the synchronizer's bypass to the far register
     - run 012
     - run 013
   * - cells in series
     - about 45 buffers
     - 13 tree buffers, then the tracklet buffer's own reset buffers
   * - delay at ss on the routed layout
     - about 10 ns
     - about 5 ns through the tree
   * - worst recovery after the ECO (flow)
     - +0.496 ns
     - +0.482 ns

The worst recovery path now ends on the tracklet buffer's pointer
synchronizers, whose reset is the core's ANDed with the unit's own, behind
a dozen buffers and hold buffers that repair puts there. That net was left
to repair.

Clock trees
-----------

With the reset trees in place, both branches of each link take own trees.
Each trial below runs the flow from placement and is read by ``make
check-clocks`` (ss, functional mode, and the latest tree through clk_scan).

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core, skew
     - clk_fe0, skew
     - clk_fe1, skew
     - clk_mrg, skew
     - through clk_scan
     - recovery (flow)
   * - run 012's layout
     - 4.12, 0.53
     - 3.75, 0.14
     - 3.77, 0.30
     - 3.33, 0.53
     - 4.19 to 4.38
     - +0.496
   * - reset trees (first version), links on the builder's trees
     - 4.20, 0.61
     - 3.85, 0.19
     - 3.90, 0.22
     - 3.64, 0.83
     - up to 4.46
     - +0.361
   * - reset trees (first version), own trees on the links
     - 4.22, 0.60
     - 3.31, 0.45
     - 2.99, 0.50
     - 3.69, 0.75
     - up to 4.66
     - +0.462
   * - reset trees kept from repairs
     - 4.15, 0.54
     - 3.25, 0.38
     - 3.25, 0.75
     - 3.30, 0.50
     - up to 4.39
     - +0.720
   * - with delay buffers ahead of an early twin, slew repair of the reset
       trees on the global routes, clk_fe1 {2 2 8}
     - 4.12, 0.51
     - 3.40, 0.27
     - 3.42, 0.74
     - 3.29, 0.52
     - up to 4.60
     - +0.422
   * - as above, clk_fe1 {2 2 4}, split of second-level inverters allowed
     - 4.18, 0.51
     - 3.41, 0.28
     - 3.56, 0.66
     - 3.29, 0.46
     - up to 4.57
     - +0.622
   * - as above, clk_fe1 {2 4 4}
     - 4.11, 0.49
     - 3.38, 0.20
     - 3.26, 0.64
     - 3.29, 0.50
     - up to 4.44
     - +0.399
   * - as above, clkinv_2 and clkinv_1 in the evening (kept)
     - 4.15, 0.48
     - 3.42, 0.27
     - 3.17, 0.55
     - 3.28, 0.36
     - up to 4.39
     - +0.482

Each link's free branch (the twin) has a shorter trunk than its gated branch
and came 0.4 to 0.55 ns early. ``port_clock_balance`` only took buffers out
of a late branch, so it now also puts clkbuf_2 stages ahead of an early
one while each brings the means closer; on the kept flow it added three to
clk_fe0's twin and one to clk_fe1's at the tree stage. clk_fe1's skew came
from inside its trees: on the layout with {2 4 4}, 29 of the gated branch's
32 bottom inverters had been made clkinv_4, the smallest the evening could
choose, and its registers still spread over 0.63 ns. With clkinv_2 and
clkinv_1 in the evening's choice the domain spread over 0.55 ns. With
{2 2 4} a bottom inverter of clk_fe1 drove 0.39 pF and read 0.51 ns at its
loads routed, over what the flow allows, and {2 2 8} left one branch
0.68 ns after the earliest register, so clk_fe1 is split {2 4 4}.

Layout
------

The flow of commit a199dd8 from placement repair on (synthesis to
placement unchanged and byte for byte the same as run 012's), 8 threads.

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - run 012
     - run 013
   * - setup after the ECO, clk_core (ns)
     - +0.456
     - +0.427
   * - recovery (ns)
     - +0.496
     - +0.487
   * - hold at ff (ns)
     - +0.113
     - +0.105 (removal, clk_mrg)
   * - global routing after the repairs
     - 416 tracks on 369 edges
     - 509 tracks on 443 edges
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - standard cells without taps, fillers and decaps
     - 206,980
     - 207,161
   * - insertion clk_core, clk_fe0, clk_fe1, clk_mrg (ns)
     - 4.12, 3.75, 3.77, 3.33
     - 4.152, 3.418, 3.172, 3.283
   * - skew clk_core, clk_fe0, clk_fe1, clk_mrg (ns)
     - 0.525, 0.139, 0.295, 0.529
     - 0.476, 0.269, 0.547, 0.361
   * - insertion through clk_scan (ns)
     - 4.19 to 4.38
     - 4.02 to 4.39
   * - worst slew at a clock tree cell's input, at a reset tree cell's
       input (flow's routed layout, ns)
     - 0.363, no reset tree
     - 0.368, 0.398

The project's clock check fails on insertion at ss only where run 010 did
too, each figure no later than run 010's: clk_core 4.152 ns against 4.0
(4.19 on run 010) and every tree through clk_scan (4.02 to 4.39 ns against
4.21 to 4.45). clk_fe0, clk_fe1 and clk_mrg meet their 3.5 ns budget, and
skew is within 0.6 ns in every domain.

Sign-off
--------

``make signoff`` on the layout of commit a199dd8 (GDS, views, the own checks
and the whole sign-off, 115 minutes) ended SIGNOFF PASS: 29 checks passed,
five not applicable (frozen, rebuilt, levels, faults, record). It exited
with an error because the project's clock check failed as listed above; the
clock check's failing case, the views check with its case, the floorplan
check with its three cases, the scan shift with its broken chain and the
equivalence check with its swapped bit all behaved as they must. From its
reports:

.. code-block:: text

   slack recovery/func/ss_100C_1v60  0.33574 ns, u_core_reset.second_stage$_DFF_PN0_/Q to u_tracklet_buffer.u_rd_pointer_sync.g_bit[1].u_sync.second_stage$_DFF_PN0_/RESET_B
   slack setup/func/ss_100C_1v60     0.42407 ns, g_row[7].u_engine.u_divider.divisor_stage[0][0]$_DFF_P_/Q to g_row[7].u_engine.u_divider.remainder[1][23]$_DFF_P_/D
   slack hold/func/ff_n40C_1v95      0.098605 ns, u_tracklet_buffer.u_wr_pointer_sync.g_bit[8].u_sync.first_stage$_DFF_PN0_/Q to ...second_stage
   slack removal/func/ff_n40C_1v95   0.094283 ns, u_mrg_reset.second_stage$_DFF_PN0_/Q to u_mrg_clock.stop_ack$_DFF_PN0_/RESET_B
   electrical slew/func/ss_100C_1v60 0 pins over; worst g_row[1].u_bank.u_sram.u_macro/addr0[6] 0.1662 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80     134.6 ps (at most 150), 0 of 44507 pins over
   mutants all      90 % (at least 85), 27 of 30 caught
   mutants control  80 % (at least 70), 16 of 20 caught
   ir drop/VGND     0.047333 % (at most 2), 0.852 mV
   SIGNOFF PASS ctf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 012
     - run 013
   * - setup at ss (functional; shift)
     - +0.231 ns (pt_in_data into the pass-through); +2.20 ns
     - +0.424 ns (row 7's divider); +7.90 ns
   * - recovery at ss
     - +0.414 ns (core reset to a link stage's window)
     - +0.336 ns (core reset to the tracklet buffer's pointer synchronizer)
   * - hold at ff (both modes), removal at ff
     - +0.0986 ns, +0.102 ns
     - +0.0986 ns, +0.0943 ns
   * - electrical
     - no pin over a limit, worst slew 0.106 ns
     - no pin over a limit, worst slew 0.166 ns (an SRAM address pin)
   * - clocks (sign-off's)
     - clock slew 134 ps at tt, port registers within 0.31 ns of their mean
     - clock slew 135 ps at tt, port registers within 0.37 ns of their mean
   * - coverage, mutants
     - lines 99.4%, branches 98.7%; 26 of 30 general, 14 of 20 control
     - lines 99.4%, branches 98.7%; 27 of 30 general, 16 of 20 control
   * - LVS, DRC, routing, antenna, grid, macros, placement
     - LVS 10 of 10, DRC 0 violations, the rest pass
     - LVS 10 of 10, DRC 0 violations, the rest pass
   * - IR, power
     - 0.047% on VGND, 0.042% on VPWR; 448 mW
     - 0.047% on VGND, 0.042% on VPWR; 441 mW
   * - clock-to-output of mrg_valid at ss, tt, ff (views)
     - 4.431, 2.359, 1.552 ns
     - 4.599, 2.451, 1.612 ns

Recovery at ss lost 0.08 ns and removal at ff 0.008 ns against run 012,
both still met; the worst recovery path is now the tracklet buffer's
combined reset, which the reset trees do not cover. The views' clock-to-output
grew by 0.17 ns at ss with clk_mrg's tree.

Mutants 7, 94 and 105 of run 012's check are caught by new bench parts
(``stall_last_stage`` in ``stop_restart``, ``stop_overflow_read`` in
``core_phase``, and a stop of link 1 that ends while its clock is away in
``link_loss``). The survivors are 1, 18 and 25 (general) and 96, 99, 101 and
110 (control); *Top-level testbench*, section Mutant survivors, gives for
each why no input that the interface allows tells it apart at the ports.

Not done
--------

* clk_core's insertion (4.152 ns) and the trees through clk_scan (4.02 to
  4.39 ns) stay over the budgets, though no later than on run 010.
* Global routing ends with 509 tracks over on 443 edges, against 416 on 369
  on run 012, with no edge short of tracks.
* The reset of the tracklet buffer's pointer synchronizers (the core's reset
  ANDed with the unit's own) keeps repair's buffer chain; it sets the worst
  recovery.
* The layout tool warns that crosstalk could flip two to four nets of the
  core's reset tree (an estimate of 0.63 to 0.72 of the supply); it cures
  such nets elsewhere with stronger drivers, but leaves the tree, which is
  kept from repairs. Sign-off has no noise check, and none was run.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit ca0ecee with an empty HOME
(exit 0, 1 hour 59 minutes). Its flow, run from synthesis in a build folder
of its own, gave the same final DEF as the signed-off layout (SHA-256
b93aa9c562f7fcfd...), so the layout rebuilds from the committed files.
