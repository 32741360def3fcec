Release 1.0
===========

Commit 9c4b102 was cloned afresh, with ``build/`` a new, empty link, and
``make signoff RELEASE=1`` ran in 55 minutes: both levels from the
committed sources to GDS and hand-off views, the sign-off command on each
level with ``--release`` (where nothing may be open), and every project
check. The routed DEFs came out identical to those of the working build
(sha256 of the top's ``e9d25af37b9d``), so every figure of the README,
taken from runs stripe-signoff-6 and top-signoff-5 on that build, holds
for the release.

.. code-block:: text

   == layout          PASS
   == signoff-tse_stripe
   SIGNOFF PASS tse_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-tse_top
   SIGNOFF PASS tse_top: 31 passed; not applicable: frozen, rebuilt, faults
   == handoff         PASS
   == equivalence     PASS
   == gatesim         PASS
   == floorplan       PASS
   == bist-resets     PASS
   == layout-checks   PASS
   9 passed, 0 failed

.. list-table:: Figures of the release run against the README
   :header-rows: 1

   * - Figure
     - tse_stripe
     - tse_top
   * - setup slack (ns)
     - +0.211
     - +0.259
   * - hold slack (ns)
     - +0.138
     - +0.119
   * - power at the virus (mW)
     - 39.99
     - 190.36
   * - IR drop at the virus, worst rail
     - 0.061%
     - 0.343%
   * - event rate (Mevent/s)
     - 125.0
     - 125.0
   * - hold buffers
     - 0.46%
     - 0.75%

The drop between the levels was 0.0010%, so the sum over the levels is
0.405% at the virus current against 1.6%. Both runs also passed sign-off's
record check against ``runs/signoff.csv``. CI (``make check``) passed on
the next commit, which changed documents only, from a fresh clone with an
empty HOME: 14 passed, 0 failed.
