Release 1.4
===========

Commit 069b2ca was cloned afresh beside the working checkout, with
``build/`` a new, empty link, and ``make signoff RELEASE=1`` ran in 123
minutes: both 1.0 levels from the committed sources to GDS, the release
1.1 ECO, the release 1.2 spare cells, the release 1.3 change in metal on
the 1.2 top, both levels of the 175 MHz grade with their spares, the
hand-off views of all eight, the sign-off command on each with
``--release`` (where nothing may be open), and every project check. All
eight routed DEFs came out identical to those of the working build:

.. list-table:: Routed DEFs of the release build (sha256, first 12 digits)
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - DEF
     - Against
   * - ``tse_stripe``
     - 3cd693b4614e
     - release 1.3, equal
   * - ``tse_top``
     - e9d25af37b9d
     - release 1.3, equal
   * - ``tse_top_pixel_mask``
     - 6f608dc68fc2
     - release 1.3, equal
   * - ``tse_stripe_spares``
     - 56aec15749b2
     - release 1.3, equal
   * - ``tse_top_spares``
     - 02d8d16f2abb
     - release 1.3, equal
   * - ``tse_top_stall_flag``
     - 087287108a76
     - release 1.3, equal
   * - ``tse_stripe_175``
     - 3ae53c6a62c9
     - stripe175-signoff-5, equal
   * - ``tse_top_175``
     - 02828e01487b
     - top175-signoff-8, equal

Every figure of the README's Release 1.4 table therefore holds for the
release. The two 175 MHz layouts stand in the spare levels' folders
(``build/tse_stripe_175_spares``, ``build/tse_top_175_spares``), from
which their sign-off configurations read them.

.. code-block:: text

   == layout                      PASS
   == eco                         PASS
   == spares                      PASS
   == stall-flag                  PASS
   == speed-layout                PASS
   == views                       PASS
   SIGNOFF PASS tse_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tse_top_pixel_mask: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_stripe_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_top_spares: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_top_stall_flag: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_stripe_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tse_top_175: 31 passed; not applicable: frozen, rebuilt, faults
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
   == handoff                     PASS
   == layout-checks               PASS
   == eco-checks                  PASS
   == spares-checks               PASS
   == stall-checks                PASS
   == speed-trial                 PASS
   == speed-checks                PASS
   35 passed, 0 failed

The clone stood beside the working checkout, so the lock check compared
the locked files and passed in all eight configurations (3 of 3 items
each). The record check passed in all eight (19 of 19 items), against
``runs/signoff.csv``.

Times
-----

This was the first run of ``make signoff`` in two lanes on the design.
The layouts of all eight configurations and their hand-off views took 17
minutes. The
eight sign-offs then ran one after another in 81 minutes (9 to 13 minutes
each, the 175 MHz top's 9). Beside them, the second lane ran
the tops' views against flat timing (57 minutes with two jobs) and the
other checks that read only the layouts, and was done 13 minutes before
the last sign-off. The hand-off, which found its views already written,
took under a minute, and the checks on sign-off's reports, the IR between
the levels and the trial took the last 25 minutes. Release 1.3 took 150
minutes for six configurations, in one lane.

.. list-table:: Time of the release run by phase
   :header-rows: 1
   :widths: 40 20 40

   * - Phase
     - Wall time
     - Ended at (minute of the run)
   * - layouts (six released, two 175 MHz) and views
     - 17 min
     - 17
   * - sign-off lane, eight runs
     - 81 min
     - 98
   * - layout lane (views against flat timing, equivalence, gate-level,
       floorplan, benches, mask and open-net tests)
     - 68 min
     - 85
   * - hand-off, layout, ECO, spare, stall and 175 MHz checks, trial
     - 25 min
     - 123

CI on the release commit
------------------------

CI (``.ci/run``, which runs ``make check``) on the release commit 069b2ca,
from a fresh clone with an empty HOME, after the release run had ended:
37 passed, 0 failed, in 25 minutes 2 seconds. Its build's eight routed
DEFs equal those above.

Changes after the release commit
--------------------------------

The commits after 069b2ca change no input of any layout, and the eight
routed DEFs stay those above. They add ``make speed-bist-test`` (test
plan, BIST start and input stall) to ``make speed-checks`` and CI, with
its results in the specification, interface, test plan and README: the
five BIST controllers start in one cycle, the partitions' macros begin
their march 10 cycles after the top's (as in every release), the March C-
sequence at all 30 macros, and INPUT_STALL's capture window during a
BIST. ``make speed-bist-test`` passed on its own in 53 seconds; the release
run above did not include it. CI from a fresh clone of commit 03c719a,
with the patched source trees made first and ``make speed-bist-test``
among its steps, passed: 39 passed, 0 failed, in 27 minutes 24 seconds.
