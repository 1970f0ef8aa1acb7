Pad-row cluster and tracklet finder: the plan
=============================================

``ctf`` is the pad-row cluster and tracklet finder of the TPC trigger chip. It
takes the samples of 8 pad rows of 32 pads from two front-end link groups,
finds charge clusters in each row, chains clusters of adjacent rows into 64-bit
tracklets and sends them to the trigger merger together with read-back and
status records. It also carries the far finder's 132-bit bus across to the
merger through two register stages. The block is hardened flat in sky130
(sky130_fd_sc_hd) with ten 512 x 32 dual-port SRAMs on a 3:2 outline of about
3,370 x 2,250 um.

The block has four functional clock domains. The core runs on clk_core (100.2
MHz, 9.980 ns), each link group on its own receiver clock (clk_fe0, clk_fe1,
80.16 MHz) and the output side on the merger's clock (clk_mrg, 80.16 MHz),
which also clocks the pass-through. clk_scan (25 MHz) is used only for scan
shift. A time bin is 20 core cycles (5.01 MHz). In every bin each link delivers
one frame of 16 beats, and the core reads it in 16 of the bin's 20 cycles.

What is seen at the ports and registers, including the record and word formats,
is specified in the interface specification (*Interface of ctf*). The timing of
every internal interface is fixed in the unit contract (*Units and their
interfaces*). Figures in this plan that rest on the SRAM's typical timing view,
or on models rather than on a layout, are marked as estimates.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - domain
     - job
     - cells (estimate, each)
   * - ctf_ingest
     - 2
     - link
     - Framing, pedestal subtraction with 128 pedestals in flops, zero
       suppression, configuration frames (group 0) and the link side of the
       request channel.
     - 4,000
   * - ctf_afifo
     - 2
     - link to core
     - 16 words of 82 bits in flops with Gray pointers.
     - 2,900
   * - ctf_feed
     - 1
     - core
     - Phase and bin counters, frame binding, fan-out of two pads a cycle to
       each row engine, link watchers and the restart sequence.
     - 1,500
   * - ctf_row_engine
     - 8
     - core
     - Three bins of history, the 3 x 3 peak test, charge and moment sums, two
       pipelined dividers and the cluster words.
     - 5,000
   * - ctf_bank
     - 8
     - core
     - One SRAM holding 64 bins of 8 clusters, 64 counts in flops and the
       sharing of its two ports.
     - 600
   * - ctf_link_stage
     - 7
     - core
     - The coalesced candidate loop over seed pairs and the claim and chain
       table of 8 bins in flops.
     - 2,600
   * - ctf_config
     - 1
     - core
     - Register map, command execution, read-back and the core side of both
       request channels.
     - 2,500
   * - ctf_tracklet_writer
     - 1
     - core
     - Merges tracklet, read-back and status records into the buffer.
     - 1,000
   * - ctf_tracklet_buffer
     - 1
     - core to merger
     - Two SRAMs used as one 512 x 64 memory, Gray pointers and the output
       register.
     - 1,200
   * - ctf_clock_ctrl and ctf_reset_sync
     - 4
     - own
     - Scan mux, root gate and its twin, stop handshake and reset release.
     - 200
   * - ctf_passthrough
     - 1
     - merger
     - Two register stages without reset.
     - 300

At eight rows this adds up to about 84,000 synthesized cells, of which about
30,000 are flops. Taps, clock trees and repair bring the placed count to about
90,000. One row (engine, bank and link stage) is about 8,200 cells. ROWS stays
at 8 because it is the only value that gives the ten SRAMs. Every SRAM, clock
gate, clock mux and synchronizer sits behind its own wrapper.

Data flow and pipeline
----------------------

Each ingest registers its port inputs at once, tracks framing, subtracts the
pedestal and applies zero suppression, and writes one FIFO word per beat of a
frame (the word is defined in the unit contract).

The feed reads both FIFOs on the core clock. It binds each frame to a core bin
by the group phase at which its marker is read (*Interface of ctf*, section
Time bins and frame binding) and passes each beat to the group's four row
engines through registers. It closes every bin of every group exactly once and
in order, also when the bin is empty.

A row engine keeps bins *T* - 2, *T* - 1 and the arriving bin *T* of its 32
pads. While the beats of bin *T* arrive it tests the pads of bin *T* - 1 two
per cycle, which matches the two pads per beat, and tests the last pads when
*T* closes. A peak passes the 3 x 3 sums (two stages) and two dividers (one
subtract and select per stage) and becomes a cluster word. The engine writes at
most 8 words of bin *T* - 1 to its bank and then the bin's count, so bin *T* -
1 becomes visible to the link stages shortly after bin *T* closes.

Bank *k* holds bin *b* of row *k* at address 8 (*b* mod 64) + slot. Port 0
takes the engine's writes and, in its free cycles, the seed reads of link stage
*k*. Port 1 gives candidates to link stage *k* - 1. SRAM read data arrive after
the falling edge and are registered at the next rising edge.

Link stage *k* pairs rows *k* and *k* + 1 and runs the loop described in the
next section. The writer takes one record a cycle, round robin over the seven
stages, the configuration unit and the feed's status output, into the tracklet
buffer. The buffer is written on the core clock and read on the merger clock,
and its two-entry output register drives mrg_valid and mrg_data.

Link stage
----------

Stage *k* works through its seed bins in order. For seed bin *T* the seeds are
the clusters of row *k* in bin *T*, and the window is bins *T* + dt_lo to *T* +
dt_hi of row *k* + 1. The stage takes the seeds two at a time in pad order. For
each pair it reads every candidate of the window, one a cycle from bank port 1,
and compares it with both seeds. Each seed keeps its two closest unclaimed
matches. At the end of the pair the first seed claims its best match and the
second its best match other than that one, which is what two seeds taken in
sequence would claim. A pair whose window is empty still takes one iteration,
in which its seeds end their chains.

The loop nest is (seed pair, candidate bin, slot). Its inner trip count is the
number of candidates in the window, 0 to 40, and changes from pair to pair.
Pipelining only the inner loop would pay the pipeline's fill and drain on every
pair, so we coalesce the nest into one loop of one iteration a cycle, as in
*Efficient Nested Loop Pipelining in High Level Synthesis using Polyhedral
Bubble Insertion* (Morvan, Derrien, Quinton, FPT 2011).

Legality and wait states
~~~~~~~~~~~~~~~~~~~~~~~~

The coalesced loop carries one dependence. The claims of a pair must be seen by
every later pair that tests the same clusters. A pair's claims are settled in
its last iteration and written Delta cycles later. Section IV of the paper
gives the condition for a coalesced schedule with latency Delta. Every
dependent test must come at least Delta iterations after its source. Here the
source is the last iteration of pair *p* and the nearest sink is the first
iteration of pair *p* + 1, one iteration later. With Delta = 2 the schedule is
therefore illegal whenever the first candidate of pair *p* + 1 lies in the
window of pair *p*. Two pairs of one seed bin share their window, so they
always conflict. Pairs of seed bins *T* and *T'* conflict when *T'* - *T* is
less than the window's width.

Section V corrects an illegal schedule by inserting wait states between the
source and the sink, and shows that padding every inner loop with Delta - 1
wait states is more than needed. We insert one wait state (Delta - 1) before a
pair only where the previous pair had a candidate and the two windows overlap.
Testing the claim bits late in the pipeline keeps Delta at 2.

Pipeline depth and wait-state rule (working assumption)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link stage's RTL fixes the exact depth from candidate read to claim write
and the exact wait-state rule, and its figures will replace this paragraph.
Until then the plan works with Delta = 2, one wait state between consecutive
pairs whose candidate windows overlap, and a claim latency of 6 cycles from the
last candidate read of a bin to its claims being written.

Order between stages
~~~~~~~~~~~~~~~~~~~~

A candidate in bin *C* of row *k* + 1 can still be claimed until stage *k* has
finished seed bin *C* - dt_lo. Stage *k* + 1 uses that cluster as a seed, so it
starts seed bin *C* only after stage *k* has finished *C* - dt_lo and written
its claims. Each stage therefore trails the one below by at most max(1, 1 -
dt_lo) bins plus the claim latency.

The claims and chains of row *k* + 1 sit in stage *k*'s table, which holds 8
bins of 8 slots. Stage *k* writes into bins up to *T* + dt_hi, and stage *k* +
1 reads a bin when it takes it as its seed bin. Before stage *k* reuses the
table row of bin *T* + dt_hi - 8 it waits until stage *k* + 1 has finished that
seed bin. A chain ends at a seed that claims nothing or at row 7, and a chain
of at least min_length rows is sent as one tracklet. A stage whose next seed
bin is more than 56 bins older than its seed row's newest closed bin skips that
bin and counts it.

Configuration frames
--------------------

Configuration rides on link group 0 as a frame of 16 beats that takes the place
of one data frame (*Interface of ctf*, section Configuration). The ingest
recognizes the key where a marker is due and writes it as a key word (an end
word with bit 1 set), the 14 command beats as command words and the check as an
end word, so the frame crosses to the core in the same FIFO as the data. The
feed opens the frame at the key word and times every later word from there, as
it does from a marker. The group-0 bin of that frame is empty.

The feed hands these words to the configuration unit, which collects the
commands and executes them one at a time once the end word shows a good check.
Core registers are read and written directly. Group registers go over the
group's request channel, which carries a 2-bit Gray tag to the link side and
takes the answer when the returned tag matches. Each command gives one
read-back record through the writer, so read-back shares the buffer and the
single crossing to the merger clock with the tracklets. A frame takes up to
about six bins to execute when every command is a group access, and a frame
that arrives while the previous one is still executing is dropped and counted.

Floorplan
---------

The outline is a landscape 3:2 rectangle with a core of 3,370 x 2,250 um,
derived under *Sizes and margins*. It is divided into five bands, listed from
south to north.

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - contents
   * - south logic
     - 0 to 420
     - Ingest 0 (west half) and ingest 1 (east half) at their pins, both FIFOs,
       the feed, row engines 0 to 3 each below its bank, the logic of banks
       0 to 3, and the root gates of both link domains.
   * - south banks
     - 420 to 837
     - Banks 3, 2, 1 and 0 from west to east, orientation R0.
   * - centre
     - 837 to 1,417
     - Link stages, the pass-through, the core's root gates, and the two
       tracklet buffer SRAMs with the writer and the merger-side logic at the
       east end.
   * - north banks
     - 1,417 to 1,833
     - Banks 4, 5, 6 and 7 from west to east, orientation MX.
   * - north logic
     - 1,833 to 2,249
     - Row engines 4 to 7 each above its bank, the logic of banks 4 to 7, the
       configuration unit, and the clock muxes at the clock pins.

The SRAM has port 0 (read and write) on its south edge, with its clock, select
and most address pins near the south end of its west edge, and port 1 (read) on
its north edge with its select and most address pins on its east edge. In R0
the south banks turn port 0 toward their engines and port 1 into the centre
band. MX turns the north banks the same way relative to their engines, so both
bank rows face their read ports into the centre. The row order turns at the
west end, so every link stage lies between its two banks. Stage 3 stands at the
west end of the centre band between banks 3 and 4. Stages 2 and 4 stand over
the channel between columns 0 and 1, stage 2 in the southern and stage 4 in the
northern half of the band, and stages 1 and 5 over the channel between columns
1 and 2 in the same way. Stages 0 and 6 take the strips beside the buffer
SRAMs. Seeds come from port 0 on the outer side and pass two registers through
the channel around the macro.

The four SRAMs of a bank row take 2,732 um of the 3,370 um width. They are
packed from the west core edge with the minimum channel of 60 um, so columns 0
to 3 start at x = 0, 743, 1,486 and 2,229 um and each bank row ends at 2,912
um. The 458 um left at the east end of both bank rows is open for the vertical
traffic near the east pins. Every channel carries the port-0 control of the
macro to its east and the port-1 control of the macro to its west (two of port
1's address pins are on the south edge), besides the vertical traffic between
bands. Soft blockages keep the channels free of cells. Macro top edges sit on
the 6.9 um routing grid, so the band edges move by a few microns.

At full size the 60 um channels proved too narrow. The SRAMs block met1 and
met2 and most of met3, so every net between the logic bands crosses a bank
row in a channel or on met4 over the macros. The first global route found
1,228 tracks for 1,792 crossing nets and overflowed on 4% of the die, most of
it over the bank rows. The channels are therefore 200 um wide. Because the
SRAMs block met4 as well, a bank flush with the west core edge left the west
end of the centre band reachable only through the first channel, and nets
from there to the outer bands ran up to 3.3 mm. A 200 um channel therefore
runs along the west edge too. The columns start at x = 210, 1,093, 1,977 and
2,860 um, and each bank row ends at 3,543 um, 157 um from the east core edge.
The buffer SRAMs stand 200 um apart as well, at x = 1,984 and 2,867 um. The
gap of at least 60 um remains the rule for any two macros.

The tracklet buffer's SRAMs stand at the east end of the centre band,
orientation R0, centred in the band, 60 um apart and 150 um from the east core
edge (x of about 1,794 and 2,537 um). Their read ports face north and east and
their write ports face south and west. The strips of about 80 um north and
south of them carry everything that passes the buffer. The north strip holds
stage 6, the read-data registers beside the read ports and the pass-through's
second stage with its bus to pt_out. The south strip holds stage 0 and the
writer. The output register stands in the 150 um east of the buffer, beside the
mrg pins.

Signals route on li1 to met4. The SRAMs obstruct met1 to met4, so no signal
crosses a macro. The power grid has met1 rails, met4 stripes and met5 straps at
the chip's pitch. The met5 straps cross the SRAMs, join their met4 rings and
are the block's power pins. Nothing else uses met5.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south
     - fe0_valid, fe0_first and fe0_data in the west half, the fe1 ports in the
       east half
     - 164
   * - west
     - pt_in_data, pt_in_ctrl, within the height of the centre band
     - 132
   * - east
     - mrg_valid, mrg_ready and mrg_data in the lower half of the centre band,
       pt_out_ctrl and pt_out_data in its upper half
     - 198
   * - north
     - clocks, resets, stop requests and acknowledges, test_mode, scan_en,
       scan_in, scan_out
     - 83

Pins are placed by the team's written pin order. On the north edge the clock,
reset and stop pins are grouped by domain in the middle third, from west to
east link 0, the core with clk_scan, test_mode and scan_en, the merger and
link 1. scan_in lies to the west of them and scan_out to the east.

The pass-through registers stand at one third (x of about 1,120 um, centre
band) and two thirds (x of about 2,250 um, north strip beside the buffer) of
the width, so the bus runs in three segments of about 1.12 mm (west pins to
stage 1, stage 1 to stage 2, stage 2 to the east pins). Each segment needs only
a few repeaters and has large slack against its budget (see *Timing budgets*),
and both stages stay out of the macro rows.

Clocking
--------

Every domain's clock enters on the north edge and passes a scan mux (test_mode
selects clk_scan). Two gates then stand side by side at the root: the root
gate, whose enable comes from the stop controller, and a twin whose enable is
tied high. Both take test_mode as test enable, so scan shift always sees an
open gate. The root gate drives the domain's logic. The twin drives the
registers that must run while the domain is stopped.

.. list-table::
   :header-rows: 1

   * - domain
     - root gates near
     - twin (ungated) branch
   * - link *g*
     - the middle of ingest *g*, south logic band
     - Stop controller, reset synchronizer, the synchronizer of the core's
       reset, the heartbeat and the link side of the request channel.
   * - core
     - the middle of the block, centre band
     - Stop controller, reset synchronizer, the synchronizers of the link and
       merger resets, the phase counter, both link watchers with their
       acknowledge and hold outputs, and the synchronizers of the link
       acknowledges.
   * - merger
     - the east end of the centre band
     - Stop controller, reset synchronizer, the synchronizer of the core's
       reset, the output register of the tracklet buffer and the pass-through.

Both branches of a domain are built and balanced as one tree, so every register
and macro clock pin of the domain, on either branch, is within the domain's
skew limit. The bank SRAMs take the gated core clock on both ports. The buffer
SRAMs take the gated core clock on port 0 and the gated merger clock on port 1.

The enable flop of a root gate is an ordinary leaf of its tree, so its clock
arrives about 2 ns after the root gate's clock. Its path to the gate is timed
as a clock gating check and still has more than 6 ns at ss on the core.

Every tree is built to at most 3.5 ns of insertion at ss, counted for clk_scan
as well, which runs from its own pin through every tree in shift mode. This
leaves margin on clk_core's 4.0 ns. Because clk_scan also needs a route to each
mux, the functional trees aim at about 3.1 ns. Skew within each domain is at
most 0.6 ns at every corner, in both modes, over all registers and macro clock
pins. The registers on port paths also stay within 300 ps of their mean
arrival. The estimates are under *Clock insertion and skew*.

Crossings are the FIFO pointers, the request channels, the stop and reset
synchronizers and the peer-reset indications. They are bounded with
set_max_delay -ignore_clock_latency and set_false_path -hold, never with clock
groups.

Scan
~~~~

The flops are stitched into 32 chains after placement. Each chain stays inside
one domain, so a shift never crosses between trees and no lockup latches are
needed. A domain's two branches belong to one tree, so a chain may mix them.
Chains are assigned in proportion to each domain's flops.

.. list-table::
   :header-rows: 1

   * - domain
     - flops (estimate)
     - flops (first synthesis)
     - chains
     - scan_in and scan_out bits
     - flops per chain
   * - core
     - 23,700
     - 37,485
     - 27
     - 0 to 26
     - about 1,390
   * - link 0
     - 2,900
     - 3,245
     - 2
     - 27 and 28
     - about 1,620
   * - link 1
     - 2,900
     - 3,245
     - 2
     - 29 and 30
     - about 1,620
   * - merger
     - 500
     - 523
     - 1
     - 31
     - 523

A link domain holds 1,280 pedestal bits and the FIFO's 1,312 storage bits, plus
its input registers, counters and channel. The merger domain holds the 264
pass-through bits and the buffer's read side and output register. The chain counts
were redone from the flops per domain of the first synthesis, which has more
core flops than the estimate, so a full load takes about 1,630 shifts, 65 us
at 25 MHz.

No chain ends on a synchronizer's first stage. The last flop of a chain also
drives the long route to its scan_out pin, and a first stage must keep a short,
light output so that it settles quickly. In shift mode test_mode holds every
synchronized reset off and scan_en is distributed by a buffer tree.

Resets
------

Each domain has its own asynchronous active-low reset. It is asserted at once
and released through a two-flop synchronizer on the domain's twin branch and a
buffered reset tree that reaches every reset flop in the next cycle. The
synchronizer runs while the domain is stopped, so a stopped domain still
releases. The twin branch is balanced with the gated tree, so removal does not
have to cover the insertion delay. Datapath registers (sample pipelines,
dividers, FIFO storage, request channel data) have no reset, and every control
register has one. Channel data in particular must stay as sent while its sender
is reset, since the receiver may take it in the cycle of the reset's assertion.

Each side of a FIFO, request channel and the buffer is cleared by its own reset
and by its peer's. The peer's synchronized reset is synchronized again on the
receiving side's twin clock, so it is asserted at once and released on the
receiver's clock, and each side keeps its port idle until both are clear, also
while the peer's clock is stopped. The stop controller holds the root gate
closed during reset and opens it after release only when no stop is requested.
A stop requested during reset ends with flush in place of resume: the core's
feed then discards the words that waited in the FIFOs, as at a restart, but
counts no restart, sends no status record and skips no bins.

* rst_fe\ *g*\ _n clears ingest *g*, the link side of FIFO *g* and of request
  channel *g*, and through the peer clears their core sides. The feed then finds
  FIFO *g* empty and aborts the group's frame in progress, and the
  configuration unit ends a group access in progress with the error flag.
* rst_core_n clears every core register, and through the peer clears the link
  sides of both FIFOs and channels and the read side of the buffer. The output
  register sits on the merger side and keeps a record that it already holds.
* rst_mrg_n clears the read side of the buffer and the output register, and
  through the peer clear the buffer's write side.

The pass-through has no reset. The outcome of each reset alone is specified in
*Interface of ctf*, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The interface sets every reset's minimum length at 200 ns. Because every
control flop is cleared asynchronously, a reset clears its flops as soon as it
has passed the reset trees. What takes longer is the work that logic on a
running clock has to do while the reset is held.

.. list-table::
   :header-rows: 1

   * - to clear
     - how
     - worst time
   * - every reset flop of the domain
     - asynchronous assertion through the reset tree (the flop's minimum pulse
       is 0.37 ns at ss)
     - 4 ns
   * - the peer side of each FIFO, channel and the buffer
     - the peer clear is asserted at once through its own synchronizer and tree
     - 8 ns
   * - the root gate
     - the enable is 0 and the gate's latch takes it in the clock's next low
       phase
     - one cycle, 12.5 ns
   * - a frame of group *g* in progress in the feed
     - FIFO *g* reads empty and the frame is aborted once a word is more than 4
       core cycles late
     - 6 core cycles, 60 ns
   * - an access to group *g* in progress
     - the configuration unit sees the peer clear and ends the access with the
       error flag
     - 3 core cycles, 30 ns

The longest item takes 60 ns, so 200 ns leaves more than a factor of three. It
is also 16 cycles of the slowest functional clock, so every synchronizer and
handshake on both sides of a crossing sees many edges of its clock while the
reset is low, whichever cycle of a transfer the reset arrives in.

Clock stop and restart
----------------------

Each domain stops on a request and acknowledge from the chip's clock
controller. The request is synchronized on the twin branch and raises drain.
The domain finishes its work in flight and raises clean at its clean point
(*Interface of ctf*, section Clock stop and restart). At the edge where drain
and clean are both 1 the gate enable falls, and the acknowledge rises at the
next edge. When the request falls, the gate opens and the acknowledge and drain
fall together, and resume marks the first gated cycle. A domain's drain never
waits for another domain, so stops in any order and overlap end.

Link domain
~~~~~~~~~~~

#. With drain high the ingest completes the frame in progress and writes no
   beat of a new frame. Clean rises between frames once no request channel
   access is in flight.
#. The gate closes and stop_ack_fe\ *g* rises. The words already in the FIFO
   stay there and the core reads them whenever it runs.
#. While the link is stopped its heartbeat keeps toggling on the twin branch,
   so the core still sees its clock as present. The group's bins are empty
   and counted, and group register accesses end at once with the error flag.
#. On restart, resume puts the ingest out of frame, so it resumes at the
   first or second marker.

Core
~~~~

#. Drain reaches the feed, row engines, link stages, configuration unit and
   writer. The core is clean at a bin boundary with no frame in progress,
   every engine idle, every link stage between pairs or stalled on a full
   buffer, the configuration unit between commands and no buffer write in
   progress.
#. The gate closes and stop_ack_core rises. The phase counter keeps counting,
   the link watchers keep watching, and a stop request to an absent link is
   still acknowledged. The links keep writing until their FIFOs are full and
   then drop whole frames. The merger keeps reading the buffer.
#. On resume the feed counts a restart and waits for the phase to wrap, so the
   bin counter restarts at a bin boundary in step with the links' frames.
#. It closes a gap of dt_hi - dt_lo + 2 bins as empty. Their counts are
   written zero and the engines' history is cleared. A window of
   dt_hi - dt_lo + 1 bins can then never hold a cluster from each side of the
   stop, since that would need the window to span the whole gap and the
   cleared bins on either side of it.
#. The feed discards every word that was in each FIFO at the restart and then
   every word up to the next marker, so no frame left over from the stop is
   bound to a live bin.
#. A status record marks the restart, because the core's time base did not
   advance while it was stopped. The link stages keep their state through the
   stop and finish the old bins.

Merger domain
~~~~~~~~~~~~~

#. With drain high the read side starts no new buffer read. Clean rises when
   no read is in flight.
#. The gate closes and stop_ack_mrg rises. The output register is on the twin
   branch and outside the drain, so a record waiting in it is still delivered
   and the pass-through keeps running.
#. The buffer fills while the merger side is stopped. When it is full the link
   stages stall at their next tracklet, and a stage stalled this way counts as
   clean for a core stop. The longest stop that loses nothing is derived under
   *Longest merger stop*.

Link loss
---------

A link clock can vanish without warning. Each link's heartbeat flop toggles on
every edge of its twin branch, and the feed's link watcher synchronizes it on
the ungated core clock. The link is taken as present while the heartbeat
changed in the last 8 core cycles. When a link is lost, its frame in progress
is aborted once a word is more than 4 core cycles late, and its bins are empty.
Accesses to its registers end at once with the error flag, and an access
already in flight ends after its time-out, with any late answer discarded.

A stop request to an absent link is acknowledged by the watcher from the core
side, also while the core itself is stopped. The watcher also holds the link
(asynchronously) with its gate closed and its ingest out of frame, and drops
the hold once the request has fallen and the clock is present again. The link's
controller takes the hold through a reset synchronizer on its twin clock and
then behaves as after a stop.

A loss can freeze a marker and the first beats of its frame, or the last beats
of the frame before, in the ingest's pipeline, which would write them after the
return. The watcher therefore flags the loss of a link that was present, and the
ingest takes that flag through a reset synchronizer on its twin clock and holds
its pipeline and frame write clear until the core has seen the clock again. A
link whose clock returns without a stop request therefore resumes at a marker
after the return, and the ingest's framing check rejects the old frame's
position.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The unit estimates give about 84,000 synthesized cells with 30,000 flops. At
about 21 um2 per flop and 8.5 um2 for the other cells, synthesis gives about
1.09 mm2. Taps every 14 um over about 1,740 mm of rows add about 0.16 mm2, and
the clock trees and repair about 6,000 cells or 0.09 mm2, which brings the
standard cells to about 1.4 mm2. Every flop becomes its scan twin before
placement, which adds about 6 um2 a flop (sky130_fd_sc_hd__sdfxtp_1 is 26.3 um2
against 20.0 um2 for sky130_fd_sc_hd__dfxtp_1), or about 0.18 mm2. Each SRAM is 683.1 x 416.54 um (0.2845 mm2), so the ten of them take
2.845 mm2.

The first synthesis came out at 135,769 cells with 44,471 flops, 1.58 times
the estimate (the link stage 3.6 times, because its 64 x 22-bit claim and
chain table are flops, and the bank 3.45 times, for its six combinational
count lookups). At the RTL freeze synthesis gives 136,348 cells with 44,498
flops and 2.151 mm2 of standard cells at scan area, and the taps 0.103 mm2.
Placement repair then adds about 62,500 buffers for setup, so the routed
block holds 205,256 cells besides taps and fillers. The outline below is
therefore sized from the first synthesis, not from the estimates.

Outline
~~~~~~~

At 56% starting utilization, counting standard cells, taps and macros over the
core, the estimates needed (1.4 + 2.845) / 0.56 = 7.58 mm2, 3,370 x 2,250 um on
a 3:2 rectangle. The first synthesis needs (2.14 + 0.10 + 2.845) / 0.56 =
9.07 mm2, and the core is 3,690.12 x 2,458.88 um on the site and row grid (at
the freeze the same rule gives 3,694.72 x 2,464.32 um; the outline stays, at
56.1%). The band heights below are those of the estimate's outline; the flow
keeps the band order and the SRAM rows, with the logic bands taking the extra
height. The bands follow from
it. The two bank rows take 833 um, the centre band takes 580 um (one buffer
SRAM and two strips of about 80 um), and the two logic bands share the
remaining 837 um. The south logic band is the densest at about 42% (ingest,
FIFOs, feed and four engines), the north about 27%. The first synthesis is
counted by unit with the flops as scan twins, and its count corrects these
estimates before the outline is frozen at RTL freeze. The design is neither padded nor cut to fit them.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period, 0.299 ns on clk_core and 0.374 ns on
the 80.16 MHz clocks. Port budgets count from the mean clock arrival at the
registers, with a minimum of 0 on every port.

.. list-table::
   :header-rows: 1

   * - path
     - budget at ss (ns)
   * - link input to its first register
     - 12.475 - 5.6 - 0.374 = 6.50
   * - pass-through input to stage 1
     - 12.475 - 6.8 - 0.374 = 5.30
   * - stage 2 to pass-through output
     - 12.475 - 5.0 - 0.374 = 7.10
   * - output register to mrg_valid and mrg_data
     - 12.475 - 6.2 - 0.374 = 5.90
   * - core register to register
     - 9.980 - 0.299 = 9.68, with 5% OCV on cells and nets
   * - buffer read data to the first clk_mrg register
     - 6.24 - 1.22 - 0.374 - 0.30 - 0.20 = 4.1 (estimate)
   * - core reset synchronizer to every core reset pin
     - one cycle, recovery at ss and removal at ff

The buffer's read data arrive after the falling edge of clk_mrg, which leaves
half a period (6.24 ns). The SRAM's Liberty view gives 0.383 to 0.529 ns from
the falling edge to dout1 at the typical corner. The constraints scale the
SRAM's arcs to ss by the kit's own flip-flop clock-to-output ratio (2.10) on
top of the 10% for a typical-only view, so the worst case is 1.22 ns. We take
0.30 ns for the register's setup at ss and 0.20 ns for the clock of the SRAM
arriving later than that of the register beside its pins. The SRAM has only a
typical view, and the scaling is the cells' and not its own, so this budget is
an estimate.

A 1.12 mm segment of the pass-through costs about 0.6 ns of buffered wire at
ss, so each segment keeps several nanoseconds of its budget.

Logic levels per core stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ss a full adder or a 4:1 mux takes about 1.2 ns (1.2 and 1.3 ns in the
Liberty view at 0.2 ns input slew and 5 fF). From the 9.98 ns period we lose
0.7 ns of clock-to-output, 0.3 ns of setup, 0.3 ns of uncertainty, up to 0.6 ns
of skew and about 0.4 ns of OCV derate, which leaves about 7.7 ns. Five levels
take 6 ns and leave the rest for wires and fan-out, while six would leave
almost nothing. A core stage therefore holds about five such levels. Carry
chains are parallel-prefix adders, a divider does one subtract and select per
stage, and the 3 x 3 sum takes two stages.

Reset tree
~~~~~~~~~~

The core's synchronized reset reaches its reset pins, up to about 20,000 of them
across the whole outline, in one cycle. At ss the path has 9.98 - 0.30 (uncertainty) - 0.82
(clock-to-output of the synchronizer's reset flop) - 0.6 (skew) = 8.3 ns, and
recovery of sky130_fd_sc_hd__dfrtp is below zero at the slews we expect. A
buffered tree from the middle of the block to its corners (about 2.8 mm) with
four or five levels of fan-out needs about 3.5 ns, so recovery at ss has
margin. Removal at ff asks that the shortest reset path exceed the flop's
removal time (about 0.2 ns) plus 0.05 ns of hold uncertainty and the clock skew
between the synchronizer and that flop. The synchronizer's clock-to-output
(0.26 ns at ff) and the four or more buffer levels of a tree of that size
(about 0.12 ns each at ff) give about 0.75 ns, which covers up to 0.5 ns of
skew. The flops nearest the synchronizer have the shortest reset paths and also
the least skew to it, so no multicycle exception is needed.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The targets are 4.0 ns on clk_core and 3.5 ns on the other clocks at ss, and
0.6 ns of skew within each domain. We estimate each tree from the Liberty view
at ss, carrying the slew from stage to stage and taking 0.15 fF per um of wire.
The mux (sky130_fd_sc_hd__mux2_4) takes about 0.53 ns, a
sky130_fd_sc_hd__clkbuf_16 driving 1.2 to 1.5 mm of trunk 0.42 to 0.54 ns, the
root gate (sky130_fd_sc_hd__sdlclkp_4) about 0.51 ns, a spreading level 0.4 to
0.54 ns and a leaf buffer with 25 flops about 0.4 ns.

.. list-table::
   :header-rows: 1

   * - tree
     - mux
     - trunk
     - root gate
     - spreading levels
     - leaf
     - insertion at ss (ns, estimate)
   * - clk_core
     - 0.53
     - 0.42 (1.2 mm)
     - 0.52
     - 1.45 (three)
     - 0.36
     - 3.28
   * - clk_fe0, clk_fe1
     - 0.53
     - 0.98 (2.6 mm)
     - 0.53
     - 0.88 (two)
     - 0.37
     - 3.28
   * - clk_mrg
     - 0.53
     - 0.47 (1.5 mm)
     - 0.54
     - 0.50 (one)
     - 0.44
     - 2.47

In shift mode clk_scan runs from its pin to each mux and then through that
mux's tree. One buffer of about 0.42 ns drives the four muxes along the middle
of the north edge, so shift mode comes to about 3.7 ns on the core and link
trees, 0.2 ns above 3.5 ns. The functional trees therefore have to come in at
about 3.1 ns, some 0.2 ns below this estimate. Insertion in shift mode is the
tightest clock margin in the plan, and it stays open until the first clock tree
is measured.

With about 3.3 ns of insertion, 5% OCV on the part of two paths that they do
not share costs under 0.16 ns, so a tree balanced to 0.3 ns keeps the 0.6 ns
limit at every corner. The twin branch has few sinks and is delay-balanced to
the gated branch. The clock script measures insertion and skew over all
registers and macro clock pins at every corner in both modes.

Power and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The limit is a static drop of 2% per rail, 36 mV at 1.8 V, with 4 mW for each
SRAM. The block is hardened as one level, so the whole 2% is its own. The power
below is an estimate at the typical corner without any clock gating below the
root gates. The clock cost per flop is 0.040 pJ inside sky130_fd_sc_hd__dfxtp
(from its Liberty view) plus about 0.025 pJ for its pin, its wire and its share
of the tree. Other nets toggle in 10% of the cycles at about 0.03 pJ per
toggle.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - power (mW, estimate)
   * - core clock
     - 23,700 flops at 0.065 pJ and 100.2 MHz
     - 154
   * - link and merger clocks
     - 6,300 flops at 0.065 pJ and 80.16 MHz
     - 33
   * - logic and flop data
     - 84,000 cells at 10% activity and 0.03 pJ
     - 25
   * - SRAMs
     - 10 at 4 mW
     - 40
   * - total
     -
     - about 250

The standard cells draw about 118 mA over the 4.74 mm2 outside the macros, or
about 25 nA per um2. We assume met5 straps of 1.6 um at about 27 um pitch, the
kit's usual grid, with met4 stripes of the same size. Where the chip feeds the
straps along their length, as its straps continue over the block, the drop in
met4, the vias and the met1 rails stays below 1 mV. In the worst case the
straps are fed only at the block's west and east edges. A strap then carries
0.68 uA per um over 3,370 um with 0.0178 ohm per um (0.0285 ohm per square),
and its largest drop, at the middle, is *i* *L*\ :sup:`2` *r* / 8 = 17 mV. With
the local grid this gives about 18 mV, half the limit. The drop grows with the
ratio of strap pitch to width, so the limit holds up to about twice the assumed
ratio. The SRAMs draw 2.2 mA each through the straps that cross them. The
sign-off run replaces these figures with the workload's activity.

Link stage throughput
~~~~~~~~~~~~~~~~~~~~~

The design point is the sustained workload, 2 clusters per row and bin on
average with Poisson occupancy, from tracks that cross adjacent rows, so that a
seed's window holds its own track's cluster as well as others. A seed bin with
*n* seeds costs ceil(*n*/2) pairs, and each pair costs its window's candidate
count *m* plus its wait state. For a window of *w* bins, *m* is the *n*
clusters of the bin's own tracks plus *X*, the clusters of tracks seeded in
neighbouring bins that fall into the window. A track seeded *d* bins away lands
in the window with probability (*w* - *d*) / *w*, so *X* is Poisson with mean 2
(*w* - 1), which keeps the row's mean of 2 clusters per bin. The cost of a seed
bin is then

   E[ceil(*n*/2) (*n* + *X* + 1)] = E[*n* ceil(*n*/2)] + (2 *w* - 1) E[ceil(*n*/2)]

For Poisson *n* of mean 2 we write ceil(*n*/2) = (*n* + odd(*n*)) / 2, with
odd(*n*) equal to 1 for odd *n* and 0 otherwise. Then

   E[ceil(*n*/2)] = (2 + P(*n* odd)) / 2 = 1 + (1 - e\ :sup:`-4`) / 4 = 1.245

The sum of *n* P(*n*) over odd *n* is 2 P(*n* even) = 1 + e\ :sup:`-4`, so

   E[*n* ceil(*n*/2)] = (E[*n*\ :sup:`2`] + 1 + e\ :sup:`-4`) / 2 = (6 + 1.018) / 2 = 3.509

.. list-table::
   :header-rows: 1

   * - window
     - cycles per seed bin
     - of 16 available
   * - 3 bins (the default, -1 to +1)
     - 3.509 + 5 x 1.245 = 9.7
     - 61%
   * - 4 bins
     - 3.509 + 7 x 1.245 = 12.2
     - 76%
   * - 5 bins (-2 to +2)
     - 3.509 + 9 x 1.245 = 14.7
     - 92%

The plan's first estimate of 9.5 and 14.4 cycles took a smaller size-biased
term (about 3.2 in place of 3.509). We keep the exact expectation and give
every pair its wait state. A simulation of random-walk tracks over 60,000 bins
gives the same values (9.74 and 14.75). The cycles count the loop's iterations
and wait states. The claim latency at the end of a bin overlaps the next bin's
first pair when the stage has work waiting, and otherwise falls into idle time.
The per-bin bookkeeping of the RTL must stay within about one cycle to keep the
5-bin window under 16.

Stage lag and burst margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the widest window (dt_lo = -2, dt_hi = +2) the lag builds up as follows.
Stage 0 starts seed bin *T* when row 1 has closed *T* + 2, two bins behind its
own row. Each later stage starts *C* only after the stage below has finished
*C* + 2, which adds up to 3 bins per stage, 18 bins over six stages. The two
link groups may be up to a bin apart at stage 3, the deepest stage's own bin
takes up to a bin, and seven claim latencies of 6 cycles add about 2 bins. The
deepest stage thus trails the row engines by at most about 25 bins when every
bin costs its mean.

A bank holds 64 bins, and a stage skips a seed bin that is more than 56 bins
older than its row's newest closed bin. The 8 bins kept back cover the
candidate window's reach of 2 bins below the seed bin and the restart gap of up
to 6 bins that is written at once. With a constant cost per bin the deepest
stage would have 56 - 25 = 31 bins for bursts.

The table-room stall changes this. When stage *k* starts *T*, stage *k* + 1
must have finished *T* + dt_hi - 8, while it can at best have finished
*T* - 2 + dt_lo. The slack between neighbouring stages is therefore at most
6 - (dt_hi - dt_lo) bins, 2 bins at the widest window. A burst in one stage
soon stalls the stage above it, and the stages become a line of queues with
small buffers between them. The cost of a seed bin is far from constant (a standard deviation
of 11.6 cycles at 5 bins), so the mean-cost depth above does not hold there. We
therefore checked the margin with a cycle-level model of the seven stages. It
applies the interface's start, table and skip rules to 100,000 bins of the
design-point workload, with tracks as random walks of one step inside the
window per row, a claim latency of 6 cycles and the two groups 10 core cycles
apart. The skipped bins are counted over all seven stages, 699,300 seed bins in
all.

.. list-table::
   :header-rows: 1

   * - window
     - deepest stage depth, mean (bins)
     - 99.9th percentile
     - largest
     - seed bins skipped
   * - -1 to +1 (default)
     - 14.5
     - 34
     - 40
     - 0
   * - -2 to 0
     - 19.5
     - 39
     - 45
     - 0
   * - 0 to +2
     - 9.5
     - 29
     - 35
     - 0
   * - -1 to +2
     - 22.2
     - 55
     - 56
     - 111 (0.02%)
   * - -2 to +1
     - 27.1
     - 56
     - 56
     - 304 (0.04%)
   * - -2 to +2
     - 51.9
     - 56
     - 56
     - 230,000 (33%)

Every 3-bin window keeps at least 11 bins of margin to the skip limit. The
4-bin windows skip a few bins in ten thousand. At the widest window the
table-room stall couples the stages so strongly that they settle at the skip
limit and the deepest stage skips most of its bins. The same model with a
16-bin table still skips 0.09% of all seed bins at 5 bins, so the table is not
the only limit there. Taking four seeds at a time instead brings the 5-bin
window to a largest depth of 48 bins with the 8-bin table in the same model.
The plan therefore meets the design point at every 3-bin window, and the 5-bin
window needs a faster stage before the wide run can pass. These figures come
from a model, not from the RTL, and the bench's workload and wide runs measure
the real ones.

Longest merger stop
~~~~~~~~~~~~~~~~~~~

Tracks crossing the rows at the design point's 2 clusters per row and bin give
about 2.45 tracklets per bin into the buffer, and the merger side normally keeps
the buffer nearly empty. When the merger domain stops with an empty buffer at
*r* tracklets per bin, its 512 entries last 512 / *r* bins, or 10,240 / *r*
core cycles (5,120 at 2 tracklets per bin). The link
stages then stall at their next tracklet while the row engines run on, so every
stage falls one bin further behind per bin. The deepest stage, at about 25
bins, reaches the 56-bin limit after another 31 bins (620 core cycles). At 2
tracklets per bin a stop of 5,740 core cycles therefore loses nothing, and the
interface states 5,700. At *r* tracklets per bin the limit is about
10,240 / *r* + 600 core cycles, some 4,780 at 2.45.
At the default window the deepest stage is usually shallower. In the model
above the stages can stall for 720 to 880 core cycles after the buffer fills
before the first skip, which gives 5,840 to 6,000 core cycles and is consistent
with this limit.

