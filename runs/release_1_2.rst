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
