Units and their interfaces
==========================

This is the contract between the units of ``ctf``. Port lists are in the top,
``ctf``, and every unit keeps exactly those names. All core units run on the
gated core clock ``core_clk`` unless stated. "Cycle *i* + 1" means the next
rising edge after the one that sampled a signal in cycle *i*. Bins are 8-bit
numbers compared modulo 256, so ``a`` is at or after ``b`` when
``a - b`` (8 bits) is below 128.

Clock controller (ctf_clock_ctrl)
---------------------------------

One per domain. ``clk_in`` passes the scan mux (ctf_clock_mux, test_mode
selects clk_scan), then two root gates side by side (ctf_clock_gate): the root
gate, whose enable comes from the controller, gives ``clk_gated``, and a twin
with its enable tied high gives ``clk_free``. Both gates take test_mode as test
enable. The controller runs on ``clk_free`` with the domain's synchronized
reset ``rst_n``.

* ``stop_req`` is synchronized by a ctf_sync. When it is seen, ``drain`` rises.
  When ``drain`` and ``clean`` are both 1 at an edge, the gate enable falls at
  that edge, and ``stop_ack`` rises at the next edge.
* When the synchronized request falls, the enable rises and ``stop_ack`` and
  ``drain`` fall at the same edge. ``resume`` is 1 for exactly the first cycle
  of ``clk_gated`` after a stop whose gate was closed at the clean point or by
  a hold, so gated logic sees it at its first edge.
* In reset the enable, ``stop_ack``, ``drain``, ``resume`` and ``flush`` are 0.
  After the release the enable rises at the first edge without a request; with
  a request pending it stays 0 and ``stop_ack`` rises (no clean point is
  needed, since the domain has just been reset). ``resume`` is not raised after
  a reset, nor when a stop requested during reset ends. ``flush`` is 1 for one
  ``clk_free`` cycle when the gate opens at the end of such a stop.
* ``hold`` (links only, asynchronous, active high) is synchronized by a
  ctf_reset_sync (asserted at once, released on ``clk_free``). While held, the
  enable is 0 and ``drain`` is 1, and on release the controller behaves as
  after a stop (``resume`` is raised at the first gated edge).
* ``heartbeat`` is a flop on ``clk_free`` that toggles on every edge; reset 0.

Reset synchronizer (ctf_reset_sync), synchronizers (ctf_sync, ctf_sync_bus)
--------------------------------------------------------------------------

Written. ctf_reset_sync is used for each domain's reset and for each peer
reset indication (``*_clear_*_n``: the other side's synchronized reset,
re-synchronized on the receiving side's free clock), and for each ingest's
``present``.

Ingest (ctf_ingest)
-------------------

Link domain. ``clk`` is the gated link clock, ``clk_free`` the ungated one.
The port inputs are registered at once. Framing, pedestal subtraction and
zero suppression are as the interface gives them; each beat that belongs to a
frame becomes one FIFO word: ``{kind, beat}`` with kind WORD_MARKER for beat
0, WORD_DATA for beats 1 to 15. For group 0 a configuration frame that passes
its key becomes a WORD_CONFIG_END word for the key beat with bit 1 set and
bit 0 clear, WORD_COMMAND words for beats 1 to 14 (raw data, no pedestal) and
a WORD_CONFIG_END word for beat 15 with bit 1 clear and bit 0 the check result.
A failed check is also counted. The key word starts the frame, so a
configuration frame that meets a full FIFO is dropped from its key. Nothing is
written while ``rst_n`` or ``peer_clear_n`` is 0.

``drain``: finish the frame in progress, then assert ``clean`` while between
frames with no channel access in flight. While ``drain`` is 1, beats of a new
frame are not written (the link domain is about to stop). ``resume``: go out of
frame.

``present`` is 0 from the moment the core's link watcher finds that the link
clock stopped while the link was out of reset (its ``lost`` flag) until the
watcher sees the clock again. A link reset alone never clears it.
It comes through a ctf_reset_sync on ``clk_free``, so it falls at once and
rises on ``clk_free``; a link that was never present since the core's reset
is not held by it. While it is 0 the pipeline's valid flags
and the frame-write flag are held clear. Beats sampled before a loss of the
clock, and beats after its return until the core has seen the clock again,
therefore never reach the FIFO. The framing state (in frame, next beat index)
is kept, so on the return the ingest finds the marker where none was due, as
the interface gives it, and the first frame written after the return starts
at a marker.

Request channel, link side, on ``clk_free``: ``req_tag`` is a 2-bit Gray count
from the core, synchronized by ctf_sync_bus. When the synchronized tag differs
from ``ack_tag``, the access (``req_write``, ``req_addr`` (group offset),
``req_wdata``, held stable by the core) is done, ``ack_rdata`` is set (the
register value after a write, 0 for an unknown offset) and then ``ack_tag`` is
set equal to the synchronized tag. ``ack_tag`` and ``ack_rdata`` are flops.
``ack_rdata`` has no reset, so it stays as sent through either side's reset.
The rest of the channel and the counters are reset by ``rst_n`` and by
``peer_clear_n``, the pedestals and threshold only by ``rst_n``.

Asynchronous FIFO (ctf_afifo)
-----------------------------

16 words of FIFO_W bits in flops with no reset, Gray pointers of 5 bits,
synchronized by ctf_sync_bus. ``wr_full`` and ``rd_empty`` are exact on their
own side and pessimistic across. ``rd_data`` is the word at the read pointer
(first-word fall-through); ``rd_en`` while not empty pops it. ``rd_flush``
drops every word the read side sees in one cycle. The pointer sent to the
write side then follows one word a cycle, so its Gray code still changes one
bit at a time and the write side sees the room a few cycles later.
``rd_level`` is the number of words the read side sees. Each side is cleared
by its own reset and by its peer clear.

Feed (ctf_feed)
---------------

Core. Holds the phase counter (on ``clk_free``) and the bin counter, reads
both FIFOs, binds frames, and sends each group's events to its four row
engines through registers:

* ``ev_beat[g]`` with ``ev_bin``, ``ev_index`` (beat 0 to 15) and
  ``ev_samples`` (the corrected beat): one beat of the frame bound to bin
  ``ev_bin``. Beats of a frame come in order, at most one a cycle.
* ``ev_close[g]`` with ``ev_bin`` and ``ev_ok``: bin ``ev_bin`` is closed.
  ``ev_ok`` is 1 after all 16 beats of a good frame, else 0 (empty, aborted).
  ``ev_close`` never comes in the same cycle as ``ev_beat``.

Each bin of each group is closed exactly once, in increasing order, and
every beat of bin B comes before B's close. Consecutive events may come in
consecutive cycles. Configuration words of group 0 go to the configuration
unit on ``cfg_valid``/``cfg_kind``/``cfg_data`` (one per cycle, no
backpressure).

It also holds the two link watchers (ctf_link_watch, on ``clk_free``):
``heartbeat[g]`` is synchronized, a link is present while a change was seen in
the last 8 cycles, and ``link_present`` is that. ``link_lost`` rises when a
present link becomes absent, if a heartbeat change was seen since the link's
reset was last released on the core clock (``link_clear_n[g]``, the core's
copy of the link reset), and falls when the link is present again. It is 0
after reset and while ``link_clear_n[g]`` is 0, because a link reset stops the
heartbeat too and must not hold the ingest past its own release. A request ``stop_req_fe[g]``
(synchronized) while absent raises ``sub_ack[g]`` and ``hold[g]``. ``sub_ack``
falls when the request falls; ``hold`` falls when the request has fallen and
the link is present.

On ``resume`` the feed counts a restart, waits for the phase to wrap, emits
empty closes for the gap of dt_hi - dt_lo + 2 bins (the bin counter skips
them), flushes each FIFO (``fifo_rd_flush``) once its pointer synchronizers
have seen two edges, discards words up to a marker, and sends one status
record through ``status_*`` (valid/ready). Until the wrap the group bins are
counted as after the jump, so the window before the wrap is the gap's last
bin. A marker is taken when its group bin is after the gap and the queue had
caught up with the FIFO (at most one word behind it) when it reached the
head.

On ``flush`` (from the core's controller) the feed does only the FIFO part of
a restart. It flushes each FIFO once its pointer synchronizers have seen two
edges and discards words up to the first marker that had caught up, as
above. It counts no restart, sends no status record and skips no bins.

``clean`` is 1 while ``drain``, when both groups are between frames, owe no
close and no restart step is pending. Events still in group 1's extra register
reach the rows at the first edge after the restart, in order.

A configuration frame opens at its key word, and every later word of it is
timed from there as in a data frame, so a first command word more than 4
cycles late drops the frame like any other late word. Command words with no
key before them are skipped with the rest of their frame. A configuration
frame that is cut short gets a WORD_CONFIG_END with bit 0 clear from the feed.

Row engine (ctf_row_engine)
---------------------------

Core. Takes its two pads of each beat (slots 2 (ROW mod 4) and
2 (ROW mod 4) + 1) and keeps three bins of 32 pads: *T* - 2, *T* - 1 and the
arriving bin *T*, each with a non-empty flag. Tests the pads of bin *T* - 1 two
per cycle as the beats of bin *T* arrive, and the last pads once *T* closes.
Each peak goes through the 3 x 3 sums (two stages) and two dividers (one
subtract and select per stage) to a cluster word. At most 8 cluster words of
bin *T* - 1 are written to the bank at address
``{(T - 1) mod 64, slot}`` (``wr_en``, ``wr_addr``, ``wr_data``); the rest are
counted. After the last cluster word of bin *T* - 1 is written, ``cnt_we``
writes the count of bin *T* - 1 (``cnt_bin``, ``cnt_value``), exactly once per
close, zero when the bin has no clusters or any of the three bins is empty.
The history shifts at each close. The words of bin *T* - 1 are written
before *T*'s ``ev_ok`` is known, so an empty *T* leaves words in slots whose
count is then 0. That is safe because stages read only slots below the count
and never a bin 56 or more behind. ``clean`` is 1 when no bin is in process.

Bank (ctf_bank)
---------------

Core. One ctf_sram (both ports on the core clock) and 64 counts of 4 bits in
flops. Port 0: an engine write has priority; otherwise a seed read
(``seed_rd_en``, ``seed_rd_addr``) is granted (``seed_rd_grant`` in the same
cycle, combinational from ``wr_en``). Port 1: candidate reads, every cycle
that ``cand_rd_en`` is 1. Read data of a request in cycle *i* is registered and
stable in ``seed_rd_data`` / ``cand_rd_data`` during cycle *i* + 2 (and held
until the next read returns). Counts: ``cnt_we`` writes ``cnt_value`` for
``cnt_bin``; ``written_bin`` is the last bin written and ``written_valid`` is
1 once any count was written since reset. ``seed_cnt`` and ``cand_cnt[j]``
are the counts of ``seed_cnt_bin`` and ``cand_cnt_bin[j]`` (combinational).
A port 1 read of an address that port 0 writes in the same cycle never
happens, because a stage reads only closed bins.

Link stage (ctf_link_stage)
---------------------------

Core. Stage STAGE pairs rows STAGE (seeds, bank STAGE) and STAGE + 1
(candidates, bank STAGE + 1). It runs the interface's rules as one coalesced
loop over (seed pair, bin, slot), one candidate read a cycle, and inserts wait
states between pairs only where the claim dependency needs them (see the plan,
*Link stage*). Each seed keeps its two best matches so a pair resolves as two
seeds in sequence. A pair whose window is empty takes one iteration.

* Readiness of seed bin *T*: ``seed_written`` at or after *T*,
  ``cand_written`` at or after *T* + dt_hi, ``prev_done`` at or after
  *T* - dt_lo (stage 0: not needed), ``next_done`` at or after
  *T* + dt_hi - 8 (stage 6: not needed). ``*_valid`` 0 means nothing yet. A
  stage starts at the first bin that becomes ready after reset: its first seed
  bin is ``seed_written_bin`` when ``seed_written_valid`` first rises. Before
  the next stage has done anything, table rows of bins up to the first seed bin
  minus 2 count as free, because every bank gets its first count in the same or
  an adjacent bin.
* Skip: a next seed bin more than 56 bins behind ``seed_written_bin`` is
  skipped and counted.
* Table: 8 bins x 8 slots of {claimed, chain}, where chain is
  ``{first_row[2:0], first_bin[7:0], first_pad[9:0]}`` (21 bits). Each table
  bin row holds its bin number; an entry whose row holds another bin reads as
  unclaimed. ``tab_rd_bin``/``tab_rd_slot`` give ``tab_rd_claimed`` and
  ``tab_rd_chain`` combinationally, for stage STAGE + 1's seeds. The stage reads
  its own seeds' chains from stage STAGE - 1 through ``prev_tab_*``.
* ``done_bin`` is the last seed bin finished with every claim written, and
  ``done_valid`` 1 once any bin is done.
* Tracklets go out on ``trk_valid``/``trk_data``/``trk_ready`` through a
  two-entry queue. A pair that cannot commit its tracklets, and every pair
  behind it, is squashed and issued again once the queue is empty. A context
  that can send nothing (an empty or skipped bin, or a pair past the skip
  age) is issued even while the queue is full, so a stalled stage keeps
  skipping. A bin with any skipped pair is counted as skipped.
* ``drain``: finish the pair in progress, then assert ``clean`` and start no
  new pair. ``clean`` is also 1 while stalled on ``trk_ready``.
* Counters: ``skipped_count``, ``bins_count`` (seed bins done),
  ``busy_count``, ``tracklet_count``.

Configuration (ctf_config)
--------------------------

Core. Collects WORD_COMMAND words of one frame (up to 14) and executes them
after a WORD_CONFIG_END with bit 0 set, in order, one at a time. Each command
gives one record on ``readback_*`` (valid/ready). Group registers (address
0x10xx and 0x11xx) go over the request channel: error at once if
``fe_stopped``, not ``fe_clear_n`` or not ``link_present``; otherwise the tag
advances (Gray), and the answer is taken when the synchronized ``ack_tag``
equals it, or the access ends with the error flag after 64 cycles. The
channel's ``req_write``, ``req_addr`` and ``req_wdata`` registers have no
reset (only the tags are cleared), so they stay as sent through either side's
reset. ``drain``: finish the command in progress, then ``clean``.

Tracklet writer (ctf_tracklet_writer)
-------------------------------------

Core. Round-robin over the 7 stages, the read-back and the status inputs, one
record a cycle into the buffer (``wr_en``, ``wr_data``) while not ``wr_full``.
``clean`` is 1 when no write is half done.

Tracklet buffer (ctf_tracklet_buffer)
-------------------------------------

Two ctf_sram side by side (low and high 32 bits) as one 512 x 64 memory. Port 0
is written on ``wr_clk``, port 1 read on ``rd_clk`` with Gray pointers of 10
bits. Read data arrive after the falling edge of ``rd_clk`` and are registered
at the next rising edge, then pass a two-entry output register on
``rd_clk_free`` with mrg_valid/mrg_ready. ``rd_drain``: issue no new read;
``rd_clean`` when no read is in flight. The output register is cleared only by
``rd_rst_n``; pointers on each side by their own reset and peer clear.

Pass-through (ctf_passthrough)
------------------------------

Two register stages on the ungated merger clock, no reset.
