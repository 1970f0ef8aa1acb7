Pad-row cluster and tracklet finder: design review
==================================================

Before design work the plan was checked against the requirements by working
concrete cases through it. Each of findings R1 to R13 has a failing case and
was fixed in the plan. Findings S1 to S5 come from a second reading of the
plan and were fixed in the same way. Findings P1 to P5 were found at the
block's ports on the frozen RTL, and each was repaired in the RTL with a bench
run that fails without the repair. The last column names the bench run or flow run that covers each
case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A stage took one seed at a time and read its whole window for each, so
       a seed bin cost seeds times candidates. With correlated rows and 2
       clusters per row and bin, a 3-bin window cost 16 cycles on average and
       a 7-bin window 32, so the stages fell behind and skipped bins.
     - high
     - Seeds go in pairs, each candidate read is compared with both, and each
       seed keeps its two closest matches, so the claims come out as in
       sequence. The window is limited to -2 to +2. A seed bin now costs about
       9.7 cycles at 3 bins and 14.7 at 5. The burst margin of the 5-bin
       window is still open (the plan, section Stage lag and burst margin).
     - workload and wide, with the bin_cycles figure, and the plan's
       derivation
   * - R2
     - Stage *k* + 1 trailed stage *k* by dt_hi + 1 bins. With a window of -2 to 0
       a row-1 cluster became a seed before stage 0 could claim it, so an
       8-row track came out as a 2-row tracklet or not at all.
     - high
     - Stage *k* + 1 starts seed bin *C* only after stage *k* has finished
       *C* - dt_lo with its claims written, a lag of at most max(1, 1 - dt_lo)
       bins plus the claim latency.
     - asym, with windows -2 to 0 and 0 to +2 and tracks of slope -2 and +2
   * - R3
     - A link carries a beat in every cycle, so there were no idle beats for
       configuration. Sending a configuration frame in place of a data frame
       then left the bank count of the bin 64 slots earlier, and old clusters
       were linked.
     - medium
     - A configuration frame replaces one data frame and carries a key and a
       check. Every bin slot writes every bank's count, zero without a frame,
       and the group's rows report no cluster for that bin or its neighbours,
       which is counted.
     - config, during the workload, with bad keys and checks
   * - R4
     - A core restart moved the bin counter on by 64, which changes nothing
       under addressing modulo 64. Clusters from before the stop linked with
       new ones and the stages sent old tracklets again.
     - medium
     - The counter skips dt_hi - dt_lo + 2 bins whose counts are written zero.
       The link stages keep their state through the stop, FIFO words up to
       the next marker are discarded, and a status record marks the restart.
     - stop_restart, with tracks crossing a core stop
   * - R5
     - A seed pair whose window was empty had no iteration in the coalesced
       loop, so its chains never ended and a track that stops at row 5 was
       lost.
     - medium
     - Every pair takes at least one iteration.
     - workload, with tracks that end before the last row above an empty row
   * - R6
     - A link could stop only with its FIFO empty. With the core stopped
       nothing read the FIFO, so a later link stop was never acknowledged and
       stopping everything and restarting deadlocked.
     - high
     - A link stops between frames with no write in flight and keeps its FIFO
       contents, which the core reads when it runs.
     - stop_all, stopping the core and then both links, and restarting in the
       other order
   * - R7
     - A request channel access to a link that lost its clock never got an
       answer, so configuration hung and a core stop waited on it.
     - high
     - Every access has a tag and a time-out tied to the link clock's
       presence, and a late answer is discarded. A link's clean point
       includes no access in flight.
     - link_loss, with a pedestal write to group 1 before clk_fe1 vanishes
       and a core stop during the outage
   * - R8
     - A reset of a stopped domain never released, because its synchronizer
       sat behind the closed gate, or it reopened the gate while the stop was
       still requested.
     - medium
     - The reset synchronizer and stop controller run on the twin branch,
       which is balanced with the tree. The gate stays closed during reset and
       opens after release only without a stop request.
     - reset_stopped and reset_alone
   * - R9
     - A stop request to a link whose clock was absent was never
       acknowledged, and when the clock came back the domain ran and wrote a
       false end of frame.
     - medium
     - The core's link watcher acknowledges the request and holds the link
       gated and out of frame until the link's own controller runs and sees
       the request fall.
     - link_loss, with and without a stop request, resuming by the second
       marker
   * - R10
     - Registers on the root net (stop logic, gate enables, pass-through) ran
       2 to 3 ns ahead of the gated trees, which broke the 0.6 ns skew limit
       and the 300 ps bar for port registers on clk_mrg.
     - high
     - An always-enabled twin gate drives those registers and is balanced
       with the gated branch. Every tree is built to at most 3.5 ns at ss,
       counted in shift mode as well, where clk_scan runs through it (the
       plan, section Clock insertion and skew).
     - the clock skew and insertion script over all registers and macro clock
       pins, every corner, both modes; on run 013 skew is within 0.6 ns on
       every tree (0.55 ns at most), clk_fe0, clk_fe1 and clk_mrg meet their
       budget (3.42, 3.17 and 3.28 ns), and insertion at ss is over budget
       on clk_core (4.15 ns against 4.0) and every tree through clk_scan
       (4.02 to 4.39 ns)
   * - R11
     - Setting ROWS to the value nearest 90,000 placed cells picked 7 once
       placement added its 6%, which gives nine SRAMs. The link stage
       estimate also had no room for its claim and chain table (900 to 1,600
       cells).
     - high
     - ROWS is 8, the only value with ten SRAMs. The link stage estimate is
       2,600 cells. Where synthesis differs, the estimates are corrected,
       never the design.
     - the first synthesis, counted by unit (runs/)
   * - R12
     - About seven levels per core stage do not fit at ss. Seven levels of
       1.2 ns with clock-to-output, setup, uncertainty and skew exceed
       9.98 ns.
     - medium
     - About five levels per stage, parallel-prefix carry chains and one
       subtract and select per divider stage.
     - placed timing at ss (runs/), within 5% of the period with scan, gates,
       OCV and uncertainty
   * - R13
     - A merger stop of 10,000 core cycles filled the tracklet buffer,
       stalled the link stages and made the running core skip about 200 bins.
     - medium
     - The interface states the longest merger stop, 5,700 core cycles from
       an empty buffer at the design point, and the bench's merger stop stays
       inside it.
     - stop_restart, with a merger stop inside the limit, and overflow,
       beyond it with the skip counters checked
   * - S1
     - The phase counter stopped with the core, so after a core stop the bin
       phase no longer matched the links' frames. Markers then fell at the
       window's edge or past it and frames landed in the wrong bins.
     - high
     - The phase counter runs on the ungated core clock, and after a restart
       the bin counter starts again only when the phase wraps.
     - core_phase
   * - S2
     - With the merger not taking records, the output register never emptied
       and held back the merger's clean point. The link stages stalled on the
       full buffer held back the core's. Neither stop was acknowledged.
     - high
     - The output register runs on the ungated merger clock and is left out
       of the merger's drain. A link stage stalled on a full buffer counts as
       clean, so the core may stop while it waits.
     - stop_all
   * - S3
     - The claim and chain table holds 8 bins (64 entries). When the next
       stage fell behind, a stage wrote over a table bin that the next stage
       had not read yet, and chains took the wrong state.
     - high
     - A stage waits until the next stage has finished seed bin
       *T* + dt_hi - 8 before it reuses that table bin.
     - overflow
   * - S4
     - After a core restart the feed took an old frame that was left in a
       link FIFO during the stop as live and bound it to a new bin.
     - medium
     - At the restart the feed discards every word already in each FIFO and
       then every word up to the next marker.
     - core_phase
   * - S5
     - The link watchers ran on the gated core clock, so while the core was
       stopped a stop request to a link that had lost its clock was never
       acknowledged.
     - medium
     - The link watchers and the core-side acknowledge run on the ungated
       core clock.
     - link_loss
   * - P1
     - A link's reset asserted in the core cycle after the core's copy of the
       answer tag matched gave a read-back with the error flag clear and data
       0: the link side cleared its answer data at once, while the core took
       it one cycle before it saw the link's clear.
     - medium
     - Request channel data, both ways, take no reset and stay as sent while
       their sender is reset. Such an access completes with its data, as
       *Interface of ctf*, section Resets, states.
     - ack_reset, a sweep of the reset across the access
   * - P2
     - A configuration frame whose first command came late was executed,
       since the key wrote no FIFO word and the feed timed the frame only
       from command 1.
     - medium
     - The key is written as a key word, and the feed opens the frame there
       and times every later word.
     - config_late_key
   * - P3
     - A link clock lost within four link edges of a marker froze the marker
       in the ingest's pipeline, and after the return it was written and bound
       to a later bin.
     - medium
     - The core's watcher flags the loss, and the ingest holds its pipeline
       and frame write clear until the core has seen the clock again.
     - link_loss_marker
   * - P4
     - A core stop requested during rst_core_n ended without resume, so the
       frame that waited in each FIFO was bound to a live bin (the fault of S4
       by another way).
     - medium
     - The stop's end pulses flush, on which the feed discards the FIFOs'
       words as at a restart, without a restart count, status record or gap.
     - stop_in_reset
   * - P5
     - A link reset in mid-traffic stopped the heartbeat, so the core's watcher
       raised its lost flag inside the reset and the ingest's pipeline stayed
       clear for about five link cycles past the release. A marker on the
       fourth to sixth link edge after the release opened a frame that was
       never written, and its bin came out empty.
     - medium
     - The watcher raises the flag only after a heartbeat change seen since
       the core's copy of the link reset was released, and that reset clears
       it.
     - link_reset_first_beat (part of reset_alone)
