004: routed layout at the RTL freeze, whole sign-off
====================================================

This run takes the frozen RTL (commit c1b9549) through the committed flow to
GDS in about 15 minutes, and through the whole sign-off in both modes. Its
flow differs from run D of record 003 in two ways: the detailed router and
the ECO's reroutes start at met1, and the link stage reads no position past
its window. The ECO kept its first round, so the layout meets timing on the
flow's own extraction:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.053, total -0.165, hold slack 0.086, pins at or over limits 34.
   [INFO RCX-0911] Round 1 kept: setup slack 0.131, total 0.000, hold slack 0.122, pins at or over limits 10.

.. list-table::
   :header-rows: 1

   * - group
     - setup WNS at ss (ns)
     - hold WNS at ff (ns)
   * - clk_core
     - +0.130
     - +0.128
   * - clk_fe0
     - +3.727
     - +0.122
   * - clk_fe1
     - +2.191
     - +0.143
   * - clk_mrg
     - +2.267
     - +0.127
   * - recovery and removal
     - +0.186
     - +0.194

The tightest checks are the core reset's release from its synchronizer to
the stage tables across the die, which ride on repair buffers, and the
core's stop controls fanning out to the stages.

Own checks
----------

* ``make check-clocks``: recovery and removal are met in every domain, both
  modes and all corners (worst recovery +0.186 ns at ss on clk_core, worst
  removal +0.194 ns at ff on clk_fe0). Insertion is over budget on every tree
  at ss (clk_core 6.94 ns, clk_fe0 5.16, clk_fe1 5.25, clk_mrg 4.22, late and
  derated; through clk_scan up to 8.13 ns) and clk_core's skew is 0.75 ns at
  ss (0.47 at tt, 0.34 at ff). The case with tightened limits fails as it
  must.
* ``make scan-shift``: all 32 chains of the routed netlist shift a 2,048-bit
  pattern and return it exactly (3,677 cycles, 14 s). The broken-link case
  fails as it must.
* ``make equivalence``: the routed netlist is proved equal to the RTL in 88 s
  (scan_en held at 0, scan_out off both sides, x in the RTL taken as any
  value, no clock glitch rule).

Sign-off
--------

The whole sign-off ran on this layout in both modes at all three corners, but
did not finish: the machine stopped during its design-rule step, so drc,
routing, clocks, exceptions, sdc, constrained, goals and record gave no
verdict. A second whole run on a rebuild of the same layout (the rebuild
reproduced every stage's figures) ended after 36 minutes when the operating
system killed it for memory, while trial flows ran beside it; the kit's DRC
deck that it had started ran on to its end and left 16 npc.2 markers in its
report, all where an and2_0 abuts another cell. That count was read from the
deck's own report, with no sign-off verdict. What the first run judged:

.. code-block:: text

   PASS  lock, design, size, structure, grid, equiv, macros, rtl, crossings,
         placement, power, lvs (10 of 10), parasitics, corners, ir
   OPEN  antenna      53 nets break an antenna ratio (25 at SRAM inputs)
   OPEN  electrical   slew: 78 pins over 0.5 ns at ss, 20 at tt, 2 at ff, in
                      both modes; port_buffers: scan_in[9], scan_in[10] and
                      scan_out[19] meet a flop with no buffer
   OPEN  slack        setup func ss -0.043 ns on 2 endpoints; hold shift
                      -2.05 / -1.23 / -0.83 ns at ss / tt / ff on 115 / 172 /
                      188 endpoints; output hold shift scan_out[29], [31]
                      -0.34 / -0.25 / -0.19 ns
   OPEN  mutants      24 of 30 general caught (26 needed), 15 of 20 control

The function checks of this run used the bench of the RTL fix (commit
1c78d45), whose link_loss run still expected no framing error; with the
corrected bench (commit 6bf3a03) bench, coverage and the gate simulation of
the synthesized and the final netlists pass (24 of 24 runs), judged by
``signoff run --only`` on the same netlists.

Not done
--------

The antenna misses and the clock insertion need a layout change, and the
placed cell count (205,256 without taps and fillers) needs less setup
buffering in placement repair; none of these was tried in this run.
