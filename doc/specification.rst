=====================================
hallway-tse specification
=====================================

hallway-tse computes time-surface features from the address events of a
128x128-pixel event sensor. Events arrive two per beat on a 64-bit
valid/ready stream. The top level (``tse_top``) buffers them, splits each
beat into events and routes every event to the partition (``tse_stripe``)
that owns its 32-column stripe. A partition keeps the latest timestamp and
polarity of every pixel of its stripe, reads the 5x5 neighbourhood of each
event, turns each neighbour's age into a decayed 8-bit surface value,
weights the 25 values with ``KERNELS`` programmable 5x5 kernels and adds the
sums, with leak, into the state of the event's 4x4-pixel cell. When a cell
has seen a programmed number of events it sends its feature vector and
clears. The top merges the four feature streams onto one 64-bit output
stream. A serial register ring loads the configuration and starts a memory
built-in self-test (BIST) of all 30 SRAM macros.

This document is the reference for the RTL, the reference model and the
testbench. The interface view of the same behaviour, port by port and
register by register, is in the *hallway-tse interface* document.

Levels and units
================

The design is hardened in two levels. ``tse_stripe`` is one partition and
is placed four times. ``tse_top`` holds the spine logic, the two FIFO SRAMs
and the four partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Instance
     - Function
   * - tse_top
     - u_ev_in
     - input register and two-entry skid buffer at the event pins
   * - tse_top
     - u_ev_fifo
     - 256-beat FIFO over two RM_IHPSG13_2P_256x32 macros, one per event
       lane, with the read capture register at the macro pins
   * - tse_top
     - u_dispatch
     - splits beats into events in lane order, computes the owner stripe
       and local column, creates halo and time entries
   * - tse_top
     - u_queue0 to u_queue3
     - one ordered entry queue per partition, registered toward the
       partition port
   * - tse_top
     - u_feat_merge
     - round-robin merge of the four feature streams, adds the stripe
       index, output stage at the pins
   * - tse_top
     - u_ring
     - ring_clk domain: frame shift register and the request/acknowledge
       handshake to the core domain
   * - tse_top
     - u_cfg
     - core-domain register bus master, top registers, broadcast and
       addressed access to the partitions
   * - tse_top
     - u_bist
     - BIST sequencing for the whole design, march of the two FIFO
       macros, signature register
   * - tse_top
     - u_reset
     - reset synchronizers of both clock domains
   * - tse_top
     - u_stripe0 to u_stripe3
     - the four partitions, stripe 0 at x 0 to 31
   * - tse_stripe
     - u_in
     - pin registers, entry buffer, slot scheduler, feature credits,
       current time and time base
   * - tse_stripe
     - u_surface
     - five RM_IHPSG13_1P_256x64 timestamp banks, addresses, read capture,
       expiry scrub
   * - tse_stripe
     - u_taps
     - 25 tap lanes (pixel select, age, decay to the surface value), row
       alignment and the KERNELS signed products
   * - tse_stripe
     - u_sum
     - KERNELS adder trees over the 25 lanes and the sum shift
   * - tse_stripe
     - u_state
     - two RM_IHPSG13_1P_256x64 state banks, five-cycle read-modify-write
       with leak, count, threshold and clear
   * - tse_stripe
     - u_feat_out
     - feature buffer of six features, credit return
   * - tse_stripe
     - u_cfg
     - register bus slave: weights, decay, sum shift, leak, threshold,
       control and status
   * - tse_stripe
     - u_bist
     - march sequencer and signature register for the seven macros

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``tse_ram_1p_256x64``, ``tse_ram_2p_256x32``, ``tse_clock_gate``
(sg13g2_slgcp_1) and ``tse_sync`` (two flip-flops). Each SRAM wrapper gates
its macro's clock with its own ``tse_clock_gate``, ties A_DLY (and B_DLY) to
1, and drives A_CLK and A_BIST_CLK from the same gated clock.

Sizing parameter
----------------

``tse_pkg::KERNELS`` is the kernel count, from 4 to 10. It is a package
constant and never a parameter override, because a hardened level is
instantiated without overrides. It is chosen by trial synthesis as the value
that brings ``tse_stripe`` nearest 27,000 cells; the choice and the counts
are recorded in the run records.

Data formats
============

Event beat
----------

A beat carries two 32-bit events, lane 0 in ``ev_data[31:0]`` and lane 1 in
``ev_data[63:32]``. Lane 0 is older than lane 1.

.. list-table:: Event (one lane)
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - x, column 0 to 127
   * - 13:7
     - y, row 0 to 127
   * - 14
     - polarity
   * - 29:15
     - timestamp in microseconds, modulo 2\ :sup:`15`
   * - 30
     - reserved, ignored
   * - 31
     - valid

Timestamps are non-decreasing in stream order (lane 0 before lane 1, beat
after beat), and two timestamps that follow each other in the stream differ
by less than 8,192 us in true time. A beat with neither valid bit set is a
time beat: its lane 0 timestamp is the current time and it carries no event.
The sensor interface sends a beat, an event beat or a time beat, at least
every 8 ms.

Partition entry
---------------

The top sends each partition one ordered stream of 32-bit entries.

.. list-table:: Entry
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - y
   * - 12:7
     - local column, 0 to 35
   * - 13
     - polarity
   * - 28:14
     - timestamp
   * - 30:29
     - kind: 0 time, 1 own event, 2 halo write, 3 reserved (ignored)
   * - 31
     - reserved, 0

A stripe s owns x = 32s to 32s+31 and stores local columns 0 to 35, where
local column c holds x = 32s + c - 2. The dispatcher forms, for each valid
event in lane order:

* an own event to queue s = x div 32 with local column (x mod 32) + 2;
* when x mod 32 is 0 or 1 and s > 0, a halo write to queue s-1 with local
  column (x mod 32) + 34;
* when x mod 32 is 30 or 31 and s < 3, a halo write to queue s+1 with local
  column (x mod 32) - 30.

The dispatcher also sends a time entry to all four queues:

* ahead of every time beat, with its lane 0 timestamp, and
* ahead of every valid event, in either lane, that is the first since a
  reset or a BIST, or whose timestamp differs in bits 14:10 from the
  timestamp of the last time entry that was sent, with that event's
  timestamp.

The second rule keeps every partition near the stream's time whether or
not its stripe has events. Every event, in either lane, reaches the
partitions with a timestamp at most 1,023 us after that of the last time
entry, so every partition's time is within 1,023 us of every event that
the dispatcher sends. Two consecutive time entries differ by at most
1,023 + 8,191 = 9,214 us, below the 12,288 us at which a partition holds
an entry against its scrub (Expiry scrub), so a held entry waits at most
about one scrub pass.

From release 1.1 the top holds a hot-pixel mask of four entries (MASK0 to
MASK3 in the interface's top registers). A valid event whose x and y match
an enabled entry is masked, and the dispatcher forms neither its own event
nor its halo writes. The event still counts as a valid event in the rules
above, so a masked event whose timestamp differs in bits 14:10 from the
last time entry still sends a time entry to all four queues, and a masked
first event after a reset or BIST still sends the first time entry. Every
partition's time therefore stays within 1,023 us of the stream's, as that
of a partition without events of its own does, and its time base and
expiry scrub stay correct over a stream of masked events of any length.
The masked event's own stripe does not take the event's timestamp as its
current time, since no entry carries it.

Time base and ages
------------------

Each partition works with relative times. Its time base is set by the first
entry of any kind after a reset or a BIST, as base = first timestamp - 2\
:sup:`14` (modulo 2\ :sup:`15`). The relative time of a timestamp t is
rel(t) = (t - base) mod 2\ :sup:`15`. Stored pixels hold relative times, so
the value 0 that clearing leaves in every pixel is exactly 2\ :sup:`14` us
older than the first entry, which makes every cleared pixel expired whatever
the first timestamp is.

The partition's current time is the relative time of the last entry taken.
The age of a stored pixel is (now - stored) mod 2\ :sup:`15`, and an age of
16,384 us or more is expired.

Expiry scrub
------------

Without help, a pixel that is not written for 32,768 us would alias to a
young age. A background scrub in every partition therefore reads each word
of each timestamp bank in turn and rewrites every pixel whose age is 16,384
us or more to the expiry boundary, now - 2\ :sup:`14`, with the byte mask so
that only those pixels change. An expired pixel stays expired and keeps its
surface value of zero.

* The scrub uses only bank cycles that no event read, own write or halo
  write needs.
* A write that hits a pixel between the scrub's read of its word and the
  scrub's write clears that pixel from the scrub's mask, so the scrub never
  overwrites a newer timestamp.
* A pass covers the 243 words of all five banks. The time at which the last
  completed pass started is the scrub base. An entry whose relative time is
  12,288 us or more after the scrub base is held at the head of the entry
  stream until a later pass has completed. The scrub therefore always
  visits every word within 16,384 us of partition time, even when queued
  entries are taken faster than real time after an output stall.
* Until the first pass completes, the scrub base is the time of the first
  entry, since cleared pixels are expired at that time.

Surface value
-------------

For a neighbour pixel with stored value (polarity p', relative time t') and
an event with polarity p at relative time now:

#. age = (now - t') mod 2\ :sup:`15`;
#. if age >= 16,384, the surface value is 0;
#. otherwise a = age >> DECAY (DECAY is 0 to 15);
#. if a >= 256 the value is 0, else
   value = M[a mod 32] >> (a div 32), with
   M[k] = round(255 x 2\ :sup:`-k/32`) for k = 0 to 31;
#. the signed surface value is +value when p' = p and -value otherwise.

.. list-table:: Decay table M
   :header-rows: 1

   * - k
     - 0 to 7
     - 8 to 15
     - 16 to 23
     - 24 to 31
   * - M[k]
     - 255 250 244 239 234 229 224 219
     - 214 210 205 201 197 192 188 184
     - 180 176 173 169 165 162 158 155
     - 152 148 145 142 139 136 133 130

The value halves every 32 << DECAY microseconds. The event's own pixel is
read before the event overwrites it, so its tap uses the previous timestamp
of that pixel.

Taps and kernels
----------------

Tap t = 5(dy+2) + (dx+2), for dx and dy from -2 to 2, is the neighbour at
(x+dx, y+dy). A neighbour outside the sensor is a pixel that is never
written (local columns 0 and 1 of stripe 0, local columns 34 and 35 of
stripe 3, and stored rows -2, -1, 128 and 129), so it stays expired and its
value is 0 without a mask.

Kernel k has 25 signed 4-bit weights w[k][t] (-8 to 7). Its tree sum is
S[k] = sum over t of w[k][t] x v[t], with v[t] the signed surface value, a
17-bit signed number, since its magnitude is at most 25 x 255 x 8. The shifted sum is
S[k] >>> SUM_SHIFT, an arithmetic right shift by 0 to 15.

Cell state
----------

A cell is 4x4 pixels. Its address in the partition is
(y div 4) x 8 + (local column - 2) div 4, and its global index is
(y div 4) x 32 + x div 4. Each cell holds KERNELS 12-bit signed sums
C[k] and an 8-bit event count N. For each own event:

#. leaked C[k] = C[k] - (C[k] >>> LEAK) when LEAK is 1 to 15, and C[k]
   when LEAK is 0 (12-bit arithmetic shift);
#. T[k] = leaked C[k] + (S[k] >>> SUM_SHIFT), saturated to -2,048 to 2,047;
#. N' = N + 1;
#. if N' >= max(THRESHOLD, 1), the cell emits a feature with sums T[k] and
   the event's timestamp, and its state is cleared to zero (sums and count);
#. otherwise the cell stores T[k] and N'.

Reset, clearing and BIST leave every cell at zero.

Feature record
--------------

A feature record R has 25 + 12 x KERNELS bits:

.. list-table::
   :header-rows: 1

   * - Bits of R
     - Field
   * - 9:0
     - global cell index
   * - 24:10
     - timestamp of the event that completed the feature (as received)
   * - 25+12k+11 : 25+12k
     - sum T[k], for k = 0 to KERNELS-1

It is sent as 64-bit beats, with no beat of another feature between them, beat i carrying R[64i+63:64i] with
the bits above R's width set to 0, and feat_last on the last beat: two beats
for KERNELS up to 8 and three for 9 or 10. A partition sends bits 4:3 of the
index as 0, and the top's merge fills in the stripe number there.

Memory maps
-----------

A pixel word is 16 bits: polarity in bit 15 and the relative time in bits
14:0. A timestamp bank word holds four adjacent pixels of one row, local
column c in bits 16(c mod 4)+15 : 16(c mod 4) of word c div 4, so a row of
36 local columns takes nine words.

Rows are stored two places down, at stored row r = y + 2, so that rows -2,
-1, 128 and 129 exist and are never written. Stored row r lives in bank
r mod 5 at row slot r div 5 (0 to 26), and its word w is at address
9 x (r div 5) + w, 0 to 242. Rows y-2 to y+2 fall in five different banks,
and local columns c-2 to c+2 span exactly two words, so one event's
neighbourhood is two reads of all five banks.

A state word is 128 bits over the two state banks at the cell address,
bank 0 holding bits 63:0 and bank 1 bits 127:64. Sum C[k] is in bits
12k+11 : 12k and the count N in bits 127:120; the other bits are 0.

Clearing writes zero to every address (0 to 255) of every bank.

Partition pipeline
==================

Slot schedule
-------------

A partition takes its entries in order, one per cycle at most.

* A time entry only sets the current time.
* An own event starts a slot. A slot starts only when no slot started in the
  previous four cycles, when a feature credit is free, and when the scrub
  rule above does not hold the entry.
* A halo write is taken when no slot is active or in the fourth or fifth
  cycle of a slot.

Within a slot the five timestamp banks are read at two consecutive words,
the event's own pixel is written in the third cycle, and the fourth and
fifth cycles are free for halo writes. A halo write is therefore stored
before any later entry reads its pixel, and an own event's pixel is read
before it is overwritten.

Feature credits
---------------

A partition has six feature credits, one for each place in its feature
buffer. A slot takes one when it starts, and gets it back when its
feature's last beat leaves the partition or, if the cell does not reach its
threshold, when the threshold decision is made. Output back-pressure
therefore stops admission and never stalls the state loop.

The feature buffer holds the six records in arrival order and is read
through a three-bit index that wraps from 5 to 0. The index never takes the
spare codes 6 and 7 after a reset, and a read at either gives zero.

A credit is held for about 15 cycles from slot start to the last beat at
the partition's pins, which three slots in flight cover at one slot every
five cycles. The rest covers the merge's wait at the top: with four credits
the merge's round-robin at 80% output load held the workload's partitions
for 12 to 23 cycles each in a 16,000-cycle window, which left the rate at
124.84 Mevent/s; with five one cycle remained, and with six none.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Cycle from the event pins
     - Step
   * - 1
     - top input register
   * - 2 to 4
     - FIFO write, read and capture at the macro pins
   * - 5 to 7
     - dispatch, queue, spine register to the partition port
   * - 8
     - partition input register, slot start
   * - 9 to 12
     - two timestamp reads, capture, pixel select and age
   * - 13 to 15
     - decay, row alignment, kernel products
   * - 16 to 17
     - adder trees and sum shift; the shifted sums are valid in cycle 18
   * - 16 to 20
     - state read-modify-write, write issue at cycle 20

Cycle 1 is the rising edge of clk that takes the beat at the pins. An
event reaches its cell's state within 26 cycles when nothing else is
queued: its state write issues at cycle 20. With the output ready,
feat_valid is high by cycle 28.

Throughput
----------

A partition starts at most one slot every five cycles, 31.25 Mevent/s, and
four partitions take 125 Mevent/s when events are spread evenly over the
stripes. The input stream peaks at 312.5 Mevent/s and the FIFO holds 256
beats (512 events). The dispatcher takes one cycle for each valid event
and one for each time entry, so a beat whose two events differ in bits
14:10 takes one cycle more than a beat whose events agree there. The rates
hold for timestamps that advance no faster than real time.

The output carries one beat per cycle. The full event rate needs
0.8 x beats / THRESHOLD <= 1, so with two beats per feature (KERNELS up to
8) the smallest full-rate threshold is 2, and with three beats it is 3.
Below that the output limits the rate to 156.25 / (beats / THRESHOLD)
Mevent/s: 78.1 Mevent/s at threshold 1 with two beats.

Port protocols
==============

At the top's pins both streams use valid/ready: a beat moves in every
cycle in which valid and ready are both high at the rising edge of clk.
In releases 1.0 to 1.4 feat_ready is the load enable of the output stage,
so feat_valid, feat_data and feat_last hold while feat_ready is low. From
release 1.5 the stage loads while feat_ready is high or feat_valid is low,
so they hold while feat_valid is high and feat_ready low, and feat_valid
can rise in any cycle (Release 1.5). While feat_valid is low, feat_data
and feat_last keep the last beat sent. ev_ready comes from a flip-flop.

After a core reset feat_valid, feat_last, feat_data, cfg_rvalid and
cfg_rdata are 0 and ev_ready is low.

A partition's ports are all registered at its pins, so no combinational
path crosses its boundary.

* Entries (ev_valid, ev_ready, ev_data): valid/ready as above. ev_ready comes
  from a flip-flop of the partition and is low while the partition is in
  reset, clearing or running its march.
* Features (feat_valid, feat_ready, feat_data, feat_last): ready with a
  latency of one cycle. The partition may drive feat_valid high in a cycle
  only if feat_ready was high in the previous cycle, and every such beat is
  taken. The receiver drives feat_ready high only when it can take a beat
  in the next cycle.
* Register bus (cfg_valid, cfg_write, cfg_addr, cfg_wdata, cfg_rvalid,
  cfg_rdata): no back-pressure. A write takes effect in the partition three
  cycles after cfg_valid is seen at its pins. A read returns cfg_rvalid with
  cfg_rdata exactly four cycles after cfg_valid, and cfg_rvalid is low in
  every other cycle. The top has at most one access outstanding per
  partition.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - clk
     - 6.4 ns
     - 40 ns
     - spine, queues, register bus, BIST, every partition
   * - ring_clk
     - 50 ns
     - 40 ns
     - frame logic in u_ring only

At the top's pins the event interface (ev_valid, ev_data in, ev_ready
out) has 2.9 ns outside the chip in each direction, since its neighbour is
adjacent, and the feature interface (feat_valid, feat_data, feat_last out,
feat_ready in) has 3.2 ns, since its consumer is across the die. The ring
ports have 40% of the ring_clk period outside. A partition's ports have
half the clk period on each side of its boundary.

Modes are ``func`` and ``shift``; in shift, scan_en and test_mode are 1 and
both clocks run at 25 MHz. clk and ring_clk are asynchronous. The only
crossings are the ring handshake, whose request and acknowledge pass
through ``tse_sync`` and qualify the held frame and read data, and the two
reset inputs. rst_n reaches the ring domain, its assertion as well as its
release, only through a ``tse_sync`` on ring_clk whose reset input is tied
inactive, so a ring reset alone leaves what it shows.

Resets
------

rst_n resets the core domain and ring_rst_n the ring domain. Each is
asserted asynchronously and released through ``tse_sync``; every partition
synchronizes rst_n again. In test_mode the release synchronizers are bypassed so
that scan controls every reset, and a release acts at the first rising
edge of its clock. Every step that follows a release of rst_n in a
partition, the clearing and the rise of ev_ready included, therefore comes
four clk cycles earlier than in func mode, since two synchronizers of two
flip-flops are bypassed, and the first ring frame after ring_rst_n may
start two ring_clk cycles earlier (see Register ring). test_mode also holds
every clock gate open, so each WEIGHT register takes the register bus's
data in every cycle. Functional operation is therefore specified with
test_mode low, and with test_mode high only the reset timing above.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - rst_n
     - 150 ns (three ring_clk periods, 24 clk cycles)
     - clears the pipelines, queues, FIFO, feature buffers and all core
       registers, then clears all seven memories of every partition (256
       cycles); ev_ready stays low until every partition has finished
       clearing; the time base is unset
   * - ring_rst_n
     - 150 ns (three ring_clk periods)
     - aborts the frame being shifted; the core registers are unchanged

The four-phase handshake returns to idle after a reset of either side. The
registers that hold a frame or its read data while it crosses have no
reset, and a frame whose request has been raised is either performed whole
or not at all. The minimum rst_n length makes sure that a ring side that has
already seen the acknowledge of a read samples the held read data and drops
its request before the core leaves reset, so the core never repeats the
access under a sampling ring side.

No port accepts a transfer while the logic behind it is in reset: ev_ready
is low from rst_n low until the partitions have cleared, and the ring takes
no frame while ring_rst_n is asserted.

Register ring
=============

Frames
------

The ring is sampled on the rising edge of ring_clk. A frame is the bits of
ring_din sampled while ring_sel is high, most significant bit first. A frame
of exactly 28 bits is accepted; any other length is ignored and counted as
dropped. ring_sel must stay low for at least 10 ring_clk cycles between
frames.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Field
   * - 27
     - 1 write, 0 read
   * - 26:24
     - target: 0 to 3 partition, 4 all partitions (broadcast), 5 top, 6
       and 7 none
   * - 23:16
     - register address
   * - 15:0
     - write data (ignored for a read)

When ring_sel falls after an accepted frame, the ring raises its request to
the core if the handshake is idle; otherwise the frame is dropped. The core
performs the access and acknowledges. A write to target 6 or 7 is performed
and changes nothing.

During the next frame, ring_dout shifts out an 18-bit response word, most
significant bit first. The rising edge that first samples ring_sel high
loads the word, and bit 17 is on ring_dout after that edge; every later
edge with ring_sel high moves the next bit out. The host therefore reads
bit 17-i at the (i+2)-th rising edge of the frame. ring_dout is 0 after
the last bit, and from the edge that first samples ring_sel low until the
next frame, whatever the length of the frame that ended.

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
   * - 17
     - the previous frame was performed
   * - 16
     - the previous frame was dropped
   * - 15:0
     - read data of the previous frame if it was a read and bit 17 is set,
       else 0

Bit 17 is set only by the acknowledge of the previous frame's access. The
response word shifted out during a frame that starts while that access
still waits is 0, and once a later frame has ended, the acknowledge of an
earlier access sets no bit and its read data are not reported (interface,
Response word).

A read from target 4 returns partition 0's register, and a read from
targets 6 or 7 returns 0. A write to target 4 reaches all four partitions
in the same cycle. The top clears bit 0 of the data of every ring write to
a partition's address 0x84, addressed or broadcast, before it reaches the
register bus, so the write is performed and changes nothing, and only the
top's BIST sequencer starts a partition's march. The core serves one access
at a time.

After ring_rst_n is released, ring_sel may rise after the third rising edge
of ring_clk, so that the fourth edge is the first to sample it high, and in
test_mode after the first rising edge, so that the second samples it high,
whatever frame the reset cut off. The first frame's response word is 0. A
frame cut off by ring_rst_n is lost. The ring domain sees rst_n through its
synchronizer on ring_clk, and a frame with any bit sampled while that
synchronizer shows the reset is dropped, since no port takes a transfer
while the logic behind it is in reset. A frame whose end comes before the
synchronizer shows the reset raises its request, which waits, and its
access is performed once the core has left reset. If the core had performed
it already but the ring had not yet seen the acknowledge, it is performed
again with the same frame. A write performed before a core reset is undone
by it, so such a write leaves its register with the written value, the
reset value or either, by when rst_n falls. The interface, Ring frame
during a reset, gives the ring_clk edges and the bounds.

Registers
---------

.. list-table:: Partition registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 8k+j (k < KERNELS, j 0 to 6)
     - WEIGHT
     - nibble n is w[k][4j+n] for 4j+n < 25
     - 0
     - read/write
   * - 0x80
     - DECAY
     - 3:0
     - 5
     - read/write
   * - 0x81
     - SUM_SHIFT
     - 3:0
     - 6
     - read/write
   * - 0x82
     - LEAK
     - 3:0
     - 0
     - read/write
   * - 0x83
     - THRESHOLD
     - 7:0
     - 2
     - read/write
   * - 0x84
     - CONTROL
     - bit 0 starts the partition's march (used by the top's BIST
       sequencer, since the top clears it in ring writes); reads 0
     - 0
     - write
   * - 0x85
     - STATUS
     - bit 0 clearing, bit 1 idle, bit 2 BIST running, bit 3 BIST done
     - 0x1
     - read
   * - 0x86, 0x87
     - SIGNATURE
     - low and high halves of the partition signature
     - 0
     - read
   * - 0x88
     - PARAMS
     - 3:0 KERNELS
     - KERNELS
     - read

Unused bits read 0; other addresses read 0 and ignore writes, at both
levels. The BIST keeps every configuration register. A partition is idle
when it holds no entry, no slot is in flight, its feature buffer is empty
and it is neither clearing its memories nor running its march, so its
STATUS bit 1 is 0 whenever bit 0 or bit 2 is 1.

.. list-table:: Top registers (target 5)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - CONTROL
     - bit 0 writes start the BIST; reads 0
     - 0
     - write
   * - 0x01
     - STATUS
     - bit 0 BIST running, bit 1 BIST done, bit 2 ev_ready
     - 0
     - read
   * - 0x02, 0x03
     - SIGNATURE
     - low and high halves of the combined signature
     - 0
     - read
   * - 0x04
     - ID
     - 15:4 0x7E5, 3:0 KERNELS
     - 
     - read

STATUS bit 0 of the top (BIST running) is set by the CONTROL write and
cleared in the clk cycle before ev_ready rises after the BIST; bit 1 (BIST
done) is set in that cycle and cleared by the next start or a core reset.
A CONTROL write during a BIST is ignored.

Release 1.1 adds REVISION at 0x05 and MASK0 to MASK3 at 0x08 to 0x0B
(interface, Top registers). Release 1.3 sets REVISION to 0x0002 and adds
INPUT_STALL at 0x06, a flag that the top held the sensor off. Its bit 0 is
set at the end of every clk cycle in which ev_valid is high and ev_ready
is low, and is cleared by the read of 0x06 whose data u_cfg captures, in
that same cycle. A stall in the capture cycle wins over the clear, so each
stall is reported by exactly one read. A core reset clears the flag, a
ring reset and the BIST leave it, and writes to 0x06 are ignored. STATUS
keeps its 1.2 bits, and the event rate and latency do not change. The
interface gives the window in which the capture cycle falls. Release 1.4
keeps REVISION at 0x0002, release 1.5 sets it to 0x0003 and release 1.7
to 0x0004, at both speed grades.

A register write takes effect for slots that start after the write reaches
the partition; for a slot in flight during the write the order is free.

Memory BIST
===========

Writing 1 to bit 0 of the top's CONTROL register starts the BIST. The top
drops ev_ready, lets the FIFO and queues drain into the partitions, waits
until every partition is idle, and then starts all five controllers (four
partitions and the top) in the same cycle, through a broadcast write to the
partitions' CONTROL register whose fixed latency the top's controller
matches. Each controller holds MEN low for one cycle before and one after
A_BIST_EN changes, with the SRAM clock running. A partition's controller
first waits eight cycles for its state loop to drain before it starts its
SRAM clock, so the partitions' macros see their first march access 10
cycles after the top's (cycles 56 and 46 after the starting frame's end at
175 MHz, 47 and 37 in release 1.3; ``make speed-bist-test``).

That rule holds from the first clock edge after a reset has acted. A core
reset in mid-BIST stops the march at once, because it acts asynchronously:
A_BIST_EN, MEN and the SRAM clock enable fall together with it. The
clearing that follows the release in every partition enters BIST by the
rule, and the memories hold no defined data until it ends.

Every macro runs the March C- sequence over addresses 0 to 255:
up(w D0); up(r D0, w D1); up(r D1, w D0); down(r D0, w D1);
down(r D1, w D0); up(r D0). D1(a) is the 64-bit word
{a, ~a, a, ~a, a, ~a, a, ~a} made of 8-bit copies of the address, D0(a) is
its complement, and a 32-bit macro takes bits 31:0. A FIFO macro runs the
march on port A and holds port B idle.

Each level has a 32-bit signature register, set to 0xFFFFFFFF when the
march starts. For every read, in issue order, it takes

  sig = (sig << 1) xor (sig[31] ? 0x04C11DB7 : 0) xor compact

where compact is the exclusive OR over the level's macros m of
fold(m) = word[31:0] xor rotl32(word[63:32], 2m+1) for a 64-bit macro and
rotl32(word[31:0], 2m+1) for a 32-bit macro. In a partition, m is 0 to 4 for
timestamp banks 0 to 4 and 5, 6 for state banks 0 and 1; at the top, m is
the FIFO lane. After its own march, the top folds in the four partition
signatures in stripe order with the same step, and that is the combined
signature. The reference model gives its value for good memories.

After the march, every partition clears its seven memories, the FIFO
pointers and queues are reset, the time base is unset and ev_ready rises
once every partition has finished clearing. Events taken before the BIST
start are all processed and their features are sent before the march
starts.

Floorplan
=========

The outline follows from the measured cell area. Both levels route their
signals on Metal1 to Metal5; the grid of a partition uses Metal1 rails,
Metal5 and TopMetal1, and the top adds TopMetal2 for power only.

Partition
---------

The seven SRAMs (784.48 x 118.78 um each) stand upright, rotated so that
their long side runs north-south and their pins face east or west. The five
timestamp banks form a row of columns across the north part of the core: a
single bank beside a 106 um pin channel at the west edge, and two mirrored
pairs whose pins face a shared 160 um channel. Each channel holds its banks'
address and write registers, the read capture registers and the five tap
lanes of each bank up to the decayed surface value, and is open at its south
end, so that only the 45 value bits of each bank leave it toward the logic
below. The two state banks form a mirrored pair around a 150 um channel in
the south-west, with the read-modify-write in that channel. Row alignment,
the adder trees, the scheduler, the feature buffer and the ports fill the
rest of the south part, and every port is on the south edge, east of the
state pair.

The plan first stacked the banks lying flat in the north part, each pair
facing a pin channel that opened only east into a routing strip. That stack
did not route: every channel shared one corridor of about 238 um of vertical
tracks to the logic below, and global routing ended with 24,669 tracks of
overflow. The upright columns give each channel its own path south. The run
record "Partition floorplan: stacked banks against upright columns" has the
figures.

.. list-table:: Partition outline
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cells (KERNELS = 4)
     - 35,142, 489,000 um2
   * - placed cells with scan, tree and repair
     - about 590,000 um2
   * - rows outside macros and 20 um halos
     - 951,000 um2, so 62% utilization
   * - macros
     - 7 x 93,180 um2 = 652,264 um2
   * - outline
     - 1025.28 x 1784.16 um (1.83 mm2)

Top
---

The die is 4211.12 x 2105.56 um, a 2:1 rectangle (8.87 mm2): four partition
widths, three 30 um channels between partitions and 10 um margins set the
width, and the height is half of it. The partitions stand side by side at
the north edge, stripe 0 at the west. The spine below them is about 0.3 mm
tall and 31% utilized; it holds the input register, the FIFO, the
dispatcher, the queues opposite each partition's ports, the merge, the ring
and the BIST sequencer. The two FIFO macros lie in the spine behind the
event pins with their pins facing south toward the input register, 120 um
apart so that the read data and the dispatcher's wires pass north between
them.

The event stream and its handshake sit on the south edge in the sensor
interface's pin order (ev_valid, ev_ready, ev_data[63] to ev_data[0]) under
the FIFO, clk at the centre of the south edge, then feat_valid, feat_ready,
feat_last and feat_data[63] to feat_data[0]. The ring, test, scan and reset
pins are on the west edge.

Area
----

The requirements estimated 27,000 cells and seven SRAMs per partition and
24,000 cells and two SRAMs at the top, under 7 mm2 in all. The die is
4211.12 x 2105.56 um, 8.87 mm2 (8,866,766 um2). The table gives the
measured areas of the 156.25 MHz levels of release 1.3, whose cells the
1.5 top keeps, from sign-off runs stripe-spares-signoff-2 and
stall-flag-signoff-1 and from the rows of the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 20 24 12

   * - Level
     - Cells: estimate, synthesized, placed
     - Standard-cell area
     - Macros
     - Area that holds them
     - Utilization
   * - partition, each of four
     - 27,000, 35,277, 42,388
     - 624,440 um2
     - 7 x 784.48 x 118.78 um = 652,264 um2
     - outline 1,829,260 um2, with 951,000 um2 of rows outside the
       macros and halos
     - 66% of those rows
   * - top
     - 24,000, 11,933, 17,249
     - 306,577 um2
     - 2 x 702.83 x 136.97 um = 192,533 um2
     - spine core 4190.88 x 275.94 um (1,156,431 um2), with 886,623 um2
       of rows outside the FIFO macros and halos
     - 35% of those rows
   * - whole die
     -
     - 2,804,337 um2
     - 2,801,589 um2
     - 8,866,766 um2
     - 63% cells and macros

Cells and macros together take 5.61 mm2, within the estimate, although a
partition synthesized 31% over its cell estimate. The die is larger
because the estimate left out the room around them (design review R4),
and the outline grows from the partition outward:

* A partition's seven SRAMs stand upright in columns with halos of 20 um
  and pin channels of 106 to 160 um, which hold the banks' registers and
  tap lanes (Partition above). Its cells fill 62% of the rows outside the
  macros and halos, and 66% with the spares of release 1.2, so the
  partition outline is 1.83 mm2, of which cells and macros take 70%.
* Four partition widths, three 30 um channels and two 10 um margins set
  the die's width (4211.12 um). The 2:1 outline sets its height at half
  the width, so the spine below the partitions gets the 321 um that
  remain (2105.56 - 1784.16 um). The spine's cells fill 35% of its rows.
  Its height follows from the partition's width and the 2:1 rule, not from
  its own need.

Four partition outlines alone come to 7.32 mm2. The 175 MHz grade has the
same outline, with 639,665 um2 of cells in a partition (67% of the rows)
and 315,905 um2 at the top (36%).

Clock
=====

The SRAM clock pins are scheduled early against the flip-flops that launch
their inputs and capture their outputs, for the macros' input hold of up to
1.0 ns at the slow corner (design review R10). The constraints give them
-1.0 ns of latency until the tree is built; the tree builder turns that
into early branches and the constraints then drop it. In the routed
partition the SRAM clocks are 0.87 to 0.90 ns early at the slow corner and
about 0.4 ns early at the fast corner; the FIFO macros at the top are 0.99
to 1.03 ns early. The top's trunk runs north from the clk pin and then along
the north side of the spine, with a tap driver for each partition, so that
a partition's flip-flops, behind its own tree of about 1.7 ns, are clocked
level with the spine's flip-flops at about 2.2 ns.

Power grid and IR drop
======================

Supply enters the top only at six taps per rail on TopMetal2, each 20 um
wide and touching the die's edge: three on the north edge, running from
the rail's northmost strap to the edge, and three on the east edge, at the
east ends of the rail's lowest, middle and highest straps over the spine.
The north VDD taps stand near a sixth, a half and five sixths of the width,
each over a partition. The north VSS taps stand over the three channels
between the partitions and cross VDD's northmost strap, which lies north
of VSS's, through 30 um cuts in it; over a channel that strap has no via
down to a partition pin. VDDARRAY joins VDD. Both levels use the same three layers below
TopMetal2: Metal1 rails, Metal5 straps east-west and TopMetal1 straps
north-south.

Partition grid
--------------

The TopMetal1 straps, 2 um wide at a 20 um pitch per rail (51 per rail),
run over the whole height of the die and are the partition's supply pins.
Every Metal1 rail meets a strap of its own rail every 20 um and joins it
through a via stack. The Metal5 straps, 1.2 um wide, lie on every fifth
rail boundary, VDD and VSS alternating, so that each rail has a strap every
37.8 um. Each lies on a rail of its own net, where it merges with the
Metal5 landing of every via stack from that rail to a TopMetal1 strap of the
same net, and so ties the TopMetal1 straps together east-west.

The upright SRAMs' Metal4 supply bars (VDD!, VDDARRAY! and VSS!) run
east-west, 5.62 um apart and 2.81 um wide, so a Metal5 strap running
east-west cannot cross them. A 1.2 um Metal5 strap lies along each bar
instead, the full width of the macro, and joins it through two-row Via4
arrays in the stretches between the via stacks that tie the bar to the
TopMetal1 straps above.

Top grid
--------

TopMetal2 straps, 12 um wide and at least 8 um apart, run east-west, twice
as dense over the south third where the spine and the partitions' logic
draw most. Over the spine the top has its own Metal1 rails and Metal5
straps as in the partition, and TopMetal1 straps at the places of the
partitions' supply pins, 2 um wide at a 20 um pitch. Each of these
continues a partition's TopMetal1 pin south, so that the spine joins the
grid over the partitions along the whole width of all four partitions and
not only through the channels between them (408 joins). The FIFO macros
stand unrotated, so Metal5 straps 1.2 um wide at a 20 um pitch cross their
Metal4 supply bars.

Sizing
------

The virus current is about 33 mA per rail for a partition (39.7 mW, run
grid-ir-stripe) and about 160 mA for the whole top. Current sets no width
here. A 2 um TopMetal1 strap carries 30 mA by the kit's limit, against
0.7 mA for a partition strap's share. A Metal5 strap carries 2.4 mA, while
its 20 um between two TopMetal1 straps of its rail serves cells drawing
about 25 uA. The Metal5 straps are therefore sized by the signal tracks
that they take and by the kit's rule that a via on a Metal5 wire 1.4 um
wide or wider needs two cuts, which the single-cut TopVia1 of the rails'
via stacks does not have.

.. list-table:: Metal5 tracks taken by the grid
   :header-rows: 1

   * - Quantity
     - Value
   * - Metal5 track pitch
     - 0.42 um
   * - tracks taken by one 1.2 um strap with its spacing
     - 4
   * - tracks taken over the logic, two straps per 37.8 um
     - 8 of 90 (9%)
   * - tracks taken over an SRAM, two straps per 11.24 um
     - 8 of 27 (29%)
   * - partition Metal5 capacity at global route, without and with the straps
     - 390,120 and 333,665 (14.5% less)
   * - partition Metal5 demand at global route
     - 85,350 (26% of the capacity left)

East-west signals use 25% of the partition's Metal5 at global route, so
the straps leave it more than half free. Over the SRAMs Metal5 is the only
layer that crosses them, and a third of it still remains after the straps.

Budget
------

The limit is 2% per rail at 1.25 times the power-virus current, so 1.6% at
the virus current, shared as 1.3% for the top (taps to partition pins and
spine cells) and 0.3% for a partition (its pins to its cells). The drop
along a partition's TopMetal1 pins between the top's vias belongs to
neither analysis; a project script estimates it from the strap geometry
and the partition's power and adds it to the two measured drops.

RTL freeze
==========

The RTL is frozen at commit 55eba90. From then on an RTL change needs a
reason from a report, a review or a failing test, and the *Design review*
lists each one under Changes after the RTL freeze. At the freeze the
measured layouts are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed instances (no fill)
     - Utilization
   * - tse_stripe
     - 1025.28 x 1784.16
     - 41,266
     - 69.8% of the core, macros included; 62% of the rows outside
       macros and halos
   * - tse_top
     - 4211.12 x 2105.56
     - 15,619
     - 31% of the spine's rows

Test
====

Full scan with 16 chains: three in each partition (scan_in[2:0],
scan_out[2:0], declared in its RTL) and, at the top, three core chains and
one ring_clk chain, so that no chain crosses a clock domain. Top scan_in
bits 3p to 3p+2 feed partition p, bits 12 to 14 the top's core chains and
bit 15 the ring chain. Flip-flops are replaced by sg13g2_sdfrbpq after the
floorplan and the chains are stitched by location after global placement.
Clock gates use the test enable of sg13g2_slgcp_1, driven by test_mode or
scan_en. Stage registers of the tap lanes, adder trees and state update are
clock-gated by their valid bits.

Spare cells
===========

From release 1.2 on, a functional change is made in metal alone, on spare
cells that stand in both levels' base layers. A cluster holds 15 spare
cells and the tie cells for their inputs, about 310 um2:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
   * - sg13g2_and2_2, sg13g2_or2_2, sg13g2_xor2_1, sg13g2_mux2_2,
       sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_buf_4
     - 1 each
   * - sg13g2_sdfrbpq_1
     - 2
   * - sg13g2_tielo
     - 5, for 34 inputs at a fanout of eight

Every gate input is tied low, so a spare gate never switches, and every
output is open. The spare registers are clocked, so that sign-off times
them with every other register and a change needs no new clock wiring.
Their D, SCD, SCE and RESET_B are tied low, so they hold 0, and they are
in no scan chain. A spare register takes its CLK from a buffered leaf of
the level's clk tree with room for two more loads, where one with an
arrival inside the level's window lies within 50 um. Otherwise it takes it
from a spare clock buffer on a tap of the tree within 150 um, on the last
level of branches, on a leaf or on a higher branch, with one more buffer
for every 150 um where the nearest tap lies farther off. No two taps lie
on one path through the tree. Each instance is named
``spare_<cluster>_<cell>`` (``spare_07_nand2_1``, ``spare_07_tie_3``,
``spare_07_clock_0``), so that a change and the project's checks find
them by name, and the hand-off gives a map of each level's clusters.

Every placed standard cell has a cluster within 200 um (Manhattan
distance to the centre of the cluster's cells, clock buffers aside).
The clusters are laid out from each level's geometry by a cover of its
placed cells, outside the macro halos and the clock drivers' padding,
with one more cluster beside each control unit: the top's u_cfg, u_ring,
u_dispatch, u_feat_merge and u_bist, and each partition's slot scheduler
(u_in) and feature output.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells, ties and clock buffers
     - Share of placed cells
     - Largest distance
   * - tse_stripe
     - 40
     - 600, 200 and 82
     - 2.08% (1.42% without ties and clock buffers)
     - 196.0 um
   * - tse_top
     - 36
     - 540, 180 and 35
     - 4.38% (3.13%)
     - 195.9 um

The partition's cells lie in narrow channels between SRAM columns, which
take more clusters than an open area of the same size: 37 planned, and 3
more where legalization left a cell beyond 200 um. REVISION stays 0x0001
in release 1.2, since no register, port or cycle changes.

Release 1.3 is the first change in metal alone, made at the top on these
spares. A table of connections (instance, pin, net), derived from the
difference between the 1.2 and 1.3 RTL, moves spare inputs from their tie
cells to functional nets and is the one list of used spares. No cell is
added, removed, moved or resized. The change uses 15 spares of clusters 13,
01, 04 and 15:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place
     - Spares used
   * - 13
     - by the ev_valid input buffer
     - the INPUT_STALL register (sdfrbpq_1), with inv_2, and2_2, mux2_2 and
       or2_2 for its next state and buf_4 toward the read data
   * - 01
     - by u_cfg's read decode
     - nand2_2 and nor2_2 (two each) for the read of 0x06, and2_2 and or2_2
       for read-data bits 0 and 1, buf_4 toward the register
   * - 04
     - on the ev_ready register's route west
     - buf_4, so that the register drives no more wire
   * - 15
     - among u_cfg's busy and cycle registers
     - buf_4 for the register's core reset

The register is stitched into top scan chain 12 between
u_ev_in.skid_data[0][53] and u_ev_in.pin_data[48], which then holds 860
registers.

175 MHz speed grade
===================

Release 1.4 adds a speed grade of the release 1.3 design at 175 MHz:
``tse_stripe_175``, placed four times as u_stripe0 to u_stripe3 of
``tse_top_175``. Function, registers (REVISION 0x0002), ports, pin places
and outline are those of 1.3 (``make speed-pins`` compares the LEF pins of
both levels with the 1.3 levels'), so the grade drops into the place of
the 1.3 top. The 156.25 MHz levels stay as released.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Uncertainty setup / hold
   * - clk
     - 5.714 ns
     - 40 ns
     - 0.2 / 0.05 ns
   * - ring_clk
     - 50 ns
     - 40 ns
     - 0.2 / 0.05 ns

The event input and feature output keep their outside delays of 2.9 and
3.2 ns, the neighbour's and the consumer's, which do not scale with the
clock: 2.61 ns remain inside the top for the event inputs and 2.31 ns for
feat_ready and the feature outputs. The partition keeps half the period on
each side of its ports (2.857 ns). feat_ready's input buffer, wire and
the output stage's enable tree have about 1.5 ns of the 2.31 ns, since
setup, the enable's mux, the derate and the 0.2 ns repair margin take the
rest (design review G4).

Throughput and pipeline
-----------------------

A partition still starts at most one slot every five cycles, so four
partitions take 140 Mevent/s for evenly spread events at 175 MHz. The
partition's RTL is that of 1.3: the five-cycle slot, the five-cycle state
read-modify-write, the six feature credits and the 26 cycles from the
event pins to the cell state are unchanged, and no stage is added inside a
partition. The output carries one beat per cycle, so the smallest
full-rate threshold stays 2 with two beats and 3 with three.

Register bus
------------

At 5.714 ns the register bus cannot cross the die in one cycle (the read
from partition 3 to u_cfg at the west edge missed by 0.435 ns in the
trial). ``u_bus_stage`` registers the bus once each way in the spine, near
the middle of the die: cfg_valid, cfg_write, cfg_addr and cfg_wdata toward
the partitions, and on the way back the accessed partition's word,
selected by u_cfg's select, which holds from the access's start to the
next. u_cfg's partition access therefore completes six cycles after
cfg_valid instead of four, and the ring's acknowledge of a partition
access comes two cycles later. At a partition's pins the bus is unchanged
(read data four cycles after cfg_valid). Reads and writes of the top's own
registers are taken in the cycle the ring request is taken, as in 1.3, so
INPUT_STALL's capture and clear keep their cycle outside a BIST; during a
BIST a ring request waits for the sequencer's bus access, which holds the
bus seven cycles instead of five (interface, 175 MHz speed grade). The
BIST sequencer waits one cycle more before its own march, so that the
partitions' controllers, whose start write reaches them a cycle later,
still start in the same cycle as the top's (Memory BIST).

SRAM clocks
-----------

The SRAM clock pins run early against the registers that launch their
inputs and capture their outputs by an offset set from the trial on the
1.3 layouts at 5.714 ns (record *Release 1.4: the 175 MHz speed grade*).
An earlier clock gives the read path and the write's hold what it takes
from the write's setup and the read's hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Offset
     - Trial at 1.0 ns: read setup (slow), write setup (slow), read hold
       (fast)
     - Reason
   * - partition
     - 1.4 ns
     - -0.100, +1.688, +1.341 ns
     - the read needs 0.3 ns for the repair margin, and the write has
       1.69 ns to give; read hold stays about +0.94 ns
   * - top (FIFO)
     - 1.2 ns
     - -0.162, -0.116, +1.370 ns
     - both sides short at 1.0 ns; 1.2 ns splits the difference for repair
       to close on each side

In the routed levels the partition's SRAM clocks are 1.32 to 1.37 ns
early at the slow corner and 0.61 to 0.64 ns at the fast corner, and the
FIFO's 1.19 to 1.30 ns and 0.55 to 0.60 ns (``final_clock.rpt`` of each
level's spare stage). Both offsets lie inside the window of about 1.0 ns
(read data captured at the
slow corner, with the macros' clock-to-output of up to 5.85 ns with the
derate) to about 1.7 ns (the capture registers' hold at the fast corner,
clock-to-output 1.88 ns).

Clock tree
----------

The partition's registers sit at 2.03 to 2.16 ns at the slow corner, and
its spare registers, behind up to four buffers of their own, as late as
2.94 ns. The top's tree balances its registers with the latest sink of the
partition's view, so the top's flow takes the views of the partition
without its spares; with them, the top's registers came 0.83 ns after the
partitions'. The top's GDS and sign-off take the partition with its
spares.

Spare cells
-----------

Both levels take the clusters of release 1.2 in a stage of their own,
with every placed cell within 200 um of a cluster. The 175 MHz trees have
fewer buffered branches with room for a spare leaf, so a spare register
may join an existing leaf within 150 um (50 um in 1.2), and a cluster that
finds no tap takes a leaf buffer of its own on another cluster's spare
leaf within 300 um. At the top, whose east end of the spine has no
register beyond the feature merge, taps may lie up to 400 um away, with a
chain's last buffer at the registers.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells, 1.3 / 1.4
     - Placed cells, 1.3 / 1.4
     - Cell area, 1.3 / 1.4
   * - partition
     - 35,277 / 35,885
     - 42,388 / 43,703
     - 624,440 / 639,665 um2
   * - top
     - 11,933 / 12,035
     - 17,249 / 17,910
     - 306,577 / 315,905 um2

The partition grew by its synthesis at the shorter period and by six
more spare clusters; the top by the register stage (47 registers with
u_cfg's registered return), repair, and a buf_8 before each of 243
partition inputs and one SRAM input that its repair had left weakly
driven (run top175-7).
Figures from sign-off runs stripe-spares-signoff-2, stall-flag-signoff-1,
stripe175-signoff-5 and top175-signoff-8.

Release 1.5: feature output that loads while empty
==================================================

Up to release 1.4 the output stage at the feature pins loads only in a
cycle with feat_ready high, so a consumer that waits for feat_valid before
it raises feat_ready deadlocks the block (design review G3). Release 1.5
lets the stage load while it is empty, at both speed grades, in metal
alone on the spare cells of the top, and sets REVISION to 0x0003. The
partitions do not change.

.. list-table::
   :header-rows: 1
   :widths: 14 24 36 26

   * - Grade
     - Configuration
     - Routed start
     - Partitions
   * - 156.25 MHz
     - ``tse_top_feat_stage``
     - ``tse_top_stall_flag`` (release 1.3), with its 15 used spares
     - ``tse_stripe_spares`` views
   * - 175 MHz
     - ``tse_top_175_feat_stage``
     - ``tse_top_175`` after its spare stage (release 1.4)
     - ``tse_stripe_175`` views after its spare stage

Function
--------

The output stage loads in every cycle in which feat_ready is high or
feat_valid is low (load = feat_ready or not feat_valid). Every earlier use
of feat_ready in u_feat_merge becomes this load: the enable of the valid
register, the enable of the data and last registers (load and offer
valid), and the skid's ready_seen register, which records that the stage
took the offer. The skid therefore still holds the beat offered in the
cycle before, and beats leave in order, none lost or repeated.

feat_valid can rise in any cycle. Once high, feat_valid, feat_data and
feat_last hold until the beat is taken in a cycle with feat_ready high.
While feat_valid is low, feat_data and feat_last keep the last beat sent,
since they load only with a valid offer. With feat_ready held high the
stage is cycle for cycle that of release 1.4. Only a cycle with
feat_valid and feat_ready both low differs, in which the stage now loads
the offered beat. The record format, the beat order, the round robin, the
credits, the event rate and the pin-to-state latency do not change.

A core reset holds feat_valid low, so the load is high while rst_n is
asserted and an unknown feat_ready reaches no register. The first beat
may rise in any cycle after the release. The BIST's drain waits until the
merge is empty, feat_valid included, so no beat rises after the march
starts.

The connection rule of release 1.5 replaces that of releases 1.0 to 1.4:
the consumer may wait for feat_valid, but only through a register of its
own (interface, Feature output). REVISION tells a 1.5 top from a 1.3 or
1.4 top.

The change in metal
-------------------

The rules are those of release 1.3: only spare cells and their tie cells
are used, no cell is added, removed, moved or resized, and fill stays, so
ports, pins, outline and the base layers do not change. Each grade has its
own table of connections, derived from its start's routed netlist and
DEF. A net is cut only where a spare goes into it, and the change fails if
a sink of feat_ready's port net stays on the port side of the cut.

.. list-table::
   :header-rows: 1
   :widths: 12 44 32 12

   * - Grade
     - Load
     - REVISION bit 0
     - Spares used
   * - 156.25 MHz
     - feat_ready's port driver is an inverter (sg13g2_inv_8), so its net
       carries feat_ready low. An and2_2 of that net and feat_valid gives
       the complement of the load, from cluster 28, the cluster nearest
       the port driver. The cut moves the net's one sink, the second
       inverter that drives the enable tree, onto the and2_2.
     - an or2_2 of cluster 15 joins the 1.3 flag's read data with the 1.1
       change's read of 0x05, on the top's side of the read OR
     - 2 (17 with those of 1.3)
   * - 175 MHz
     - The port buffer (sg13g2_buf_8) drives a net about 1,000 um east to
       four sinks beside u_feat_merge. An or2_2 of that net and feat_valid,
       inverted by an inv_2 at its register's output, gives the load. Both
       come from cluster 15, the cluster nearest the sinks and the
       register, so the buffer still drives the long wire. The cut moves
       the four sinks onto the or2_2.
     - an and2_2 of the two address terms of REVISION's bit 1 term, and an
       or2_2 into the top side's bit 0 input of the read OR, both of
       cluster 25
     - 4

Both REVISION terms stay off the partitions' read paths. No spare
register is used, so the scan chains keep their lengths. At 156.25 MHz
the start already uses 15 spares, so the stage applies only the 1.5 rows,
and every check that reads used spares (the spare check, the chain check,
the hold-buffer share, equivalence with the flag register's pairing,
spare coverage and the hand-off's spare map) reads the 1.3 and 1.5 tables
together (design review H1 of release 1.5).

The patched RTL's synthesized netlist is the reference of each grade's
equivalence proof. Each configuration has the locked limits of its start
(tse_top_stall_flag and tse_top_175) and a frozen table that starts from
its routed start and keeps ports, base layers, pins, pin order, outline
and the supply grid's layers, with cells_added, cells_removed, cells_moved
and cells_resized at 0. The *hallway-tse test plan*, section Release 1.5,
gives the testbench's consumers and checks.

Release 1.6: TopMetal1 density, metal fill and grid current
===========================================================

Up to release 1.5 the TopMetal1 supply straps of both levels are 2 um
wide at a 20 um pitch per rail, so TopMetal1 covers 20% of the die
against the kit's global minimum of 25% (TM1.c), and the 8 um between two
straps cannot take the kit's TopMetal1 fill (5 um shapes, 3 um from
metal). Release 1.6 widens every TopMetal1 supply strap to 3 um about its
centre, in metal alone, at both speed grades, and delivers each level's
GDS with metal fill and Activ fill. Function, REVISION (0x0003), cells,
signal wires, vias, TopMetal2 and the taps do not change.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Grade
     - Partition
     - Top
     - Start
   * - 156.25 MHz
     - ``tse_stripe_fill``
     - ``tse_top_fill``
     - the routed ``tse_stripe_spares`` and ``tse_top_feat_stage``
   * - 175 MHz
     - ``tse_stripe_175_fill``
     - ``tse_top_175_fill``
     - the routed ``tse_stripe_175_spares`` and
       ``tse_top_175_feat_stage``

Grid
----

A partition's TopMetal1 straps, which are its supply pins, are 3 um wide,
51 per rail at a 20 um pitch, VDD and VSS alternating 10 um apart, so two
straps stand 7 um apart. The top's spine straps that continue them south
are widened the same way, so that the two still meet edge to edge and the
top is built against its grade's widened partition view (LEF pins 3 um
wide). Vias, the Metal5 and TopMetal2 straps and the taps keep their
shapes. TopMetal1 covers 28.97% of the top as drawn (19.31% in 1.5) and
29.85% of a partition.

Fill
----

Fill lies in each level's GDS alone, as flat shapes in the level's own
top cell, on the kit's filler datatypes. The partition fills Metal1 to
TopMetal1 over its die, keeping Metal1 to Metal4 out of the SRAMs. The top
fills Metal1 to TopMetal1 in the spine, the channels and the margins
around the partitions, and TopMetal2 over the whole die. Both follow the
kit's fill rules (SG13G2 Layout Rules, Metal(n):filler, TopMetal1:filler
and TopMetal2:filler):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Rule
     - Metal1 to Metal5
     - TopMetal1, TopMetal2
   * - fill width
     - 1 to 5 um (MFil.a1, MFil.a2)
     - 5 to 10 um (TM1Fil.a, TM1Fil.a1)
   * - fill to metal of its layer
     - 0.42 um (MFil.c); 0.6 um beside lines over 10 um (Mn.f)
     - 3 um (TM1Fil.c, TM2Fil.c)
   * - fill to fill
     - 1 um between 5 um squares, 0.42 um between narrower bars
     - 3 um
   * - margin inside the level's outline and around a kept-out cell
     - 2 um
     - 5 um

The 5 um squares at a 1 um gap fill an open area to 69%, under the 75% of
an 800 um window (MFil.k). The cells' own Activ covers 32.2% of the top,
under the 35% of AFil.g, so each level also fills Activ where no cell
stands, 1.1 um from every cell's box (AFil.c) and 1 um inside the outline,
with squares of up to 5 um at a 1 um gap (AFil.a, AFil.b). The fill
scripts are ``scripts/metal_fill.py`` and ``scripts/activ_fill.py``, and
the record *Release 1.6: TopMetal1 straps, fill and grid current* gives
each layer's density.

Sign-off's extraction reads the DEF, which holds no fill, so the timing
figures leave out fill's coupling. With the fill of each level added to a
copy of its database as one grounded net, which bounds it from above
since the fill floats, the worst setup slack falls by 0.11 to 0.23 ns and
stays positive at every level (``make fill-coupling``).

Current limits
--------------

The kit's DC limits hold for 11 years at 105 C (SG13G2 Process
Specification, Maximum Current Densities). The block is timed up to
125 C, and the kit gives no factor above 105 C, so every supply shape and
via is held to half its limit. The half is the project's margin, not a kit
figure.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 0.36 mA for widths of 0.16 to 0.36 um, 1 mA/um above
   * - Metal2 to Metal5
     - 0.6 mA for widths of 0.2 to 0.3 um, 2 mA/um above
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Cont
     - 0.3 mA per contact
   * - Via1 to Via4
     - 0.4 mA per via
   * - TopVia1
     - 1.4 mA per via
   * - TopVia2
     - 10 mA per via

The current is 1.25 times the power virus's average over its rate window,
from sign-off's power check, as for IR drop. ``make grid-em`` takes the
current in every segment and via of sign-off's IR solution and divides
that of a via array the solver lumps by its cut count. Each level judges
its own shapes; the current along a partition's TopMetal1 pins is judged
with the drop between the levels. ``make signal-em`` screens every routed
signal and clock net at 2 C V f (slow-corner wire capacitance with the
load pins, 1.32 V, the grade's clock) through the driver's pin via and the
narrowest segment, and judges a signal net over half its limit again at
its toggle rate in the virus run.

Sizing from the current analysis
--------------------------------

Current sets no width of the grid either. At 1.25 times the virus
current the largest use of a limit is a north VDD tap's, 19.1% at
156.25 MHz (61.1 mA on 20 um of TopMetal2) and 21.7% at 175 MHz (69.4
mA). The spine's TopMetal1 straps carry at most 6.5 and 7.4 mA, 14.4% and
16.4% of a 3 um strap's limit (20.6% and 23.5% of a 2 um strap's in 1.5).
A TopVia2 array of six cuts carries at most 6.3 and 7.1 mA, 10.4% and
11.8% a cut, and the partitions' Metal1 rails near their clock leaves
0.08 mA, 18.8% of a 0.44 um rail's limit. The signal nets' largest use is
a Via1 under the 0.60 pF net to a partition's ev_valid pin, 61.5% at the
full rate and 0% at its toggle rate in the virus run; no clock net passes
37.1%. The 3 um straps are therefore set by TopMetal1's density, and the
grid keeps the margin of its IR budget (0.383% and 0.419% in all against
1.6%).

Release 1.7: repairs of the ring, the register bus and the dispatcher
=====================================================================

Release 1.7 repairs five rules of the interface in the top's own modules
at both speed grades and sets REVISION to 0x0004. The partitions are
those of release 1.6, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Repair
   * - ``tse_cfg``
     - clears bit 0 of a ring write's data to a partition's address 0x84
       before the register bus (Register ring)
   * - ``tse_dispatch``
     - forms a time entry ahead of every valid event, in either lane,
       whose timestamp differs in bits 14:10 from the last time entry's,
       with that event's timestamp (Partition entry)
   * - ``tse_ring``
     - sets the response word's bit 17 and loads the read data only when
       no frame has ended since the waiting access was accepted, and
       shifts the response word only while ring_sel is high, clearing it
       at the edge that samples ring_sel low (Register ring)
   * - ``tse_reset``
     - takes rst_n into the ring domain, its assertion and its release,
       through a ``tse_sync`` on ring_clk whose reset input is tied
       inactive (core_active)

Each grade's top is laid out anew from its repaired RTL, since the
ring domain's view of rst_n needs two flip-flops on ring_clk and every
spare register of release 1.2 is clocked by clk. The flow is the grade's earlier
top flow with its outline, pins, macros and grid, on the views of the
grade's partition without spares (``tse_top_repair_base`` and
``tse_top_175_repair_base``). The spare clusters of release 1.2 then go
onto the routed top as in 1.2 (``tse_top_repair_spares``,
``tse_top_175_repair_spares``), and the TopMetal1 straps are widened and
the fill added as in 1.6 (``tse_top_repair``, ``tse_top_175_repair``),
against the grade's widened partition view.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Grade
     - Top
     - Partition
   * - 156.25 MHz
     - ``tse_top_repair``
     - ``tse_stripe_fill``
   * - 175 MHz
     - ``tse_top_175_repair``
     - ``tse_stripe_175_fill``
