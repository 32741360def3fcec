Power grid: Metal5 straps and the spine's joins to the partitions
==================================================================

Up to commit ce1541c both levels had the platform's grid: Metal1 rails
joined to TopMetal1 straps by stacked vias alone, the SRAMs' Metal4 supply
bars joined straight up to TopMetal1, and at the top TopMetal2 over that.
The specification's grid has Metal5 straps east to west at both levels, and
the top's spine joined the grid over the partitions only through the few
TopMetal1 straps in the 30 um channels, which is what left the 97 mV VSS
island of top-signoff-1.

Commit cf1e793 builds the grid of the specification (Power grid and IR
drop). The grid generator makes the Metal1 rails, the TopMetal1 straps and
their via stacks; a stage after it (flow/common/metal5_straps.tcl) lays the
Metal5 straps. Over the logic each lies on a rail of its own net and merges
with that rail's via stacks, so it needs no vias of its own. Over an upright
SRAM one lies on each Metal4 supply bar, since rotated bars run east to
west and no east-west strap can cross them, with two-row Via4 arrays
between the bar's existing stacks. The partition's TopMetal1 pins now reach
both edges of its die, and at the top the spine's TopMetal1 straps stand at
the places of those pins; a second stage (flow/tse_top/partition_joins.tcl)
closes the gap that the grid generator leaves at each partition's south
edge, 408 joins in all.

Two first attempts failed. Metal5 straps in the grid generator's own grid
stopped it with PDN-0179 (it could not repair the channels between the
macros), and its macro grids put straps over the bars at the wrong phase
for half the orientations. The first routed partition with the stage's
straps, 1.6 um wide, had 570,929 markers at the router's final check: Via4
arrays off the manufacturing grid and on top of the existing stacks, and
TopVia1 single cuts on Metal5 wires 1.4 um wide or wider, which need two.
Straps of 1.2 um, vias on the 5 nm grid and arrays only between the stacks
routed with no marker.

.. code-block:: text

   partition, global route (Metal5)      resource   demand   usage
   ce1541c, no Metal5 straps              390,120   96,119   24.6%
   1.6 um straps                          326,184   85,740   26.3%
   1.2 um straps (cf1e793)                333,665   85,350   25.6%

The floorplan check in CI now reads each level's supply layers: rails,
Metal5 straps running east to west at their width, TopMetal1 straps north
to south at 20 um, at the top TopMetal2, a Metal5 strap with Via4 on every
east-west SRAM supply bar, and at the top a spine strap under every
partition supply pin. Run on the final layouts of ce1541c (its placed ones
were not kept, so the scan part of the check, written for placed layouts,
fails there too), the supply part fails as it should:

.. code-block:: text

   FAIL VDD has 0 Metal5 straps
   FAIL VDD TopMetal1 pin at x 1016.4 does not reach both edges of the die
   FAIL u_state.u_bank0.u_macro VDD: 132 of 132 east-west supply bars lack a Metal5 strap with Via4
   ... (the same for VSS and for every SRAM)
   FAIL VDD has 14 Metal5 straps                         (tse_top: the FIFO macros' only)
   FAIL VDD TopMetal1 straps mostly 40.0 um apart, not 20 um
   FAIL u_stripe0 VDD: 0 of 0 TopMetal1 supply pins go on into the spine
   ... (the same for VSS and every partition)

IR drop at the virus, before and after the grid, both with the virus
workload of the next record and its rate window (sign-off's power and ir
checks alone). The top takes each partition at its own run's power.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - ce1541c grid (runs stripe-ir-oldgrid, top-ir-oldgrid)
     - cf1e793 grid (runs stripe-ir-grid, top-ir-grid)
   * - tse_stripe VDD
     - 0.478 mV (0.040%)
     - 0.699 mV (0.058%), in the pair channel west of u_surface.u_bank2
   * - tse_stripe VSS
     - 0.446 mV (0.037%)
     - 0.533 mV (0.044%), same place
   * - tse_top VDD
     - 9.56 mV (0.80%), spine's west end (550, 31)
     - 3.45 mV (0.29%), at the clock root buffer (2012, 143)
   * - tse_top VSS
     - 9.30 mV (0.78%), at u_stripe0's pin node
     - 3.90 mV (0.33%), clock buffers at the pin edge (1367, 41)
   * - power (partition, top)
     - 40.24 mW, 191.07 mW
     - 39.71 mW, 189.15 mW

The joins take the top's drop from 0.80% to 0.33%: the spine is now fed
from the whole grid over the partitions, and its median drop (3.40 mV on
VSS) lies close to the partitions' pin nodes (2.4 to 3.6 mV). The
partition's worst point rose by 0.2 mV; it moved with the new placement
into the tap lanes of a pin channel, and is the hot spot of the next
stage's work. The partition's drop is a fifth of its 0.3% share either
way.

Not checked here: the router's Metal5 track loss at the top (its overflow
of 186 tracks on 179 gcell edges at global route routed with no marker),
and the current density of the straps, which sign-off does not judge.
