Release 1.2
===========

Commit 74ee00a was cloned afresh, with ``build/`` a new, empty link, and
``make signoff RELEASE=1`` ran in 105 minutes: both 1.0 levels from the
committed sources to GDS, the release 1.1 ECO on the top's routed
database, the release 1.2 spare cells on the 1.0 partition's and the 1.1
top's, the hand-off views of all five, the sign-off command on each with
``--release`` (where nothing may be open), in the order partition, top,
1.1 top, 1.2 partition, 1.2 top, and every project check. All five routed
DEFs came out identical to those of the working build: sha256
``3cd693b4614e`` for the partition, ``e9d25af37b9d`` for the 1.0 top,
``6f608dc68fc2`` for the 1.1 top, ``56aec15749b2`` for the 1.2 partition
and ``02d8d16f2abb`` for the 1.2 top, the layouts of runs
stripe-spares-signoff-1 and top-spares-signoff-1. Every figure of the
README's Release 1.2 table therefore holds for the release.

.. code-block:: text

   == layout                      PASS
   == eco                         PASS
   == spares                      PASS
   == views                       PASS
   == signoff-tse_stripe
   SIGNOFF PASS tse_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   == signoff-tse_top
   SIGNOFF PASS tse_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   == signoff-tse_top_pixel_mask
   SIGNOFF PASS tse_top_pixel_mask: 31 passed; not applicable: lock, rebuilt, faults
   == signoff-tse_stripe_spares
   SIGNOFF PASS tse_stripe_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
   == signoff-tse_top_spares
   SIGNOFF PASS tse_top_spares: 31 passed; not applicable: lock, rebuilt, faults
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
   20 passed, 0 failed

The clone stood in a folder outside the project's own, where sign-off
finds no lock, so its lock check had nothing to compare and reads not
applicable in every verdict. ``signoff run --only lock`` of all five
configurations on a clone of the same commit beside the working checkout
passed (3 of 3 items each), as did ``signoff lock``.

The 1.2 runs' frozen checks gave cells_added 882 and 755, cells_removed,
cells_resized and cells_moved 0, and nets_rerouted 617 and 379, for the
partition and the top. ``make spares-checks`` gave 40 clusters, 882 spare
cells (2.08%) and 196.0 um for the partition and 36 clusters, 755 cells
(4.38%) and 195.9 um for the top. The 1.2 top's views against flat timing
passed (every figure and the worst ports within 0.05 ns); 99 of 1,232 port
checks at func slow lay beyond the tolerance, the largest 0.125 ns on
u_stripe2/ev_data[19] setup, against 98 for the 1.1 top. The hand-off, now
run with three jobs, took 23 of the 105 minutes, where release 1.1's took
about 50 for three levels.

CI (``make check``) passed on the release commit 74ee00a from a fresh
clone with an empty HOME: 25 passed, 0 failed, in 31 minutes 25 seconds,
while this release run shared the machine. The layout job built both 1.0
levels, the 1.1 ECO and both 1.2 levels through detailed routing in 8
minutes; the function checks of the three configurations took 23 minutes
and set CI's time.

Targets of release 1.2
----------------------

This table stood in the README while release 1.2 was the newest.

Release 1.2 puts clusters of 15 spare cells, tied low and with clocked
spare registers, into both levels, so that a cell of either level has a
cluster within 200 um (specification, Spare cells). It changes no
function, and REVISION stays 0x0001. ``make spares`` runs the stage
``flow/common/spares.tcl`` on the routed databases of the 1.0 partition
and the 1.1 top (record *Release 1.2: spare cells at both levels*). The
figures below are from sign-off runs stripe-spares-signoff-1 and
top-spares-signoff-1 of ``signoff/tse_stripe_spares.toml`` and
``signoff/tse_top_spares.toml`` and the project's checks on the same
layouts (``make spares-checks``), on commit 74ee00a, beside release 1.1
(mask-signoff-1) and, for the partition, release 1.0 (stripe-signoff-6).

.. image:: tse_top_spares_clusters.png
   :width: 600
   :alt: the top with its 36 spare clusters highlighted along the spine

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Target
     - Limit
     - Measured (run)
   * - Static IR drop per rail at 1.25 times the virus current
     - 2% (1.6% at the virus current: 1.3% top, 0.3% partition)
     - 0.417% at the virus current: top 0.355% (VSS 4.25 mV; VDD 3.66 mV,
       0.305%), partition 0.061% (VSS 0.737 mV; VDD 0.460 mV), between the
       levels 0.0011%; 1.1 gave 0.407%, the top 4.132 and 3.555 mV
       (top-spares-signoff-1, stripe-spares-signoff-1, ``make
       spares-checks``; maps on the 1.0 scales in ``runs/ir/``)
   * - Timing in func and shift, slow and fast corners
     - closed with parasitics
     - top setup +0.251 ns and hold +0.143 ns (1.1: +0.260, +0.145),
       partition +0.197 ns and +0.136 ns (1.0: +0.211, +0.138), both
       modes and corners (top-spares-signoff-1, stripe-spares-signoff-1)
   * - Flat timing by corner, each corner's wires
     - inside a level within about 0.05 ns of sign-off
     - func slow setup +0.197 ns, hold +0.311 ns; func fast +2.110 ns and
       +0.136 ns (1.1: +0.211, +0.313, +2.109, +0.138); shift slow and
       fast hold +0.311 and +0.136 ns (``make spares-checks``)
   * - Hold buffers
     - under 2% of cell area
     - 0.84% (top), 0.46% (partition), the same as 1.1, with 755 and 882
       spare cells taken out of the area (``make spares-checks``)
   * - BIST on all 30 macros, final netlist
     - signature 0x6116D551
     - passes on both 1.2 netlists, combined signature 0x6116D551, each
       partition 0x30665F65 (``make spares-checks``)
   * - Event rate, power-virus run
     - 125 Mevent/s or more
     - 125.00 Mevent/s (top-spares-signoff-1)
   * - Power at the virus
     - none
     - top 197.67 mW (1.1: 191.26 mW), partition 41.39 mW (1.0:
       39.99 mW); the spare registers' clock pins and spare clock buffers
       draw 1.34 mW a partition (top-spares-signoff-1,
       stripe-spares-signoff-1)
   * - Spare coverage
     - a cluster within 200 um of every placed cell
     - top: 36 clusters, 755 spare cells (540 logic, 180 tie, 35 clock
       buffers), 4.38% of placed cells, largest distance 195.9 um;
       partition: 40 clusters, 882 cells (600, 200, 82), 2.08%, 196.0 um
       (``make spare-coverage``); ties, clocks and chains pass ``make
       spare-check``
   * - Frozen: cells added, removed, moved; nets rerouted
     - at most 900, 0, 0 (goals)
     - top 755, 0, 0 and 379 nets; partition 882, 0, 0 and 617 nets;
       none resized, no repair cell (top-spares-signoff-1,
       stripe-spares-signoff-1)
   * - Mutants
     - 26 of 30, 14 of 20
     - 26 of 30 and 20 of 20 at the top, as in 1.1 (top-spares-signoff-1)
   * - Outline
     - 1,830,000 um2 (partition), 8,870,000 um2 (top)
     - 1,829,264 um2 and 8,866,766 um2; ports, pins, pin order and outline
       frozen

Release 1.2 is commit 74ee00a. From a fresh clone of it, ``make signoff
RELEASE=1`` built every level, gave SIGNOFF PASS for all five
configurations (``tse_stripe``, ``tse_top``, ``tse_top_pixel_mask``,
``tse_stripe_spares``, ``tse_top_spares``) under the release bars, and
passed every project check (20 passed, 0 failed); the five routed DEFs
were identical to those of the runs above, so the figures of this table
hold for the release (record *Release 1.2*). CI passed on the same commit
in 31 minutes 25 seconds (25 passed, 0 failed).

Closed in 1.2: spare clusters at both levels from one scripted stage,
with every start cell in place and no slack moved on the stage's own
extraction; both 1.2 sign-offs; the spare check, spare coverage and spare
map; the chain check, hold-buffer share and equivalence with spares taken
out by name; the ECO runs' global-route overflow (runs table); the 1.1
testbench's dispatch check and test-mode case, each seen failing on its
fault.

Open, nothing of which stands in ``signoff/pending``:

* Power at the virus rose 3.3% at the top, 6.4 mW, because the spare
  registers are clocked: 0.52 mW a partition in the 80 spare registers'
  clock pins and 0.81 mW in the spare clock buffers and their wires. A
  plan that clocks fewer spare registers would cost less.
* Spare taps delay some start clocks by a few ps: the partition's worst
  path lost 14 ps of setup (+0.211 to +0.197 ns), 12 ps of it from a
  spare leaf on its launching branch. The partition's spare registers
  fed from higher branches or through extra buffers arrive outside the
  level's window, which a change that uses them must time.
* The partition needed 40 clusters, 2.08% of its cells, against the
  plan's estimate of 25 to 35 and 1% to 1.5%, since its cells lie in
  narrow channels between SRAM columns.
* The partition's LEF differs from 1.0's in one antenna figure, of pin
  ev_data[23].
* From 1.1: the VDD worst point by the dispatcher; the 118 mm of ring
  decode wire; a masked event that ignores queue room and the mask on
  events in test mode stay unchecked; the dispatch check runs only in
  ``make eco-bench``, not in sign-off's bench.
* From 1.0: grid current density, metal density and fill are not checked.

The figures of this table come from the layouts of commit 74ee00a.
