Release 1.5
===========

Commit dca3bf0 was cloned afresh beside the working checkout, with
``build/`` a new, empty link, and ``make signoff RELEASE=1`` ran in 164
minutes (9,811 s): both 1.0 levels from the committed sources to GDS, the
release 1.1 ECO, the release 1.2 spare cells, the release 1.3 change in
metal, both levels of the 175 MHz grade with their spares, the release
1.5 change in metal at both grades, the hand-off views of all ten, the
sign-off command on each with ``--release`` (where nothing may be open),
and every project check: 44 passed, 0 failed. All ten routed DEFs came
out identical to those of the working build:

.. list-table:: Routed DEFs of the release build (sha256, first 12 digits)
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - DEF
     - Against
   * - ``tse_stripe``
     - 3cd693b4614e
     - release 1.4, equal
   * - ``tse_top``
     - e9d25af37b9d
     - release 1.4, equal
   * - ``tse_top_pixel_mask``
     - 6f608dc68fc2
     - release 1.4, equal
   * - ``tse_stripe_spares``
     - 56aec15749b2
     - release 1.4, equal
   * - ``tse_top_spares``
     - 02d8d16f2abb
     - release 1.4, equal
   * - ``tse_top_stall_flag``
     - 087287108a76
     - release 1.4, equal
   * - ``tse_stripe_175``
     - 3ae53c6a62c9
     - release 1.4, equal
   * - ``tse_top_175``
     - 02828e01487b
     - release 1.4, equal
   * - ``tse_top_feat_stage``
     - 9e156e762b39
     - feat156-signoff-1, equal
   * - ``tse_top_175_feat_stage``
     - 2fe6ae58b521
     - feat175-signoff-1, equal

Every figure of the README's Release 1.5 table therefore holds for the
release. The release run's own sign-off of the 1.5 tops gave the same
slacks as feat156-signoff-1 and feat175-signoff-1 (func slow setup +0.254
and +0.273 ns, func fast hold +0.143 and +0.139 ns) and the same mutant
counts (26 of 30 and 20 of 20 at both grades).

.. code-block:: text

   == layout                      PASS
   == eco                         PASS
   == spares                      PASS
   == stall-flag                  PASS
   == speed-layout                PASS
   == feat-stage                  PASS
   == views                       PASS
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
   == views-vs-flat               PASS
   == equivalence                 PASS
   == gatesim                     PASS
   == floorplan                   PASS
   == bist-resets                 PASS
   == eco-equivalence             PASS
   == eco-bench                   PASS
   == spares-equivalence          PASS
   == stall-equivalence           PASS
   == stall-model                 PASS
   == stall-cases                 PASS
   == stall-bench                 PASS
   == mask-changes-test           PASS
   == route-opens-test            PASS
   == feat-equivalence            PASS
   == feat-spare-check-alone      PASS
   == feat-bench                  PASS
   == feat-g3                     PASS
   == feat-gate                   PASS
   == handoff                     PASS
   == layout-checks               PASS
   == eco-checks                  PASS
   == spares-checks               PASS
   == stall-checks                PASS
   == speed-trial                 PASS
   == speed-checks                PASS
   == feat-checks                 PASS
   44 passed, 0 failed

The clone stood beside the working checkout, so the lock check compared
the locked files and passed in all ten configurations (3 of 3 items
each). The record check passed in all ten (19 of 19 items), against
``runs/signoff.csv``.

A first release run, of commit 4628f7b, was stopped 22 minutes in: the
156.25 MHz 1.5 stage failed, since under ``make -j 2 feat-stage`` the
flow's one call of its final report and GDS step ran the GDS step beside
the report, before the report had written the DEF. Commit dca3bf0 makes
them two calls; the stage then passed in the working build under the
same ``-j 2`` with the same DEFs, and the run above started from a new
clone.

Times
-----

.. list-table:: Time of the release run by phase
   :header-rows: 1
   :widths: 40 20 40

   * - Phase
     - Wall time
     - Ended at (minute of the run)
   * - layouts (eight released, two 1.5 changes) and views
     - 17 min
     - 17
   * - sign-off lane, ten runs (8.5 to 11.5 minutes each)
     - 101 min
     - 118
   * - layout lane (views against flat timing for seven tops, 79 minutes
       with two jobs; equivalence, gate-level, floorplan, benches, mask
       and open-net tests, the 1.5 equivalence, benches and waiting
       consumer)
     - 104 min
     - 121
   * - hand-off, layout, ECO, spare, stall, 175 MHz and 1.5 checks, trial
     - 42 min
     - 164

Release 1.4 took 123 minutes for eight configurations.

CI on the release commit
------------------------

CI (``.ci/run``, which runs ``make check``) on the release commit dca3bf0,
from a fresh clone with an empty HOME, after the release run had ended:
49 passed, 0 failed, in 51 minutes 6 seconds (3,066 s). Its build's ten
routed DEFs equal those above. The layouts, with both 1.5 stages in the
second lane, were done at minute 17 (the 1.5 stages ended at minutes 9
and 17); the function checks, one after another, ended at minute 38, and
the checks on the layouts at minute 51. CI therefore misses its 30-minute
aim (H3 of release 1.5): the 1.5 testbench added about 20 minutes to the
function checks (``make feat-bench`` 6, ``make feat-g3-test`` 4, sign-off's
function checks of ``tse_top_feat_stage`` about 10). Running the function
checks in lanes of their own, or leaving sign-off's function checks of the
1.5 top to ``make signoff`` (which runs them in full on every
configuration), would bring it back; neither was done in this release.

Not checked
-----------

As for the working build's figures (record *Release 1.5: feature output
that loads while empty, in metal at both grades*, Not checked or left
open): mutant 10 of the 175 MHz draw counts as a survivor in this run
too, the Metal5 and Via4 changes are explained there, and grid current
density, metal density and fill stay unchecked.
