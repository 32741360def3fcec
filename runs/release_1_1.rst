Release 1.1
===========

Commit cff122e was cloned afresh, with ``build/`` a new, empty link, and
``make signoff RELEASE=1`` ran in 105 minutes: both 1.0 levels from the
committed sources to GDS, the release 1.1 ECO on the top's routed
database, the hand-off views of all three, the sign-off command on each
with ``--release`` (where nothing may be open), and every project check,
those of ``make eco-checks`` on the 1.1 top included. The routed DEFs came
out identical to those of the working build: sha256 ``3cd693b4614e`` for
the partition, ``e9d25af37b9d`` for the 1.0 top (the same as release
1.0's) and ``6f608dc68fc2`` for the 1.1 top, the layout of run
mask-signoff-1. Every figure of the README's Release 1.1 table, taken from
mask-signoff-1 and the checks on that layout, therefore holds for the
release.

.. code-block:: text

   == layout                      PASS
   == eco                         PASS
   == views                       PASS
   == signoff-tse_stripe
   SIGNOFF PASS tse_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-tse_top
   SIGNOFF PASS tse_top: 31 passed; not applicable: frozen, rebuilt, faults
   == signoff-tse_top_pixel_mask
   SIGNOFF PASS tse_top_pixel_mask: 32 passed; not applicable: rebuilt, faults
   == handoff                     PASS
   == equivalence                 PASS
   == gatesim                     PASS
   == floorplan                   PASS
   == bist-resets                 PASS
   == layout-checks               PASS
   == eco-equivalence             PASS
   == eco-checks                  PASS
   14 passed, 0 failed

The 1.1 run's frozen check gave cells_added 579, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 1,083, and its record
check passed against ``runs/signoff.csv`` (19 of 19), as did those of the
1.0 levels. The hand-off step took about 50 of the 105 minutes, most of
it in the views-against-flat runs of both tops.

An earlier release run of commit a032be7 failed the 1.1 sign-off: ``make
signoff`` ran it before anything had made the 1.1 sources and their
netlist, which only CI's order (its model and case checks first) had made
before. Its 1.0 levels passed, and its three DEFs were the same as above.
``make eco`` now makes both (commit cff122e).

CI (``make check``) passed on commit 0cb53fd, whose build differs from
cff122e only in what ``make eco`` makes besides the layout, from a fresh
clone with an empty HOME: 20 passed, 0 failed, in 25 minutes 51 seconds
while the first release run shared the machine.
CI passed again on the release commit cff122e itself, from a fresh clone
with an empty HOME and the machine otherwise idle: 20 passed, 0 failed, in
28 minutes 41 seconds.
