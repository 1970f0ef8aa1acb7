011: RTL repairs at the ports, SRAM arcs at each corner, strip blockages
=========================================================================

Four faults were found at the block's ports on the frozen RTL, each with a
failing run of the top-level bench (design review, findings P1 to P4), and
the SRAM's arcs were timed at ss and ff from its typical view with a flat
10%. This run lays out the repaired RTL (commit a631fe2) with the
constraints of commit 6834bc0, through the flow of commit e7702de and then,
after a first sign-off, of commit dddbfe8, and runs the whole sign-off with
the bench of commit 5283be0.

RTL repairs
-----------

.. list-table::
   :header-rows: 1

   * - bench run
     - fault on the RTL of commit a9008de
     - repair
   * - ``ack_reset``
     - a write cut by rst_fe1_n in the core cycle after the core's copy of
       the tag matched ended with the error flag clear and data 0 (twice in
       101 tries on every seed), since the link side cleared its answer
       data at once and the core took it a cycle before it saw the clear
     - request channel data take no reset, both ways
   * - ``config_late_key``
     - a configuration frame with 6, 11 or 16 idle link cycles after its
       key executed all 14 commands, since the key wrote no FIFO word and
       the feed timed the frame from command 1
     - the key is written as a key word; the feed opens the frame there
   * - ``link_loss_marker``
     - a marker frozen in the ingest's pipeline by a lost link clock was
       written after the return and bound to a later bin (32 tracklets
       differ from the model)
     - the watcher's lost flag holds the ingest's pipeline clear until the
       core has seen the clock again
   * - ``stop_in_reset``
     - the frame that waited in each FIFO through a core stop requested in
       reset was bound to bin 1 (3 tracklets differ)
     - the stop's end pulses flush, and the feed flushes the FIFOs as at a
       restart, without restart count, status record or gap

Each run fails on the RTL of commit a9008de and passes on the repaired RTL
with seeds 1 to 5, two-state, and once in four states; the twelve earlier
runs pass too. Sign-off allows at most twelve bench runs (its design check
failed with sixteen), so ``config`` carries ``ack_reset`` and
``config_late_key`` as further parts, ``link_loss`` carries
``link_loss_marker`` and ``reset_stopped`` carries ``stop_in_reset``, each
part after a reset of every domain and from a fresh bench state. On the RTL
of commit a9008de each of the three fails in its further part alone (seeds
1 to 3). The unit benches of the ingest, feed and clock controller
check the new ports, and each new check was seen to fail on a one-line
change of a copy of the RTL.

SRAM arcs at the corners
------------------------

The macro's only view is TT, 1.8 V, 25 C. The environment constraints now
scale its delays, and its setup checks at the late side, by the ratio of
sky130_fd_sc_hd__dfxtp_1's clock-to-output at each corner to its typical
value (first table entry: 0.566 against 0.269 ns at ss, 0.166 at ff), the
largest and the smallest ratio among the kit's cells compared, with the 10%
of a typical-only view on top: late 2.31 at ss, early 0.55 at ff, 0.90 and
1.10 on the other sides. The kit's other SRAM, whose views span process
only, moves 1.10 and 0.90. Hold checks keep the typical -0.056 ns: with an
early factor of 0.90 on them, sign-off's sdc check failed ("the derate
helps, by 10%") in a trial on the layout of the RTL before the repairs, in
which its slack check passed at all corners (setup +0.063 ns at ss, the
worst SRAM path +2.79 ns, hold +0.107 ns at ff).

Placement
---------

The first layout of the repaired RTL failed global routing with 29,073
tracks over, around the strips between the buffer SRAMs and the bank rows
and the channel east of them. The placer had put group 1's ingest and FIFO
and both pass-through stages there. Half-perimeter wire length after global
placement rose from 9.86 to 10.67 m for a netlist of 558 fewer cells, and
the units stood elsewhere from one netlist to the next. Every route between
the west and the east edge pins (mrg_*, pt_out_*) passes those strips on that
side of the die. Global routes of the repaired placement, each from the same
scan netlist:

.. list-table::
   :header-rows: 1

   * - placement
     - wire length (m)
     - tracks over
   * - RTL before the repairs, same constraints
     - 9.86
     - 1,891
   * - repaired RTL, flow of commit 0196880
     - 10.67
     - 25,018
   * - request channel data bounded to two core periods (not kept)
     - 10.53
     - 17,004
   * - the pass-through in a region west of the buffer SRAMs
     - 10.33
     - 16,352
   * - each link's ingest and FIFO in a region below its pins
     - 11.93
     - 61,223
   * - both regions, placement not timing-driven
     - 10.13
     - 65,381
   * - not timing-driven, the pass-through region
     - 9.01
     - 17,592
   * - soft blockages on the strips and the east channel (kept)
     - 10.11
     - 100
   * - the blockages, placement not timing-driven
     - 8.48
     - 259

Regions are fences in this placer: the rest of the netlist went to 0.62
density around them. The soft blockages keep global placement out of the
strips, as the floorplan already did for the channels between SRAMs, and
leave them to wires and repair buffers.

First sign-off
--------------

``make signoff`` on that layout (flow of commit e7702de, the bench still
with sixteen runs) was stopped in its DRC after 90 minutes, with all other
checks read. It failed four: design (16 bench runs, at most 12), electrical
(four clock pins at up to 0.518 ns at ss against 0.5, on a builder hop of
some 830 um from the strip south of the buffer SRAMs round a bank SRAM, and
mrg_ready on two gates with no buffer), and slack (recovery at ss -0.159 ns,
40 of 10,533 endpoints, the core's reset reaching row 7's bank through some
35 buffers, where the flow read +0.111 ns). Setup, hold, sdc (once its early
check derate on the SRAM had gone), constrained, crossings, equivalence,
gate simulation, coverage, mutants, LVS, routing, antennas, IR and power
passed.

Commit dddbfe8 puts a buffer on a port that repair left on logic, a
clock-tree repeater every 500 um in place of 1,500, and 0.35 ns of setup
margin, recovery included, in the routed ECO in place of 0.10. A trial from
the same placement read in the flow:

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - first layout
     - with commit dddbfe8
   * - setup after the ECO (ns)
     - +0.113
     - +0.398
   * - hold at ff (ns)
     - +0.120
     - +0.112
   * - recovery, clk_core (ns)
     - +0.111
     - +0.420
   * - worst clock pin slew (ns)
     - 0.426
     - 0.423
   * - the builder hop that failed (ns)
     - 0.405
     - under 0.38
   * - insertion clk_core, clk_fe0, clk_fe1, clk_mrg (ns)
     - 4.30, 4.08, 4.30, 4.48
     - 4.25, 4.01, 4.27, 5.31
   * - skew clk_core, clk_mrg (ns)
     - 0.738, 0.772
     - 0.657, 0.323
   * - insertion through clk_scan (ns)
     - 4.34 to 4.75
     - 5.56 to 5.81

The repeaters made clk_mrg's trunk two stages over 2,161 um in place of one
over 992 um, and shift mode balances every tree to the latest, so all trees
through clk_scan came later.

Sign-off
--------

``make signoff`` on the layout of commit dddbfe8 (the flow from scan
stitching on, the GDS, the views, the own checks and the whole sign-off,
about 131 minutes) ended SIGNOFF FAIL (28 checks passed, electrical failed, five not applicable: frozen, rebuilt, levels, faults, record). From its reports:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at ss
     - +0.282 ns (clk_core, functional); recovery +0.259 ns; +3.10 ns in
       the shift mode; worst path through an SRAM +0.335 ns (bank 2's read
       data), the tracklet buffer's half-cycle read +2.03 ns
   * - hold at ff
     - +0.1075 ns (functional and shift); removal +0.103 ns
   * - electrical
     - fails: two clock pins of clk_core's tree, clkbuf_leaf_591__3347_/A
       at 0.576 ns and clkbuf_leaf_564__3347_/A at 0.570 ns at ss against
       0.5 ns, in both modes (the flow reads 0.423 and 0.421 ns); every
       port meets a buffer
   * - sdc, constrained, exceptions, crossings, corners
     - pass (the SRAM's derates raise only sign-off's note that a factor is over 2)
   * - equiv, rtl, gatesim, structure, coverage, bench, mutants, design
     - pass; mutants 26 of 30 general and 16 of 20 control
   * - LVS, DRC, routing, antenna, grid, macros, placement
     - LVS 10 of 10; DRC 3 of 3 items; routing, antenna, grid, macros and placement pass
   * - IR, power
     - IR passes, 0.05% on VGND and 0.04% on VPWR; power passes, 438 mW

The project's own clock check failed as in the trial above (insertion at ss
4.25, 4.01, 4.27 and 5.31 ns on clk_core, clk_fe0, clk_fe1 and clk_mrg, skew
0.657 ns on clk_core, 5.56 to 5.81 ns through clk_scan), so ``make signoff``
exited 1. The views read back in order (clock-to-output of mrg_valid 6.109,
3.300 and 2.179 ns at ss, tt and ff). The two clock pins and each clock miss
stand in ``signoff/pending``.

Not done
--------

* The two clock pins over the slew limit were not repaired: the own tree's
  bottom inverter drives them with 0.42 ns of slew in the flow, and
  sign-off's extraction reads 1.36 times that there; a repair of the routed
  layout, or a lower load limit on the own tree's inverters, was not tried.
* The clock insertion and skew misses were not worked on beyond the trials
  above; the placement of the repaired RTL spreads the link and merger
  domains away from their clock pins.
* ``.ci/run`` was not run on a clean clone of this commit.
* The four control mutants that survive were not analysed.
