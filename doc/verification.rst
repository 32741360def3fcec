======================
hallway-tse test plan
======================

The testbench ``tse_top_tb`` drives ``tse_top`` at its pins and checks it
against the reference model. The model (``model/tse_model.py``) is
bit-exact at the top's ports: it gives the feature records, the register
read data and the BIST signature for a stimulus. Its case generator
(``model/make_cases.py``) writes one folder of case files per run under
``tests/cases/``, and the testbench reads them with ``$readmemh``. The case
files are generated and committed with their generator.

Case files
==========

Each run NAME has the folder ``tests/cases/NAME/`` with two files.

``stim.hex`` holds one 128-bit stimulus record per line, 32 hex digits,
read in order. The file ends with an END record. Both files begin with a
comment line that names their generator, which ``$readmemh`` skips.

.. list-table:: Stimulus record
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - operation
   * - 119:96
     - count
   * - 95:64
     - argument
   * - 63:0
     - data

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0x01
     - BEAT
     - after count idle cycles, present data on ev_data with ev_valid until
       it is taken. When argument[15:0] is not 0, the first
       argument[31:16] lines of expect.hex must all be received within
       argument[15:0] clk cycles after that.
   * - 0x02
     - WRITE
     - ring write frame: target argument[2:0], address argument[15:8],
       data data[15:0]
   * - 0x03
     - READ
     - ring read frame as for WRITE; the response's read data must equal
       data[15:0] when data[16] is 1 (the generator always sets it)
   * - 0x04
     - WAIT
     - wait count clk cycles
   * - 0x05
     - DRAIN
     - wait until every expected feature so far has been received, then
       until the design is idle (at most count cycles, else the run fails;
       the generator derives count from the traffic since the last DRAIN)
   * - 0x06
     - READY
     - feat_ready mode from now on: argument 0 always high, 1 random, 2
       toggling every cycle, 3 low for count cycles and then random
   * - 0x07
     - BIST
     - start the BIST by a ring write to the top's CONTROL register, poll
       STATUS until done, and check the combined signature against
       data[31:0]; when argument[0] is 1 the write frame starts count clk
       cycles before the preceding BEAT records have all been taken
   * - 0x08
     - RESET
     - assert the resets in argument[1:0] (bit 0 rst_n, bit 1 ring_rst_n)
       for count ring_clk cycles (3, the minimum length, in every case
       file); the model restarts its core state for rst_n
   * - 0x09
     - MARK
     - start (argument 1) or stop (argument 0) the rate measurement window
   * - 0xFF
     - END
     - end of the run

``expect.hex`` holds the expected output beats, one 80-bit line each (20
hex digits): bits 73:72 the stripe that produced it, bit 64 feat_last and
bits 63:0 feat_data. The beats of one stripe must come out in file order;
the order between stripes is free, since the merge serves the stripes in
turn and their timing depends on traffic. The last line is all ones. The
beats of one record are consecutive lines, and the stripe field equals
bits 4:3 of the record's first beat.

The generator keeps the expected output independent of timing:

* A WRITE that follows BEAT records comes after a DRAIN, and a BEAT that
  follows a WRITE comes after a WAIT of 100 clk cycles, which covers the
  ring handshake and the register bus once the frame has been shifted.
  Every register write therefore applies to whole parts of the stream.
* A STATUS register is read only while the design is idle: after a DRAIN
  or a BIST record, or with no BEAT record since the last one.
* A RESET that asserts rst_n follows BEAT records without a DRAIN only
  while every partition's THRESHOLD is 255, so that the events it discards
  owe no feature.
* Timestamps follow the stream rules of the specification throughout a
  case file, across RESET and BIST records too.
* In an event beat, a lane whose valid bit is 0 may hold any other bits,
  and bit 30 of a valid lane may be 1. In a time beat, lane 1 may hold any
  bits with bit 31 low, and bit 30 of lane 0 may be 1.
* In the handshake run, every register under the per-cycle reset sweep
  is given by a READ, a WRITE and a READ record, so the READ records carry
  its old and new values. Its reset value is in the specification.
* A READ's response word is shifted out during the following frame. The
  case files hold one frame per WRITE or READ record and no frame of their
  own for a response.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Content
   * - workload
     - the power virus: full event rate over all four stripes, every
       surface value toggling, all weights nonzero, threshold 2, output
       always ready; prints FIGURE event_rate_meps for the steady-state
       window
   * - halo
     - events at both edges of every stripe and at the sensor edges
   * - backpressure
     - feat_ready held low and released at random, thresholds 1 and 2,
       three slots in flight (design review R1)
   * - toggle
     - feat_ready toggling every cycle (R6)
   * - time
     - first event after reset, a pixel idle across a timestamp wrap, a
       quiet scene of over 32 ms with time beats only, a stripe without
       events across a wrap, a long output stall with queued time beats,
       a first timestamp just before the wrap (R2)
   * - bist
     - BIST started with about 170 beats in the FIFO, stripe 3's events
       ahead of those of stripes 0 to 2, so that those stripes are idle
       while the FIFO still holds their events; the signature, partition
       STATUS during the march, and the first event after the BIST (R5,
       R2)
   * - handshake
     - each reset asserted in each cycle of a ring write and of a ring
       read; registers change only by whole frames (R8)
   * - arithmetic
     - sum shift and leak settings with saturation at both ends (R9)
   * - resets
     - each reset alone in mid-traffic with an access in the first cycle
       after it ends, both resets together at their minimum length, a
       partition STATUS read during the clear after rst_n, and the reset
       timing in test mode
   * - ring
     - every register written and read, addressed and broadcast
   * - random
     - random traffic and settings
   * - timebase
     - first entries at DECAY 15, where every neighbour never written gives
       0, after reset with every bit of the time base but bit 14 set and an
       event 12,287 us after the first entry, one short of the scrub's hold,
       and after a BIST with a time base of 0, their features due within
       the latency of the specification

Reference model
===============

The reference model (``model/tse_model.py``) is a Python 3.11 program
that uses the standard library only. It reads KERNELS from the
``tse_pkg`` source, so it follows the package. It is bit-exact at the
ports of ``tse_top``: for a stream of beats it gives the feature beats of
every stripe in order, the read data of every register access and the
combined BIST signature.

.. code-block:: sh

   python3 model/make_cases.py              # writes tests/cases/NAME/ for every run
   python3 model/tse_model.py tests/cases/* # replays each stim.hex against its expect.hex
   python3 model/test_model.py              # unit tests, also under python3 -m pytest

Time and ages
-------------

The model keeps time as an unbounded count of microseconds. A timestamp t
advances the time by (t - previous) mod 2\ :sup:`15`, which is exact
because neighbouring timestamps in the stream differ by less than
8,192 us. A larger step stops the model with an error. The timestamps that
count are those of valid events and lane 0 of a time beat. Every pixel
keeps its true write time and polarity, or nothing when it has not been
written since the last clear. A surface value uses the true age, and a
pixel without a write, or with an age of 16,384 us or more, gives 0.

The hardware gives the same values without holding true time. The time
base makes every cleared pixel exactly 16,384 us older than the first
entry, so it is expired then. The scrub, with its hold on entries that run
ahead of the last pass, rewrites every expired pixel to the expiry
boundary before its age modulo 2\ :sup:`15` can wrap. The age modulo
2\ :sup:`15` therefore equals the true age while that is below 16,384 us
and is 16,384 us or more after it. This holds for a first timestamp just
before the wrap, for a stripe that receives only time entries, and for
entries taken late after an output stall, so the model keeps neither
relative times nor a scrub.

Pixels and arithmetic
---------------------

Each partition has its own store of 36 local columns by 132 stored rows,
filled by its own events and by the halo writes of the dispatch rule. An
event reads its 25 taps from its own partition's store before it writes
its own pixel. Events are processed in stream order, lane 0 before lane 1,
which is the order in which every partition receives them, so each event
sees the writes of every earlier event in every stripe. Taps outside the
sensor fall on pixels that are never written. The sums, sum shift, leak,
saturation, count and threshold follow the Cell state section of the
specification, with arithmetic shifts that round toward minus infinity.

Readings of the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reading in the model and the case files
   * - Timestamps that set the time
     - valid events, and lane 0 of a time beat; invalid lanes and bit 30
       are ignored
   * - Partition STATUS
     - read only while idle: 0x2, and 0xA after a BIST until the next
       core reset
   * - Top STATUS
     - read only while idle: 0x4 (ev_ready), and 0x6 after a BIST until the
       next core reset
   * - SIGNATURE registers
     - 0 until the first BIST, then its signatures until a core reset
   * - BIST
     - keeps every configuration register, clears pixels and cells, and
       starts a new time line
   * - Core reset
     - every register to its reset value, pixels and cells cleared, a new
       time line; the events that it discards are processed by the model
       and then cleared, which gives the same state
   * - Ring reset
     - no change in the model
   * - Writes without effect
     - read-only registers, unused addresses, a partition's CONTROL
       register and targets 6 and 7
   * - Top CONTROL
     - a WRITE record never starts the BIST; the BIST record does
   * - THRESHOLD 0
     - acts as 1, and the 8-bit count never exceeds 255
   * - March C- reads
     - the five read elements in order, descending elements from 255 to 0,
       1,280 reads per macro, each folded with the data read back
   * - Combined signature
     - the top's 1,280 steps over both FIFO lanes, then four steps with the
       partition signatures, stripe 0 first

The BIST signatures of good memories do not depend on KERNELS:

.. list-table::
   :header-rows: 1

   * - Level
     - Signature
   * - tse_stripe (each of four)
     - 0x30665F65
   * - tse_top, combined
     - 0x6116D551

Unit tests
----------

``model/test_model.py`` checks the model against cases worked by hand from
the specification.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - Cases
   * - test_decay_table
     - the computed M[k] against the table in the specification
   * - test_table_check_rejects_wrong_table
     - the table check fails on a table with M[5] lowered by one
   * - test_age_and_expiry
     - values at ages 0 to 16,384 us across DECAY 0 to 15, both ends of
       the a >= 256 and age >= 16,384 limits
   * - test_wrap_and_sign_by_polarity
     - 32,760 then 5 is 13 us; the other polarity gives -255; a step of
       8,192 us is refused
   * - test_never_written_and_first_timestamp
     - a first event at 32,767 sees nothing, the next one at 0 sees 255
   * - test_sum_shift
     - 255 >>> 4 = 15 and -510 >>> 4 = -32
   * - test_leak_and_saturation
     - leak of positive and negative states, 3,570 saturated to 2,047 and
       -2,048
   * - test_threshold_and_clear
     - no feature below the threshold, the record's index, timestamp and
       last flags, the clear, THRESHOLD 0
   * - test_halo_entry_mapping
     - own and halo entries at every stripe edge, cell index and address,
       a pixel of stripe 0 read by stripe 1
   * - test_bist_signature
     - data backgrounds, fold, one MISR step, read order, and the full
       signature against a second implementation
   * - test_bist_clears_and_keeps_registers
     - signature and STATUS reads after a BIST, a kept DECAY, cleared pixels
   * - test_registers
     - reset values, unused nibbles and addresses, ID, core reset
   * - test_case_check_rejects_wrong_file
     - the replay check finds a changed line in expect.hex

``python3 model/test_model.py --wrong`` runs the tests with M[5] lowered
by one in the model, and test_decay_table then fails.

Generated runs
--------------

The cycle counts are estimates of the generator, not simulation results:
38 ring_clk periods (297 clk cycles) per frame, five cycles per event in
each partition, one output beat per cycle (every second cycle with
feat_ready random or toggling), and 2,816 cycles for the march and the
clearing.

.. list-table::
   :header-rows: 1

   * - Run
     - Beats
     - Events
     - Frames
     - Expected beats
     - Cycles (estimate)
   * - workload
     - 12,512
     - 25,024
     - 32
     - 24,510
     - 40,900
   * - halo
     - 164
     - 322
     - 16
     - 644
     - 5,500
   * - backpressure
     - 770
     - 1,540
     - 21
     - 2,200
     - 12,800
   * - toggle
     - 400
     - 800
     - 17
     - 1,232
     - 7,800
   * - time
     - 87
     - 96
     - 17
     - 192
     - 9,600
   * - bist
     - 531
     - 1,061
     - 34
     - 844
     - 15,200
   * - handshake
     - 60
     - 120
     - 49
     - 240
     - 15,900
   * - arithmetic
     - 300
     - 524
     - 43
     - 168
     - 16,300
   * - resets
     - 882
     - 1,764
     - 25
     - 556
     - 12,000
   * - ring
     - 4
     - 8
     - 102
     - 16
     - 30,400
   * - random
     - 1,200
     - 1,824
     - 33
     - 658
     - 13,800
   * - timebase
     - 13
     - 12
     - 13
     - 24
     - 7,100

Ring frames take about two thirds of the 187,300 estimated cycles.
The workload and ring runs are the longest because every weight register
is written by its own frame, and the workload also writes every pixel
once before its rate window opens.

Workload run
------------

The workload run is the power virus. Every partition takes one event per
five cycles, with random polarity, and receives the pixels of its stripe in
passes, each pass a new random order of all 4,096 pixels. Time advances by
2 us every five beats, so a pass lasts 3,277 us and every pixel is written
again within 6,554 us, before DECAY 5 takes its value to 0 at 8,192 us.
The rate window opens 320 beats after the first pass, when the FIFO, the
queues and the entry buffers hold only events of the second pass, and it
lasts 4,000 beats. Every weight is nonzero, THRESHOLD is 2 and feat_ready
is always high, so the output carries about 0.8 beats per cycle.

In the rate window every tap inside the sensor is nonzero. The other 2% of
the taps lie beyond the sensor's edges and read pixels that are never
written. A tap differs from the same tap of its partition's previous event
in 99.5% of the events, and each tap takes at least 219 different values.

The table compares this workload (run virus-after) with the previous one,
in which every pixel was written about once (run virus-before). The
activity figures come from ``scripts/virus_activity.py``, which dumps the
tap lanes and adder trees of all four partitions from an RTL simulation of
the run and counts over the whole run and over the rate window. Tap-lane
outputs are the value registers of the 25 lanes, adder-tree inputs are the
25 aligned tap values that every kernel's tree takes, and products are the
KERNELS x 25 weight-value products. Toggles are counted per bit and per
event, with the count per bit and per clock cycle in parentheses, and
without glitches. The power figures are those of the sign-off power check
at the typical corner, on the layouts of both levels frozen in
``build/before``, for the whole run and for the rate window (``[power]``
window keys). The top counts each partition with the partition's power
from the same run and window.

.. list-table:: Workload activity and power
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - virus-before, whole run
     - virus-before, rate window
     - virus-after, whole run
     - virus-after, rate window
   * - Events through the taps
     - 16,000
     - 12,999
     - 25,024
     - 8,000
   * - Nonzero surface values
     - 35.5%
     - 35.2%
     - 64.7%
     - 98.1%
   * - Taps changed from the previous event
     - 54.0%
     - 55.1%
     - 75.6%
     - 99.5%
   * - Nonzero products
     - 35.5%
     - 35.2%
     - 64.7%
     - 98.1%
   * - Tap-lane output toggles
     - 0.270 (0.032)
     - 0.275 (0.055)
     - 0.381 (0.053)
     - 0.499 (0.100)
   * - Adder-tree input toggles
     - 0.270 (0.032)
     - 0.274 (0.055)
     - 0.377 (0.052)
     - 0.499 (0.100)
   * - Product toggles
     - 0.257 (0.031)
     - 0.262 (0.052)
     - 0.360 (0.050)
     - 0.476 (0.095)
   * - tse_stripe power_mw
     - 21.45
     - 36.09
     - 25.38
     - 40.24
   * - tse_top power_mw
     - 111.59
     - 174.42
     - 128.08
     - 191.07

Both runs print an event rate of 125 Mevent/s or more (125.02 and 125.00),
and the run grows from 33,447 to 44,916 cycles. Over the whole run the
ring frames and the first pass dilute the activity, so the power of the
rate window is 1.6 times that of the whole run for a partition and 1.5
times for the top.

Testbench
=========

``tse_top_tb`` drives the pins of its one instance of ``tse_top``, named
``dut``. clk runs at the period given by ``+period_ns`` (6.4 ns by default)
and ring_clk at 50 ns, starting at a phase set by ``+seed`` (1 by default).
Inputs change on falling edges, and monitors count transfers on rising
edges. Every run starts with both resets low for 200 ns. ``+test=NAME``
selects the run and its case folder, and ``+trace`` prints every beat taken
and every feature record started.

``make bench`` builds the testbench in Verilator and runs every run, and
``make bench-four-state`` runs them in the four-state simulator. A single
run is ``build/bench/obj/tse_top_tb +test=NAME +period_ns=6.4``.

``tb/files.f`` lists the kit's cell and SRAM models, the RTL and the
testbench.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Operation
     - Testbench action
   * - BEAT
     - ev_valid is high from the falling edge after count idle cycles until
       the beat is taken. ev_data is random while ev_valid is low. With a
       latency limit, playback waits until the beats are received, and the
       run fails if the limit passes first.
   * - WRITE, READ
     - a 28-bit frame on the falling edges of ring_clk, then ring_sel low
       for 10 cycles. The response word is read after each of the first 18
       rising edges with ring_sel high. Every frame must be reported as
       performed, with read data 0 after a write. The first frame after a
       reset is followed by a read of ID and sent again once if it was not
       performed, because its first bits can fall in the release of a
       synchronizer.
   * - DRAIN
     - reads the STATUS register of partitions 0 to 3 in rounds until one
       round finds every partition idle and not clearing, with no feature
       beat received during the round. The run fails when a round that
       starts after count cycles still finds a partition busy.
   * - BIST
     - writes the top's CONTROL register, then reads the STATUS of
       partitions 0 to 3 and of the top in turn until the top's BIST done
       is set and BIST running is clear, then reads the combined
       signature. A round of five reads takes about 1,500 cycles, less than
       a partition's march, so every partition is read while its march
       runs. With
       argument bit 0 set, the write frame starts when the preceding beats
       need count cycles at one beat per cycle. A frame whose last bit would
       come before all those beats are taken is cut to 27 bits, which the
       ring drops, and sent again.
   * - RESET
     - after the response to the previous frame has been read, the selected
       resets are low for count ring_clk periods, from 1.3 ns after a falling
       edge of clk.
   * - MARK
     - opens or closes the rate window at the falling edge after the
       preceding beat was taken.
   * - END
     - waits for every expected beat, then 300 cycles more.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Condition
   * - Feature beats
     - The stripe of a record is bits 4:3 of its first beat. The beats of
       each stripe equal its beats in ``expect.hex`` in order, including
       feat_last. No beat comes beyond them, and all of them arrive.
   * - Register reads
     - READ data, the ID register after every added read, and the BIST
       signature.
   * - Response word
     - ring_dout is 0 after the 18 response bits, between frames and while
       ring_rst_n is low.
   * - Output stage
     - After a cycle with feat_ready low, feat_valid, feat_last and
       feat_data are unchanged, whether feat_valid is high or not (to
       release 1.4; narrowed in release 1.5, section Output checks in
       1.5). While feat_valid is low, feat_last and feat_data equal the
       last beat sent, or 0 after a core reset.
   * - Latency
     - The features owed at a BEAT record with a latency limit arrive
       within 34 cycles of the beat being taken (26 cycles to the state
       write issue and 8 to the pins), one cycle more for each beat owed
       after the first since the group of beats began.
   * - Core reset
     - ev_ready and feat_valid are 0 from 0.1 ns after rst_n falls and in
       every cycle of the reset. ev_ready stays low for at least 256 cycles
       after the release and rises within 1,000.
   * - ev_ready
     - changes only at a rising edge of clk or while rst_n is low.
   * - Unknown values
     - none on ev_ready, feat_valid and ring_dout after the first reset, nor
       on feat_data and feat_last with feat_valid high (seen in four-state
       simulation only).
   * - BIST
     - top STATUS reports ev_ready low while the BIST runs, and the beats
       before an early BIST frame are taken before its last bit. At least
       one STATUS read of each partition reports BIST running.
   * - Partition STATUS
     - In every read, by a BIST, a DRAIN or the resets procedure, bit 1
       (idle) is 0 when bit 0 (clearing) or bit 2 (BIST running) is 1.
   * - Register bus
     - An assertion in the top's RTL, which the testbench runs, requires
       each partition's cfg_rvalid exactly four cycles after that partition
       was sent a read, and low in every other cycle.
   * - Watchdog
     - 150,000 cycles without a beat taken or a feature beat while the
       testbench waits on the design, or 40 ms of simulated time.

Procedures
----------

The handshake and resets runs begin with a procedure of the testbench,
then reset both sides for 150 ns and play their case files with every
check.

The handshake procedure asserts one reset for 150 ns at a series of
offsets from the first bit of a frame, one frame per trial. A ring reset
also ends the frame at once.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Reset
     - Frames
     - Offsets
   * - rst_n
     - write of partition 1's first WEIGHT register, read of ID
     - bit cycles 0, 9, 18 and 27, and each of the 56 clk cycles after
       ring_sel falls
   * - ring_rst_n
     - write and read of partition 1's first WEIGHT register
     - every second bit cycle, and each of the 10 ring_clk cycles after
       ring_sel falls

A write alternates between 0x5AC3 and 0xA53C. The next frame reads the
register back. That read must be performed and return the old value, the
new one, or 0 after rst_n. A disturbed read that is reported as performed
must return its whole data. After the sweep, the same register of the
other partitions and the next WEIGHT register of partition 1 must still
read 0.

The resets procedure runs random traffic with feat_ready random. Its
features are not compared.

#. rst_n alone for 150 ns, released 25 ns after ring_sel falls at the end
   of a write frame, with a beat offered throughout. The register holds the
   written value or 0, and THRESHOLD reads its reset value.
#. ring_rst_n alone for 150 ns from bit 14 of a write frame, and a write
   frame from the first falling edge of ring_clk after the release. The
   aborted write is not performed, the next one is performed or dropped
   whole, and THRESHOLD keeps its written value.
#. Both resets together for 150 ns, and a write frame from the first
   falling edge of ring_clk after the release.
#. A write frame shifted entirely within rst_n and one within ring_rst_n.
   Neither is performed.
#. With traffic stopped, rst_n alone for 150 ns in func mode, and a read
   of partition 2's STATUS whose ring_sel is first sampled at the third
   rising edge of ring_clk after the release. The specification gives no
   time from which the ring takes a frame after rst_n, so the read is held
   to the Partition STATUS check only when it is performed. With the
   current RTL it is performed and reads 0x1 (clearing).
#. The same rst_n pulse, at the same phase of clk, in test mode
   (test_mode 1, scan_en 0). ev_ready rises exactly four cycles earlier
   after the release than in func mode.
#. In test mode, ring_rst_n alone for 150 ns, released 20 ns before a
   rising edge of ring_clk, and a write of partition 1's DECAY register
   whose ring_sel is first sampled at the second rising edge after the
   release. The next frame reports it performed, and DECAY reads the
   written value. test_mode then returns to 0.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Value
   * - ``FIGURE event_rate_meps``
     - events taken at the pins per microsecond of simulated time between
       the two MARK records
   * - ``FIGURE window_start_ns``, ``FIGURE window_stop_ns``
     - the rate window, which is also the window for the power activity
   * - ``FIGURE cycles``
     - clk cycles of the run

Not checked
-----------

* The latencies of the specification, beyond the events of the timebase
  run. The scan chains and the shift mode are left to the scan shift
  simulation of the final netlists (Gate-level checks below), and
  test_mode is checked here only for the reset timing.
* The dropped flag of the response word, beyond a frame cut short during an
  early BIST start, and frames of other wrong lengths.
* Partition STATUS and top STATUS bits other than those the operations
  read.

Mutants
=======

Sign-off draws 30 mutants over all modules of a level and 20 more in its
control logic, and the testbench must catch 26 of the first and 14 of the
second. A mutant is simulated in the netlist that synthesis reads from the
RTL, which holds none of the RTL's assertions. At ``tse_top`` that netlist
is the whole design, so a mutant is caught only at the top's ports. At
``tse_stripe`` it is the partition, and the top's RTL around it keeps its
assertions, the register bus check among them.

.. list-table:: Latest runs, sign-off's mutant check with the twelve runs
   :header-rows: 1
   :widths: 16 21 33 30

   * - Level
     - All modules
     - Control logic
     - Result
   * - tse_top
     - 26 of 30
     - 20 of 20, after one mutant proved equivalent and one set aside
     - passes
   * - tse_stripe
     - 28 of 30
     - 16 of 20, after one mutant set aside
     - passes

The bist run catches a BIST that starts its march without draining the
FIFO (top mutant 13), the test mode step of the resets procedure catches a
ring reset that is not bypassed in test mode (21), and the partition STATUS
reads during the BIST catch a partition that reports idle during its march
(23). The timebase run catches bit 7 of a partition's time base stuck at 0
in the relative time (11). Every relative time after the first entry then
runs 128 us ahead, so the entry 12,287 us after the first is held by the
scrub rule until the second pass has completed, and its feature leaves
about 2,400 cycles after the latency allows.

The remaining survivors of the top change nothing at its ports in
functional operation. Sign-off's proof gave no answer for 9, 10 and 24
within its limit of 20 s of processor time (its logs are empty), and for 3
it reports a difference, which exists with test_mode high.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 12 8 40 40

   * - Level
     - Mutant
     - Change
     - Reason
   * - tse_top
     - 3
     - clock inverted at the clock gate of entry 0 of a partition's entry
       buffer
     - The gate then takes its enable while clk is high and loads the
       entry at the falling edge, from the pin register, which changes only
       at rising edges, so the entry gets the same value half a cycle
       early. The entry written in a cycle is never read in that cycle,
       because ev_ready keeps the buffer at three entries or fewer whenever
       one is pushed and an empty buffer is bypassed. With test_mode high
       every gate is open and the entry follows the pin register half a
       cycle ahead, but the specification leaves functional operation in
       test mode open, so no test can check it.
   * - tse_top
     - 9
     - write_step toggles in elements 0 and 5 of the top's march
     - Only elements 1 to 4 read write_step. Element 0 runs exactly 256
       steps, so it hands write_step on as 0, element 5 ends the march, and
       the next march clears write_step before it starts.
   * - tse_top
     - 10
     - a write to a partition register also returns cfg_rvalid
     - The top's bus master serves one access at a time and takes partition
       read data only in the return cycle of a read, where cfg_rvalid and
       cfg_rdata come from that read. A write's stray response comes in the
       write's own return cycle, in which the ring side takes 0 and the BIST
       sequencer takes no data. The register bus assertion catches it in
       the RTL testbench, and so at tse_stripe.
   * - tse_top
     - 24
     - the valid bit that enables an adder tree stage stuck at 1
     - The total and shift stages then load in every cycle from row sums
       that change only when a slot's row stage loads. The state update
       takes the shifted sums in the cycle right after the shift stage
       loads them for its slot, so it sees the same value, and nothing else
       reads the stages or the valid bits.
   * - tse_stripe
     - 17
     - bist_en raised one state early
     - equivalent at the ports with the kit's SRAM model, which does not
       check the datasheet's rule for entering BIST. The partition's
       assertion on that rule, which mutant runs do not simulate, fails on
       it: with bist_en raised in ENTER, every run of the BIST reset
       testbench fails
   * - tse_stripe
     - 28
     - a march element's address order
     - equivalent at the ports: the data backgrounds make every compacted
       word byte-periodic, so the signature does not see the order
   * - tse_stripe
     - 96
     - a timestamp bank's read enable stuck at 1, also during writes
     - equivalent at the ports: the write-through data is never captured
   * - tse_stripe
     - 99
     - the first valid bit of the tap lanes without reset
     - equivalent at the ports: a wrong value after reset only loads
       pipeline stages whose data no slot uses
   * - tse_stripe
     - 105
     - a scrub check flag without reset
     - equivalent at the ports: the flag is cleared in the first cycle
       after reset, while the scrub is stopped
   * - tse_stripe
     - 102
     - march_start left out of the partition's ev_ready
     - equivalent at the ports of the top, which drains a partition before
       it starts the march

Equivalence
===========

``make equivalence`` proves each level's last netlist equal to its RTL. The
RTL is read as a flat reference in which the SRAM macros, and at the top the
four partitions, are boxes compared at their pins. The proof has two steps.
The first compares the reference with the synthesized netlist, guided by
the inner stages of the same synthesis run. Registers are free there, and
the claim is that every power-up state of the netlist behaves as some
power-up state of the RTL, at every output and box pin in every cycle. The
second compares the synthesized netlist with the layout's netlist register
by register, from any state. The layout's netlist is written from the
placed database by default; ``EQUIVALENCE_STAGE`` (or
``EQUIVALENCE_STAGE_<level>``) names a later database, and
``NETLIST_<level>`` a netlist file. Only a proof passes: a difference or a
run without an answer within the time budget fails the target. A single
proof from the RTL to the placed partition gave no answer within 7.5
minutes, so the proof goes through the synthesized netlist.

Both steps hold scan_en and test_mode at 0, so the functional mode is
compared, and scan_out is taken off both sides. The following is left
unchecked:

* The shift mode, test_mode and the scan chains, which the scan shift
  simulation covers.
* Glitches on clocks and resets. The rule that looks for them is off at the
  top, whose two clocks are asynchronous to each other, and in the second
  step of both levels, where the stitched chains give flip-flop outputs
  readers on scan data pins. Clock-domain crossings are left to the crossing
  check of sign-off.
* Unknown values of the partition's RTL, which the tool layer still lets
  the netlist give any value. The RTL has none since the feature buffer's
  spare index codes read zero, and the partition's first step passes
  without that allowance too (15 s on a fresh synthesis of the current
  RTL, where the RTL with the unknown read gave no answer within 500 s).
* The partition inside the top, which the top's proof takes as a box and the
  partition's own proof covers, and the contents of the SRAMs.

The table gives the first run, made at four threads on the placed
databases of a full build. A later run on the routed databases of both
levels (``EQUIVALENCE_STAGE=6_final``, commit c18b28b) proved both steps
at both levels in 73 s.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 10 10

   * - Level
     - Step and netlist
     - Outputs, box pins
     - Register bits
     - Result
     - Time
   * - tse_stripe
     - RTL against the synthesized netlist
     - 84, 1,974
     - 4,048
     - equivalent
     - 14 s
   * - tse_stripe
     - synthesized against placed (3_place)
     - 84, 1,974
     - 4,048
     - equivalent
     - 1 s
   * - tse_stripe
     - synthesized against routed (6_final)
     - 84, 1,974
     - 4,048
     - equivalent
     - 1 s
   * - tse_top
     - RTL against the synthesized netlist
     - 68, 884
     - 2,689 in the RTL, 2,683
     - equivalent
     - 1 s
   * - tse_top
     - synthesized against placed (3_place)
     - 68, 884
     - 2,683
     - equivalent
     - 1 s
   * - tse_top
     - synthesized against clock tree (4_cts)
     - 68, 884
     - 2,683
     - equivalent
     - 1 s
   * - tse_top
     - synthesized against global route (5_1_grt)
     - 68, 884
     - 2,683
     - equivalent
     - 1 s

``make equivalence-fault`` turns the first two-input NAND of each level's
last netlist into a NOR and passes only when the second step finds a
difference there. In the last run it did at both levels (instances
``_31783_`` of the partition and ``_09200_`` of the top, exit 1 in 1 s and
2 s). The same change in the partition's synthesized netlist fails the
first step with a difference in 45 s, and a time budget of 3 s ends that
step without an answer (exit 2), which fails the target as well.

Gate-level checks
=================

Three checks of the project's own simulate the final netlists of both
levels in four states, with the kit's cell and SRAM models and no delays
(``make gatesim``):

* ``make scan-shift`` traces every chain in the netlist, fails on a broken,
  looping or misrouted chain or a flip-flop on no chain, and shifts a
  pattern through each chain in shift mode, checking it at its scan output
  after exactly the chain's length. At the top the partition netlist is
  bound into the four instances, so all 16 chains are shifted.
* ``make bist-netlist`` runs the BIST through the ring on the top's netlist
  with the partition netlist bound in, all 30 macros, and checks the
  combined signature 0x6116D551 and each partition's 0x30665F65.
* ``make reset-unknown`` checks that no control output (ev_ready,
  feat_valid, feat_last, ring_dout at the top; ev_ready, feat_valid,
  feat_last, cfg_rvalid at a partition) is unknown after reset, on RTL and
  on the netlists. scan_out is left out: in functional mode it shows the
  storage flip-flop that ends each chain, which has no reset.

``make gatesim-faults`` plants a fault for each check (a flip-flop's scan
enable tied low, a chain link cut, an SRAM BIST data pin stuck at 0, an
output left undriven) and passes only if each check fails on it.

.. list-table:: Results on the routed databases of commit c18b28b
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift, tse_stripe
     - pass, chains of 1,321, 1,320 and 1,320 flip-flops
   * - scan-shift, tse_top
     - pass, 16 chains, 18,525 of 18,525 flip-flops chained (core chains
       859, 859 and 858, ring chain 105)
   * - bist-netlist
     - pass, signature 0x6116D551
   * - reset-unknown
     - pass at both levels, RTL and netlists

The first run of reset-unknown found feat_last unknown after a core reset
at both levels; the RTL was fixed (commit c18b28b) and the check passes
since.

Unit testbench
==============

``tests/unit/tse_datapath_tb.sv`` drives the partition's surface memory,
tap lanes and adder trees directly, playing the entry scheduler with the
scrub hold rule, and compares every slot's sums with its own computation of
the specification's arithmetic on unwrapped times, so that any aliasing the
scrub misses shows as a mismatch. Its phases cover the first events after a
clear, a directed phase of about 400 own and halo writes landing 1 to 4
cycles after a scrub read of the same word (the second review's case 2), a
continuously busy small area, a fast-time phase in which the hold rule
holds entries, a quiet scene across wraps, sensor edges and a clear in
mid-stream. ``make unit`` runs it at three seeds, in about a minute. With
the scrub's hit clearing removed from the bank port it fails at seed 1
with 20 mismatches.

BIST reset testbench
====================

``tests/bist/stripe_bist_reset_tb.sv`` runs one partition's RTL with the
kit's SRAM and cell models and with the assertion on the macros' BIST
entry rule active. It starts the way sign-off's gate-level runs start a
partition inside the top: the simulator gives every register and memory
bit a random value before time zero (seeds 1 to 3) or sets them all to one,
rst_n is low from time zero without a falling edge, and the reset
synchronizer starts released, so the first rising edge of clk still sees
the start state. On top of the random state, ``+phase=N`` sets the BIST
controller to one of its seven phases (IDLE, DRAIN, ENTER, START, RUN,
STOP, LEAVE) with its registered bist_clock, bist_en and bist_men as that
phase leaves them.

After the release the testbench resets the partition again in the same
phase of the clearing that follows (phases ENTER to LEAVE, at a random
address in RUN), then in the same phase of a BIST (at a random cycle of
DRAIN or RUN, and in IDLE just after a finished BIST). Each of these resets
falls at a random point of the cycle and lasts 24 cycles. A whole BIST
follows. The testbench requires ev_ready low while rst_n is low and for at
least 256 cycles after each release, and high within 1,000, STATUS 0x2
after each clearing, and STATUS 0xA with the signature 0x30665F65 after
the last BIST. It counts the changes of bist_en that the assertion judges,
and fails if there are none.

``make bist-resets`` runs the seven phases from the four starts, 28 runs in
about 20 s with the build, and CI runs it.

.. list-table:: make bist-resets on the RTL with changes F1 and F2 of the *Design review*
   :header-rows: 1

   * - Start phase
     - Runs
     - Resets per run
     - bist_en changes judged per run
     - Result
   * - IDLE
     - 4
     - 2
     - 8
     - pass
   * - DRAIN
     - 4
     - 2
     - 6
     - pass
   * - ENTER, START
     - 8
     - 3
     - 6
     - pass
   * - RUN, STOP, LEAVE
     - 12
     - 3
     - 8
     - pass

Two broken copies of the RTL show that the runs fail. With bist_en raised
in ENTER, one state early, all 28 runs fail on the assertion, at the first
BIST entry after a release. With the assertion disabled by the synchronized
reset alone, as it stood before, the 12 runs that start in RUN, STOP or
LEAVE fail on it at the first rising edge (3.2 ns).

That second failure is the one that removed the assertion from sign-off's
gate-level runs of the top, which simulate the partitions as RTL. There the
partition's rst_n comes from the top's netlist, already low at time zero,
so the partition's synchronizer never sees it fall and keeps a start value
of 1 until the first edge, which then compares a random bist_en with the
first sample. A rebuild of those runs on the last sign-off's netlist with
the old condition fired in 37 of 200 random seeds, always at 3.2 ns. With
the port reset in the condition none of the 200 fired, and all 44 runs of
sign-off's set (eleven runs from three random starts and all ones) passed.
The top's register bus and FIFO BIST assertions had the same fault in the
partition's gate-level runs, where the top is RTL: the register bus
assertion fired at 3.2 ns in 7 of 60 seeds. They now take the rst_n pin
into their condition as well, and none of the 60 seeds and all 44 runs
passed. In the testbench on RTL the ring run still fails on the register
bus assertion when a partition also returns cfg_rvalid for a write, and the
bist run on the FIFO entry assertion when the top raises the FIFO's BIST
enable one state early.

Release 1.1: hot-pixel mask
===========================

The release 1.1 testbench, model and case files are those of release 1.0
with ``eco/model.patch``, ``eco/tb.patch`` and ``eco/cases.patch`` applied
to a copy (``make eco-src``). The model holds REVISION and the four MASK
entries, and a masked event advances the model's time but forms no entry,
so the true-time ages of the model give the time rule of the
*hallway-tse specification*, section Partition entry, without a model of
time entries. The time entries and the dispatch cycles reach no port, and
the dispatch check below judges them. ``make eco-bench`` runs the twelve
runs of the 1.1 design file from the project's root,
``make eco-model-test`` runs the model's tests and
``make eco-check-cases`` regenerates the case files and compares them with
the patched ones.

``+test`` takes a list of cases separated by commas, and each case starts
from both resets low for 200 ns, as a 1.0 run does. ``+cases`` names the
case folder (``tests/cases`` by default), and every run of the 1.1 design
file names the patched copy. Every 1.0 case runs unchanged except ring,
whose read of the top's address 0x05 now returns REVISION (0x0001).

Runs
----

.. list-table:: Runs of the 1.1 design file, CPU time in sign-off's bench check
   :header-rows: 1
   :widths: 50 14 36

   * - +test
     - Time
     - Note
   * - workload
     - 1.88 s
     - unchanged, 125.00 Mevent/s in 44,916 cycles as in 1.0
   * - halo,timebase
     - 0.57 s
     - two 1.0 runs in one
   * - backpressure
     - 0.45 s
     -
   * - toggle
     - 0.26 s
     -
   * - time
     - 0.90 s
     -
   * - bist
     - 0.38 s
     -
   * - handshake
     - 2.20 s
     -
   * - arithmetic
     - 0.99 s
     -
   * - resets
     - 1.20 s
     -
   * - ring,mask_regs
     - 1.28 s
     - ring as in 1.0 with REVISION at 0x05
   * - random
     - 1.68 s
     -
   * - mask_pixels,mask_entries,mask_flow,mask_time,mask_resets,mask_test_mode
     - 3.21 s
     - 179,229 cycles
   * - all twelve
     - 15.0 s
     - the figure rtl_simulation_s of the check

The times are those of one run of the check and follow the machine's load.
Two runs before the mask_test_mode case was added gave 12.4 s and 16.8 s
for all twelve.

The workload case keeps its 1.0 stimulus and enables no entry, so its rate,
its share of nonzero taps and its toggles per event are those of the
Workload run section. The timebase run still checks the latency of the
specification.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Case
     - Content
     - Section
   * - mask_regs
     - REVISION reads 0x0001 and ignores a write. MASK0 to MASK3 read 0
       after reset, and every bit of every entry is written 1 and 0, with
       bit 14 reading 0. 0x06, 0x07, 0x0C and 0xFF read 0 and ignore
       writes. Partition registers at 0x08 to 0x0B and top MASK writes do
       not affect each other. A ring reset keeps the entries and a core
       reset clears them.
     - interface, Top registers
   * - mask_pixels
     - three groups of four hot pixels, each sent unmasked first and then
       masked in mid-traffic: inside a stripe and at columns 0, 1, 30 and 31
       of stripes 0 to 3, with rows 0 and 127. Each hot pixel comes in lane
       0, in lane 1, alone beside an invalid lane and paired with another
       hot pixel, between events of its 5x5 neighbourhood on both sides of
       the stripe edge, which read its pixel and its halo copy. The first
       group is then masked again at THRESHOLD 3, so a masked event that
       still counted would move its cell's features.
     - interface, Hot-pixel mask
   * - mask_entries
     - all four entries in use, at pixels where each bit of x and y is 1 in
       one entry and 0 in another. The 56 pixels one bit away from an entry
       are not masked, in either lane. The enables are toggled through 0101,
       1010, 0000 and 1111 with every entry holding its pixel. Two entries
       with one pixel act as one until both are cleared, pixel (0, 0) is
       masked by the enable bit alone, and (127, 127) with bit 14 written.
     - interface, Top registers and Hot-pixel mask
   * - mask_flow
     - five MASK writes shifted while beats flow (below)
     - interface, Mask writes and beats in flight
   * - mask_time
     - The first beat after reset holds one masked event, in lane 1, while
       the invalid lane 0 carries a timestamp that, taken as a time entry,
       would make every cleared pixel young. A masked event in lane 0 moves
       time 6,200 us later, and events 12,287 us after the first must leave
       within the latency and see only expired pixels at DECAY 15. Then
       158 beats of masked events alone span 36,000 us with no time beat.
       They have both lanes masked or either lane alone beside an invalid
       lane, steps within and across timestamp bits 14:10, and three steps
       of 7,900 us. Events next to pixels written before them must give 0.
       Then 37 windows of 1,024 us with events in stripe 0 only, in which
       every change of bits 14:10 comes with a masked event (in lane 0
       beside an event, in lane 1 beside an invalid lane 0, or in lane 1
       after an event of the old bits), and events in stripes 1 to 3 next
       to pixels written before them must give 0.
     - specification, Partition entry, Time base and ages and Expiry
       scrub
   * - mask_resets
     - the mask set with traffic on its pixels. A ring reset alone in
       mid-traffic and a BIST keep it, and the first beat after the BIST has
       lane 0 masked and lane 1 not. A core reset alone, with only masked
       events in flight, clears it. It is written again, and the first beat
       after the writes is masked in lane 0 beside an invalid lane 1. Both
       resets together clear it.
     - interface, Top registers, Resets and Memory BIST
   * - mask_test_mode
     - four entries set in func mode with traffic on their pixels, then
       test mode (test_mode 1, scan_en 0). The entries read back unchanged
       on entering it, after a broadcast DECAY write and after a ring
       reset, and a MASK write sent at once after that ring reset reads
       back. A core reset clears all four, and two are written again, one
       with its enable bit clear. Back in func mode every weight and setting
       is written again, and the traffic on the five pixels must follow the
       entries written in test mode.
     - interface, Top registers, Hot-pixel mask and Resets

The hot pixels at columns 0, 1, 30 and 31 of a stripe are x = 32s + 0, 1,
30 and 31, whose events also make the halo writes of the
*hallway-tse specification*, section Partition entry. Weights are nonzero
at every tap except where stated, so a pixel or halo copy that a masked
event wrote would change a neighbour's sums.

Mask writes in flight
---------------------

A WRITE record with argument bit 16 set is a MASK write in flight. The
testbench shifts its frame and then a read of ID, whose response word
reports the write performed, while playback goes on offering the BEAT
records that follow. A SYNC record (operation 0x0A) waits until both
frames have been shifted, so every beat after it is offered after the
report and must follow the new entry. A frame record, DRAIN, BIST or RESET
also waits for them first.

For each beat the model takes every mask content that its events can meet:
the content that the last reported write left when the beat is offered,
and every content written after it until the design is next known to be
empty, at a DRAIN, a BIST, a core reset or the end. An event whose outcome
differs among these is free, as the *hallway-tse interface*, section Mask
writes and beats in flight, allows, and the record that it makes when not
masked is optional, marked by bit 74 of its lines in ``expect.hex``. The
testbench skips an optional record whose first beat differs from the beat
received, and every other record must arrive in order. The generator
replays each case with the free events masked in seven ways (none, all, by
the oldest content, by the newest, and three random choices) and rejects a
case in which any of them fails that check, so no free outcome changes the
result of another event. mask_flow keeps that with weight 0 on tap 12 and
no event near a hot pixel after the first write.

In mask_flow each write is shifted over a burst of 120 beats, mostly for
stripe 1, which leaves the FIFO holding hot events when the write
arrives, and then over 80 slower beats. 40 beats after the SYNC follow the
new entry, and a DRAIN follows them, except between the fourth and fifth
writes. The writes enable an entry, move it to another pixel, clear its
enable, enable an entry at a pixel without traffic and enable a second
entry. In the last run 71 of the 137 optional records arrived, so both
outcomes occurred. With bit 74 cleared in every line the run fails at the
first free event that was masked, which shows that the check reads the
bit.

Test mode
---------

A MODE record (operation 0x0B) sets test_mode to argument bit 0 at the
next falling edge of clk. Functional operation is specified with test_mode
low, so the generator offers no beat in test mode, and the model refuses
one. The open clock gates of test mode let every WEIGHT register follow
the register bus, so the model takes each weight as unknown from the MODE
record on and refuses an event or a WEIGHT read until the weight has been
written again in func mode. The mask in test mode is therefore checked by
its read data there and by the features that follow in func mode.

Dispatch check
--------------

``tb/tse_dispatch_check.sv`` is bound into ``tse_dispatch`` and judges
every push to the four queues against the *hallway-tse specification*,
section Partition entry, and the *hallway-tse interface*, section
Hot-pixel mask. Only ``tb/files.f`` lists it, so the check is built into
the bench of ``make eco-bench`` and not into sign-off's. Sign-off's bench
may not reach inside the design, and its gate-level and mutant runs hold
no tse_dispatch. Every case prints the beats, entries and masked events
that the check judged, or that the check is not in the build.

For each beat at the dispatcher's input the check forms the steps: a time
entry when the rule asks for one, then each valid event in lane order. The
time entry carries lane 0's timestamp in a time beat, and otherwise the
timestamp of the beat's first valid event, masked or not. It goes to all
four queues. An unmasked event goes to its own queue and to its halo queue
with the entry fields of the specification. An event that an enabled entry
at the dispatcher's mask inputs matches goes to no queue. Each step takes
one cycle, and in_pop comes with the last step of a beat.

A step is never taken in the cycle of the step before it, and it must be
taken in the first cycle in which every queue that it fills, or would fill
unmasked, holds at most one entry, counting a push on its way. The
specification gives no queue depth, so that is the check's reading of
room. A masked lane 0 ahead of a valid lane 1 pushes nothing, so lane 1
must come at least two cycles after the step before lane 0, and exactly
two where both found room. In the last run of the mask cases on the 1.1
RTL, 544 of the 857 masked events had their cycle fixed in this way.

Each fault below was put into a copy of the 1.1 RTL, and the bench built
from ``tb/files.f`` ran every run of the 1.1 design file, each with all
its cases. No other run failed.

.. list-table:: Faults in the 1.1 RTL
   :header-rows: 1
   :widths: 30 22 48

   * - Fault
     - Failing cases
     - First message
   * - time entry with lane 1's timestamp where lane 0 is masked
     - mask_time
     - ``dispatch: time entry t16387 of beat a0020a08a0019428: queue 0 took
       kind 0 t16388``
   * - time entry with lane 1's timestamp wherever lane 1 is valid
     - halo, resets, random, mask_time
     - ``dispatch: time entry t24058 of beat ef00d430eefd0272: queue 0 took
       kind 0 t24065`` (random)
   * - masked first beat after a clear marked as sent, with no time entry
       pushed
     - mask_entries, mask_time, mask_resets, mask_test_mode
     - ``dispatch: time entry t5000 of beat 89c4155489c41555 not taken in a
       cycle with room in its queues``
   * - masked lane 0 skipped in the cycle of the step before it
     - every case of the mask run
     - ``dispatch: masked event x45 y20 t1663 of beat 833f8a2c833fca2d took
       no cycle, the next event was taken in the cycle after the step
       before it``
   * - masked event taking two cycles
     - every case of the mask run
     - ``dispatch: masked event x45 y20 t1663 of beat 833f8a2c833fca2d took
       more than one cycle, the next event waited with room in its queues``
   * - MASK write ignored in test mode
     - mask_test_mode
     - ``read target 5 address 0a data 0000: read 8060, expected a021``,
       then feature beats
   * - entries loaded from the ring data in every cycle of test mode
     - mask_test_mode
     - ``read target 5 address 08 data 0000: read 0000, expected 8f14``
   * - entries cleared by a ring reset in test mode
     - mask_test_mode
     - ``read target 5 address 08 data 0000: read 0000, expected 8f14``
   * - entries kept by a core reset in test mode
     - mask_test_mode
     - ``read target 5 address 08 data 0000: read 8f14, expected 0000``,
       then feature beats
   * - masked event taken without room in its queues
     - none
     -
   * - dispatcher ignoring the mask while test_mode is high
     - none
     -

With the testbench and cases as they were before these checks, every fault
of the table passed every run, except the time entry with lane 1's
timestamp wherever lane 1 is valid, which left halo,timebase not idle at a
DRAIN and stopped resets on the watchdog.

Mutants in 1.1
--------------

Sign-off's mutant check on the 1.1 sources with the twelve runs above
(``--only mutants``) caught 26 of the 30 mutants over all modules and 20 of
the 20 in control logic, after one was set aside and one proved
equivalent. The four survivors are mutants 3, 9, 10 and 24 of the
Survivors table above, with the same changes and reasons. The four mutants
drawn in the mask logic of u_cfg and u_dispatch were caught, two of them by
the mask_regs case. With the mask_test_mode case added the check gave the
same figures and survivors. Its mutants are simulated in a netlist, where
the dispatch check is not bound.

Not checked in 1.1
------------------

* Where the change falls among the beats taken before the report, which
  the interface leaves free.
* That a masked event waits for room in the queues that it would fill
  unmasked. The dispatch check gives only the cycle by which a step must be
  taken, and with that wait removed every run passes. This stayed open in
  1.2 and is closed in 1.3 (Queue room and test mode below).
* The mask on events in test mode, where the specification leaves
  functional operation open. With the dispatcher ignoring the mask while
  test_mode is high, every run passes. This stayed open in 1.2 and is
  closed in 1.3 for beats of masked events alone (Queue room and test mode
  below).
* The time entries and dispatch cycles in sign-off's bench check, its
  gate-level runs and its mutants, which have no dispatch check and see the
  ports alone. ``make eco-bench`` runs the dispatch check, in CI and in
  ``make signoff``.

Release 1.3: input-stall flag
=============================

Release 1.2 adds spare cells and changes no function, so it keeps the
testbench, model and case files of release 1.1. Release 1.3 adds
INPUT_STALL at the top's address 0x06 and sets REVISION to 0x0002
(*hallway-tse interface*, section Input stall). Its sources are those of
release 1.1 with the patches of ``eco/stall_flag`` applied after 1.1's, in
the order RTL, model, testbench and cases, to a copy in
``build/tse_top_stall_flag/src`` (``make stall-src``). The model reads
REVISION as 0x0002 and INPUT_STALL as 0, because the flag depends on cycle
timing that the model does not keep. The testbench therefore ignores the
case file's value in every read of 0x06 and judges the read by its own
monitor of the pins.

``make stall-bench`` runs the twelve runs of the 1.3 design file from the
project's root, twelve being sign-off's most, ``make stall-model-test`` runs the model's 19 tests and
``make stall-check-cases`` regenerates the case files and compares them
with the patched ones. The bench is built from the patched ``tb/files.f``,
so it holds the dispatch check. Of the model's tests, test_mask_registers
now reads 0x06 as 0 after a write, and test_test_mode_masked_beats is new
(Queue room and test mode below).

.. list-table:: Runs of the 1.3 design file, figures of the last make stall-bench
   :header-rows: 1
   :widths: 42 58

   * - +test
     - Note
   * - workload, halo,timebase, backpressure, toggle,bist, time,
       handshake, arithmetic, resets and random
     - as in 1.1, with toggle and bist in one run
   * - ring,mask_regs
     - REVISION reads 0x0002. The reads of 0x06 in mask_regs, after reset
       and after a write to it, are judged by the monitor.
   * - stall_flag,stall_window
     - the flag. stall_flag judged 39 reads, 10 of them 1, and
       stall_window 241 reads, 90 of them 1.
   * - the mask run with mask_room,mask_test_events
     - the 1.1 mask cases and the two gaps of 1.1. mask_room judged 246
       of its 270 masked events against queue room.

Stall monitor
-------------

The monitor counts a stall at every rising edge of clk at which rst_n is
high, ev_valid is high and ev_ready is low. It follows the ring frames at
the pins, and takes a frame of exactly 28 bits that reads target 5 at 0x06
as a read of the flag, whose value comes in the response word of the next
frame. A read's capture lies between its earliest edge, the second clk
edge after the ring_clk edge that first samples ring_sel low after the
frame, and its latest edge, the last clk edge before the next frame
starts. Each read is judged against the stalls since the last clear:

* A read of 1 fails unless a stall lies after the last clear and before
  its latest edge. The stalls up to the first such one count as reported.
* A read of 0 fails when a stall after the last clear lies before its
  earliest edge, since no read would then report it.
* Bits 15:1 must read 0.

Every stall is therefore reported by exactly one read. A stall inside a
read's capture window may go to that read or to the next, which is what
the interface allows for its narrower window. A core reset is taken as a
clear at some edge from the release of rst_n to the fourth clk edge at or
after it.

A read whose report can be lost is not judged, and neither is any later
read until the next core reset. This is so for a ring reset between the
read and its response word, a core reset after the read frame and before
the next frame starts, and a next frame shorter than 19 bits. A 28-bit read
whose response word reports it dropped counts as no read. Each case prints
the reads judged, the reads of 1, the reads with a stall inside their
window, the stall cycles and the reads not judged.

Two checks apply to every performed read at the pins in every case. The
top's STATUS must have bits 15:3 at 0, and REVISION must read 0x0002.

Stall cases
-----------

The stall_flag and stall_window cases each begin with a procedure of the
testbench, then reset both sides and play their case files. In these
procedures a process of the testbench drives the event pins. Held off, the
sensor offers a time
beat in every cycle in which ev_ready is low, so it stalls in each of them
and never transfers. A single stall is ev_valid high for one cycle while
ev_ready is low, in a BIST started for it where ev_ready is high.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Property
     - Case
     - Testbench action
   * - 0 after a core reset
     - stall_flag
     - REVISION, INPUT_STALL (0) and STATUS (0x0004) are read first, and
       INPUT_STALL again after the core reset below.
   * - a stall sets it, the read that reports it clears it, the next read
       returns 0
     - stall_flag
     - a single stall, then reads of 1 and 0. Again with a STATUS read
       between the stall and the reads, which must give 0x0001 or 0x0006.
   * - a stall in the capture cycle is reported by the next read
     - stall_window, stall_flag
     - stall_window places one stall at each of the 90 clk edges after the
       end of a read of 0x06, inside a BIST, and reads again after each.
       In the last run the stall at the first edge went to the read before
       it and the 89 others to the next read. In stall_flag the sensor is
       held off through a read and its crossing, and that read and the next
       both give 1, the one after 0.
   * - a sensor that raises ev_valid only with ev_ready high leaves 0
     - stall_flag
     - A sensor offers random events in every cycle with ev_ready high and
       none otherwise. 12 reads during it and one after it must give 0.
       ev_ready must be low in at least 1,000 of its cycles (2,014 in the
       last run).
   * - a dropped read frame clears nothing
     - stall_flag
     - After a single stall, a read of 0x06 one bit short (27 bits) and one
       bit long (29 bits), each of which must be reported dropped, then
       reads of 1 and 0.
   * - a ring reset leaves it
     - stall_flag
     - a single stall, a ring reset, reads of 1 and 0
   * - a BIST leaves it
     - stall_flag
     - The sensor is held off through a core reset and the clearing after
       it. A BIST follows, then reads of 1 and 0.
   * - a core reset clears it
     - stall_flag
     - a single stall, a core reset, a read of 0 and REVISION
   * - writes to 0x06 change nothing
     - stall_flag, mask_regs
     - After a single stall, writes of 0x0000 and 0xFFFE, then reads of 1
       and 0. With no stall, writes of 0x0001 and 0xFFFF and a read of 0.
       A write to REVISION, which still reads 0x0002. The case files of
       stall_flag and mask_regs write 0x06 too.
   * - STATUS as in 1.2
     - stall_flag, bist, every run
     - The BIST procedure of the *hallway-tse integration notes*, section
       Memory BIST, with the sensor held off throughout. STATUS must read
       0x0001 until it reads 0x0006 (10 polls in the last run), then
       INPUT_STALL gives 1 and 0. The bits 15:3 check covers the bist
       run's STATUS reads, whose BIST starts with beats held off.
   * - REVISION reads 0x0002
     - every run
     - the REVISION check, with reads in ring, mask_regs, stall_flag and
       stall_window

The stall_flag case file holds feat_ready low for 2,500 cycles under 600
beats, so that the beats wait at the pins, and reads 0x06 twice after
them. It then reads STATUS, INPUT_STALL and REVISION, writes 0x06 and
REVISION, and reads STATUS and INPUT_STALL after a BIST. The monitor
judges each of these reads.

Queue room and test mode
------------------------

To the latest cycle of 1.1 the dispatch check now adds an earliest one.
It learns a full level for each queue, the lowest level (entries and a
push on its way) at which an unmasked event for that queue alone waited
past its earliest cycle. A step, masked or not, that is taken while a
queue that it fills, or would fill unmasked, is at that level or above
fails, and a masked lane 0 ahead of a valid lane 1 must see a cycle with
room before lane 1 is taken. A masked event counts as judged against room
once the levels of all its queues are known. The specification gives no
queue depth, so the level is the dispatcher's own.

The mask_room case keeps stripe 2's queue full with bursts at the full
rate, and masks two pixels of that stripe, (80, 40) and (70, 90). Their
events reach the dispatcher while the queue has no room: in lane 0 ahead
of an event of stripe 0, in lane 1, and alone beside an invalid lane.

The mask_test_events case sets four entries in func mode, with traffic at
their pixels, and then offers 48 beats in test mode (test_mode 1,
scan_en 0). Every valid event in them is masked: both lanes, lane 0 beside
an invalid lane 1, or lane 1 beside an invalid lane 0, with random bits in
the invalid lane and the timestamp of the last event. No beat then needs a
time entry, so the dispatcher must push nothing. Back in func mode every
weight and setting is written again, and traffic at the four pixels must
give the model's features, which an own event or a pixel or halo write
leaked in test mode would change. The specification leaves functional
operation in test mode open. The model accepts a beat there only in this
form, every valid event masked for certain and no time entry needed, and
refuses any other, which test_test_mode_masked_beats checks.

Faults in the 1.3 RTL
---------------------

Each fault below was put into a copy of the 1.3 RTL, and the bench built
from the patched ``tb/files.f`` ran all fourteen runs of the time, since
merged into twelve. The runs that hold
none of the failing cases passed. None of the copies is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Fault
     - Failing cases
     - First message
   * - flag not cleared by the read
     - stall_flag
     - ``INPUT_STALL read 1 with no stall since the last clear (edges 6012
       to 6095), its capture at edges 6317 to 8931``
   * - stall in the capture cycle lost, the clear winning
     - stall_window
     - ``INPUT_STALL read 0 with the stall at clk edge 59122 not reported,
       last clear at edges 59122 to 59122, this capture at edges 59426 to
       59509``
   * - flag cleared by writes to 0x06 as well
     - stall_flag
     - ``INPUT_STALL read 0 with the stall at clk edge 22397 not reported,
       last clear at edges 21715 to 21798, this capture at edges 23239 to
       23322``
   * - REVISION 0x0001
     - ring, mask_regs, stall_flag
     - ``REVISION read 0001, expected 0002``
   * - flag cleared by a ring reset
     - stall_flag
     - ``INPUT_STALL read 0 with the stall at clk edge 19921 not reported,
       last clear at edges 19543 to 19626, this capture at edges 20512 to
       20595``
   * - flag held clear while the BIST runs
     - stall_flag
     - ``INPUT_STALL read 0 with the stall at clk edge 5780 not reported,
       last clear at edges 5403 to 5486, this capture at edges 6012 to
       6095``
   * - flag in STATUS bit 3
     - bist, stall_flag
     - ``top STATUS read 0009, bits 15:3 must be 0``
   * - flag set on ev_valid whatever ev_ready is
     - stall_flag
     - ``INPUT_STALL read 1 with no stall since the last clear (edges 832
       to 915), its capture at edges 1747 to 1829``
   * - flag kept by a core reset
     - stall_flag
     - ``INPUT_STALL read 1 with no stall since the last clear (edges 21218
       to 21221), its capture at edges 21715 to 21798``
   * - masked event taken without room in its queues
     - mask_time, mask_room
     - ``dispatch: masked event x70 y90 t4339 of beat 8879ad468879ebce
       taken with queue 2 at level 8, at which a step for that queue alone
       waited`` (mask_room)
   * - mask ignored in test mode, gated at the dispatcher's mask inputs
     - mask_test_events
     - ``stripe 0 beat 12 (expect.hex beat 48): got last 0 data
       0000000000609ce5, expected last 0 data 00000002f260a8e4``

The stall in the capture cycle is lost only in the stall_window sweep, and
stall_flag passes with that fault. With each of the other faults the
directed reads of stall_flag fail too, just after the monitor.

Checks of the metal change
--------------------------

The change is made on the routed 1.2 top with spare cells alone, and the
connection table ``flow/tse_top_stall_flag/connections.csv`` is the one
list of the spares that it uses. Each row gives a spare instance, a pin,
the pin's net after the change and the spare's use, and for a spare
register the RTL register that it implements. The checks that took every
``spare_`` cell out in release 1.2 read the table, and take out only the
unused spares and say how many.

* The spare check (``make spare-check``) holds each row to the netlist and
  each used spare to a kind that serves its use. A spare output that drives
  a net that the table does not list fails, as does a spare tie cell that
  ties a cell other than a spare. Every other spare input must still be on
  its tie cell, and a used register must be on a scan chain.
* The chain check of ``make scan-shift`` counts a used register as a
  functional one, which must be on a chain.
* The hold-buffer share counts a used spare as a functional cell, and a
  row of use hold as a hold buffer.
* Equivalence keeps the used spares and the tie and clock cells that feed
  them, and renames the used register to the name of its RTL register in
  the synthesized netlist (spare_13_flop_0 to
  ``u_cfg.input_stall$_DFF_PP0_``), so that the proof pairs the two that
  the table names. A name that the synthesized netlist lacks or holds more
  than once fails.
* The spare coverage counts used spares as placed cells and is reported
  over the spares that remain. A cluster whose logic cells are all used
  covers nothing.

Each rule was seen failing once on a hand-edited netlist or table:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Edit
     - Check
     - Message
   * - used register taken off its chain
     - spare check, scan-shift
     - ``FAIL used spare register spare_10_flop_0 is on no chain``
   * - unused spare input moved to a functional net
     - spare check
     - ``spare_11_nand2_0/A is on net3277, driven by
       u_ev_in.ev_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_1), not by a tie
       cell``
   * - row that the netlist does not match
     - spare check
     - ``spare_10_and2_0/A is on net3258 in the netlist, not on net3257``
   * - spare output in use with no row
     - spare check
     - fails, naming the output and the net that it drives
   * - row of use hold on a NAND
     - hold buffers
     - ``spare_10_nand2_1 is sg13g2_nand2_2, not a buffer``
   * - row naming an instance that the layout lacks
     - hold buffers
     - fails, naming the instance
   * - every logic cell of cluster 04 used
     - spare coverage
     - ``rebuffer3414 lies 214.0 um from the nearest cluster, over 200 um``
   * - no table given
     - equivalence
     - refused (exit 3), with u_cfg.input_stall left unmatched
   * - a used spare OR made an AND
     - equivalence
     - a difference (exit 1)
   * - wrong RTL register name in the table
     - equivalence
     - fails before the proof, as the synthesized netlist holds no such
       register

``make stall-checks`` runs the 1.0 checks, the spare checks and the mask
change list on the 1.3 layout against the 1.3 RTL. The figures below are
those of its run on stall-2, and a later ``make spare-check`` and ``make
spare-coverage`` on the same layout gave the same lines.

.. list-table:: Checks of the 1.3 layout, run stall-2
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - spare check
     - pass, 15 of 755 spares used (4 buffers, 10 logic cells, 1
       register), 45 of the table's 45 rows as the netlist has them, 1,197
       of 1,197 other spare inputs on tie cells
   * - spare coverage
     - pass over the 740 spares that remain, in 36 clusters, largest
       distance 195.9 um against 200 um
   * - scan-shift, tse_top
     - pass, chain 12 holds 860 registers, one more than in 1.2, and 18,586
       of 18,586 are chained
   * - hold buffers, tse_top
     - pass, 0.84% as in 1.2, no spare used as a hold delay

``make mask-changes`` (``scripts/mask_changes.py``) compares the merged GDS
of 1.2 and 1.3 layer by layer on the flattened top cell, and counts the
shapes that only one of them holds. A change on a base layer fails, and a
change above Metal4 is noted for an explanation. Labels are listed apart.
``make mask-changes-test`` runs it on copies of the 1.2 GDS with one added
box each. The copy with a box on GatPoly fails, the one on Metal2 passes
with Metal2 listed, and the one on Metal5 passes with a note. The 1.2 GDS
against itself passes with no layer changed, and a missing or cut-off file
fails.

Mutants in 1.3
--------------

Sign-off's mutant check on the 1.3 sources with the twelve runs of the 1.3
design file (run stall-flag-signoff-1) caught 26 of the 30 mutants over
all modules and 20 of the 20 in control logic, as in 1.2. Mutant 10 of the
Survivors table was proved equivalent this time, so the check drew a
thirtieth mutant in its place, and mutant 22 (u_ev_in's skid count) hung
the resets run, which counts as caught. The survivors are 3, 9 and 24 of
the Survivors table, with the same changes and reasons, and 30:

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Level
     - Mutant
     - Change
     - Reason
   * - tse_top
     - 30
     - bit 13 of a pixel's 15-bit age stuck at 1 in the expiry compare of
       a partition's scrub (u_stripe3.u_surface.u_port1.scrub_expired)
     - The compare is age >= 16384 on 15 bits, which is bit 14 of the age
       alone, so bit 13 does not reach the result and no test can catch
       the change. Sign-off did not prove it equivalent.

Not checked in 1.3
------------------

* The capture window of the interface. The monitor lets a read's capture
  fall anywhere up to the start of the next frame, later than the fourth
  clk edge (ninth in a BIST) after the frame that the interface gives. Only
  the stall_window sweep places stalls at the capture edge, for one phase
  of ring_clk against clk (``+seed=1``) and inside a BIST.
* Reads whose report may be lost, through a ring reset between the capture
  and the response word, a core reset across the handshake or a short next
  frame. Such a read is not judged, nor any read until the next core reset,
  and the directed cases avoid all three.
* Stalls while rst_n is low, which the monitor does not count because the
  flag is held clear in reset.
* A read frame dropped because the handshake is busy. Only frames of the
  wrong length (27 and 29 bits) are sent as dropped reads.
* Queue room beyond what the dispatcher shows. The rule is learned from the
  dispatcher's behaviour, since the specification gives no queue depth, and
  a masked event is judged only once a full level is known for its queues
  (246 of 270 in mask_room, none in mask_test_events).
* Queue room and the mask in sign-off's bench check, its gate-level runs
  and its mutants. Only ``make stall-bench`` builds the dispatch check, from
  ``tb/files.f``.
* The mask on events in test mode beyond the model's reading of beats of
  masked events alone, which the case depends on.
* A mask gated before the dispatcher, where the dispatch check, judging the
  dispatcher against its own mask inputs, stays quiet. Only the checks at
  the ports catch it.

Release 1.4: 175 MHz speed grade
================================

The grade's testbench is the 1.3 testbench with its case files, as locked:
``designs/tse_stripe_175.json`` and ``designs/tse_top_175.json`` name the
1.3 testbench and cases in the grade's source tree and clk at 5.714 ns, so
sign-off's bench, gate-level, coverage and mutant checks run the twelve
1.3 runs at the new period, and the workload run measures the rate at 175
MHz. No file of the testbench changed for the grade.

Runs on the grade's RTL
-----------------------

* The twelve runs pass on the grade's RTL at 5.714 ns, and on the first
  form of its patch also at 6.4 ns. At 5.714 ns the workload run measured
  140.01 Mevent/s (goal 140).
* Faults in the register stage, each run outside the project on a copy of
  the patched sources: the return left at cycle 4 failed all twelve runs;
  the stage dropped on the way back stopped every run at the six-cycle
  assertion of ``tse_top``; a stage that always takes partition 0's word
  failed seven runs; a stage whose read valid stays low stopped the runs
  at that assertion. The six-cycle assertion starts once u_cfg's select,
  which has no reset, is known, so that four-state runs before the first
  access do not see the stage's unknown valid.
* ``make speed-checks`` runs the project's gate-level checks (scan shift,
  BIST on all 30 macros, unknowns after reset on both netlists and the RTL)
  on the grade's final netlists, with the grade's RTL.

BIST start and input stall
--------------------------

``make speed-bist-test`` (``tests/speed_175``) runs the project's own
testbench ``speed_bist_tb`` on the grade's RTL at 5.714 ns. Probes bound
to both SRAM types and to ``tse_stripe`` see only macro pins and the
partitions' register-bus pins. Each test is run on a broken copy of the
RTL or with a wrong bound as well, and must fail there.

.. list-table:: Tests of make speed-bist-test, figures of its last run
   :header-rows: 1
   :widths: 16 44 40

   * - Test
     - Checks
     - Result and broken input
   * - march
     - every controller starts its BIST in one clk cycle: the top with
       the first cycle of the FIFO macros' clock, a partition three cycles
       after the CONTROL write at its pins (interface, Register bus); the
       first access of every macro is w D0 at address 0, with MEN and
       A_BIST_EN low on its first clock
     - all five start in cycle 44 after E of the starting frame; first
       access cycle 46 at the top and 56 in every partition. With the
       sequencer's ALIGN wait at its 1.3 count the top starts in cycle 43
       and the test fails.
   * - sequence
     - every BIST access at the pins of all 30 macros, in order, against
       March C- (element, direction, address, read or write, D0 or D1 at
       the macro's width, full byte mask), then each partition's clear (a
       write of 0 to every address once); MEN low for one cycle before and
       after each A_BIST_EN change with the SRAM clock running; the
       functional ports and a FIFO macro's port B idle; a partition's
       ev_ready low from the cycle after its start write takes effect to
       its last clear write (interface, Entries)
     - 5,120 accesses at the top and 17,920 with 1,792 clear writes in
       each partition, no error. Fails with a partition's A_BIST_EN raised
       in ENTER, with its element 3 run upwards, and with march_start left
       out of its ev_ready.
   * - stall
     - a swept stalled beat between two reads of INPUT_STALL, outside a
       BIST (offsets -2 to 8 edges after E) and during one (-2 to 14,
       16 times each): exactly one read reports each stall, the first one
       for a stall ending at or before edge 2, the second for one ending
       after edge 4, or edge 11 during a BIST (interface, Input stall and
       175 MHz speed grade)
     - outside a BIST the capture is always at edge 3; during a BIST the
       captures fall between edges 3 and 10. A bound of 5 during a BIST
       fails at edges 6 to 8, and a read that leaves the flag set fails
       every offset.

The simulation has no delays, so the request synchronizer always
resolves at the third edge, and the capture at the fourth edge that the
bounds allow for is never exercised.

Mutants in 1.4
--------------

Sign-off's mutant check on the grade's sources, with the twelve locked
runs at 5.714 ns: at the top (run top175-signoff-1) 27 of 30 over all
modules and 20 of 20 in control logic; in the partition
(stripe175-signoff-4) 28 of 30 and 16 of 20. The draw follows the
sources, so it differs from 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 12 8 45 35

   * - Level
     - Mutant
     - Change
     - State
   * - tse_top
     - 3, 9
     - a clock gate's clock inverted; the BIST write step's element test
       stuck at 1
     - the 1.0 survivors 3 and 9 of the Survivors table, same reasons; 9
       gives the same access sequence at every macro, since only elements
       1 to 4 read the write step, and ``make speed-bist-test`` passes on
       it
   * - tse_top
     - 25
     - partition 3's sum valid (u_sum.total_valid) stuck at 1
     - survives ``make speed-bist-test`` as well: the total and shift
       stages then reload unchanged values, and the sum valid leaves the
       partition at no pin (read in the RTL)
   * - tse_stripe
     - 17, 28
     - the partition BIST's START compare and its element counter's
       direction decode
     - caught by ``make speed-bist-test`` (sequence; 17 by march as well)
       on a copy of the RTL with the same change; sign-off's figure stays,
       since its runs are the locked ones
   * - tse_stripe
     - 102 (control)
     - the march start held off at the slot scheduler's ev_ready
     - caught by ``make speed-bist-test`` (sequence: ev_ready high in the
       cycle after the start write takes effect), as above
   * - tse_stripe
     - 96, 99, 105 (control)
     - a bank port's read enable stuck at 1; the tap values' valid and a
       bank port's scrub check without reset
     - survive ``make speed-bist-test`` as well: with MEN low an SRAM
       ignores REN, and a write with REN high is a write-through whose
       data no cycle uses; the two registers without reset take 0 at the
       first clk edge of the reset, which lasts at least 24 cycles (read
       in the RTL)

Not checked in 1.4
------------------

* In the locked runs, the BIST's start alignment and INPUT_STALL's
  capture window during a BIST: a variant that leaves the ALIGN wait at
  its 1.3 count passes all twelve, and the monitor accepts a capture
  anywhere up to the next frame, as in 1.3. ``make speed-bist-test``
  checks both (BIST start and input stall), outside sign-off.
* The project's gate-level testbenches run their clocks at 6.4 ns; they are
  zero-delay runs, where the period does not matter, and timing is left to
  sign-off.
* Everything listed under Not checked in 1.3 holds for the grade as well.

Release 1.5: feature output that loads while empty
==================================================

Release 1.5 lets the output stage at the feature pins load while it is
empty, at both speed grades, and sets REVISION to 0x0003 (*hallway-tse
interface*, section Feature output). Its RTL, model, testbench and case
changes are the patches of ``eco/feat_stage``, applied to a copy of each
grade's sources after the grade's own patches: after those of 1.1 and 1.3
at 156.25 MHz, and after those of 1.1, 1.3 and the speed grade at 175 MHz
(``make feat-src``, into ``build/LEVEL/src``). The model and the case
files change only in REVISION, which the ring, mask_regs, stall_flag and
stall_window cases read, and the testbench's REVISION check now requires
0x0003. ``make feat-model-test`` runs the patched model's tests and
``make feat-check-cases`` compares the case files with a fresh run of the
patched generator, at both grades.

Runs of 1.5
-----------

Sign-off takes at most twelve bench runs. Six short runs of 1.3 are
therefore merged into three, and the three consumer runs below take their
places. Every earlier case still runs. ``make feat-bench`` runs the
twelve runs of each grade at its period and fails unless the workload run
measures at least 125.00 Mevent/s at 6.4 ns and 140.00 at 5.714 ns.

.. list-table:: Runs of the 1.5 design files
   :header-rows: 1
   :widths: 42 58

   * - +test
     - Note
   * - workload
     - feat_ready held high: 125.00 Mevent/s at 6.4 ns and 140.01 at
       5.714 ns, as in 1.3 and 1.4
   * - halo,timebase,ring,mask_regs
     - two 1.3 runs in one; REVISION reads 0x0003
   * - backpressure,resets
     - two 1.3 runs in one
   * - time,arithmetic
     - two 1.3 runs in one
   * - toggle,bist, handshake, random, the mask run, stall_flag,stall_window
     - as in 1.3
   * - ready_after_valid,ready_after_valid_bist,ready_after_valid_reset
     - the waiting consumer (below)
   * - ready_held_low,ready_held_low_bist,ready_held_low_reset
     - the pausing consumer
   * - ready_drop_at_rise,ready_drop_at_rise_bist,ready_drop_at_rise_reset
     - the consumer that drops feat_ready as feat_valid rises

Consumers of 1.5
----------------

A consumer run replaces the case file's feat_ready modes with a consumer
of the testbench. The bare name plays the workload case, ``_bist`` the
bist case, and ``_reset`` a core reset in mid-record followed by the halo
case. Every beat is checked against the model in every mode. As in every
run, the consumer changes feat_ready on the falling edge of clk, and
cycles are counted as in the interface, a signal being high in cycle n
when it is sampled high at rising edge n.

.. list-table::
   :header-rows: 1
   :widths: 16 50 18 16

   * - Consumer
     - feat_ready
     - Fails when
     - Event rate at 156.25 / 175 MHz
   * - ready_after_valid (waiting)
     - A register takes feat_valid and not feat_ready at each rising edge
       and drives feat_ready after that edge, so it never sees feat_valid
       in the same cycle. On 1.5, when feat_valid is first high in cycle k
       with feat_ready low, feat_ready is high in cycle k+1, in which the
       beat is taken, and low in cycle k+2, in which the next beat waits:
       one beat every two cycles, each waiting exactly one cycle. This is
       the consumer that the 1.5 connection rule admits. On the 1.3 and
       1.4 RTL feat_valid never rises, and the block deadlocks.
     - no beat is taken, or fewer waiting cycles than beats taken
     - 81.81 / 91.63 Mevent/s
   * - ready_held_low (pausing)
     - From a counter alone, with nothing of the output in its decision:
       low for 200 to 599 cycles, then high for 100 to 499, the lengths
       drawn from the seed. Beats rise into the pauses and wait there.
     - fewer than two pauses, or none of at least 200 cycles
     - 67.47 / 72.83 Mevent/s
   * - ready_drop_at_rise (dropping)
     - A register on the falling edge compares feat_valid with its value
       a cycle earlier. In the cycle in which feat_valid first rises,
       feat_ready is low, and in about half the cases it stays low one
       cycle more (1,747 such drops in the workload run). The register
       reads feat_valid half a cycle after it changes, so this consumer
       tests the function only and is not one that the rule admits.
     - feat_ready is never low as feat_valid rises
     - 125.00 / 140.02 Mevent/s

The rates are those of the workload case's window, which counts the
events taken at the pins. For the waiting consumer the output limits
them: one beat every two cycles is 78.1 Mbeat/s at 156.25 MHz and
87.5 at 175 MHz, and the window reads a little above that because the FIFO
fills during it. The figure of the design stays the workload run's, with
feat_ready held high, and a consumer run prints its rate as a line of its
own, not as a FIGURE.

In a ``_reset`` run the testbench writes THRESHOLD 1 to all four
partitions and runs random traffic until a record is part sent: its first
beat taken and the next one offered, and in the waiting and pausing runs
also held with feat_ready low. It then asserts rst_n for 150 ns from
1.3 ns after that falling edge of clk, stops the traffic, which is not
checked, and plays the halo case with every check. The run fails if no
record is in progress within 20,000 cycles of traffic.

Deadlock monitor
----------------

In consumer runs the testbench counts the clk cycles in which, at the
rising edge, a beat waits at the event pins (ev_valid high) with ev_ready
low and no feature beat is taken. Any other cycle, or rst_n low, clears
the count, and at 5,000 the run fails with the cycle that detected it.
The longest legal gaps are shorter: a pause of at most 599 cycles and the
refill after it, the clearing after a core reset, which the Core reset
check holds within 1,000 cycles, and a BIST with its drain and clearing,
about 3,100 cycles.

Output checks in 1.5
--------------------

The 1.5 stage loads while feat_valid is low, whatever feat_ready is, so
it breaks the old hold rule of the Checks table on purpose. The hold
check is narrowed: if feat_valid is high and feat_ready low at a rising
edge, feat_valid, feat_data and feat_last are unchanged at the next edge.
The check that feat_data and feat_last equal the last beat sent while
feat_valid is low, or 0 after a core reset, is kept as it was, and so are
the feature beat, unknown value and core reset checks.

The waiting consumer on the earlier releases
--------------------------------------------

``make feat-g3-test`` builds the 1.5 testbench on the 1.3 RTL and on the
1.4 RTL, whose output stage loads only with feat_ready high, and plays the
three waiting-consumer runs on each, whose case files read no REVISION.
Each of those six runs passes only when its first and only error is the
deadlock. The same three runs must pass on the 1.5 RTL of both grades.

.. list-table:: make feat-g3-test, clk cycle at which the monitor detects the deadlock
   :header-rows: 1
   :widths: 28 24 24 24

   * - RTL, period
     - ready_after_valid
     - ready_after_valid_bist
     - ready_after_valid_reset
   * - 1.3, 6.4 ns
     - 15,891
     - 12,537
     - 5,976
   * - 1.4, 5.714 ns
     - 17,138
     - 13,272
     - 6,058
   * - 1.5, both grades
     - pass
     - pass
     - pass

No feature beat leaves in these runs, so the count runs from the cycle in
which the FIFO first holds a beat off and ev_ready stays low, 5,000 cycles
before the detection (cycle 10,891 in the 1.3 workload run).

``make feat-gate`` plays ready_after_valid on the final netlists, the
top's netlist with the partition's netlist bound into its four
instances. Both 1.5 tops pass (91.63 Mevent/s at 175 MHz), and the 1.3 and
1.4 tops deadlock at clk cycles 15,891 and 17,138, as on their RTL.

Broken copies
-------------

``make feat-broken`` builds the 1.5 testbench on broken copies of the
156.25 MHz output stage and passes only when each copy fails each of its
runs with the error that it stands for first.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Copy
     - Runs
     - Check that fails
   * - data and last loaded while a beat waits
     - ready_held_low_reset, backpressure
     - the narrowed hold check
   * - feat_valid withdrawn while the beat is held
     - ready_after_valid_bist, backpressure
     - the narrowed hold check
   * - the skid's ready_seen taking feat_ready instead of the load
     - ready_after_valid_bist, ready_held_low_bist
     - the feature beats against the model (a repeated beat)
   * - the load taken from feat_valid one cycle late
     - ready_drop_at_rise_bist
     - the hold check or the feature beats

A load that ignores feat_valid makes the stage that of 1.4, and no check
of its beats can see that: only the waiting consumer catches it, by the
deadlock, as ``make feat-g3-test`` shows on the 1.3 and 1.4 RTL.

Checks of the metal change in 1.5
---------------------------------

Each grade's connection table lists the spares that the 1.5 stage uses.
At 156.25 MHz the start already uses the 15 spares of 1.3, so every check
that reads used spares takes the 1.3 and 1.5 tables together, with the
flag register's pairing for equivalence (*Design review*, H1 of release
1.5). ``make checks-LEVEL`` runs the project's checks on each 1.5 layout
as on the 1.3 one: scan shift, the BIST on the netlists, unknowns after
reset, the hold-buffer share, TopMetal2 spacing, IR between the levels,
flat timing, the spare check, spare coverage, the mask change list and
the layers of the rerouted nets. ``make feat-equivalence`` proves each 1.5
netlist equal to its grade's 1.5 RTL, and ``make feat-equivalence-start``
requires the start's own netlist to differ from that RTL, so that the
proof is seen to judge the change. ``make feat-spare-check-alone`` runs
the spare check of tse_top_feat_stage with the 1.5 table alone and passes
only when it fails, since the 1.3 flag register's D then sits on a
functional net and its spares count as free. It does fail, as it must.

CI runs ``make feat-bench``, ``make feat-g3-test``, sign-off's function
checks of tse_top_feat_stage, both metal stages with their route check,
``make feat-equivalence`` and ``make feat-equivalence-start``, the spare
check of both 1.5 tops, ``make feat-spare-check-alone`` and ``make
feat-gate``.

Mutants in 1.5
--------------

Sign-off's mutant check on the 1.5 sources with the twelve runs of each
grade (runs feat156-signoff-1 and feat175-signoff-1) drew the same
mutants as in 1.3 and 1.4. The 1.3 top stood at 26 of 30 over all
modules, the least that its bar allows, so a mutant that survived the
narrowed hold check would get a better test; none did.

* 156.25 MHz: 26 of 30 over all modules and 20 of 20 in control logic,
  with survivors 3, 9, 24 and 30, as in 1.3. The mutant drawn in
  u_feat_merge (7, ``take_next && next_valid`` inverted) is caught, and
  16, 22 and 100, which hung the 1.3 runs, now end with a failed check in
  the merged runs.
* 175 MHz: 26 of 30 and 20 of 20, with survivors 3, 9, 10 and 25. In
  1.4, mutant 10 (``!pin_write_q`` stuck at 1 in a partition's
  ``u_cfg.read_q``) was proved equivalent and left out, so 1.4 read 27 of
  30. On the 175 MHz 1.5 top, in feat175-signoff-1 and in the release
  run, both of sign-off's prover steps ran out of their CPU limits (20
  and 30 s) on it, so it counts as a survivor. The partition's RTL, which
  holds the mutant, is the one that 1.4 proved; the mutant changes no
  function at a pin, and no test can catch it.

Not checked in 1.5
------------------

* The mid-record reset lands in the first part-sent record of each
  ``_reset`` run only, at one phase of clk.
* The BIST runs of the pausing and dropping consumers did not catch the
  copy that withdraws feat_valid while the beat is held. The workload run
  of the pausing consumer and the waiting consumer's runs do.
* The checks that a consumer was exercised, and the one that a record is
  in progress before the mid-record reset, were not seen failing.
* The deadlock monitor runs in consumer runs only.
* A stage that ignores feat_valid in its load passes every run but the
  waiting consumer's.
* The dropping consumer reads feat_valid on the falling edge, which the
  1.5 rule does not admit, and covers the function only.
* On the final netlists only the waiting consumer's workload run is
  played outside sign-off (``make feat-gate``).
* Sign-off of both 1.5 tops passed (runs feat156-signoff-1 and
  feat175-signoff-1, record *Release 1.5: feature output that loads while
  empty, in metal at both grades*), with its bench, gate-level runs of
  every bench run from three random starts and from all ones, coverage
  (lines 99.78%, branches 99.21% and 99.22%) and mutants above.
* Everything listed under Not checked in 1.3 and 1.4 holds for 1.5 as
  well.

Release 1.7: repairs of the ring, the register bus and the dispatcher
=====================================================================

Release 1.7 repairs five faults of the tops of both grades and sets
REVISION to 0x0004. Its RTL, model, testbench and case changes are the
patches of ``eco/repair``, applied after the 1.5 patches of each grade
(``make repair-src``, into ``build/LEVEL/src``). The 1.6 tops have the RTL
of 1.5, which is the RTL that the tests below must fail on.

The model sends the time entries of the repaired rule (*hallway-tse
specification*, section Partition entry). Its time is unbounded and no
feature depends on the entries, so the case files change only in
REVISION, which the ring, mask_regs, stall_flag and stall_window cases
read, and in the five new cases. ``make repair-model-test`` runs the
model's tests at both grades and then runs them on the 1.6 model, where
the tests of the time entries, of test-mode beats and of REVISION must
fail. ``make repair-check-cases`` compares the case files with a fresh run
of the patched generator at both grades.

Tests of the repairs
--------------------

Each test is a case of its own, and two of them run a sequence of the
testbench ahead of their case. ``make repair-old-test`` builds the 1.7
testbench and case files on the 1.6 RTL of each grade and passes only when
every test fails there with an error of its own kind. Fault 4, the core
reset that reached the ring's frame accept without a synchronizer, cannot
be shown in zero-delay simulation. Its test is sign-off's crossings check,
with the reset waiver narrowed to the paths that its reason describes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - +test
     - Rule
     - Drives and checks
     - On the 1.6 RTL
   * - control_write
     - *hallway-tse interface*, Accesses by target and Partition
       registers (CONTROL)
     - Kernel weights of partition 2, DECAY 15, SUM_SHIFT 3, THRESHOLD 2,
       20 events in a row of stripe 2 and one more in each of its five
       cells, then a ring write of 1 to partition 2's CONTROL (frame
       0xA840001), which must be reported performed. STATUS must read
       0x0002 at once and 5,000 cycles later, SIGNATURE 0, and the 20
       features of events beside the first ones, which read the stored
       pixels and add to the half-full cells, must match the model.
     - STATUS 0x0004 (march running), then SIGNATURE 0x30665F65 and
       features computed from cleared memories
   * - control_broadcast
     - as control_write
     - The same in all four stripes with the broadcast write (frame
       0xC840001), every partition checked.
     - STATUS 0x0004 in partition 0 first
   * - time_lanes
     - *hallway-tse interface*, Event input and Entries against the
       scrub; *hallway-tse specification*, Partition entry
     - After a reset, lane 0 at T (stripe 2) beside lane 1 at T + 6,144 us
       (stripe 1), then T + 12,288 us in lane 0 (stripe 3) and one event in
       each stripe, with T = 30,000 so that the timestamps wrap. Every
       feature must leave within 5,000 cycles of the last beat, where two
       scrub passes take about 2,460 cycles. Then 300 beats, more than the
       FIFO and queues hold, must be taken and their features leave within
       the same bound. After a BIST each: the same stream, the step in
       lane 0 with lane 1 of the same time, the step in lane 1 beside an
       invalid lane 0, and, after a time beat, stripe 1 alone 1,000 us
       ahead of the other stripes before its step in lane 1, so that the
       next entry falls 12,500 us after their last time.
     - 8 of the first 14 feature beats missing after 5,000 cycles, and
       ev_ready low until the watchdog ends the run
   * - ring_reset_response
     - *hallway-tse interface*, Response word and Ring frame during a
       reset
     - Frame A ends and rst_n falls 0.5, 20 or 39.5 ns after the rising
       edge of ring_clk that first samples ring_sel low, so that A's
       request waits. Frame B, a read of ID, is shifted within the reset,
       rst_n rises ten ring_clk cycles after B, and frame C, a read of ID,
       starts 20 cycles later. B's response word must be 0x00000, C's
       0x10000 and the next one ID, performed. A is a write of MASK0, a
       read of ID, a write of partition 1's DECAY or a read of partition
       2's THRESHOLD, twelve trials in all.
     - C's response word 0x30000 in the first trial
   * - ring_short_frames
     - *hallway-tse interface*, Response word and tse_top ports
       (ring_dout)
     - A read of a WEIGHT register that holds 0xFFFF, so that every data
       bit of the next response word is set, then a frame of 1 to 17
       bits. The response bits during that frame must be the word's,
       ring_dout must be 0 at the ten falling edges after the rising edge
       that samples ring_sel low, and the next response word must be
       0x10000.
     - ring_dout high after the frame of one bit

Every run also checks ring_dout now: at each falling edge of ring_clk
after a rising edge that sampled ring_sel low, ring_dout must be 0. The
REVISION check requires 0x0004.

Dispatch check in 1.7
---------------------

The dispatch check forms the steps of a beat by the repaired rule: each
valid event in lane order, with a time entry ahead of it when it is the
first event after a reset or a clear, or when its timestamp differs in
bits 14:10 from the last time entry's. The entry carries that event's
timestamp. A time beat still takes one time entry. ``make
repair-dispatch-check`` plays the mask_time case on the 1.6 RTL of each
grade, whose dispatcher sends no time entry ahead of lane 1. The case's
features are the same under both rules, and the run passes only when the
dispatch check's error comes first: "time entry t18435 of beat
a401e820a3fb0b0a pushed to queues 0000, expected 1111", the only error of
the run at both grades.

Runs of 1.7
-----------

The five tests join three of the twelve runs of 1.5, so sign-off still
takes twelve runs. ``make repair-bench`` plays the runs of each grade's
design description at its period, fails unless every test of the repairs
is in one of them, and fails unless the workload run measures at least
125.00 Mevent/s at 6.4 ns and 140.00 at 5.714 ns.

.. list-table:: Runs that change from 1.5, in the simulator of ``make repair-bench``
   :header-rows: 1
   :widths: 56 22 22

   * - +test
     - Simulated at 156.25 / 175 MHz
     - Wall time
   * - halo,timebase,ring,mask_regs,ring_short_frames,ring_reset_response
     - 755 / 754 us
     - 6 to 7 s
   * - toggle,bist,control_write,control_broadcast
     - 566 / 556 us
     - 5 to 6 s
   * - time,arithmetic,time_lanes
     - 741 / 711 us
     - 6 to 7 s

The longest runs remain the mask run (1,446 us simulated in 1.5) and the
stall run. Every run of both grades passes, and the workload run measures
125.00 Mevent/s at 6.4 ns and 140.01 at 5.714 ns.

Not checked in 1.7
------------------

* Fault 4 has no testbench test, as above.
* The reset of ring_reset_response falls at three delays after the frame's
  end, at one phase of ring_clk against clk.
* The CONTROL tests write 0x0001 only, to partitions that are idle. The
  model's test writes 0xFFFF.
* time_lanes bounds the hold with idle banks only. Under traffic a scrub
  pass takes longer, and only the case files' DRAIN bounds cover it.
* Everything listed under Not checked in 1.5 holds for 1.7 as well.
