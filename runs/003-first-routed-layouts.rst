003: first routed layouts
=========================

The flow gained its later stages: scan stitching by location (27 core chains,
2 per link, 1 merger), clock trees from the scan muxes, global routing with
repair, detailed routing, a timing ECO, fillers and the GDS merge. From
synthesis to GDS a run takes 12 to 15 minutes on 8 threads. Four layouts were
routed in a row, each changing what the one before showed. The RTL is that of
commit 1c78d45 for runs A and B, with the clock controller fix of 7205b19 for
run D; run C has the flow of run B with the west channel.

Global routing across the bank rows
-----------------------------------

Run A kept the plan's 60 um channels. Global routing stopped with overflow on
4% of the die, almost all of it vertical and over the two bank rows:

.. code-block:: text

   [WARNING GRT-1285] 1792 nets must cross the edge of the area from (0.0, 489.9)
   to (2125.2, 1980.3) um, but at these settings the router counts 1228 tracks

The SRAM's LEF obstructs met1 and met2 over the whole macro, 97% of met3 and
670 of its 683 um width on met4. Every net between the logic bands therefore
crosses a bank row in a channel. The placement estimate had not shown this,
because it let long nets run on li1, which the SRAM's LEF does not obstruct
and which costs 72 ohm/um. Global routing now keeps signals on met1 to met4
and clocks on met3 and met4, and the channels are 200 um wide (run B).

Run B routed, but 245 pins broke the 0.5 ns slew limit, and setup missed by
0.554 ns on clk_core. Almost every offending net started or ended within
50 um of the west core edge and ran 2.5 to 3.3 mm between points 0.5 mm apart:
with bank 3 and bank 4 flush with the west edge, the west end of the centre
band reaches the outer bands only through the first channel. Run C adds a
200 um channel along the west edge.

Run D adds the fix of the link clock controller below, moves antenna repair
ahead of the timing repairs (antenna load cells had been the drivers of a
third of the slew misses at global route), and repairs routed nets that sit
within 10% of an antenna ratio. Its ECO rounds were all undone: a round that
let the detailed router use li1 left 1.2 mm nets with 4 to 5 ns of wire delay.
The detailed router now starts at met1.

.. list-table::
   :header-rows: 1

   * - run
     - channels
     - global route above capacity
     - routed WNS clk_core (ns)
     - recovery WNS (ns)
     - pins over slew limit
   * - A
     - 60 um, banks flush west
     - 4% of the die, stopped
     - not routed
     - not routed
     - not routed
   * - B
     - 200 um, banks flush west
     - 0.7%
     - -0.554
     - -0.510
     - 245
   * - C
     - 200 um and 200 um at the west edge
     - 1.3%
     - -0.166
     - -0.139
     - 55
   * - D
     - as C
     - 2.6%
     - -0.258
     - -0.161
     - 129

Slack is at ss_100C_1v60 on the flow's own extraction, after the ECO stage.
Hold met at ff_n40C_1v95 in every run (+0.076 ns or more), and the router
left no violations (B, C and D each had 2 to 13 wire loops on li1, which it
reports separately).

Clock trees
-----------

The tree builder branches in two at every level. For clk_core, 37,485 flops
and 16 SRAM clock pins spread over 3.7 x 2.5 mm, that gave 13 to 20 levels at
about 0.35 ns each at ss, for 5.6 to 5.9 ns of insertion with the first
settings. Wider clusters (48 sinks, 150 um), longer hops between buffers and
a looser slew aim above the leaves brought it to 4.9 to 5.3 ns; larger
clusters made it worse (7.1 ns at 64 sinks). The link trees, whose roots sit
in the south band 2.3 mm from their north pins, came to 3.5 to 4.5 ns and the
merger tree to 2.9 to 3.2 ns. All of these miss the plan's 3.5 ns, and
clk_core misses its 4.0 ns. The worst setup paths of runs C and D are the
core's drain and stop controls fanning out from the twin branch to the
stages: 5% of derate on 5 ns of unshared tree is 0.5 ns of the period.

Scan shift and the hold synchronizer
------------------------------------

The shift-mode removal check of run B and the scan shift simulation of the
stitched netlist found the same fault. The feed's link watcher drives the
reset of each link controller's hold synchronizer, and in shift mode that
watcher flop shifts chain data, so it cleared two flops of chains 28 and 29
at random (removal slack -1.42 ns at ss in shift mode). test_mode now holds
that reset off (commit 7205b19). On run D's routed netlist all 32 chains
shift a 2,048-bit pattern and return it exactly.

What was not checked
--------------------

The whole sign-off ran once, on run B (see the README's table for its
verdicts). Runs C and D were judged only by the flow's reports and the scan
shift check.
