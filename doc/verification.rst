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
read in order. The file ends with an END record.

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
       it is taken
   * - 0x02
     - WRITE
     - ring write frame: target argument[2:0], address argument[15:8],
       data data[15:0]
   * - 0x03
     - READ
     - ring read frame as for WRITE; the response's read data must equal
       data[15:0] when data[16] is 1
   * - 0x04
     - WAIT
     - wait count clk cycles
   * - 0x05
     - DRAIN
     - wait until every expected feature so far has been received, then
       until the design is idle (at most count cycles, else the run fails)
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
       for count ring_clk cycles; the model restarts its core state for
       rst_n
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
turn and their timing depends on traffic. The last line is all ones.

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
     - BIST with the FIFO half full, the signature, and the first event
       after the BIST (R5, R2)
   * - handshake
     - each reset asserted in each cycle of a ring write and of a ring
       read; registers change only by whole frames (R8)
   * - arithmetic
     - sum shift and leak settings with saturation at both ends (R9)
   * - resets
     - each reset alone in mid-traffic with an access in the first cycle
       after it ends, and both resets together at their minimum length
   * - ring
     - every register written and read, addressed and broadcast
   * - random
     - random traffic and settings
