=======================
hallway-tse interface
=======================

hallway-tse takes address events from a 128x128-pixel sensor on a 64-bit
input stream and sends time-surface feature vectors on a 64-bit output
stream. A serial register ring on a separate clock loads the configuration
and starts the memory BIST. This document gives what is seen at the ports and
registers of the two hardened levels, ``tse_top`` and ``tse_stripe``. The
behaviour behind the ports (surface values, cell state, scrub, BIST
algorithm) is defined in the *hallway-tse specification*, which is
normative where the two differ.

A signal is said to be high in cycle n when it is sampled high at rising
edge n of its clock. Transfers, register effects and latencies are counted
in those edges.

Clocks and pin timing
=====================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Period (func)
     - Period (shift)
     - Ports timed on it
   * - clk
     - 6.4 ns
     - 40 ns
     - event and feature streams, partition ports, scan chains 0 to 14
   * - ring_clk
     - 50 ns
     - 40 ns
     - ring_sel, ring_din, ring_dout, scan chain 15

clk and ring_clk are asynchronous. ring_clk may run at any period of 50 ns
or more, and may stop low between frames once ring_sel has been low for
the ten cycles of the minimum gap. Each interface of ``tse_top`` has one
budget outside the chip, which applies to its inputs and its outputs alike.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Interface
     - Ports
     - Outside tse_top
   * - event input
     - ev_valid and ev_data in, ev_ready out
     - 2.9 ns
   * - feature output
     - feat_valid, feat_data and feat_last out, feat_ready in
     - 3.2 ns
   * - register ring
     - ring_sel and ring_din in, ring_dout out
     - 40% of the ring_clk period

The event interface's neighbour is adjacent, and the feature consumer is
across the die. Each port of ``tse_stripe`` has half the clk period on
each side of the boundary.

tse_top ports
=============

.. list-table::
   :header-rows: 1
   :widths: 13 7 7 9 24 40

   * - Port
     - Dir
     - Width
     - Clock
     - In and after reset
     - Meaning
   * - clk
     - in
     - 1
     -
     -
     - core clock
   * - rst_n
     - in
     - 1
     -
     - asserted asynchronously, released through a synchronizer
     - core reset, active low, at least 150 ns
   * - ev_valid
     - in
     - 1
     - clk
     - no beat is taken
     - ev_data holds a beat
   * - ev_ready
     - out
     - 1
     - clk
     - 0 from rst_n low until every partition has cleared its memories
     - the top takes a beat in this cycle if ev_valid is high, from a
       flip-flop
   * - ev_data
     - in
     - 64
     - clk
     -
     - two events, lane 0 in bits 31:0, lane 1 in bits 63:32
   * - feat_valid
     - out
     - 1
     - clk
     - 0
     - feat_data holds a feature beat, from a flip-flop
   * - feat_ready
     - in
     - 1
     - clk
     - ignored
     - load enable of the output stage, from release 1.5 together with
       feat_valid low (Feature output)
   * - feat_data
     - out
     - 64
     - clk
     - 0
     - one beat of a feature record, from a flip-flop
   * - feat_last
     - out
     - 1
     - clk
     - 0
     - last beat of a feature record, from a flip-flop
   * - ring_clk
     - in
     - 1
     -
     -
     - ring clock
   * - ring_rst_n
     - in
     - 1
     -
     - asserted asynchronously, released through a synchronizer
     - ring reset, active low, at least 150 ns
   * - ring_sel
     - in
     - 1
     - ring_clk
     - no frame is taken during ring_rst_n, nor during rst_n (Ring frame
       during a reset)
     - high for the bits of a frame
   * - ring_din
     - in
     - 1
     - ring_clk
     -
     - frame bits, most significant bit first
   * - ring_dout
     - out
     - 1
     - ring_clk
     - 0, and the response word of the first frame after ring_rst_n is 0
     - response word to the previous frame, 0 outside it
   * - test_mode
     - in
     - 1
     -
     -
     - 0 in func and 1 in shift, bypasses the reset synchronizers and holds
       the clock gates open
   * - scan_en
     - in
     - 1
     -
     -
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 16
     - clk, bit 15 ring_clk
     -
     - chain inputs: bits 3p to 3p+2 partition p, bits 12 to 14 the top's
       core chains, bit 15 the ring chain
   * - scan_out
     - out
     - 16
     - clk, bit 15 ring_clk
     -
     - chain outputs, numbered as scan_in

Event input
===========

ev_valid, ev_ready and ev_data form a valid/ready stream. A beat is taken
in each cycle in which ev_valid and ev_ready are both high, and only then,
so ev_valid may fall and ev_data may change in a cycle with ev_ready low.
ev_ready comes from a flip-flop. It is low during a core reset and until
every partition has cleared its memories, from the start of a BIST until
its end, and while the 256-beat FIFO and the two-entry input skid buffer
are full.

.. list-table:: Event, one lane of a beat
   :header-rows: 1
   :widths: 15 85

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

The events of a beat are processed in lane order, lane 0 first, and an
invalid lane is ignored. A beat with neither valid bit set is a time beat,
whose lane 0 timestamp is the current time. The results are defined only
when the sender keeps these rules:

* timestamps are non-decreasing in stream order,
* two timestamps that follow each other in the stream differ by less than
  8,192 us in true time,
* the sender presents a beat, an event beat or a time beat, at least
  every 8 ms.

Feature output
==============

feat_valid, feat_ready, feat_data and feat_last form a valid/ready stream.
A beat is taken in each cycle in which feat_valid and feat_ready are both
high. feat_valid, feat_data and feat_last come from the flip-flops of the
output stage. feat_ready reaches the stage's load enable through about
2.6 ns of logic, the only combinational input path of the top. While
feat_valid is low, feat_data and feat_last keep the last beat sent, or 0
after a core reset. The stage loads as follows.

.. list-table:: Output stage by release
   :header-rows: 1
   :widths: 20 80

   * - Release (REVISION)
     - Load and hold
   * - 1.0 to 1.4 (0 to 0x0002)
     - feat_ready is the load enable itself. In a cycle with feat_ready
       high the stage loads, so the next beat, or feat_valid low, appears
       in the following cycle. While feat_ready is low, feat_valid,
       feat_data and feat_last hold. feat_valid can therefore rise only in
       a cycle that follows one with feat_ready high.
   * - 1.5 to 1.7 (0x0003, 0x0004)
     - The stage loads in every cycle in which feat_ready is high or
       feat_valid is low (load = feat_ready or not feat_valid). feat_valid
       can therefore rise in any cycle, whatever feat_ready is. Once high,
       feat_valid, feat_data and feat_last hold until the beat is taken in
       a cycle with feat_ready high, and the next beat, or feat_valid low,
       appears in the following cycle.

With feat_ready held high the 1.5 stage is cycle for cycle the 1.4 stage.
Only a cycle with feat_valid and feat_ready both low differs: the 1.5
stage then loads the beat that the merge offers. feat_valid is low while
rst_n is asserted, and from release 1.5 the first beat may rise in any
cycle after the release.

The connection rule depends on the release, which firmware reads from
REVISION (Top registers).

* Releases 1.0 to 1.4 (design review G3): the consumer must raise
  feat_ready whenever it can take a beat, whether feat_valid is high or
  not. A consumer that raises feat_ready only after it sees feat_valid
  never sees it, and the partitions' credits, queues and the event FIFO
  then fill until ev_ready stays low. This holds for the 1.3 and 1.4 tops
  at both speed grades.
* Releases 1.5 to 1.7 (design review H2 of release 1.5): the consumer
  may wait for feat_valid before it raises feat_ready, but only through a
  register of its own. feat_ready must not depend on feat_valid in the
  same cycle. A consumer that forms feat_ready from feat_valid in logic
  closes a loop from the feat_valid register through the consumer into
  the load's enable tree. The port budgets leave that loop about 0.2 ns at
  156.25 MHz (6.4 - 3.0 - 3.0 - 0.2 ns) and 0.9 ns at 175 MHz for two
  crossings of the die and the consumer's logic, so it is not supported.
  A consumer that meets the 1.0 to 1.4 rule works with the 1.5 stage as
  well.

The consumer that the 1.5 rule admits, and that the testbench's waiting
mode stands for, holds feat_valid and not feat_ready in a register at
each rising edge and drives feat_ready from it. When feat_valid is first
high in cycle k with feat_ready low, feat_ready is high in cycle k+1, in
which the beat is taken, and low again in cycle k+2, in which the next
beat waits. Each beat waits exactly one cycle, and the stream carries one
beat every two cycles.

A feature record R has 25 + 12 x KERNELS bits and is sent as 64-bit
beats, beat i carrying R[64i+63:64i] with the bits above R's width at 0.
No beat of another record comes between the beats of one record, while
cycles with feat_valid low can. feat_last is high on the last beat. A record
takes two beats for KERNELS up to 8 and three beats for 9 and 10.

.. list-table:: Feature record
   :header-rows: 1
   :widths: 25 75

   * - Bits of R
     - Field
   * - 9:0
     - global cell index (y div 4) x 32 + x div 4, with the stripe in bits
       4:3
   * - 24:10
     - timestamp of the event that completed the feature, as received
   * - 25+12k+11 : 25+12k
     - sum T[k] for kernel k, 12-bit signed, k = 0 to KERNELS-1

The sums, the rates and the latencies are given in the *hallway-tse
specification*, sections Cell state, Throughput and Latency.

Register ring
=============

Frames
------

ring_sel and ring_din are sampled on the rising edge of ring_clk. A frame
is the sequence of ring_din bits sampled while ring_sel is high, most
significant bit first. A frame of exactly 28 bits is accepted, and a frame
of any other length is ignored and counted as dropped, which this document
reads as bit 16 of the next response word. ring_sel must stay low for at
least 10 ring_clk cycles between frames.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 27
     - 1 write, 0 read
   * - 26:24
     - target: 0 to 3 partition, 4 all partitions (broadcast), 5 top, 6 and
       7 none
   * - 23:16
     - register address
   * - 15:0
     - write data, ignored for a read

When ring_sel falls after an accepted frame, the ring passes the frame to
the core through a four-phase request/acknowledge handshake if the
handshake is idle, and otherwise drops it. Outside a core reset the
minimum gap lets the access finish before the next frame starts, so that
the next response word reports it. The core serves one access at a time.

.. list-table:: Accesses by target
   :header-rows: 1
   :widths: 15 42 43

   * - Target
     - Read
     - Write
   * - 0 to 3
     - the partition's register
     - the partition's register
   * - 4
     - partition 0's register
     - all four partitions in the same clk cycle
   * - 5
     - the top's register
     - the top's register
   * - 6, 7
     - 0
     - performed, changes nothing

A ring write to a partition's CONTROL register (0x84), addressed or
broadcast, is performed and changes nothing. The top clears bit 0 of its
data before it reaches the register bus, so only the top's BIST sequencer
starts a partition's march.

Response word
-------------

During each frame, ring_dout shifts out an 18-bit response word about the
frame before it, most significant bit first. The rising edge of ring_clk
that first samples ring_sel high loads the word and puts bit 17 on
ring_dout, and every later rising edge with ring_sel high moves the next
bit out. ring_dout is 0 after the last bit, and from the rising edge that
first samples ring_sel low until the next frame, whatever the length of
the frame that ended. A read's data is therefore returned during the
following frame. The table counts the rising edges of a 28-bit frame from
the first one that samples ring_sel high.

.. list-table:: Response timing
   :header-rows: 1
   :widths: 20 40 40

   * - Rising edge
     - ring_dout after the edge
     - Response bit sampled by the host
   * - 1
     - bit 17
     - none
   * - i+2, i 0 to 16
     - bit 16-i
     - bit 17-i
   * - 19
     - 0
     - bit 0
   * - 20 to 28
     - 0
     - none

After ring_rst_n is released, ring_sel may be high first at the fourth
rising edge of ring_clk, or at the second in test_mode, whatever frame the
reset cut off, and the response word of that first frame is 0.

.. list-table:: Response word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 17
     - the previous frame was performed
   * - 16
     - the previous frame was dropped
   * - 15:0
     - read data of the previous frame if it was a read and bit 17 is set,
       else 0

A response word reports only the frame just before it, and bit 17 is set
only by the acknowledge of that frame's access. If a frame starts while
the access of the frame before it still waits for the core, the response
word shifted out during it is 0x00000, with neither bit set and data 0. If
the frame also ends while that access waits, it is dropped, and the next
response word is 0x10000: once a later frame has ended, the acknowledge of
the earlier access sets no bit, and its read data are not reported.

Top registers
-------------

The top's registers are reached with target 5.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Address
     - Name
     - Reset
     - Access
     - Bits and effect
   * - 0x00
     - CONTROL
     - 0
     - write
     - writing 1 to bit 0 starts the BIST, reads 0
   * - 0x01
     - STATUS
     - 0
     - read
     - bit 0 BIST running, bit 1 BIST done, bit 2 the current value of
       ev_ready
   * - 0x02
     - SIGNATURE
     - 0
     - read
     - bits 15:0 of the combined BIST signature
   * - 0x03
     - SIGNATURE
     - 0
     - read
     - bits 31:16 of the combined BIST signature
   * - 0x04
     - ID
     - constant
     - read
     - bits 15:4 0x7E5, bits 3:0 KERNELS
   * - 0x05
     - REVISION
     - constant
     - read
     - 0x0004 in release 1.7 and 0x0003 in releases 1.5 and 1.6, at both
       speed grades, 0x0002 in releases 1.3 and 1.4, 0x0001 in releases
       1.1 and 1.2, and 0 in release 1.0, where the address is unused
   * - 0x06
     - INPUT_STALL
     - 0
     - read, cleared by the read
     - bit 0: the top has held off an offered beat (ev_valid high, ev_ready
       low) since the read that last reported this register (release 1.3;
       the address is unused and reads 0 before)
   * - 0x08 to 0x0B
     - MASK0 to MASK3
     - 0
     - read, write
     - hot-pixel mask entry: bits 6:0 x, bits 13:7 y, bit 15 enable

Unused bits read 0. Addresses 0x07 and 0x0C to 0xFF read 0 and ignore
writes, and so do writes to the read-only registers and to INPUT_STALL.

STATUS bit 0 (BIST running) is set by the write that starts the BIST and
cleared in the clk cycle before ev_ready rises after the BIST. Bit 1 (BIST
done) is set in that cycle, and cleared by the next start of a BIST or a
core reset. A STATUS read captured in that cycle therefore returns 0x2
(done, not running, ev_ready low). A write to CONTROL while a BIST runs is
ignored.

The MASK registers are cleared by a core reset, and only by it. A ring
reset and a BIST leave them as they are, as they leave every configuration
register.

Input stall
-----------

INPUT_STALL bit 0 is set at the end of every clk cycle in which ev_valid
is high and ev_ready is low. A ring read of the register clears it in the
clk cycle in which the core captures the read data, the capture cycle, and
a stall in that cycle sets it again, so every stall is reported by exactly
one read: the first whose capture cycle ends after the stall's cycle. A
core reset clears the bit and holds it clear until the second or third
rising edge of clk after rst_n rises, so a stall sampled at the fourth
edge or later is recorded. A ring reset and a BIST leave the bit. Beats
offered during a BIST, or after a core reset while ev_ready is still low,
set it as any other stall does. A dropped frame is not performed and
clears nothing.

The capture cycle follows the read frame's end. Let E be the rising edge
of ring_clk that first samples ring_sel low after the accepted frame. The
read data is captured at the third or fourth rising edge of clk after E,
as the request synchronizer resolves, or up to five edges later while an
access of the BIST sequencer holds the register bus. A stall in a cycle
that ends at or before the second clk edge after E is reported by this
read, and a stall in a cycle that ends after the fourth edge after E (the
ninth during a BIST) by the next read. A stall between the two may be
reported by either read, but by exactly one.

The flag travels in the response word of the next frame. If a ring reset
lands between the capture and that response word, the word is lost, and
the stalls that it reported are lost with it, since the read cleared the
flag.

Hot-pixel mask
--------------

A valid event whose x and y equal those of an enabled MASK entry is masked.
A masked event makes no own event and no halo write, in either lane and in
any column, so its pixel and the pixels of its neighbours are not written
and its cell counts nothing. The beat is taken from the input as before,
and a masked event takes the same dispatch cycle as an unmasked one.

A masked event still counts as a valid event for the time entry rule
(Entries), in either lane: a time entry that its timestamp calls for goes
to all four partitions as for an unmasked event. A stream in which every
event is masked therefore keeps every partition's time and its expiry
scrub current, and the time base after a reset or a BIST is set by the
first such time entry. Two entries that hold the same x and y act as one.

tse_stripe ports
================

Each input of ``tse_stripe`` is registered at its pin and each output
comes from a flip-flop, so no combinational path crosses the boundary.

.. list-table::
   :header-rows: 1
   :widths: 13 7 7 9 24 40

   * - Port
     - Dir
     - Width
     - Clock
     - In and after reset
     - Meaning
   * - clk
     - in
     - 1
     -
     -
     - core clock
   * - rst_n
     - in
     - 1
     -
     - asserted asynchronously, released through the partition's own
       synchronizer
     - core reset from the top, active low
   * - ev_valid
     - in
     - 1
     - clk
     - no entry is taken
     - ev_data holds an entry
   * - ev_ready
     - out
     - 1
     - clk
     - 0 in reset and while the memories are cleared
     - the partition takes an entry in this cycle if ev_valid is high
   * - ev_data
     - in
     - 32
     - clk
     -
     - entry
   * - feat_valid
     - out
     - 1
     - clk
     - 0
     - feat_data holds a feature beat
   * - feat_ready
     - in
     - 1
     - clk
     - ignored
     - the receiver can take a beat in the next cycle
   * - feat_data
     - out
     - 64
     - clk
     - 0
     - one beat of a feature record, index bits 4:3 at 0
   * - feat_last
     - out
     - 1
     - clk
     - 0
     - last beat of a feature record
   * - cfg_valid
     - in
     - 1
     - clk
     - no access is taken
     - register access in this cycle
   * - cfg_write
     - in
     - 1
     - clk
     -
     - 1 write, 0 read
   * - cfg_addr
     - in
     - 8
     - clk
     -
     - register address
   * - cfg_wdata
     - in
     - 16
     - clk
     -
     - write data
   * - cfg_rvalid
     - out
     - 1
     - clk
     - 0
     - cfg_rdata holds read data
   * - cfg_rdata
     - out
     - 16
     - clk
     - 0
     - read data
   * - test_mode
     - in
     - 1
     -
     -
     - as at the top
   * - scan_en
     - in
     - 1
     -
     -
     - as at the top
   * - scan_in
     - in
     - 3
     - clk
     -
     - chain inputs
   * - scan_out
     - out
     - 3
     - clk
     -
     - chain outputs

Entries
-------

ev_valid, ev_ready and ev_data form a valid/ready stream as at the top, and
ev_ready comes from a flip-flop. The partition takes at most one entry per
cycle and processes entries in the order taken. ev_ready is low during
reset, while the memories are cleared, while the march runs, and whenever
the partition cannot take an entry (slot spacing, no free feature credit,
the scrub's hold on the entry stream). For the march it falls one cycle
after the CONTROL write that starts it takes effect (cycle n+4 of
Register bus), and the top offers no entry from the start write on, since
it sends that write only once every partition is idle.

.. list-table:: Entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 6:0
     - y
   * - 12:7
     - local column, 0 to 35, holding x = 32s + column - 2 in stripe s
   * - 13
     - polarity
   * - 28:14
     - timestamp
   * - 30:29
     - kind: 0 time, 1 own event, 2 halo write, 3 reserved and ignored
   * - 31
     - reserved, 0

The top sends each partition the events of its stripe as own events
(local columns 2 to 33), the events in the two columns beyond each stripe
edge as halo writes (local columns 0, 1, 34 and 35), and time entries, all
in stream order. A time entry goes to all four partitions ahead of every
time beat, with lane 0's timestamp, and ahead of every valid event, in
either lane, that is the first since a reset or a BIST or whose timestamp
differs in bits 14:10 from that of the last time entry, with that event's
timestamp. The *hallway-tse specification*, section Partition entry,
gives the bounds that follow from this rule.

Features
--------

The feature port has a ready latency of one cycle. The partition drives
feat_valid high in cycle n only if feat_ready was high in cycle n-1, and
every beat with feat_valid high is taken, whatever feat_ready is in that
cycle. The receiver drives feat_ready high in cycle n only if it can take a
beat in cycle n+1. The beats of one record leave in order, with feat_last
on the last, and a partition sends bits 4:3 of the cell index as 0.

Register bus
------------

The register bus has no back-pressure. An access is taken in a cycle n
with cfg_valid high, and cfg_write, cfg_addr and cfg_wdata are sampled in
the same cycle.

* A write takes effect in cycle n+3.
* A read returns cfg_rvalid high with cfg_rdata in cycle n+4, and
  cfg_rvalid is low in every other cycle.

The top serves one access at a time, a ring frame or the BIST
sequencer's start of the march, so a partition has at most one access
outstanding. The top sends no access to a partition in reset.

Partition registers
-------------------

A partition's registers are reached with targets 0 to 3, and with target
4 for a write to all four or a read from partition 0. Unused bits read 0.
Other addresses, and weight addresses of kernels k >= KERNELS, read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 13 12 9 9 57

   * - Address
     - Name
     - Reset
     - Access
     - Bits and effect
   * - 8k+j, k < KERNELS, j 0 to 6
     - WEIGHT
     - 0
     - read/write
     - nibble n (bits 4n+3:4n) is the signed weight w[k][4j+n], -8 to 7,
       for 4j+n < 25; tap t = 5(dy+2) + (dx+2) is the neighbour at
       (x+dx, y+dy)
   * - 0x80
     - DECAY
     - 5
     - read/write
     - bits 3:0, the surface value halves every 32 x 2\ :sup:`DECAY` us
   * - 0x81
     - SUM_SHIFT
     - 6
     - read/write
     - bits 3:0, arithmetic right shift of each tree sum before it is
       added to the cell
   * - 0x82
     - LEAK
     - 0
     - read/write
     - bits 3:0, 0 for no leak, otherwise an own event first takes C[k]
       to C[k] - (C[k] >>> LEAK)
   * - 0x83
     - THRESHOLD
     - 2
     - read/write
     - bits 7:0, a cell emits a feature at this event count, and 0 acts
       as 1
   * - 0x84
     - CONTROL
     - 0
     - write
     - writing 1 to bit 0 starts the partition's march, reads 0. Only the
       top's BIST sequencer writes a 1, since the top clears bit 0 of a
       ring write to 0x84, which is performed and changes nothing.
   * - 0x85
     - STATUS
     - 0x1
     - read
     - bit 0 clearing, bit 1 idle (no entry held, no slot in flight,
       feature buffer empty, neither clearing nor running the march, so
       0 whenever bit 0 or bit 2 is 1), bit 2 BIST running, bit 3 BIST
       done. Bit 2 is set when the partition's ev_ready falls for its
       march and cleared, with bit 0, when the clearing after the march
       ends. Bit 3 is set then and cleared by the next march start or a
       core reset.
   * - 0x86
     - SIGNATURE
     - 0
     - read
     - bits 15:0 of the partition signature
   * - 0x87
     - SIGNATURE
     - 0
     - read
     - bits 31:16 of the partition signature
   * - 0x88
     - PARAMS
     - KERNELS
     - read
     - bits 3:0 KERNELS

Resets
======

Each reset is asserted asynchronously and released through a two-flip-flop
synchronizer on its clock, and each partition synchronizes rst_n again. The
ring domain sees rst_n, its assertion and its release, only through a
two-flip-flop synchronizer on ring_clk, which no reset clears (Ring frame
during a reset). The minimum lengths count periods of running clocks.

In test_mode the release synchronizers are bypassed, so a release acts at the
first rising edge of its clock. After a release of rst_n the partitions
clear their memories, and ev_ready rises, four clk cycles earlier than in
func mode. After a release of ring_rst_n, ring_sel may be high first at the
second rising edge of ring_clk instead of the fourth. test_mode also holds
every clock gate open, so the WEIGHT registers take the register bus's data
in every cycle, and functional operation is specified only with test_mode
low.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Reset
     - Minimum length
     - While asserted
     - After release
   * - rst_n
     - 150 ns, 24 clk cycles and three ring_clk periods
     - ev_ready, feat_valid, feat_data and feat_last are 0. The FIFO,
       queues, pipelines, feature buffers and all core registers are
       cleared, and beats and features held inside are lost. The ring
       drops frames as Ring frame during a reset gives, and a request that
       it has raised waits.
     - The registers hold their reset values, so a write performed before
       the reset is undone. Every partition clears its seven memories in
       256 cycles, and ev_ready rises when all four have finished. The
       time base is unset. The ring domain is not reset. A waiting request
       is performed, and the handshake returns to idle.
   * - ring_rst_n
     - 150 ns, three ring_clk periods
     - The frame being shifted is cut off and lost, ring_dout is 0, and
       the ring takes no frame.
     - The handshake is idle. ring_sel may be high first at the fourth
       rising edge of ring_clk, and the first frame's response word is
       0. The core registers, the streams and the memories are unchanged.

No port accepts a transfer while the logic behind it is in reset. A frame
whose request to the core has been raised is performed whole or not at all,
whichever side is reset, because the registers that hold the frame and its
read data across the clock crossing have no reset. The minimum length of
rst_n lets a ring side that has already seen the acknowledge of a read
capture the read data and drop its request before the core leaves reset,
so the core never performs that read twice.

Memory BIST
===========

A write of 1 to bit 0 of the top's CONTROL register starts the BIST. Seen
at the ports:

#. ev_ready falls, and no beat is taken until the BIST ends. The starting
   write takes effect at the capture edge of a read, the third or fourth
   rising edge of clk after the frame's end E (Input stall), and ev_ready
   is low from the second rising edge of clk after it, at both grades.
#. Every beat taken before ev_ready fell is processed, and its features are
   sent on the output before the march starts. The BIST waits for
   feat_ready as long as features are pending.
#. The march runs on all 30 macros together. The partitions' macros start
   10 clk cycles after the top's FIFO macros, since each partition first
   drains its state loop.
#. The memories are cleared, the FIFO and queues are emptied and the time
   base is unset. ev_ready rises when every partition has finished
   clearing.

The combined signature is then in the top's SIGNATURE registers and each
partition's signature in its SIGNATURE registers. The top's STATUS bit 0
(BIST running) is set by the starting write and cleared in the clk cycle
before ev_ready rises, and bit 1 (BIST done) is set in that cycle. A write
to the top's CONTROL register while a BIST runs is ignored. The BIST keeps
every configuration register. The ring stays available throughout, so
STATUS can be polled.

Concurrent requests
===================

This section gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

Own and halo writes to one pixel
--------------------------------

A partition stores its stripe's columns from own events and its edge
columns from halo writes, so a stored pixel is written by one kind only,
while every event reads edge columns in its neighbourhood. Own events and
halo writes reach a partition in one queue in stream order, and the slot
schedule keeps that order for reads and writes. An event therefore sees
the writes of every event before it in the stream, whichever stripe owns
that event, and none of a later one. Two writes to one pixel are stored in
stream order, so the later event's value remains. An event's own tap reads
the pixel's value from before the event.

Two events of one cell
----------------------

Slots of a partition start at least five cycles apart, and the state
read-modify-write is a fixed five-cycle loop, so two events of one cell
never overlap in it. The result is that of the events applied one after
the other in stream order, including a feature and clear caused by
the first.

Scrub against an event or halo write
------------------------------------

The scrub uses only bank cycles that no event read, own write or halo write
needs, and it writes only pixels that it has read as expired. A write from
an event or halo entry that hits a pixel between the scrub's read and the
scrub's write removes that pixel from the scrub's byte mask. The event's
value wins, and the scrub never overwrites a newer timestamp. A scrub write
and an event's read of an expired pixel can come in either order, since
the pixel gives a surface value of zero before and after the scrub.

Entries against the scrub
-------------------------

An entry whose relative time is 12,288 us or more after the scrub base
waits at the head of the partition's entry stream until a scrub pass has
completed. This is seen at the ports only as back-pressure on ev_ready and
leaves every result unchanged. In a stream that keeps the rules of Event
input, two consecutive time entries differ by at most 9,214 us
(*hallway-tse specification*, Partition entry), so a held entry waits at
most about one scrub pass.

Broadcast and addressed register writes
---------------------------------------

Ring frames are serial, so their accesses are performed one after the
other in frame order, and a later write replaces an earlier one. A
broadcast followed by an addressed write leaves the addressed partition
with the addressed value and the others with the broadcast value. A
broadcast write reaches all four partitions in the same cycle.

The core serves one access at a time, so the BIST sequencer's write that
starts the march and a ring access to a partition are performed one after
the other. Their order is free. A ring write to a partition's CONTROL
register changes nothing, and the BIST keeps every configuration register,
so neither access changes the outcome of the other.

Register writes and slots in flight
-----------------------------------

A register write applies to every slot that starts after it reaches the
partition. For a slot in flight during the write the order is free, and the
slot can use the old or the new value. The ring is asynchronous to clk and
beats wait in the FIFO and queues, so the ports do not show which events
start their slots after the write. A setting that must apply from a given
event on is therefore written while the partitions are idle.

Mask writes and beats in flight
-------------------------------

A MASK write applies to every beat offered at the input (ev_valid high)
after the response word of the next frame reports the write performed (bit
17 set). For a beat offered before that and not yet dispatched when the
write is performed, each of its events can be dispatched with the old entry
or with the new one. Beats wait in the input
FIFO and the dispatcher, so the ports do not show where the change falls
among them. The testbench therefore checks such events against both
outcomes, and every other event against the new entry.

Ring frame during a reset
-------------------------

A frame is performed whole or not at all, also when its request was
raised before a reset of either side, and a read returns either its whole
data or none.

While ring_rst_n is asserted the ring takes no frame, and a frame that is
being shifted when it is asserted is cut off and lost. The first frame
after the release may be sampled from the fourth rising edge of ring_clk,
whatever frame the reset cut off, and its response word is 0, so the
outcome of a frame that was pending at the ring reset is not reported.

The ring domain sees rst_n through a two-flip-flop synchronizer on
ring_clk, which may take a change of rst_n at the first or the second
rising edge after it. Let E1, E2, E3 and so on be the rising edges of
ring_clk after rst_n falls. A frame bit sampled at E1 or E2 counts as
sampled outside the reset, one sampled at E4 or later as sampled during it,
and one sampled at E3 as either. In the same way, after rst_n rises, bits
sampled up to the second rising edge of ring_clk count as sampled during
the reset, bits from the fourth edge on as sampled outside it, and a bit at
the third edge as either. A frame with any bit counted as sampled during
the reset is dropped.

A frame whose 28 bits all count as sampled outside the reset raises its
request, if the handshake is idle, when its end, the edge that first
samples ring_sel low, comes at E2 or earlier. The request waits across the
reset, and the access is performed whole once the core has left reset. The
next response word reports it performed if the next frame starts after
that (Response word). If the end comes at E4 or later, the frame is
dropped and reported dropped, and at E3 either can happen.

The access of a waiting request is performed once more after the reset if
the core had performed it before the reset without the ring seeing the
acknowledge. A write performed before a core reset is undone by it. A
write whose request has been raised therefore leaves its register with the
written value if rst_n falls before the first rising edge of ring_clk after
the frame's end, with the reset value if rst_n falls after a response word
has reported the write performed, and with either value in between. A
setting that must hold after a core reset is therefore written after it.

A later frame that ends while the request waits finds the handshake busy
and is dropped, and the response word that reports it is 0x10000
(Response word).

BIST during traffic
-------------------

Every beat taken before ev_ready falls is processed and its features are
sent before the march starts. ev_ready stays low until the BIST has ended.
Because the BIST write crosses from ring_clk, the cycle at which ev_ready
falls is not fixed relative to the event stream, but each offered beat is
either taken and processed or not taken.

Merge of the four feature streams
---------------------------------

The top serves the four partitions' feature streams in round-robin order,
one feature at a time, and adds the stripe number in bits 4:3 of the cell
index. The beats of one feature leave in order, with no beat of another
feature between them. The features of one stripe leave in the order of the
events that completed them. The order between stripes is free.

Core reset during a feature on the output
-----------------------------------------

A feature whose first beats have been taken when rst_n is asserted is lost,
and its remaining beats are never sent. The features in the merge and the
partitions' feature buffers, the cell state and the events in the FIFO and
queues are lost as well. After the reset the output is idle until new
events complete a feature, and the next beat sent is the first beat of a
record. The consumer discards the beats that it received since the last
feat_last before the reset. This holds for every release, also in release
1.5 for a record whose next beat waits with feat_ready low when rst_n is
asserted.

First entry after a clear
-------------------------

After a reset or a BIST the first beat that the top takes, event beat or
time beat, sends a time entry to all four partitions, so all four set the
same time base from it: base = first timestamp - 2\ :sup:`14`, modulo
2\ :sup:`15`. Every cleared pixel is then 16,384 us older than the first
entry and expired, whatever the first timestamp is, and also when the
timestamps wrap soon after it.

175 MHz speed grade
===================

Release 1.4 adds ``tse_top_175`` and ``tse_stripe_175``, the release 1.3
design at 175 MHz. Ports, pins, outline, registers (REVISION 0x0002) and
every protocol of this document are those of 1.3, with these differences.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 156.25 MHz (1.3)
     - 175 MHz (1.4)
   * - clk period in func
     - 6.4 ns
     - 5.714 ns
   * - event input: outside / inside tse_top
     - 2.9 / 3.3 ns
     - 2.9 / 2.61 ns
   * - feature output: outside / inside tse_top
     - 3.2 / 3.0 ns
     - 3.2 / 2.31 ns
   * - tse_stripe ports, each side of the boundary
     - 3.2 ns
     - 2.857 ns
   * - register ring, scan shift
     - as 1.3
     - as 1.3
   * - partition access through the register bus, from the cycle in which
       the core takes a ring request to the acknowledge
     - 6 clk cycles
     - 8 clk cycles (read data at u_cfg 6 cycles after cfg_valid)
   * - access of a top register (target 5), the same
     - 1 cycle
     - 1 cycle

At ``tse_stripe``'s own pins the register bus is as in Register bus: the
partition's read data still follows cfg_valid by four cycles. The top
registers the bus once each way between u_cfg and the partitions, which
the ring sees only as a later acknowledge.

INPUT_STALL is captured as in Input stall outside a BIST. During a BIST a
ring request waits for the sequencer's bus access, which holds the bus 7
cycles instead of 5, so the read data is captured up to seven edges after
the third or fourth (not five), and a stall in a cycle that ends after the
eleventh clk edge after E (not the ninth) goes to the next read. The
figures at the top's pins for the event rate, latency and power of the
grade are in the *hallway-tse specification*, section 175 MHz speed grade.

Release 1.5: feature output that loads while empty
==================================================

Release 1.5 changes the output stage at the feature pins of both speed
grades, so that a consumer may wait for feat_valid through a register
(Feature output), and sets REVISION to 0x0003. It is a change in metal on
each grade's released top. The partitions do not change.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Grade
     - Top
     - Built on
   * - 156.25 MHz
     - ``tse_top_feat_stage``
     - the release 1.3 top, with the 1.2 partitions
   * - 175 MHz
     - ``tse_top_175_feat_stage``
     - the release 1.4 top, with the 1.4 partitions

Ports, pins, outline, clocks, port budgets and every register but
REVISION are those of the grade's earlier top, and so are the feature
record, the beat order, the round robin of the merge, the event rate and
the pin-to-state latency. INPUT_STALL keeps the capture window of its
grade (Input stall, and 175 MHz speed grade above).

The change uses spare cells of the top and adds, removes, moves or resizes
no cell. At 156.25 MHz the net that feat_ready's port inverter drives
carries feat_ready low, so one spare AND of that net and feat_valid forms
the complement of the load and drives the inverter that feeds the
enable tree. At 175 MHz a spare OR of the port buffer's net and feat_valid
inverted drives the enable tree beside the output stage. REVISION bit 0
joins the top's own side of the read OR at 0x05, off the partitions' read
paths, as the flag of release 1.3 does. The *hallway-tse specification*,
section Release 1.5, gives the cells.

Release 1.7: repaired ring, register bus and dispatcher
=======================================================

Release 1.7 repairs the top of both speed grades and sets REVISION to
0x0004. Each top is laid out anew from the repaired RTL with the 1.6
partitions. Ports, pins, clocks, port budgets, the output stage of
release 1.5 and every register but REVISION are those of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Grade
     - Top
     - Partitions
   * - 156.25 MHz
     - ``tse_top_repair``
     - ``tse_stripe_fill`` (release 1.6)
   * - 175 MHz
     - ``tse_top_175_repair``
     - ``tse_stripe_175_fill`` (release 1.6)

At both grades a 1.7 top shows these behaviours to a driver:

* A ring write to a partition's CONTROL register, addressed or broadcast,
  changes nothing (Accesses by target).
* A time entry goes to all four partitions ahead of every valid event, in
  either lane, whose timestamp differs in bits 14:10 from the last time
  entry's (Entries), so an entry held against the scrub waits at most
  about one scrub pass.
* Bit 17 of the response word is set only by the acknowledge of the
  previous frame's access (Response word).
* The ring domain sees rst_n's assertion and release only through its
  synchronizer (Ring frame during a reset).
* ring_dout is 0 from the edge that samples ring_sel low until the next
  frame, whatever the frame's length (Response word).

Open points
===========

The specification leaves this point open, and this document takes a
reading of it.

* A frame of a length other than 28 bits is "ignored and counted as
  dropped", but no counter register exists. This document reads it as
  bit 16 (dropped) of the next response word.
