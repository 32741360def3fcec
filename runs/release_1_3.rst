Release 1.3
===========

Commit 90ff274 was cloned afresh beside the working checkout, with
``build/`` a new, empty link, and ``make signoff RELEASE=1`` ran in
150 minutes: both 1.0 levels from the committed sources to GDS, the
release 1.1 ECO, the release 1.2 spare cells, the release 1.3 change in
metal on the 1.2 top, the hand-off views of all six, the sign-off command
on each with ``--release`` (where nothing may be open), in the order
partition, top, 1.1 top, 1.2 partition, 1.2 top, 1.3 top, and every
project check. All six routed DEFs came out identical to those of the
working build: sha256 ``3cd693b4614e`` for the partition,
``e9d25af37b9d`` for the 1.0 top, ``6f608dc68fc2`` for the 1.1 top,
``56aec15749b2`` for the 1.2 partition, ``02d8d16f2abb`` for the 1.2 top
and ``087287108a76`` for the 1.3 top, the layout of run
stall-flag-signoff-1. Every figure of the README's Release 1.3 table
therefore holds for the release.

.. code-block:: text

   == layout                      PASS
   == eco                         PASS
   == spares                      PASS
   == stall-flag                  PASS
   == views                       PASS
   == signoff-tse_stripe
   SIGNOFF PASS tse_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-tse_top
   SIGNOFF PASS tse_top: 31 passed; not applicable: frozen, rebuilt, faults
   == signoff-tse_top_pixel_mask
   SIGNOFF PASS tse_top_pixel_mask: 32 passed; not applicable: rebuilt, faults
   == signoff-tse_stripe_spares
   SIGNOFF PASS tse_stripe_spares: 31 passed; not applicable: rebuilt, levels, faults
   == signoff-tse_top_spares
   SIGNOFF PASS tse_top_spares: 32 passed; not applicable: rebuilt, faults
   == signoff-tse_top_stall_flag
   SIGNOFF PASS tse_top_stall_flag: 32 passed; not applicable: rebuilt, faults
   == handoff                     PASS
   == equivalence                 PASS
   == gatesim                     PASS
   == floorplan                   PASS
   == bist-resets                 PASS
   == layout-checks               PASS
   == eco-equivalence             PASS
   == eco-bench                   PASS
   == eco-checks                  PASS
   == spares-equivalence          PASS
   == spares-checks               PASS
   == stall-equivalence           PASS
   == stall-model                 PASS
   == stall-cases                 PASS
   == stall-bench                 PASS
   == stall-checks                PASS
   == mask-changes-test           PASS
   28 passed, 0 failed

The clone stood beside the working checkout, so its lock check compared
the locked files and passed in every configuration. The 1.3 run's record
check passed against ``runs/signoff.csv`` (19 of 19), and its frozen
check gave cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 37.

CI (``.ci/run``, which runs ``make check``) passed on the release commit
90ff274 from a fresh clone with an empty HOME: 30 passed, 0 failed, in 28
minutes 45 seconds, while this release run shared the machine. The layout
job built both 1.0 levels, the 1.1 ECO, both 1.2 levels and the 1.3 top
through detailed routing in 10 minutes, beside the function checks of
the partition and the 1.3 top (4 and 10 minutes) and the 1.3 bench (2
minutes); the checks on the finished layouts took the last 10 minutes.
The function checks of the 1.0 and 1.1 tops now run in ``make signoff``
only.

The six sign-offs took 71 minutes, about 12 each. The hand-off of six
levels, with the views of four tops against flat timing, took 37 minutes
with three jobs, against 23 for five levels in release 1.2, and is now
the longest step after the sign-offs. The 1.3 top's views against flat
timing passed (every figure and the worst ports within 0.05 ns), and its
hand-off holds the spare map with the used spares marked and the mask
change list.

Targets of release 1.3
----------------------

This table stood in the README while release 1.3 was the newest.

Release 1.3 adds the input-stall flag INPUT_STALL at the top's address
0x06 and sets REVISION to 0x0002 (interface, Input stall), in metal alone
on the spare cells of the routed 1.2 top. Only the top changes. The
partitions are the 1.2 partitions as built. ``make stall-flag`` applies
the connection table ``flow/tse_top_stall_flag/connections.csv`` to the
routed 1.2 top with ``flow/common/metal_change.tcl`` (record *Release 1.3:
input-stall flag in metal*), and ``signoff/tse_top_stall_flag.toml`` signs
it off. The figures below are from sign-off run stall-flag-signoff-1 and the project's
checks on the same layout (``make stall-checks``), on commit 6f5e450,
beside release 1.2 (top-spares-signoff-1). The release commit 90ff274
rebuilt the same layouts.

.. image:: tse_top_stall_flag_change.png
   :width: 700
   :alt: the used spares and rewired cells with the rerouted nets highlighted, between the read decode and the ev_valid input buffer around the FIFO macro

The 15 used spares and the start cells that the table rewires,
highlighted with the 36 nets that the change touched on the west end of the spine
(``make pictures``).

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Target
     - Limit
     - Measured (run)
   * - Static IR drop per rail at 1.25 times the virus current
     - 2% (1.6% at the virus current: 1.3% top, 0.3% partition)
     - 0.417% at the virus current: top 0.355% (VSS 4.255 mV; VDD 3.660
       mV, 0.305%), partition 0.061% (VSS 0.737 mV; VDD 0.460 mV), between
       the levels 0.0011%; 1.2 gave the same, 4.254 and 3.660 mV at the top
       (stall-flag-signoff-1, stripe-spares-signoff-2, ``make
       stall-checks``; maps on the 1.0 scales in ``runs/ir/``)
   * - Timing in func and shift, slow and fast corners
     - closed with parasitics
     - top setup +0.252 ns and hold +0.143 ns (1.2: +0.251, +0.143) in
       both modes and corners; partition +0.197 ns and +0.136 ns as built
       in 1.2 (stall-flag-signoff-1, stripe-spares-signoff-2)
   * - Flat timing by corner, each corner's wires
     - inside a level within about 0.05 ns of sign-off
     - func slow setup +0.197 ns, hold +0.310 ns; func fast +2.109 ns and
       +0.136 ns (1.2: +0.197, +0.311, +2.110, +0.136); shift slow and
       fast hold +0.310 and +0.136 ns; the partition's views agree with
       flat timing within 0.002 ns (``make stall-checks``, ``make
       views-vs-flat-tse_top_stall_flag``)
   * - Hold buffers
     - under 2% of cell area
     - 0.84% (top), 0.46% (partition), as in 1.2, with the 740 unused
       spares taken out of the area and the 15 used ones counted as
       functional (``make stall-checks``)
   * - BIST on all 30 macros, final netlist
     - signature 0x6116D551
     - passes on the 1.3 netlist, combined signature 0x6116D551, each
       partition 0x30665F65 (``make stall-checks``)
   * - Event rate, power-virus run
     - 125 Mevent/s or more
     - 125.00 Mevent/s (stall-flag-signoff-1)
   * - Power at the virus
     - none
     - top 197.69 mW (1.2: 197.67 mW), partition 41.39 mW
       (stall-flag-signoff-1, stripe-spares-signoff-2)
   * - Spares used; frozen: cells added, removed, moved, resized
     - 0, 0, 0, 0 (goals)
     - 15 of the top's 755 spares from clusters 13, 01, 04 and 15; 0, 0,
       0, 0; 37 nets rerouted, no global-route overflow
       (stall-flag-signoff-1); ties and the table pass ``make
       spare-check``, and 740 spares remain within 195.9 um of every cell
       (``make spare-coverage``)
   * - Masks changed from 1.2
     - base layers none; Metal1 to Metal4 and Via1 to Via3 the aim
     - none below Metal2; Metal2 to Metal5 and Via1 to Via4, Metal5 and
       Via4 for the change's long nets (``make mask-changes``; record
       *Release 1.3: input-stall flag in metal*)
   * - Mutants
     - 26 of 30, 14 of 20
     - 26 of 30 and 20 of 20 at the top (stall-flag-signoff-1)
   * - Outline
     - 1,830,000 um2 (partition), 8,870,000 um2 (top)
     - 1,829,264 um2 and 8,866,766 um2; ports, pins, pin order, outline
       and the TopMetal layers frozen

Closed in 1.3: INPUT_STALL and REVISION 0x0002 in metal alone, on 15
spares, with no cell added, removed, moved or resized and every base
layer unchanged; the 1.3 sign-off; the connection table read by the spare
check, the chain check, the hold-buffer share and equivalence, each new
rule seen failing once; the mask change list, seen failing on a
base-layer change; the 1.3 testbench cases, each new check seen failing
on its fault; the two 1.1 gaps, a masked event against queue room and
the mask on events in test mode.

Release 1.3 is commit 90ff274. From a fresh clone of it, ``make signoff
RELEASE=1`` built every level, gave SIGNOFF PASS for all six
configurations (``tse_stripe``, ``tse_top``, ``tse_top_pixel_mask``,
``tse_stripe_spares``, ``tse_top_spares``, ``tse_top_stall_flag``) under
the release bars, and passed every project check (28 passed, 0 failed) in
150 minutes; the six routed DEFs were identical to those of the runs
above, so the figures of this table hold for the release (record *Release
1.3*). CI passed on the same commit in 28 minutes 45 seconds (30 passed, 0
failed).

Open, nothing of which stands in ``signoff/pending``:

* The change takes Metal5 and Via4 as well as the six masks of the aim,
  because the router put its long nets on Metal5. Capping the layers at
  Metal4 made the router take up every wire on Metal5 (run stall-m4).
* The flag's window: the testbench judges either read for a stall up to
  the next frame, and pins the capture edge only in one sweep, for one
  ring phase and inside a BIST. A read whose response word may be lost
  is not judged, and a frame dropped because the handshake is busy is not
  tested (test plan, Not checked in 1.3).
* The dispatch check, which holds the queue-room rule, is built only by
  ``make stall-bench``, not by sign-off's bench.
* From 1.2: power rose 3.3% at the top from the clocked spare registers;
  spare registers on extra clock buffers or higher branches arrive outside
  the window; the partition needed 40 clusters against the plan's 25 to
  35.
* From 1.1: the VDD worst point by the dispatcher; the 118 mm of ring
  decode wire.
* From 1.0: grid current density, metal density and fill are not checked.

The README's figures come from the layouts of commit 6f5e450, which the
release commit 90ff274 rebuilt unchanged.
