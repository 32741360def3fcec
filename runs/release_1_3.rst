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
