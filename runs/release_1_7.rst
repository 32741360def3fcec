Release 1.7
===========

Commit f7a7227 was cloned afresh beside the working checkout, with
``build/`` a new, empty link, and ``make signoff RELEASE=1`` ran: every
level from the committed sources to GDS (the partitions of both grades
through their spare and 1.6 stages, and the two 1.7 tops), the hand-off
views, the sign-off command on the four configurations of release 1.7
with ``--release`` (where nothing may be open), two at a time, and every
project check. All seven routed DEFs came out identical to those of the
working build:

.. list-table:: Routed DEFs of the release build (sha256, first 12 digits)
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - DEF
     - Against
   * - ``tse_stripe``
     - 3cd693b4614e
     - release 1.6, equal
   * - ``tse_stripe_spares``
     - 56aec15749b2
     - release 1.6, equal
   * - ``tse_stripe_175_spares``
     - 3ae53c6a62c9
     - release 1.6, equal
   * - ``tse_stripe_fill``
     - f8b474986d29
     - release 1.6, equal
   * - ``tse_stripe_175_fill``
     - 37709c013c5b
     - release 1.6, equal
   * - ``tse_top_repair``
     - ba59146deb78
     - repair156-signoff-1, equal
   * - ``tse_top_175_repair``
     - a576c50ba3c8
     - repair175-signoff-1, equal

How the run went
----------------

* The layouts took 23 minutes: the partition 4, its spare stage 1, the
  175 MHz partition with its spares 5, the two 1.6 partitions 4, and the
  two 1.7 tops side by side 9.
* Both partitions' sign-off runs passed (31 checks each, 18 and 21
  minutes), as did the views (3 minutes), the views against flat timing
  of both tops (29 minutes), equivalence of every level, the 1.7
  equivalence, the floorplan, route, BIST-reset, open-net, model, case
  and bench steps.
* Both tops' sign-off runs were refused at once: "holds files that
  signoff did not write". A process of an earlier release run of commit
  5cca826, which had stopped at its 1.7 layout step and whose clone had
  been removed, went on in its sign-off lanes and started the tops' runs
  into the same absolute build path at the new run's start, where they
  crashed and left report.json and mutants.traceback. Those processes,
  and the rest of this run, were stopped. The steps that had not passed
  were then run in the same clone with the script's own commands and
  verdict files (the tops' sign-off with ``-j 6 --release``, the tests
  on the 1.6 RTL, the dispatch check, the hand-off, the tops' checks,
  the spare checks and the grid and signal current with their planted
  faults), after the stale folders were removed.

With those steps all 27 steps of the run passed and none failed:

::

   SIGNOFF PASS tse_stripe_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_stripe_175_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_top_repair: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tse_top_175_repair: 31 passed; not applicable: frozen, rebuilt, faults
   27 passed, 0 failed

The tops' runs took 42 and 38 minutes side by side; the record check
(19 of 19) and the lock check (3 of 3) passed in all four. The hand-off of
the four levels (3 minutes), the tops' checks (16 minutes: scan shift,
BIST 0x6116D551 on both final netlists, unknowns after reset, hold
buffers, TopMetal2 spacing, IR between the levels 0.377% and 0.409%, flat
timing, spare checks), the partitions' spare checks, and the grid and
signal current with their planted faults all passed. ``runs/signoff/``
holds the tops' verdict lines.

Earlier attempts
----------------

* Commit 5cca826: under ``make -j 2 repair-layout`` the spare stage of
  the 1.7 top looked for its start's routed constraints before the route
  had written them (no rule names that file). Commit 129ada0 names it as
  a target.
* Commit 129ada0: the flow's own make, a child of ``make -j 2``, looked
  for its floorplan's constraints before writing them. Commit f7a7227
  builds the two tops in two make calls side by side, and signs off the
  four configurations of release 1.7 alone.

CI
--

CI (``.ci/run``, empty HOME) on commit 5cca826 from a fresh clone passed
52 of 52 steps in 42.5 minutes, with two top sign-off runs and the
hand-off views of the working build beside it; the step times are in
``runs/ci_times.txt``. Its longest chain is the 156.25 MHz partition, its
spare and 1.6 stages, the top's route, spares, straps and fill, and the
top's checks. The commits after it add targets to two make rules that CI
uses, with the same recipes, and change the sign-off script and the
documents; CI was not run again on the release commit. An
earlier CI run of commit c029b33 failed three steps: the 1.7 tops' early
sign-off ran before their partition views existed, and the mask check's
own test needed the 1.2 top (commits 5d82a99 and a08463b).
