005: shift-mode hold, antennas and port buffers on the frozen RTL
================================================================

This run takes the frozen RTL (commit c1b9549, unchanged) through the flow of
commit b078008 (the changes of commit 0f7171f, with the global placement's
padding line that this layout was built with but that landed only in
b078008), which answers the layout misses of run 004: hold in shift
mode, the antenna nets that the flow's own check did not see, the scan ports
without a buffer, the slew of the test_mode net and the npc.2 markers. Five
trial layouts (L5 to L9), each rebuilt from synthesis with one more change
(about 9 minutes each on 8 threads), were judged by ``signoff run --only``
with the checks that each change was meant to move; L9 is the layout of the
commit and went through the whole sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - what sign-off then read
   * - L5
     - the shift mode (``constraints/ctf_shift.sdc``) loaded beside the
       functional one at both corners from the clock trees on, so that hold
       repair sees it
     - setup met at every corner (worst +0.079 ns); shift-mode hold met at ss,
       one endpoint at tt and ff (scan_in[1] to its first flop, -0.008 and
       -0.027 ns), against 115 to 188 endpoints and -2.05 ns on run 004;
       output hold met; 61 pins over the slew limit at ss, worst 4.02 ns on
       the test_mode net, the rest on clock tree nets (0.50 to 0.97 ns)
   * - L6
     - a buffer beside each of the 520 SRAM inputs that are not tied or
       clocks; a buffer on each scan port
     - antenna: 26 nets, none at an SRAM pin (25 on run 004); the rest at cell
       inputs, 0.1 to 6.6% over, and the enables of two always-enabled clock
       gates, 83% and 100% over, on tie nets up to 530 um long
   * - L7
     - a tie cell for each tied input; the layout tools read the cells' LEF
       without the diode's gate area
     - antenna: no net over a ratio
   * - L8
     - slew repair lifts the case analysis on test_mode for its own run
     - antenna: no net over a ratio
   * - L9
     - and2_0 padded like the tie cell before every legalization
     - the whole sign-off, below

The antenna difference between the flow and sign-off was read on one L6 net
with one gate: the layout tool's check gave the met4 side-area ratio at the
enable of ``u_mrg_clock.u_twin.u_cell`` as 1,487, sign-off as 5,554. The ratio
of the two, 3.73, is (0.159 + 0.4347) / 0.159: the tool added the diode's pin,
to which the kit's LEF gives a gate area of 0.4347 um2, to the gate. Without
that gate area in the tools' copy of the LEF, the flow's repair reaches what
sign-off reads.

Layout L9
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 136,338
   * - placed cells without taps and fillers
     - 208,516 (2.32 times the plan's 90,000), with 64,606 setup repair
       buffers, 1,740 hold buffers, 584 SRAM-input and scan-port buffers and
       176 diodes
   * - core, utilization
     - 3,690.12 x 2,458.88 um; 56.2% at the start, 62% after the finish
   * - flow's extraction, setup at ss
     - clk_core +0.196 ns, clk_fe0 +2.423, clk_fe1 +2.224, clk_mrg +2.692;
       recovery +0.164
   * - flow's extraction, hold at ff
     - functional +0.117 ns or more; shift mode +0.125 ns or more
   * - router
     - 0 violations, 0 wiring faults, 0 antenna nets by the flow's check; the
       ECO kept two rounds

The flow's ECO log:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.203, total -1.001, hold slack 0.113, pins at or over limits 37.
   [INFO RCX-0911] Round 1 kept: setup slack 0.075, total 0.000, hold slack 0.117, pins at or over limits 37.
   [INFO RCX-0911] Round 2 kept: setup slack 0.164, total 0.000, hold slack 0.117, pins at or over limits 13.

Own checks on L9
----------------

* ``make check-floorplan``: every item passes (outline, 56.2% starting
  utilization, macros, keep-outs, channel blockages, 577 pins, routing
  layers, 44,498 scan flops and the ports of 32 chains).
* ``make scan-shift``: all 32 chains shift a 2,048-bit pattern and return it
  exactly.
* ``make equivalence``: the routed netlist is proved equal to the RTL (exit 0,
  36 s; scan_en held at 0, x in the RTL taken as any value).
* ``make check-clocks``: recovery and removal are met in every domain, both
  modes and all corners (worst recovery +0.163 ns at ss on clk_core, worst
  removal +0.227 ns at ff on clk_fe0). Insertion is over budget on every tree
  at ss, less than on run 004 in the functional mode (clk_core 5.78 ns
  against 6.94, clk_fe0 4.47 against 5.16, clk_fe1 4.32 against 5.25,
  clk_mrg 3.95 against 4.22) and about as much through clk_scan (7.93 ns on
  the core tree); clk_core's skew is 0.643 ns at ss against the 0.6 ns
  budget (0.448 at tt). The check exits 1.

Whole sign-off on L9
--------------------

The whole sign-off ran on L9 in both modes at all three corners in 99
minutes on 8 jobs (``signoff run signoff/ctf.toml -D flow=...`` on the flow's
results of the layout L9), alone on the machine; its pending list was still
that of run 004. Its summary:

.. code-block:: text

   PASS  lock, design, bench (19 of 19), size, coverage, structure, equiv,
         grid, gatesim (24 of 24), placement, rtl, macros, crossings,
         lvs (10 of 10), power, parasitics, corners, exceptions, sdc,
         constrained, drc (0 violations), ir, routing, goals
   FAIL  antenna      only its pending row: no net breaks a ratio
   FAIL  slack        only its 7 pending rows: setup and hold met in both
                      modes at every corner (setup +0.177 ns, hold +0.081 ns)
   FAIL  electrical   slew/func and slew/shift at ss: 38 pins over, worst
                      load_slew111608/A 0.790 ns; at tt: 1 pin, 0.5225 ns;
                      and the pending rows of ff slew and port buffers
   FAIL  clocks       port_skew/shift/ss_100C_1v60/clk_scan: 1.4352 ns (at
                      most 1.2), u_mrg_clock.stop_ack$_DFF_PN0_/CLK at 5.924,
                      mean 7.359; 2 of 64 port registers over
   OPEN  mutants      24 of 30 general caught (26 needed), 15 of 20 control
   ERROR record       runs/signoff.csv has no row for ctf
   SIGNOFF FAIL

   figures: bench_bin_cycles=14.3 synth_cells=1.3634e+05 die_area_um2=9.2041e+06
   core_area_um2=9.0736e+06 cell_area_um2=2.6755e+06 wire_length_um=1.2137e+07
   power_mw=433.3 period_ns=9.98 setup_slack_ns=0.17688 hold_slack_ns=0.080839

Commit b616c5a then brought the pending list to what this run found: the
rows of antennas, slack, ff slew and port buffers went, and rows for the
slew at ss and tt and for the port skew came in. The record stays open:
``make signoff`` now runs the sign-off with ``--record``, and the next whole
run writes ``runs/signoff.csv``.

Not done
--------

No trunk of our own was tried for the clock trees, and nothing was done
about the 64,606 setup buffers of placement repair. Hold repair in both
modes added 1,740 hold buffers; the setup slack of the functional mode did
not suffer from it on L9 (+0.177 ns at sign-off, +0.196 ns on the flow's
extraction).
