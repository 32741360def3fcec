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

Targets of release 1.1
----------------------

This table stood in the README while release 1.1 was the newest.

Release 1.1 adds the hot-pixel mask: MASK0 to MASK3 at 0x08 to 0x0B and
REVISION at 0x05, which reads 0x0001 (interface, Top registers
and Hot-pixel mask). A masked event makes no own event and no halo write,
and still counts for the time entries. The 1.0 RTL and scripts are
unchanged; the 1.1 RTL, model, testbench and cases are patches in
``eco/``, and ``make eco`` runs the ECO stage
``flow/tse_top_pixel_mask/eco.tcl`` on the released top's routed database
(record *Release 1.1 ECO*). The figures
below are from run mask-signoff-1 of ``signoff/tse_top_pixel_mask.toml``
and the project's checks on the same layout (``make eco-checks``, run
flat-eco-3 for flat timing), on commit 585ff38; the partition is the 1.0
one of stripe-signoff-6.

.. image:: tse_top_pixel_mask_eco_cells.png
   :width: 500
   :alt: the new cells of the ECO, highlighted, by the dispatcher on the spine

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Target
     - Limit
     - Measured (run)
   * - Static IR drop per rail at 1.25 times the virus current
     - 2% (1.6% at the virus current: 1.3% top, 0.3% partition)
     - 0.407% at the virus current: top 0.344% (VSS 4.132 mV; VDD
       3.555 mV, 0.296%), partition 0.061%, between the levels 0.0010%
       (mask-signoff-1, stripe-signoff-6, ``make eco-checks``); maps on
       the 1.0 scales in ``runs/ir/tse_top_pixel_mask_*_eco.png``
   * - Timing in func and shift, slow and fast corners
     - closed with parasitics
     - setup +0.260 ns and hold +0.145 ns, both modes and corners
       (mask-signoff-1)
   * - Flat timing by corner, each corner's wires (release 1.0 review
       finding)
     - inside a level within about 0.05 ns of sign-off
     - 1.0 layouts (flat-1.0-corners): func slow setup +0.211 ns, hold
       +0.219 ns, func fast +2.119 ns and +0.119 ns; 1.1 (flat-eco-3):
       func slow +0.211 ns and +0.313 ns, func fast +2.109 ns and
       +0.138 ns; every worst path inside a level within 0.005 ns of
       sign-off (record *Flat timing with each corner's wires*)
   * - Hold buffers
     - under 2% of cell area
     - 0.84% (top), 0.46% (partition) (``make eco-checks``)
   * - BIST on all 30 macros, final netlist
     - signature 0x6116D551
     - passes on the ECO's netlist with the 1.0 partition
       (``make eco-checks``)
   * - Event rate, power-virus run
     - 125 Mevent/s or more
     - 125.00 Mevent/s (mask-signoff-1); the latency records of the
       testbench pass in every run
   * - Power at the virus
     - none
     - 191.26 mW (mask-signoff-1), 190.36 mW in 1.0
   * - ECO: cells added, removed, moved
     - at most 700, 0, 0 (goals)
     - 579, 0, 0, with none resized and 1,083 nets rerouted
       (mask-signoff-1)
   * - Mutants of the 1.1 design
     - 26 of 30, 14 of 20
     - 26 of 30 and 20 of 20, the survivors those of 1.0 (mask-signoff-1)
   * - Outline
     - 8,870,000 um2
     - 8,866,766 um2, pins, pin order and outline frozen

Release 1.1 is commit cff122e. From a fresh clone of it, ``make signoff
RELEASE=1`` built both 1.0 levels and the ECO, gave SIGNOFF PASS for
``tse_stripe``, ``tse_top`` and ``tse_top_pixel_mask`` under the release
bars, and passed every project check (14 passed, 0 failed); the three
routed DEFs were identical to those of the runs above, so the figures of
this table hold for the release (record *Release 1.1*,
this record).

Closed in 1.1: the mask and REVISION with their tests (test plan,
Release 1.1), the ECO as a scripted stage with its own sign-off and goals,
flat timing with each corner's wires, and the ECO's hand-off views
(``build/handoff/tse_top_pixel_mask/``).

Open in 1.1: nothing stands in ``signoff/pending``. The 1.0 flat-timing
figures in the table above came from the old check with nominal wires and
the top's budgets resolved on the flat design, which read hold 0.2 ns low
at the slow corner; the corrected check finds no miss on the 1.0 layouts.
Known weaknesses: the new VDD worst point by the dispatcher lies 0.075 mV
over the 1.0 top's; the ring decode sits 1.8 mm from the mask registers,
which costs 118 mm of wire; two time-rule faults (a time entry that takes
lane 1's timestamp, and a masked first beat that marks the entry sent
without sending it) change no output of the testbench and are listed in
the test plan.
