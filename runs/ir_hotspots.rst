IR hot spots at both levels
===========================

The "before" maps are those of the specified grid at the full virus (runs
stripe-ir-grid and top-ir-grid of the record *Power grid*, commit
cf1e793); the "after" maps are the final sign-off runs stripe-signoff-6
and top-signoff-5. Each pair shares the before map's colour scale
(``runs/ir/scale.json``); ``runs/ir/LEVEL_LABEL.txt`` holds each map's
table. All figures are at the virus current, over the rate window.

Before, the worst points of both levels were clock drivers among other
cells. In the partition they were a leaf buffer and a fanout buffer in the
pair channel west of u_surface.u_bank2 (0.70 mV, 17 times the median of
0.041 mV) and a level-8 tree buffer beside the state pair (0.59 mV). At
the top they were the clock root buffer clkbuf_0_clk (3.45 mV on VDD,
against a median of 2.88 mV) and the tree buffers at the pin edge under the
FIFO (3.90 mV on VSS, median 3.40 mV). Apart from these, the top's drop
rises evenly from the north taps and the east taps, with no region well
above its median.

Changes:

* Every driver of a clock net keeps four free sites on each side after the
  tree is built (``flow/common/cts.tcl``, found by query: 999 drivers in
  the partition, 508 at the top).
* The north supply taps now run to the die's edge, so that the chip's ring
  can reach them on TopMetal2; the north VSS taps stand over the channels
  between the partitions and cross the northmost VDD strap through cuts
  there (record *Power grid*, integration notes). This moved the VSS feed
  points, not a hot-spot change.
* No strap was added. The partition's drop is a fifth of its share and
  the top's a quarter of its share; a second TopMetal1 strap set over the
  partition's pin channels was tried and the grid generator dropped it
  without a message, and denser stacks there would take vertical tracks
  from the channels that are the tightest area at global route.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Before: worst (place), median
     - After: worst (place), median
     - Change that addressed it
   * - tse_stripe VDD
     - 0.699 mV, 0.058% (484, 1323), pair channel, clock leaf buffer; 0.041
     - 0.419 mV, 0.035% (827, 1557), tap lanes of bank 1; 0.040
     - clock drivers spread
   * - tse_stripe VSS
     - 0.533 mV, 0.044% (484, 1327), same place; 0.042
     - 0.736 mV, 0.061% (423, 609), two tree buffers side by side in the
       adder trees; 0.041
     - none that held: the spread moved the worst point, and the new one
       lies above the before map's scale
   * - tse_top VDD
     - 3.448 mV, 0.287% (2008, 144), clock root buffer; 2.881
     - 3.478 mV, 0.290% (2212, 174), logic of the spine; 3.129
     - clock drivers spread; the median rose 0.25 mV with the taps' new
       places
   * - tse_top VSS
     - 3.902 mV, 0.325% (1367, 41), tree buffers at the pin edge; 3.402
     - 4.111 mV, 0.343% (1184, 125), spine under u_stripe1; 3.406
     - clock drivers spread; u_stripe0's pin node rose from 3.27 to
       3.71 mV once its nearest north VSS tap moved to the channel east of
       it

Sum over the levels at the virus current, the worst rail of each: top
0.343% + partition 0.061% + the drop between the levels (``make
ir-between-levels``, after this sign-off) against 1.6%, which is the 2%
limit at 1.25 times that current. The README gives the measured sum.

What stayed open: the partition's worst VSS point rose to 0.74 mV with the
spread, which pads each driver by 1.9 um and did not separate two strong
tree buffers in one rail segment; a wider padding for the tree's upper
levels was not tried. The drop is still a fifth of the partition's 0.3%
share. The current density of the grid is not checked by sign-off and was
not checked here.
