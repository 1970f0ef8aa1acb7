006: own trunk for clk_scan, and trials on the clock trees' slew
================================================================

Run 005 left two layout misses that come from the clocks: slew over the
0.5 ns limit at ss on 38 pins (the worst, 0.79 ns, on the clk_scan trunk
ahead of the scan muxes, most of the rest on clock tree nets) and 1.435 ns of
port skew through clk_scan in the shift mode (at most 1.2 ns). This run
takes the frozen RTL (commit c1b9549, unchanged) through the flow of commit
374f4f1, which gives clk_scan a trunk of its own, and records the trials on
the trees' slew that did not land.

Cause
-----

clk_scan is a clock only in the shift mode, and the tree builder works in
the functional mode, so it never built anything on clk_scan. The repairs
before the trees buffered it as data, and from the trees on every repair left
it alone as a clock of the shift mode. In the routed netlist of run 005 it
ran through two inverters, a buf_12, a buf_6, a buf_4 and four clkbuf_16 in
a row near the die's centre, and the last clkbuf_16 drove the merger's mux,
two more clkbuf_16 towards the core's and link 1's muxes and a buf_4 650 um
away on the way to link 0's, at 0.58 to 0.66 ns of slew on the flow's
extraction. Through it, the merger's tree, which is the shortest behind its
mux, was clocked 1.4 ns ahead of the core's tree while shifting.

Fix
---

``flow/scan_clock.tcl`` runs in the tree stage, after the trees are built.
It removes the old buffers, puts a clkbuf_16 at the port and one beside each
domain's muxes, and runs a line of clkbuf_8 repeaters 400 um apart between
them along the nearest channel between the SRAMs. It then times the shift
mode at ss and adds delay cells ahead of the early domains' drivers until
every domain's mean register arrival is within one clkbuf_2 (0.16 ns) of the
latest. The flow's log of the stage:

.. code-block:: text

   scan clock: 6 old buffers removed, 6 mux inputs
   scan clock: clk_mrg, 525 sinks, 3.073 ns behind its driver's input, 4.919 ns from the port
   scan clock: clk_fe0, 3245 sinks, 2.854 ns behind its driver's input, 6.124 ns from the port
   scan clock: clk_core, 37503 sinks, 4.389 ns behind its driver's input, 6.352 ns from the port
   scan clock: clk_fe1, 3245 sinks, 3.164 ns behind its driver's input, 5.153 ns from the port
   scan clock: clk_mrg was 1.433 ns early; a coarse delay cell added 0.966 ns
   scan clock: clk_fe1 was 1.198 ns early; a coarse delay cell added 1.043 ns
   scan clock: clk_mrg was 0.466 ns early; a fine delay cell added 0.159 ns
   scan clock: clk_mrg was 0.308 ns early; a fine delay cell added 0.160 ns
   scan clock: clk_fe0 was 0.227 ns early; a fine delay cell added 0.296 ns
   scan clock: worst slew 0.291 ns at scan_clock_clk_fe1_delay111629/A

The last fine cell overshot by 0.07 ns, since its delay was still the guess
of 0.3 ns. It is harmless, as the spread is then 0.22 ns.

Trials on the trees' slew
-------------------------

The tree nets over the limit are few and long: a level-two net of one gated
tree that reaches leaf buffers above and below the tracklet buffer's SRAMs,
the clk_fe0 port's net, which runs from the north edge past all three SRAM
rows to its mux at the south edge, and the roots of two gated trees. The
placement estimate that the tree builder works from reads at most 0.415 ns
on any clock pin, while the global routes read up to 0.69 ns, since the
SRAMs block met1 to met4 and the routes go round them. Each trial below was
judged on the flow's own numbers after global routing or after the ECO, and
none of them landed.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the tree builder's slew aim above the leaves at 0.3 ns, load ratio
       0.6 (against 2.0); a capacitance derate of 0.5 on its cells; a design
       or clock-path max transition of 0.3 ns during the build
     - the same tree in every case, cell for cell: these settings only bind
       the slew at the registers, which the sink slew limit already sets
   * - hops of at most 600 um between the tree's cells (against 1.5 mm)
     - clk_core's insertion from 4.6 to 6.9 ns on the builder's estimate; not
       taken further
   * - hops of at most 1 mm
     - insertion up by 1.2 ns, and 165 clock pins over 0.45 ns on the global
       routes against 191
   * - non-default rules on the upper half of the tree's levels
     - worse: 193 pins over 0.45 ns, worst 0.83 ns
   * - long clock nets cut at 700 um right after the tree is built, then the
       tree evened out again
     - 29 buffers in 25 nets; clk_core's skew rose from 0.13 to 1.26 ns, and
       evening out brought it back only to 1.13
   * - long clock nets cut at 1 mm after global routing
     - 11 buffers in 10 nets took the worst two nets under the limit, but
       setup fell by 0.6 ns and hold by 0.65 ns before repair
   * - ECO with its extra rounds and a 10% slew margin for repairs
     - no change: one round kept, the same 8 pins at the limit, all on clock
       nets, which the ECO's repairs leave alone

Layout and checks
-----------------

The flow of commit 374f4f1, rebuilt by ``make signoff`` in the project's own
build folder from the clock trees on (the stages before were unchanged),
gave a final netlist byte for byte equal to the trial build's, which ran
from synthesis. Against run 005 (layout of commit b078008):

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - placed cells without taps and fillers
     - 208,516
     - 206,969
   * - sign-off setup, functional ss
     - +0.177 ns
     - +0.160 ns
   * - sign-off hold, functional ff / shift ff
     - +0.081 / +0.089 ns
     - +0.079 / +0.126 ns
   * - sign-off port skew through clk_scan at ss
     - 1.435 ns, fails (at most 1.2)
     - met
   * - sign-off slew over 0.5 ns, ss / tt
     - 38 / 1 pins, worst 0.79 ns
     - 33 / 0 pins, worst 0.68 ns
   * - clock insertion through clk_scan at ss (own check)
     - up to 7.93 ns
     - 6.23 to 6.94 ns
   * - chain-end registers' clock arrival in the shift mode at ss (flow's extraction)
     - 6.01 to 7.51 ns
     - 6.00 to 6.48 ns

The functional trees are unchanged: insertion at ss is 5.78 ns on clk_core,
4.45 on clk_fe0, 4.37 on clk_fe1 and 4.00 on clk_mrg, and clk_core's skew is
0.646 ns (``make check-clocks``, which fails on these as before). Recovery
and removal are met (worst +0.146 ns and +0.219 ns).

The whole sign-off ran in 85 minutes on 8 jobs after the flow and the own
checks (scan shift of 32 chains, equivalence proved, floorplan check and
the failing cases of each). Its summary:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, equiv, placement,
         grid, gatesim, macros, power, rtl, antenna, crossings, lvs,
         parasitics, corners, slack, ir, drc, exceptions, sdc, constrained,
         routing, goals
   OPEN  mutants      24 of 30 general (the bench before commit 42aa353)
   FAIL  electrical   slew at ss: 33 pins over, worst antload208/A and
                      g_group[0].u_clock.u_mux.u_cell/A0 at 0.677 ns; and
                      the pending rows of tt slew, now met
   FAIL  clocks       the pending row of the port skew, now met
   N/A   record       14 figures were written to runs/signoff.csv
   SIGNOFF FAIL

The pending list was then brought to this run: the rows of tt slew and port
skew went, and the ss slew rows carry the new figures. The bench of commit
42aa353 (the ``asym`` run with more windows) catches 25 of 30 general
mutants in the check of that commit, one short of the bar.

Not done
--------

The clock tree's own slew is open: the clk_fe0 port's net, one level-two net
that reaches round the tracklet buffer, and the roots and upper levels of
three gated trees. Building the functional trees from muxes at the clock
pins, with trunks of our own down the channels, as done here for clk_scan,
would answer the port net and most of the rest, but was not tried. No
whole sign-off was run with the pending list as it now stands.

A clean clone of commit 5409169 ran ``.ci/run`` with an empty HOME in 98
minutes and exited 0: the function checks (mutants open at 25 of 30, as
pending), the flow at full size (the same final netlist), the floorplan
check and its failing cases, the early run (its pending exceptions row), the
layout checks, the scan shift with its failing case and the equivalence
proof.
