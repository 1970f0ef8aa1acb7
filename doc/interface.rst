Interface of ctf
================

``ctf`` takes the samples of 8 pad rows of 32 pads from two front-end link
groups, finds charge clusters in each row, chains clusters of adjacent rows
into tracklets and sends tracklets, read-back and status records to the
trigger merger on a 64-bit valid/ready port. It also carries the far finder's
132-bit bus across to the merger through exactly two register stages.

This document gives what is seen at the ports and in the registers. The
internal structure is in the plan (*Pad-row cluster and tracklet finder: the
plan*). All numbers that verification needs are given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     - north
     - core clock, 100.2 MHz (9.980 ns)
   * - clk_fe0, clk_fe1
     - in
     - 1
     -
     - north
     - link clocks, 80.16 MHz (12.475 ns), may stop at any time
   * - clk_mrg
     - in
     - 1
     -
     - north
     - merger clock, 80.16 MHz (12.475 ns), also clocks the pass-through
   * - clk_scan
     - in
     - 1
     -
     - north
     - scan shift clock, 25 MHz (40 ns)
   * - rst_core_n, rst_fe0_n, rst_fe1_n, rst_mrg_n
     - in
     - 1
     - asynchronous
     - north
     - reset of each domain, active low
   * - fe\ *g*\ _valid
     - in
     - 1
     - clk_fe\ *g*
     - south
     - beat valid
   * - fe\ *g*\ _first
     - in
     - 1
     - clk_fe\ *g*
     - south
     - first beat of a data frame (the frame marker)
   * - fe\ *g*\ _data
     - in
     - 80
     - clk_fe\ *g*
     - south
     - eight 10-bit samples
   * - mrg_valid
     - out
     - 1
     - clk_mrg
     - east
     - record valid
   * - mrg_data
     - out
     - 64
     - clk_mrg
     - east
     - record
   * - mrg_ready
     - in
     - 1
     - clk_mrg
     - east
     - merger takes the record
   * - pt_in_data, pt_in_ctrl
     - in
     - 128, 4
     - clk_mrg
     - west
     - far finder's bus
   * - pt_out_data, pt_out_ctrl
     - out
     - 128, 4
     - clk_mrg
     - east
     - the same bus, two clk_mrg cycles later
   * - stop_req_core, stop_req_fe0, stop_req_fe1, stop_req_mrg
     - in
     - 1
     - asynchronous
     - north
     - clock stop request from the chip's clock controller
   * - stop_ack_core, stop_ack_fe0, stop_ack_fe1, stop_ack_mrg
     - out
     - 1
     - asynchronous
     - north
     - the domain is drained and its clock gated
   * - test_mode
     - in
     - 1
     - static
     - north
     - scan: every clock root takes clk_scan and every synchronized reset is held off
   * - scan_en
     - in
     - 1
     - clk_scan
     - north
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 32, 32
     - clk_scan
     - north
     - 32 scan chains

In functional mode test_mode and scan_en are 0. scan_out is driven low in
the RTL and is connected to the chains when they are stitched after placement.

Link beats
----------

A link delivers one beat on each rising edge of its clock where
fe\ *g*\ _valid is 1. Beats with valid 0 are ignored and do not count. Sample
slot *s* (0 to 7) is fe\ *g*\ _data[10 *s* + 9 : 10 *s*]. Beat *k* (0 to 15) of
a time bin carries pad 2 *k* + (*s* mod 2) of row 4 *g* + *s* / 2 in slot *s*, so
group 0 serves rows 0 to 3 and group 1 rows 4 to 7. Sixteen beats make one
frame, which is one time bin of 128 pads. A link sends a frame in every time
bin (5.01 MHz, 16 link cycles), so frames follow each other with no gap.

The first beat of a data frame has fe\ *g*\ _first = 1 (the marker), and no
other beat has it. A beat where a marker is due is the 16th valid beat after
the last marker. The ingest is either in frame or out of frame:

* Out of frame, it discards beats until a beat with first = 1, which starts a
  frame.
* In frame, a beat with first = 1 where a marker is due starts the next frame.
  A beat where a marker is due with first = 0 is either a configuration frame's
  key (group 0 only, see below) or a framing error, which is counted and puts
  the ingest out of frame. A beat with first = 1 where no marker is due is also
  a framing error, counted, and starts a frame at that beat.

After reset and after a restart of its clock (a stop and restart, or a lost
clock that returns while its stop was acknowledged from the core side) the
ingest is out of frame, and it takes the first marker after the event. A link
whose clock vanished and came back with no stop request cannot see the gap. It
finds the marker where none was due, counts one framing error and starts a
frame there. Either way a restarted link resumes at its first or, at the
latest, its second frame marker.

Each data sample is corrected in the link domain. With raw sample *x*, pedestal
*p* of its pad and the group's threshold *z* (all 10 bits, unsigned):
``d = x - p`` if ``x > p``, else 0, and the sample passed on is *d* if
``d >= z`` and ``d > 0``, else 0. Pedestals and thresholds are written by
configuration. A pedestal write takes effect at once, a threshold write at the
next marker.

A frame is written to the core only while its FIFO has room. If the FIFO is
full when a beat of a frame must be written, the rest of the frame is dropped
and the frame is counted in the group's dropped-frame counter (group
register 081). While the core is stopped or in reset, frames are therefore dropped
whole once the FIFO is full.

Time bins and frame binding
---------------------------

The core counts time bins with an 8-bit bin counter and a phase of 0 to 19
core cycles. The phase runs on the ungated core clock, so it keeps counting
while the core is stopped. Group *g* has an offset *o* (0 to 19, register
0x0014 + *g*). The group's own phase is (phase + *o*) mod 20 and its own bin is
the bin counter plus 1 when phase + *o* >= 20. A frame whose marker is read by
the core while the group's bin is *B* is bound to bin *B*. The core's phase
(0 to 19) at which the marker was read is kept in register 0x0021 + *g*, and
*o* = (10 - value) mod 20 puts the markers in the middle of the window (group
phase 10). With the marker more than two cycles from the window's edge,
synchronizer jitter never moves a frame to another bin.

The core reads a marker 8 to 10 core cycles after the link clock edge that
samples it while the FIFO holds no backlog, and the phase is 0 in the cycle
that follows the second core clock edge after rst_core_n's release.

Every bin of every row is closed exactly once and in order. A bin is empty
when its window ends with no frame bound to it, or when its frame is aborted
(a word is more than 4 core cycles late, the link clock is lost, or a marker
arrives before the frame is complete). A second marker in a window whose frame
is complete is discarded with its frame and counted as aborted, and the first
frame is kept. While the core drains for a stop, new frames are not started
and their bins count as empty. An empty bin is counted (registers 0x0023 and 0x0024),
its bank count is written zero, and it clears the history of the group's four
rows, so that they report no cluster for that bin or for the bin on either side
of it.

Clusters
--------

For each row, bin *T* - 1 is tested when bin *T* closes. Write *q(t, p)* for the
corrected sample of pad *p* in bin *t*, with *q* = 0 outside pads 0 to 31. Pad
*p* of bin *t* = *T* - 1 is a peak when bins *T* - 2, *T* - 1 and *T* are all
non-empty, *q(t, p)* is greater than the peak threshold (register 0x0010), and
*q(t, p)* is greater than or equal to each neighbour *n* of the 3 x 3 window that
comes before it, and greater than each neighbour that comes after it. A
neighbour (*t'*, *p'*) comes before (*t*, *p*) if *t'* < *t*, or *t'* = *t* and
*p'* < *p*. A plateau of equal samples inside one 3 x 3 window therefore gives
exactly one peak, its last cell in that order. (A plateau that winds across
several windows can give more than one.)

For each peak the cluster is the 3 x 3 window around it:

* ``Q`` is the sum of the nine samples (at most 9207),
* ``Mp`` is the sum over the window of (*p'* - *p*) *q(t', p')*, and
  ``Mt`` the sum of (*t'* - *t*) *q(t', p')*,
* the pad offset is ``sign(Mp) * floor(32 * |Mp| / Q)``, and the time offset is
  ``sign(Mt) * floor(32 * |Mt| / Q)``. The peak sample counts in ``Q`` but in
  neither moment, so ``|M| < Q`` and each offset lies in -31 to 31.

The cluster word (32 bits) is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:27
     - peak pad *p*
   * - 26:20
     - pad offset, two's complement
   * - 19:13
     - time offset, two's complement
   * - 12:0
     - charge ``min(Q, 8191)``

A row keeps the first 8 clusters of a bin in pad order. Further clusters of
that bin are counted in the row's overflow counter (register 0x0030 + row) and
are not linked. The pad centroid of a cluster is 32 *p* + pad offset, in units
of 1/32 pad, from 0 to 992.

Tracklets
---------

Link stage *k* (0 to 6) pairs rows *k* and *k* + 1. Its rules are stated here for
one seed at a time. The hardware takes two seeds at a time and gives the same
result.

For each seed bin *T* in increasing order, and each cluster *s* of row *k* in
bin *T* in pad order (the seeds), the candidates are the clusters *c* of row
*k* + 1 in bins *T* + dt_lo to *T* + dt_hi that no earlier seed of this stage
has claimed. *c* matches *s* when ``d = pad(c) - pad(s)`` (peak pads) lies in
pad_lo to pad_hi. The distance of a match is ``|d| + |bin(c) - T|``. The seed
claims the match of least distance; among equal distances it claims the one in
the lowest bin, then the lowest slot. The windows are in register 0x0011 and
0x0012, with -2 <= dt_lo <= dt_hi <= 2 and -16 <= pad_lo <= pad_hi <= 15.

Each cluster carries a chain: its first row, first bin and first pad centroid.
A cluster of row 0, and a cluster of a later row that no seed of the stage
below claimed, starts a chain of its own. A claimed cluster continues the chain
of the seed that claimed it. A chain ends at a seed that claims nothing, and at
a cluster of row 7. A chain that ends with at least min_length rows (register
0x0013, 2 to 8) is sent as one tracklet:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 00 (tracklet)
   * - 61:59
     - first row
   * - 58:56
     - last row
   * - 55:48
     - first bin
   * - 47:43
     - last bin minus first bin, two's complement
   * - 42:33
     - pad centroid of the first cluster
   * - 32:23
     - pad centroid of the last cluster
   * - 22:16
     - time offset of the last cluster
   * - 15:13
     - 000
   * - 12:0
     - charge of the last cluster

Each stage sends its tracklets in the order of their last seed. The order
between stages, and between tracklets and other records, is free.

A stage works on a seed bin only after its rows are final: row *k*'s bin *T*
closed and stage *k* - 1 done with seed bin *T* - dt_lo, and row *k* + 1's bin
*T* + dt_hi closed. It also waits until stage *k* + 1 is done with seed bin
*T* + dt_hi - 8, because its claim and chain table holds 8 bins. A stage whose
next seed pair is more than 56 bins older than row *k*'s newest closed bin skips
it, and a bin with a skipped pair is counted as skipped (register 0x0040 +
*k*). This rule is tested at every pair, so a stage stalled on a full buffer
can skip part of a bin. A seed bin without seeds is judged once, when the
stage reaches it: more than 56 bins old, it is counted as skipped too. The
seeds of a skipped pair end their chains without a tracklet, and its
candidates stay unclaimed.

Output records
--------------

.. list-table::
   :header-rows: 1

   * - kind (63:62)
     - record
     - fields
   * - 00
     - tracklet
     - as above
   * - 01
     - read-back
     - 61 error, 60:56 zero, 55:48 tag, 47:32 address, 31:0 data
   * - 10
     - status
     - 61:56 code (1 = core restart), 55:48 bin counter after the gap (the first bin after the restart), 47:40 bins skipped, 39:0 zero

mrg_data is valid while mrg_valid is 1, and a record moves on each rising edge
of clk_mrg where mrg_valid and mrg_ready are both 1. Once mrg_valid is 1 it
stays 1, with mrg_data unchanged, until the record moves; only rst_mrg_n can
clear it. The output register runs on the ungated merger clock. It holds up to
two records, and both are still delivered while the merger domain is stopped.

All records share one 512-entry buffer. When the buffer is full, the link
stages stall at their next tracklet, so records are delayed and not lost, up to
the longest merger stop below. The configuration unit also waits for buffer
space before it issues its next command.

Configuration
-------------

Configuration frames ride on link group 0. A configuration frame takes the
place of one data frame: 16 beats, the first of them where a marker is due
and with fe0_first = 0. Its group-0 bin is therefore empty.

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0
     - key: fe0_data = 0xC0F1_0000_0000_0000_0000
   * - 1 to 14
     - commands: 79:78 op (0 none, 1 write, 2 read, 3 none), 77:70 tag, 69:64 zero, 63:48 address, 47:32 zero, 31:0 data
   * - 15
     - check: the exclusive or of beats 0 to 14

A frame with a wrong key is a framing error. A frame whose check fails is
dropped and counted (group register 083 of group 0). In both cases the ingest
goes out of frame and waits for a marker. A frame that passes is executed
command by command, in beat order. Every command other than none gives exactly
one read-back record with its tag and address: for a read, the register's
value; for a write, the register's new value. A configuration frame that
arrives while the previous one's commands are still executing is dropped and
counted in register 0x0028. A frame whose key arrives after the merger has
taken the last read-back record of the previous frame is never dropped as busy.
A configuration frame that is cut short (by a marker, a late word or a lost
link clock) is dropped as if its check had failed, without a count.

A command's error flag is 1, with data 0 and no effect, when:

* the address is not in the register map, or a read-only register is written,
* a window or length value is out of its range (the register keeps its value),
* the address is a group's register and that group's link domain is stopped,
  in reset, or its clock is absent, or the access gets no answer within 64
  core cycles.

An access to a group's registers crosses to the link domain on a request
channel with a 2-bit tag, and its answer must carry that tag. A late answer to
an access that has already ended with an error is discarded. The write itself
may still take effect if the link's clock comes back.

Registers
---------

Core registers (addresses in hex, widths in bits, reset values in the last
column):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0000
     - identifier, 0xC7F0_0008
     - RO
     - 32
     - 0xC7F00008
   * - 0010
     - peak threshold
     - RW
     - 9:0
     - 20
   * - 0011
     - pad window: 12:8 pad_hi, 4:0 pad_lo, two's complement
     - RW
     - 12:0
     - hi 2, lo -2
   * - 0012
     - time window: 10:8 dt_hi, 2:0 dt_lo, two's complement
     - RW
     - 10:0
     - hi 1, lo -1
   * - 0013
     - min_length
     - RW
     - 3:0
     - 3
   * - 0014, 0015
     - offset of group 0, 1
     - RW
     - 4:0
     - 10
   * - 0020
     - bin counter
     - RO
     - 7:0
     - 0
   * - 0021, 0022
     - core's phase (0 to 19) at which the last marker was read, group 0, 1
     - RO
     - 4:0
     - 0
   * - 0023, 0024
     - empty bins, group 0, 1
     - RO
     - 15:0
     - 0
   * - 0025, 0026
     - aborted frames, group 0, 1
     - RO
     - 15:0
     - 0
   * - 0027
     - core restarts
     - RO
     - 15:0
     - 0
   * - 0028
     - configuration frames dropped while busy
     - RO
     - 15:0
     - 0
   * - 0030 + row
     - clusters lost to overflow
     - RO
     - 15:0
     - 0
   * - 0040 + stage
     - seed bins skipped
     - RO
     - 15:0
     - 0
   * - 0048 + stage
     - seed bins done
     - RO
     - 31:0
     - 0
   * - 0050 + stage
     - busy cycles
     - RO
     - 31:0
     - 0
   * - 0058 + stage
     - tracklets sent
     - RO
     - 31:0
     - 0

Group registers, at 0x1000 for group 0 and 0x1100 for group 1, plus the
offset below. They live in the link domain.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 000 to 07F
     - pedestal of pad 32 (row mod 4) + pad
     - RW
     - 9:0
     - 0
   * - 080
     - zero-suppression threshold
     - RW
     - 9:0
     - 0
   * - 081
     - frames dropped on a full FIFO
     - RO
     - 15:0
     - 0
   * - 082
     - framing errors
     - RO
     - 15:0
     - 0
   * - 083
     - configuration frames dropped on a failed check (group 0; reads 0 on group 1)
     - RO
     - 15:0
     - 0

Counters saturate at their largest value. A counter read in the cycle that it
counts returns either value (the order is free). A written register takes its
new value before the next command of the frame executes, so a read after a
write in one frame returns the new value. A write to the windows, the length or
a threshold takes effect in each unit at its next bin, so it should be made
while no tracks are in flight. An offset written while frames flow moves the
group's window at once, which can leave one bin of that group empty and abort
one frame. Busy cycles count every core cycle from the one in which a stage
takes a seed bin to the one in which its last claim is written, once per cycle
however many bins overlap. Skipped bins are neither busy nor done. The offsets
take 0 to 19, and a larger value is an error. Bits outside a register's fields
are ignored, and ranges are judged on the fields (0x20 written to an offset
sets 0 without an error).

Resets
------

Each reset is asserted at once and released through two flops on its domain's
clock. Every reset must be held low for at least 200 ns, which is 16 cycles of
the slowest functional clock and clears every synchronizer, FIFO and request
channel on both sides.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
   * - rst_fe\ *g*\ _n
     - ingest *g* (out of frame, pedestals and threshold 0, counters 0), FIFO *g* on both sides, request channel *g* on both sides. In the core, a frame of group *g* in progress is aborted, and an access to group *g* in progress ends with the error flag, except that an access whose answer the core took no later than the core clock cycle in which the reset is asserted completes normally, with the error flag clear and, for a write, the register's new value, although the reset then clears the register.
   * - rst_core_n
     - every core register (configuration to its reset value, counters 0, bin counter and phase 0, bank counts 0, link stages and their tables empty), both FIFOs and both request channels on both sides, and the tracklet buffer on both sides. Records already in the output register are still delivered.
   * - rst_mrg_n
     - the tracklet buffer on both sides and the output register, so mrg_valid is 0.

No reset touches the pass-through. A port takes no beat while the logic behind
it is in reset. Beats at fe\ *g*\ _* are ignored while rst_fe\ *g*\ _n or
rst_core_n is asserted. After rst_fe\ *g*\ _n's release the first beat taken is
the one on the fourth link clock edge, and after rst_core_n's release one on
the third to fifth. mrg_valid is 0 from rst_mrg_n's assertion until a record is
ready after its release.

A stop request during reset is acknowledged only after the release: the domain
comes out of reset with its gate closed, and acknowledges without opening it.
When the request then falls, the domain starts as after a reset alone: the core
counts no restart, sends no status record and skips no bins. The words left in
the FIFOs meanwhile are discarded, as at a restart, so the first frame bound is
one sampled after the gate opened.

Clock stop and restart
----------------------

Each domain has a stop request and acknowledge. The request is taken on the
domain's ungated clock. The domain finishes its work in flight, closes its root
clock gate and raises its acknowledge. A request stays high until its
acknowledge has risen. When the request falls, the gate opens and the
acknowledge falls. State is kept while gated. A domain's drain never waits for
another domain, so stops in any order and overlap end.

.. list-table::
   :header-rows: 1

   * - domain
     - clean point before the gate closes
   * - link *g*
     - between frames, with no FIFO write and no request channel access in flight. Words already in the FIFO stay there.
   * - core
     - at a bin boundary with no frame in progress in the feed, every row engine idle, every link stage between seed pairs or stalled on a full buffer, the configuration unit between commands, and no buffer write in progress.
   * - merger
     - no buffer read in flight. The output register keeps handshaking.

On a core restart the core waits for its phase to wrap, skips dt_hi - dt_lo + 2
bins, whose counts are written zero, and clears the row engines' history, so no
cluster links across the stop. The feed discards every word that was in the
FIFOs at the restart and then every word up to a marker that it reads with at
most one word behind it, so that the first frame taken is current and binds to
its own bin. This costs a few frames after a restart. The link stages
finish the old bins. A status record with code 1 marks the restart.

A link's clock can vanish. The core watches each link clock and takes it as
absent after 8 core cycles without a change of its heartbeat. The heartbeat
also stands still while the link domain is in reset, so a link in reset is
absent to the core. A frame in progress is then aborted. A frame whose last
beat came less than five link cycles before the clock stopped may be aborted
too, and a frame aborted before its marker reached the core leaves its bin
empty without an abort count (either count is allowed there). A stop request to
a link whose clock is absent is acknowledged from the core side, also while the
core itself is stopped, and the link is held gated and out of frame until its
clock is present and its request has fallen.

Longest merger stop
-------------------

At 2 tracklets per bin into the buffer the tracklet buffer absorbs a merger
stop of 5,700 core cycles from an empty buffer before the deepest link stage
starts to skip bins, and at *r* tracklets per bin about 10,240 / *r* + 600. A
longer stop loses tracklets, and the skip counters count them. Tracks crossing
the rows at the design point of 2 clusters per row and bin give about 2.45
tracklets per bin.

Pass-through
------------

pt_out_data and pt_out_ctrl equal pt_in_data and pt_in_ctrl as sampled two
rising edges of clk_mrg earlier. The stages have no reset and run on the
ungated merger clock, so they keep running while any domain of the block is
stopped or in reset. Their content is unknown until two clk_mrg edges after
clk_mrg starts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - two seeds of a pair and one candidate
     - the first seed in pad order claims it; the second takes its next match
   * - a configuration write and a read of one register in one frame
     - executed in beat order
   * - a full buffer and a read-back record
     - the configuration unit waits for space; no record is lost
   * - a stop request and a reset of the core or merger domain
     - the reset wins; the acknowledge rises after the release, with the gate never opened
   * - a stop request and a reset of a link domain
     - the link is absent to the core, so the core side acknowledges at once and holds the link until its request falls
   * - an access to a group whose domain is stopped, in reset or without clock
     - ends at once with the error flag
   * - an access that times out and its late answer
     - the answer is discarded
   * - two markers in one window
     - the first frame is kept, the second is discarded and counted as aborted
   * - counter update and its read in one cycle
     - free
   * - tracklets of several stages, read-back and status records
     - order free; within one stage, in order of the last seed
