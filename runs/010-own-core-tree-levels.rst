010: own levels of clk_core's tree, its gate at the pin, and mux2_8
===================================================================

Run 009 signed off with clk_core's tree at 5.50 ns of insertion at ss
against its budget of 4.0 ns, clk_fe0 and clk_fe1 0.16 and 0.25 ns over
3.5 ns, and every tree through clk_scan at 5.47 to 5.77 ns. This run takes
the frozen RTL (commit c1b9549) through the flow of commit f280394 and runs
the whole sign-off with the bench of commit 5e12c51, both unchanged since
run 007. Commit d07c286, the first half of the change, was signed off on
its own as well (below).

Cause
-----

Below clk_core's root gate the tree builder had built eleven levels on run
009's routed layout (the flow's extraction, ss): one clkbuf_16 behind the
gate, then levels that branch in twos (one, two, four, seven, 14, 32, 100
and 316 cells), and 1,245 leaf buffers with 28 to 33 registers each, the
last of them at depth nine to eleven. Each level took 0.35 to 0.5 ns, so
that the registers came 3.97 ns after the gate's output (1.52 ns). The
record of run 009 took the tree to be bounded by its wires; counted by
levels, the branching in twos cost more than the wires: 1,245 leaves need
about five levels that branch in fours, and a clock inverter takes 0.1 to
0.45 ns a level where a clkbuf_16, two stages, takes 0.35 to 0.5.

Fix
---

``flow/clock_tree.tcl`` keeps the builder's leaf buffers and rebuilds the
levels above them from clk_core's root gate (the twin, with 50 registers,
keeps the builder's tree):

* The leaf buffers are cut from the top down into parts of equal count,
  each cut across the longer side of the part's box, in twos for the two
  top levels, whose wires are long, and in fours below (``OWN_TREE_FANOUTS``
  = ``clk_core {2 2 4 4 4}``): 256 bottom groups of four or five leaf
  buffers, and every path passes six inverter levels.
* Each bottom group gets a clkinv_16 at its middle, and each higher node
  clkinv_16 cells at the middle of its children's box, which makes the
  branches of a node as near equal in length as the box allows. Branches
  that together load one inverter over 0.30 pF on the placement estimate
  are shared out among several side by side (42 nodes).
* Level by level from the top, inverters whose registers come more than
  0.04 ns before the level's latest are made smaller (clkinv_8, clkinv_4)
  while they stay no later than it and within 0.35 ns of slew: 527 of them.
* The root gate, back at the RTL's sdlclkp_4, first stands beside the top
  node behind a clkbuf_16 (commit d07c286: its own edge into the top
  inverters read 0.40 ns routed). Commit f280394 moves it 12 um below its
  scan mux at the pin, where it drives a trunk of its own (1,685 um, two
  clkinv_16 stages) to the top inverters; the port's trunk then feeds the
  twin alone.
* Every scan mux becomes a mux2_8, the same function at twice the RTL's
  mux2_4 drive: 0.40 against 0.48 ns into 0.04 pF at ss.
* The twin, balanced by the builder against the old gated branch, is then
  1.1 ns late: ``port_clock_balance`` now also runs at the tree stage on the
  placement estimate, where the twin's delay chain loses six clkbuf_8, and
  again on the global routes, where it loses one more.

On the routed layout of commit d07c286 (gate beside the top node, mux2_4)
clk_core's latest register was reached like this at ss (``make
check-clocks``'s session, final SPEF, late delays):

.. code-block:: text

   clk_core (in)                         0.113
   scan mux (mux2_4)                     0.596
   trunk, two clkinv_16 stages           1.125
   root gate (sdlclkp_4)                 1.525
   clkbuf_16 beside the gate             1.844
   six inverter levels                   3.899
   leaf buffer (clkbuf_16, 28 registers) 4.333

On commit f280394's the gated branch's registers span 3.69 to 4.11 ns
(mean 3.92), and the latest register of the domain is on the twin,
``u_core_clock.stop_ack`` at 4.189 ns: the twin's 50 registers span 3.74 to
4.19 ns, its mean 0.10 ns after the gated branch's, less than half of the
next chain buffer's 0.19 ns.

Probes
------

Each probe ran the tree stage on run 009's stitched database with the
gate beside the top node and mux2_4, unless named. A clkbuf_16 after the
gate is in the rows with mux2_8, in the clusters' row and in the routed rows
from the one of 0.25 pF on; with the gate at the pin the gate's own trunk
takes its place. The first columns read
the latest register and the spread over clk_core's registers and SRAM clock
pins on the placement estimate after the stage's repairs; the routed rows
went through the whole flow and were read by ``make check-clocks``.

.. list-table::
   :header-rows: 1

   * - probe
     - clk_core at ss, latest (ns)
     - spread (ns) and other figures
   * - the builder's tree (run 009's flow)
     - 5.220
     - not read
   * - halves at every level, seven cuts (eight levels), load 0.25 pF
     - 4.809
     - not read
   * - fan-outs 2 2 2 4 4, load 0.25 pF
     - 4.526
     - 0.451
   * - 2 2 4 4 4, 0.25 pF
     - 4.321
     - 0.417
   * - 2 2 4 4 4, 0.20 pF
     - 4.306
     - 0.383
   * - 2 2 4 4 4, 0.30 pF
     - 4.343
     - 0.311
   * - 2 4 4 4 4, 0.25 pF
     - 4.688
     - 0.753
   * - 2 2 2 2 2 4 4, 0.25 pF
     - 4.740
     - 0.590
   * - 4 4 8 (four levels), 0.25 pF
     - 4.669
     - 0.454
   * - 2 8 8 (four levels), 0.25 pF
     - 4.590
     - 0.655
   * - 2 2 4 4 4, 0.30 pF, mux2_8
     - 4.187
     - 0.312
   * - the same with the gate at the pin (kept)
     - 4.054
     - 0.312
   * - the same with the leaf buffers made clkinv_8 and five levels: 2 4 4 8,
       4 4 4 4, 2 2 4 8, 2 2 8 4, 2 2 8 8
     - 4.174, 4.008, not read, not read, not read
     - 0.583, 0.386; single branches loaded to 0.45 to 0.57 pF
   * - clusters of 64 sinks within 200 um for the builder (all domains)
     - 4.300
     - 0.448; clk_fe0 3.486, clk_fe1 3.638, against 3.489 and 3.617
   * - routed: 2 2 4 4 4, 0.20 pF, no buffer after the gate
     - 4.406
     - 0.555; setup +0.130 ns; 0.398 ns of slew at the top inverters
   * - routed: 0.30 pF, no buffer after the gate
     - 4.404
     - 0.563; setup +0.356 ns; 0.397 ns at the top inverters
   * - routed: 0.25 pF with the buffer
     - 4.312
     - 0.687, over the 0.6 ns budget; not looked into further
   * - routed: 0.30 pF with the buffer (commit d07c286)
     - 4.343
     - 0.523; setup +0.409 ns; worst clock pin 0.374 ns
   * - routed: the same with mux2_8
     - 4.254
     - 0.481; clk_fe0 3.551, clk_fe1 3.718
   * - routed: mux2_8 and the gate at the pin (commit f280394)
     - 4.189
     - 0.496; setup +0.103 ns; worst clock pin 0.385 ns
   * - routed: the same with clkinv_8 leaves, 4 4 4 4
     - 4.055
     - 0.492; setup +0.280 ns; 0.444 ns of slew on the top level's inputs,
       too near sign-off's 0.5 ns: not kept

Four levels load the upper inverters with 0.5 to 0.6 pF and come later;
cuts in fours higher up leave the nodes far from their children. The same
levels on the link domains, fan-outs 2 4 4 on both the gated branch and the
twin of each, read clk_fe0 at 3.466 ns and clk_fe1 at 3.650 on the
placement estimate against the builder's 3.489 and 3.617, but spread their
registers by 0.39 and 0.62 ns against 0.05 and 0.06: not kept, as in run
009's trials.

Layout and checks
-----------------

Measured by ``make check-clocks`` (flow's extraction, late delays):

.. list-table::
   :header-rows: 1

   * - tree
     - run 009 at ss: insertion, skew (ns)
     - commit d07c286 at ss
     - run 010 at ss
     - run 010 at tt
     - budget
   * - clk_core
     - 5.495, 0.495
     - 4.343, 0.523
     - 4.189, 0.496
     - 2.424, 0.295
     - 4.0, 0.6
   * - clk_fe0
     - 3.655, 0.157
     - 3.663, 0.177
     - 3.591, 0.172
     - 2.084, 0.123
     - 3.5, 0.6
   * - clk_fe1
     - 3.750, 0.158
     - 3.694, 0.157
     - 3.671, 0.177
     - 2.114, 0.118
     - 3.5, 0.6
   * - clk_mrg
     - 3.161, 0.147 (met)
     - 3.151, 0.074 (met)
     - 3.077, 0.088 (met)
     - 1.762, 0.067
     - 3.5, 0.6
   * - through clk_scan
     - 5.47 to 5.77
     - 4.47 to 4.65
     - 4.21 to 4.45
     - 2.38 to 2.57
     - 3.5 (4.0 on clk_core)

Recovery at ss is +0.411 ns at worst (clk_core) and removal at ff
+0.204 ns (clk_fe0).

.. list-table::
   :header-rows: 1

   * - figure (flow, ss unless named)
     - run 009
     - commit d07c286
     - run 010
   * - setup on clk_core after the ECO
     - +0.212 ns
     - +0.409 ns
     - +0.103 ns (bank 3's candidate data to link stage 2, launched at
       3.969 ns and captured at 3.501 ns with OCV, 0.215 ns of it given
       back as reconvergence)
   * - hold at ff
     - +0.138 ns
     - +0.130 ns
     - +0.133 ns
   * - worst slew on a clock pin
     - 0.391 ns
     - 0.374 ns
     - 0.385 ns (the twin's tree)
   * - router markers
     - 0
     - 0
     - 0
   * - tree stage's run time
     - 87 s
     - 148 s
     - about 150 s

Sign-off
--------

Two whole sign-offs ran, each by ``make signoff``:

* On commit d07c286 (109 minutes, beside the trials of this run) it ended
  SIGNOFF PASS, 29 checks passed and five not applicable: setup +0.439 ns
  (functional, ss; ``g_stage[3].u_stage.seed_bin[1]`` to
  ``condition_ready``), hold +0.122 ns in the functional mode and +0.093 ns
  in the shift mode at ff (``scan_in[7]`` to a scan input of link stage 4),
  recovery +0.865 ns at ss, removal +0.120 ns at ff (clk_mrg's
  ``stop_ack``), static IR drop 0.047%, power 436 mW.
* On commit f280394 (87 minutes for the GDS, the views, the own checks
  and the sign-off, on flow stages that make had just built from that
  commit in the same folder) it passed:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, equiv, antenna,
         gatesim, grid, placement, mutants, macros, rtl, crossings, lvs,
         parasitics, electrical, corners, slack, power, exceptions, clocks,
         sdc, constrained, ir, drc, routing, goals
   N/A   rebuilt, frozen, levels, faults, record
   figures: bench_bin_cycles=14.3 power_mw=436.64 period_ns=9.98
            setup_slack_ns=0.091271 hold_slack_ns=0.11971 timed_endpoints=2.4459e+05
   SIGNOFF PASS ctf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - commit d07c286
     - run 010
   * - pins over 0.5 ns at ss
     - 0
     - 0
     - 0
   * - setup, functional ss
     - +0.270 ns
     - +0.439 ns
     - +0.091 ns (``g_stage[6].u_stage.trk_valid`` to the writer's
       ``wr_data[50]``)
   * - setup, shift ss
     - +4.08 ns
     - +3.46 ns
     - +2.57 ns (``stop_ack_fe1`` output)
   * - hold, functional ff / shift ff
     - +0.129 / +0.129 ns
     - +0.122 / +0.093 ns
     - +0.120 / +0.120 ns
   * - recovery ss, removal ff
     - +0.369 ns, +0.169 ns
     - +0.865 ns, +0.120 ns
     - +0.399 ns, +0.180 ns
   * - static IR drop, worst rail
     - 0.047%
     - 0.047%
     - 0.047% (0.85 mV, VGND)
   * - power at the workload
     - 440 mW
     - 436 mW
     - 437 mW
   * - mutants, general / control; coverage
     - 26 of 30 / 15 of 20; 99.2% / 98.5%
     - 26 of 30 / 15 of 20; 99.2% / 98.5%
     - 26 of 30 / 15 of 20; 99.2% / 98.5%

``runs/signoff.csv`` holds run 010's figures, as the sign-off wrote them.
The setup margin at sign-off is +0.091 ns, the least of runs 008 to 010; the
flow read +0.103 ns on another clk_core path.

Not done
--------

clk_core's insertion stays 0.19 ns over its budget at ss, clk_fe0 0.09 ns
and clk_fe1 0.17 ns over theirs, and every tree through clk_scan 0.7 to
0.95 ns over 3.5 ns (0.45 ns over 4.0 on clk_core's). clk_core's latest
register is now on the twin, whose registers spread over 0.45 ns; one more
buffer out of its chain would bring the domain to 4.11 ns and its skew to
about 0.56 ns, and was not taken. The flow's setup margin on clk_core fell
from +0.409 to +0.103 ns between the two commits, on a path whose launch
clock comes 0.25 ns after its capture clock with reconvergence taken into
account; it was not looked into further. ``.ci/run`` was
not run again on a clean clone for this run.
