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

Targets of release 1.0
----------------------

This table stood in the README while release 1.0 was the newest.

Both levels give SIGNOFF PASS: ``tse_stripe`` in run stripe-signoff-6 and
``tse_top`` in run top-signoff-5, on the layouts of commit 9c4b102 (RTL
of commit 47b70bf, the two changes after the freeze that the design review
lists as F1 and F2). The figures below are from those runs and from the
project's own checks on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Target
     - Limit
     - Measured (run)
   * - Static IR drop per rail at 1.25 times the virus current
     - 2% (1.6% at the virus current: 1.3% top, 0.3% partition)
     - 0.405% at the virus current: top 0.343% (VSS), partition 0.061%
       (VSS), between the levels 0.0010% (top-signoff-5,
       stripe-signoff-6, ``make ir-between-levels`` on their layouts)
   * - Timing in func and shift, slow and fast corners
     - closed with parasitics
     - setup +0.259 ns and hold +0.119 ns (top-signoff-5), +0.211 ns and
       +0.138 ns (stripe-signoff-6), both modes and corners; the flow's
       final figures equal sign-off's within 1 ps (record *Flow timing
       against sign-off*); flat timing across the hierarchy +0.334 ns and
       +0.023 ns (``make flat-timing`` in the release run of record
       *Release 1.0*, nominal wires at both corners, a miss of the check
       listed under Release 1.1)
   * - Hold buffers
     - under 2% of cell area
     - 0.46% (partition), 0.75% (top) (``make hold-buffers`` on the
       layouts of stripe-signoff-6 and top-signoff-5)
   * - BIST on all 30 macros, final netlist
     - signature 0x6116D551
     - passes on the final netlists of both levels, combined signature
       0x6116D551, each partition 0x30665F65 (``make gatesim`` on the
       netlists of stripe-signoff-6 and top-signoff-5)
   * - Event rate, power-virus run
     - 125 Mevent/s or more
     - 125.00 Mevent/s (top-signoff-5)
   * - Power at the virus
     - none
     - top 190.36 mW (top-signoff-5), partition 39.99 mW
       (stripe-signoff-6)
   * - Outline
     - 1,830,000 um2 (partition), 8,870,000 um2 (top)
     - 1,829,264 um2 and 8,866,766 um2 (stripe-signoff-6, top-signoff-5)
   * - Size
     - KERNELS nearest 27,000 partition cells
     - KERNELS = 4: 35,277 cells synthesized per partition; 148,622
       cells over all levels (stripe-signoff-6, top-signoff-5)

Closed: the specified grid with Metal5 at both levels and the spine joined
to the partitions' supply pins (record *Power grid*); the power virus with
98% of taps nonzero (*Power virus*); readable IR maps before and after the
hot-spot work (*IR hot spots*, ``runs/ir/``); the top's mutants, 26 of 30
(*Top mutants*); the BIST entry assertion restored and its reset runs
(*BIST entry check and spare feature-buffer entries*); flow timing that agrees with sign-off
(*Flow timing against sign-off*); the spare feature-buffer entries defined; the
outline goals; the hand-off views and the integration notes.

Open: nothing stands in ``signoff/pending``. Known weaknesses, each in its
record: the partition's worst VSS point rose with the clock-driver spread
(0.74 mV, a fifth of its share); four top mutants survive with an argument
that no input shows them; the grid's current density, metal density and
fill are not checked; the flow's global-route estimates stay 0.3 to 0.5 ns
optimistic before the routed repair.

Release 1.0 is commit 9c4b102. From a fresh clone of it, ``make signoff
RELEASE=1`` built both levels, gave SIGNOFF PASS for ``tse_stripe`` and
``tse_top`` under the release bars, and passed every project check (9
passed, 0 failed); the routed layouts were identical to those of the runs
above, so the figures of the table hold for the release (record *Release
1.0*, this record). The sign-off command was version 1.6d;
the versions of the synthesis, layout, simulation and equivalence tools are
in ``tools/README.rst``.
