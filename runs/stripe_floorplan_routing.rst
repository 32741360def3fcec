Partition floorplan: stacked banks against upright columns
==========================================================

The partition was first floorplanned as the architecture planned it: the
seven SRAMs lying flat in a stack over the west 787 um of the core, each
pin channel between facing banks, a 60 um routing strip and a cell column
to the east of the stack, and the south band below it. Global routing of
that placement after the clock tree (run ``stack-grt``) stopped with
GRT-0116:

.. code-block:: text

   Metal2    90376  58978  65.26%   0 / 10 / 10277
   Metal3   179199 110756  61.81%   9 /  0 /  5737
   Metal4   257480 131143  50.93%   0 /  4 /  6270
   Metal5   423023 176716  41.77%   3 /  0 /  2385
   Total    950078 477593  50.27%  12 / 14 / 24669
   GRT-9012 9% of the die asks for more than detailed routing can fill, up to 250%
   GRT-1285 1480 nets must cross the edge of the area from (0.0, 432.0) to
            (1025.3, 1231.2) um, but ... the router counts 998 tracks across it

Diagnosis
---------

Every pin channel of the stack is a pocket that only its east end joins to
the rest of the partition: the macros block Metal1 to Metal4 and Metal5
runs east to west, so no wire crosses a bank north to south. All traffic
between the channels and the south band therefore shares the vertical
tracks of the strip and the cell column, about 238 um wide. Counting the
nets whose pins lie on both sides of a horizontal cut through each macro
gave 848 nets at the lowest state bank and 494 to 598 through the banks,
against about 560 vertical tracks there after the layer adjustments. The
south band (327 um) holds less than the logic that belongs in it (the
adder trees alone are 205,000 um2), so the placer spreads that logic into
the channels and the column, and many nets cross between pockets.

Lowering the Metal2 and Metal3 adjustments to 0.3 left 18,104 tracks of
overflow. Fencing each bank's lanes and port into its own channel and the
state logic into the state channel (run ``stack-fences``) made the cuts
worse, 1,491 nets at the lowest state bank, because the planned traffic
itself (lane outputs, bank inputs, the BIST bus and read-back, the scan
enable and reset trees) then crosses every cut.

Fix
---

The macros stand upright, as the architecture's fallback describes. The
five timestamp banks form a row of columns across the north part of the
core: a single bank beside a 106 um channel at the west edge and two
mirrored pairs around 160 um channels, each channel open at its south end
to the logic below. The state pair stands upright in the south-west corner
around a 150 um channel, its top 208 um below the banks so that the west
channel's wires can turn east. The ports moved east of the state pair.
Each channel now carries only its own banks' traffic, and no cell column
serves as a corridor. Over the upright banks the SRAMs' Metal4 supply pins
run east to west, so the TopMetal1 straps, now 2 um wide at a 20 um pitch,
join them through Metal5.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Global route overflow (tracks)
     - Gcell edges short of tracks
     - Detailed route violations
   * - stack-grt
     - stacked banks
     - 24,669
     - 4,498
     - not run
   * - upright-grt
     - upright columns
     - 4,182 (Metal2 2,978, Metal4 1,201)
     - 0
     - 0
   * - stripe-final-2
     - upright columns, final flow
     - 5,599 (Metal2 3,302, Metal4 2,281)
     - 0
     - 0

Overflow is counted against the adjusted capacities (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15). The remaining overflow lies at the south ends
of the pair channels, where every net of two banks turns out of the
channel, and in no gcell over 112% of what detailed routing can fill; the
router closed it without a violation.
