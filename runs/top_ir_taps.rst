Top: static IR drop and the east supply taps
============================================

The first whole sign-off of ``tse_top`` (run ``top-signoff-1``) failed the
drop on both rails at the power virus (the workload run, with the four
partitions at their own run's 20.65 mW each):

.. code-block:: text

   FAIL  ir   fail drop/VDD: 1.4264 % (at most 1.3), 17.1 mV at _17400_ (572.16, 30.733)
              fail drop/VSS: 8.1103 % (at most 1.3), 97.3 mV at clkbuf_3_1__f_clk (3304.08, 283.889)

Every spine cell's VSS pin read 94 to 97 mV, the partitions' VSS pins only
4.5 mV, so the spine's ground floated as one island. The top's TopMetal1
straps stop where the partitions begin, so the spine's grid (its TopMetal2
straps below y = 321 um and its TopMetal1 straps) joins the grid over the
partitions only through the few TopMetal1 straps in the 30 um channels and
the margins. The east taps stood at the ends of the straps nearest a sixth,
a half and five sixths of the die height; VSS's lowest one landed on the
strap at y = 341 um, just north of the spine, so the whole spine's ground
current crossed the channels. VDD's lowest tap happened to land on a spine
strap, which fed its spine from the east end alone and left 17 mV at the
west end.

The east taps now go to the east ends of each rail's lowest, middle and
highest straps over the spine, which is where the current peaks and which
lies farthest from the north taps; the north taps feed the partitions. The
tap shapes are also placed on whole microns, since the first run's north
taps broke the TopMetal2 pin grid rule in DRC (16 markers,
``topmetal2_pin_Offgrid``).

.. list-table::
   :header-rows: 1

   * - Rail
     - top-signoff-1
     - after the taps (run ``top-ir-2``)
     - final layout (run ``top-signoff-3``)
     - limit at the virus current
   * - VDD
     - 17.1 mV, 1.43%
     - 6.13 mV, 0.51%
     - 7.24 mV, 0.60%
     - 1.3%
   * - VSS
     - 97.3 mV, 8.11%
     - 5.99 mV, 0.50%
     - 6.34 mV, 0.53%
     - 1.3%

The final layout was rebuilt after the last RTL change (commit 55eba90),
with the partitions' power at 21.45 mW each; its maps are the "after"
maps.

The maps of these runs were replaced by those of the records *Power
grid* and *IR hot spots*, which show the specified grid at the full virus.

With the partition's own 0.038% (``stripe-signoff-5``) and the drop along
the partition's TopMetal1 pins between the top's vias (0.0005%, from
``make ir-between-levels``), the sum is 0.641% at the virus current,
against 1.6% for the 2% limit at 1.25 times that current.
