Release 1.6
===========

Commit 85bc34c was cloned afresh beside the working checkout, with
``build/`` a new, empty link, and ``make signoff RELEASE=1`` ran in 175
minutes (10,513 s): every level from the committed sources to GDS, the
release 1.1 to 1.5 stages, the release 1.6 straps and fill at both grades,
the hand-off views of all fourteen configurations, the sign-off command on
each with ``--release`` (where nothing may be open), two at a time, and
every project check: 53 passed, 0 failed. All fourteen routed DEFs came
out identical to those of the working build:

.. list-table:: Routed DEFs of the release build (sha256, first 12 digits)
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - DEF
     - Against
   * - ``tse_stripe``
     - 3cd693b4614e
     - release 1.5, equal
   * - ``tse_top``
     - e9d25af37b9d
     - release 1.5, equal
   * - ``tse_top_pixel_mask``
     - 6f608dc68fc2
     - release 1.5, equal
   * - ``tse_stripe_spares``
     - 56aec15749b2
     - release 1.5, equal
   * - ``tse_top_spares``
     - 02d8d16f2abb
     - release 1.5, equal
   * - ``tse_top_stall_flag``
     - 087287108a76
     - release 1.5, equal
   * - ``tse_stripe_175``
     - 3ae53c6a62c9
     - release 1.5, equal
   * - ``tse_top_175``
     - 02828e01487b
     - release 1.5, equal
   * - ``tse_top_feat_stage``
     - 9e156e762b39
     - release 1.5, equal
   * - ``tse_top_175_feat_stage``
     - 2fe6ae58b521
     - release 1.5, equal
   * - ``tse_stripe_fill``
     - f8b474986d29
     - fill156-signoff-1, equal
   * - ``tse_top_fill``
     - cc5b24680475
     - fill156-signoff-1, equal
   * - ``tse_stripe_175_fill``
     - 37709c013c5b
     - fill175-signoff-1, equal
   * - ``tse_top_175_fill``
     - 11216e9a9e0b
     - fill175-signoff-1, equal

Every figure of the README's Release 1.6 table therefore holds for the
release. The phases: layouts and the 1.6 stage 30 minutes (the first 17
beside CI at the lowest priority); the fourteen sign-offs in two lanes
about 100 minutes, the 1.6 tops 26 minutes each and the others 10 to 14;
the views against flat timing of nine tops 72 minutes beside them; the
checks that read the reports, in three lanes, 36 minutes.

.. code-block:: text

   PASS layout (8 min)
   PASS eco (1 min)
   PASS spares (4 min)
   PASS stall-flag (1 min)
   PASS speed-layout (7 min)
   PASS feat-stage (1 min)
   PASS fill-stage (6 min)
   PASS signoff-tse_stripe_fill (12 min)
   PASS signoff-tse_top_fill (26 min)
   PASS signoff-tse_stripe (10 min)
   PASS signoff-tse_top (11 min)
   PASS signoff-tse_top_pixel_mask (12 min)
   PASS signoff-tse_top_stall_flag (13 min)
   PASS signoff-tse_top_feat_stage (12 min)
   PASS signoff-tse_stripe_175_fill (14 min)
   PASS signoff-tse_top_175_fill (26 min)
   PASS signoff-tse_stripe_spares (11 min)
   PASS signoff-tse_stripe_175 (13 min)
   PASS signoff-tse_top_175 (13 min)
   PASS signoff-tse_top_175_feat_stage (13 min)
   PASS signoff-tse_top_spares (11 min)
   PASS views (6 min)
   PASS views-vs-flat (72 min)
   PASS equivalence (2 min)
   PASS gatesim (0 min)
   PASS floorplan (0 min)
   PASS bist-resets (0 min)
   PASS eco-equivalence (1 min)
   PASS eco-bench (1 min)
   PASS spares-equivalence (1 min)
   PASS stall-equivalence (0 min)
   PASS stall-model (0 min)
   PASS stall-cases (0 min)
   PASS stall-bench (2 min)
   PASS mask-changes-test (3 min)
   PASS route-opens-test (0 min)
   PASS feat-equivalence (1 min)
   PASS feat-spare-check-alone (0 min)
   PASS feat-bench (6 min)
   PASS feat-g3 (4 min)
   PASS feat-gate (1 min)
   PASS fill-equivalence (2 min)
   PASS handoff (4 min)
   PASS speed-trial (0 min)
   PASS layout-checks (3 min)
   PASS eco-checks (4 min)
   PASS spares-checks (5 min)
   PASS stall-checks (6 min)
   PASS grid-em (2 min)
   PASS speed-checks (11 min)
   PASS feat-checks (12 min)
   PASS fill-checks (13 min)
   PASS signal-em (1 min)
   53 passed, 0 failed

The sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS tse_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tse_top_pixel_mask: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_stripe_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_top_spares: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_top_stall_flag: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_stripe_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tse_top_175: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tse_top_feat_stage: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_top_175_feat_stage: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_stripe_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_top_fill: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_stripe_175_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_top_175_fill: 32 passed; not applicable: rebuilt, faults

A first release run, of commit 153b7cb, stopped at the 1.6 stage: under
``make -j 2 fill-stage`` the views of ``tse_stripe_fill`` started before
the partition's final database existed, since no rule named it as a
target. Commit 85bc34c makes the database and its parasitics targets of
the stage's final report, and writes each stamp through a temporary file
of its own make call, so that make calls in parallel lanes never share
one.

CI (``.ci/run``, empty HOME) on 85bc34c from a fresh clone passed 64 of
64 steps in 16.8 minutes, beside the release run at the lowest priority,
with all fourteen routed DEFs equal to the working build's
(``runs/ci_times.txt``). An earlier CI run of 153b7cb passed 64 of 64 in
17.4 minutes.
