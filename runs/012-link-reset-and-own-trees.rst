012: first beat after a link reset, own trees on clk_mrg, clock slew on the global routes
=========================================================================================

Run 011's layout of the repaired RTL failed sign-off on two clock pins and
came out later than run 010 on every clock. A further fault was found at the
ports: after a link reset the first beat taken could be the one on the sixth
or seventh link edge in place of the fourth. This run mends the RTL, tries
the causes of the clock figures on the mended netlist, and lays out and signs
off the result once: RTL of commit 533d02f, bench of commit a4d6360, flow of
commit 807a672.

First beat after a link reset
-----------------------------

A link reset stops the heartbeat as a lost clock does, so the core's watcher
took the link as absent after 8 core cycles and raised its lost flag inside
the reset. The flag reaches the ingest through a reset synchronizer on the
link's free clock and holds its pipeline clear until the watcher has seen the
heartbeat again, about five link cycles past the domain's own synchronized
release. A marker in that time opened a frame that was never written.

The watcher now raises the flag only after a heartbeat change seen since the
core's copy of the link reset (``fe_clear_core_n``) was last released, and
that reset clears it. The bench part ``link_reset_first_beat`` (run
``reset_alone``) makes 24 link resets of 201 to 400 ns in mid-traffic, 12 on
each link, with the next marker on the 4th, 5th or 6th link edge after the
release (six times each) or on the 7th, 9th or 12th (twice each), and checks
each frame against the model and the empty-bin counters.

.. list-table::
   :header-rows: 1

   * - RTL
     - two-state, seeds 1 to 5
     - four-state
   * - commit 675771d (before the mend)
     - BENCH FAIL, 15 of 24 frames lost on every seed (edge 4: 6 of 6, edge
       5: 6 of 6, edge 6: 3 of 6), 75 to 103 tracklets differ from the model
     - BENCH FAIL, 12 of 24 lost
   * - commit 533d02f
     - BENCH PASS, none lost
     - BENCH PASS

The first part of ``reset_alone`` passes on both. The feed's unit bench
checks the new rule of the lost flag and has a case of a link reset while its
clock is lost; its check failed on a copy of the watcher with the old rule
and on one with ``clear_n`` left out of the flag.

Clock trees
-----------

Each trial below is a layout of the mended RTL through the routed ECO, read
by ``make check-clocks`` (ss, functional mode, and the latest tree through
clk_scan). Timing is the flow's worst setup slack on clk_core and its worst
recovery after the ECO.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core insertion, skew (ns)
     - clk_fe0
     - clk_fe1
     - clk_mrg insertion, skew
     - through clk_scan
     - setup, recovery (ns)
   * - run 010 (RTL before the repairs)
     - 4.19, 0.50
     - 3.59
     - 3.67
     - 3.08
     - 4.21 to 4.45
     - signed off
   * - run 011's flow
     - 4.12, 0.56
     - 3.70
     - 3.74
     - 4.52, 0.71
     - up to 4.78
     - +0.374, +0.409
   * - repeater every 1,500 um
     - 4.09, 0.61
     - 3.68
     - 3.62
     - 3.90, 0.39
     - up to 4.37
     - -0.661, -1.009
   * - units started in run 010's places, 1,500 um
     - 4.36, 0.82
     - 3.36
     - 4.66
     - 3.90, 0.41
     - up to 5.36
     - +0.373, +0.936
   * - as above, merger units fenced beside the buffer SRAMs
     - 3.97, 0.70
     - 3.70
     - 4.80
     - 3.85, 0.26
     - up to 5.28
     - -1.391, +0.411
   * - own tree on clk_mrg, clock slew repair
     - 4.14, 0.66
     - 3.77
     - 3.81
     - 3.32, 0.58
     - up to 4.40
     - +0.418, +0.437
   * - own trees on all four clocks, clock slew repair
     - 4.20, 0.72
     - 3.28
     - 2.99
     - 3.34, 0.57
     - up to 4.44
     - +0.077, +0.042
   * - own tree on clk_mrg, both evened again on the global routes
     - 4.14, 0.52
     - 3.77
     - 3.82
     - 3.33, 0.52
     - up to 4.42
     - +0.514, +0.513
   * - as above, own trees on all four clocks
     - 4.25, 0.64
     - 3.28
     - 3.06
     - 3.33, 0.51
     - up to 4.49
     - -0.128, +0.004
   * - as above, 0.2 ns of setup margin at global routing
     - not read
     - not read
     - not read
     - not read
     - not read
     - -0.327, -1.450
   * - own tree on clk_mrg, evened, 0.2 ns margin (kept)
     - 4.12, 0.53
     - 3.75
     - 3.77
     - 3.33, 0.53
     - up to 4.38
     - +0.456, +0.496

Placement was not the cause it looked. Started from run 010's unit boxes,
the links' domains came together or apart with the soft blockages around the
buffer SRAMs, and global routing overflowed by 1,900 to 14,600 tracks; with
the merger's units fenced beside the buffer SRAMs clk_mrg still arrived at
3.59 ns at its earliest register. Under its root gate the builder's tree
had seven levels there, two of them padding buffers of 0.2 to 0.3 ns that
balance it against the other branch. The own tree's inverter levels, as on
clk_core since run 010, took clk_mrg to 3.3 ns. On the links they took
clk_fe0 and clk_fe1 to 3.0 to 3.3 ns, but global routing then left the
core's recovery at +0.09 and -1.40 ns on two layouts, which the routed ECO
could not win back, so the links keep the builder's trees. The placement
seeding and the fence were not kept.

The flow's own routed layout read clock pins at up to 0.61 ns of slew, at the
leaf buffers behind own-tree inverters whose loads lie on both sides of an
SRAM (0.86 ns on the global routes). Tree cells are now driven up, or split,
on the global routes until their loads see 0.35 ns or less, and the own
trees are evened again there, which took clk_core's skew from 0.66 to
0.52 ns.

Layout
------

The flow of commit 807a672 from synthesis on, 8 threads, about 10 minutes
to the finish. On the first global route 91 tree cells had loads over
0.35 ns; four rounds drove 85 up a size and split 3, leaving six upper own-tree
inverters of the largest drive at 0.356 to 0.462 ns on the global routes,
which the routed layout reads at 0.363 ns at most on any tree cell's input.
Evening again on the global routes made 125 of clk_core's inverters and 6 of
clk_mrg's smaller.

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - run 011
     - run 012
   * - setup after the ECO, clk_core (ns)
     - +0.398
     - +0.456
   * - recovery (ns)
     - +0.420
     - +0.496
   * - hold at ff (ns)
     - +0.112
     - +0.113
   * - global routing after the repairs
     - 840 tracks on 709 edges
     - 416 tracks on 369 edges
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - insertion clk_core, clk_fe0, clk_fe1, clk_mrg (ns)
     - 4.25, 4.01, 4.27, 5.31
     - 4.12, 3.75, 3.77, 3.33
   * - skew clk_core, clk_fe0, clk_fe1, clk_mrg (ns)
     - 0.657, 0.18, 0.28, 0.32
     - 0.525, 0.139, 0.295, 0.529
   * - insertion through clk_scan (ns)
     - 5.56 to 5.81
     - 4.19 to 4.38
   * - clock-to-output of mrg_valid at ss, tt, ff (views, ns)
     - 6.109, 3.300, 2.179
     - 4.431, 2.359, 1.552

The project's clock check fails on insertion at ss (clk_core 4.12 ns
against 4.0, clk_fe0 3.75 and clk_fe1 3.77 against 3.5, and every tree
through clk_scan), each miss listed in ``signoff/pending``; skew is within
0.6 ns in every domain, clk_mrg within its budget, and clk_core and every
tree through clk_scan are earlier than on run 010. clk_fe0 and clk_fe1 are
0.16 and 0.10 ns later than on run 010.

Sign-off
--------

``make signoff`` on the layout of commit 807a672 (GDS, views, the own checks
and the whole sign-off, 98 minutes) ended SIGNOFF PASS: 29 checks passed,
five not applicable (frozen, rebuilt, levels, faults, record). It exited 1
because the project's clock check failed as listed above; its failing case,
the views check with its case, the floorplan check with its three cases,
the scan shift with its broken chain and the equivalence check with its
swapped bit all behaved as they must. From its reports:

.. code-block:: text

   slack recovery/func/ss_100C_1v60  0.41425 ns, u_core_reset.second_stage$_DFF_PN0_/Q to g_stage[2].u_stage.window_bin[0]$_DFFE_PN0P_/RESET_B
   slack setup/func/ss_100C_1v60     0.23087 ns, pt_in_data[52] to u_passthrough.stage_data[52]$_DFF_P_/D
   slack hold/func/ff_n40C_1v95      0.098579 ns, g_stage[2].u_stage.table_chain[6][136]$_DFFE_PP_/Q to g_stage[2].u_stage.table_chain[7][139]$_DFFE_PP_/SCD
   slack removal/func/ff_n40C_1v95   0.10249 ns, u_mrg_reset.second_stage$_DFF_PN0_/Q to u_mrg_clock.enable$_DFFE_PN0P_/RESET_B
   electrical slew/func/ss_100C_1v60 0 pins over; worst u_tracklet_buffer.u_sram_lo.u_macro/addr1[1] 0.1056 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80     133.79 ps (at most 150); 0 of 44507 pins over
   mutants all      86.667 % (at least 85), 26 of 30 caught
   mutants control  70 % (at least 70), 14 of 20 caught
   ir drop/VGND     0.047333 % (at most 2), 0.852 mV
   SIGNOFF PASS ctf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at ss
     - +0.231 ns (pt_in_data to the pass-through's first stage, functional);
       recovery +0.414 ns; +2.20 ns in the shift mode
   * - hold at ff
     - +0.0986 ns (functional and shift); removal +0.102 ns
   * - electrical
     - no pin over a limit in either mode; the worst slew is an SRAM address
       pin at 0.106 ns, held to the constraints' 0.5 ns
   * - clocks (sign-off's)
     - clock slew 134 ps at tt; port registers within 0.31 ns of their mean
   * - equiv, rtl, gatesim, structure, coverage, bench, mutants, design
     - pass; lines 99.4%, branches 98.7%; mutants 26 of 30 general and 14 of
       20 control
   * - LVS, DRC, routing, antenna, grid, macros, placement
     - LVS 10 of 10; DRC 3 of 3 items, 0 violations; the rest pass
   * - IR, power
     - 0.047% on VGND, 0.042% on VPWR; 448 mW

The control mutants that survive are 94 (stage 6's pair allocation), 96 (the
watcher's armed flag set on every cycle), 99 (stage 1's own floor), 101 (row
7's bank count write enable), 105 (the row engines' share of the core's clean
point) and 110 (the configuration unit's present flag without reset). 96 is
the mend of this run: the flag matters only after a link reset shorter than
the 8 core cycles in which the watcher finds a link absent, and the interface
asks for 200 ns, so no run within it can tell the mutant apart. The others
were not analysed.

Not done
--------

* clk_fe0 and clk_fe1 stay later than on run 010 (3.75 and 3.77 ns at ss
  against 3.59 and 3.67, and 3.5 in the budget). The own trees that met them
  left the core's recovery at +0.094 ns on the global routes, against +0.334
  ns without them: a rerun of that trial to global routing, read after the
  sign-off, shows the reset synchronizer's clock 0.03 ns and the far
  register's 0.07 ns later than on the kept layout, but the reset's own path
  0.28 ns longer (about 10 ns through some 45 buffers in series). The core's reset net is a
  chain that repair builds, not a tree, and small changes elsewhere move it
  by more than its margin; that was not mended.
* clk_core's insertion (4.12 ns) and every tree through clk_scan (4.19 to
  4.38 ns) stay over the budgets, though earlier than on run 010.
* The control mutant survivors 94, 99, 101, 105 and 110 were not analysed,
  and 96 survives by the reasoning above, not by a run.
* ``.ci/run`` was not run on a clean clone of this commit.
