================================
hallway-tse integration notes
================================

``tse_top`` is a hard block of 4211.12 x 2105.56 um in IHP SG13G2. It holds
the spine logic, the two FIFO SRAMs and four placed copies of the partition
``tse_stripe``, and is placed on the chip as one macro with its origin at
the lower left corner. Its signals use Metal1 to Metal5 and its pins sit on
the south and west edges. Supply enters only at twelve TopMetal2 taps on
the north and east edges, which the chip's ring must meet. ``make handoff``
writes the GDS, LEF, Liberty (three corners, both modes), netlist, SPEF and
SDC of the block under ``build/handoff/tse_top/``, those of release 1.1,
with the hot-pixel mask, under ``build/handoff/tse_top_pixel_mask/``
(section Release 1.1), and those of release 1.2, with spare cells at both
levels, under ``build/handoff/tse_top_spares/`` and
``build/handoff/tse_stripe_spares/`` (section Release 1.2). Each later
release's section names its folders. Release 1.5 (section Release 1.5)
takes the place of the 1.3 top at 156.25 MHz and of the 1.4 top at
175 MHz, and release 1.7 (section Release 1.7) that of the 1.6 top of
each grade.

The behaviour at the pins is defined in the *hallway-tse interface*
document, and the reasons for the floorplan, clocks and grid in the
*hallway-tse specification*. Each figure below names the run that made it.
Power and IR figures are estimates, because the top takes each partition
at a fixed power and the activity comes from a simulation without cell
delays.

Pins
====

Every signal pin is a rectangle that touches the die edge. On the south
edge it is on Metal2, 0.20 um wide and 0.72 um deep (centre y = 0.36 um),
and on the west edge it is on Metal3, 0.72 um deep and 0.20 um wide
(centre x = 0.36 um). Pins stand on the routing tracks (Metal2 at a
0.48 um pitch in x, Metal3 at 0.42 um in y), so a bus has two step sizes.
Positions are pin centres, read from the routed DEF of run
``top-signoff-5``. The north and east
edges hold no signal pin, only supply taps.

.. list-table:: South edge, west to east (x in um)
   :header-rows: 1
   :widths: 30 8 10 12 12 28

   * - Pins
     - Dir
     - Layer
     - First x
     - Last x
     - Pitch (um)
   * - ev_valid
     - in
     - Metal2
     - 465.12
     -
     -
   * - ev_ready
     - out
     - Metal2
     - 488.16
     -
     -
   * - ev_data[63] to ev_data[0]
     - in
     - Metal2
     - 511.20
     - 1962.72
     - 23.04
   * - clk
     - in
     - Metal2
     - 2105.76
     -
     -
   * - feat_valid
     - out
     - Metal2
     - 2145.60
     -
     -
   * - feat_ready
     - in
     - Metal2
     - 2155.68
     -
     -
   * - feat_last
     - out
     - Metal2
     - 2165.76
     -
     -
   * - feat_data[63] to feat_data[0]
     - out
     - Metal2
     - 2175.36
     - 2805.60
     - 10.00 mean (steps of 10.08 and 9.60)

The event pins follow the sensor interface's order (ev_valid, ev_ready,
then ev_data from bit 63 down) and lie under the FIFO macros. clk is at the
centre of the south edge, where the clock root stands.

.. list-table:: West edge, south to north (y in um)
   :header-rows: 1
   :widths: 30 8 10 12 12 28

   * - Pins
     - Dir
     - Layer
     - First y
     - Last y
     - Pitch (um)
   * - rst_n
     - in
     - Metal3
     - 39.90
     -
     -
   * - ring_rst_n
     - in
     - Metal3
     - 44.10
     -
     -
   * - ring_clk
     - in
     - Metal3
     - 47.88
     -
     -
   * - ring_sel
     - in
     - Metal3
     - 52.08
     -
     -
   * - ring_din
     - in
     - Metal3
     - 55.86
     -
     -
   * - ring_dout
     - out
     - Metal3
     - 60.06
     -
     -
   * - test_mode
     - in
     - Metal3
     - 63.84
     -
     -
   * - scan_en
     - in
     - Metal3
     - 68.04
     -
     -
   * - scan_in[0] to scan_in[15]
     - in
     - Metal3
     - 71.82
     - 131.88
     - 4.00 mean (steps of 4.20 and 3.78)
   * - scan_out[0] to scan_out[15]
     - out
     - Metal3
     - 136.08
     - 196.14
     - 4.00 mean (steps of 4.20 and 3.78)

Scan bits 3p to 3p+2 are the chains of partition p, bits 12 to 14 the
top's core chains (clk) and bit 15 the ring chain (ring_clk).

Supply taps
===========

VDD and VSS have six TopMetal2 taps each, three on the north edge and
three on the east edge. They are the block's only supply pins, and each
touches the die's edge. A north tap is 20 um wide and runs from its rail's
northmost strap to the north edge: VDD's at about a sixth, a half and five
sixths of the width, each over a partition, and VSS's over the three
channels between the partitions, where they cross VDD's northmost strap
through cuts 30 um wide. An east tap is the 20 um end of a 12 um strap over
the spine. The currents are those of every grid segment and via that joins
the tap shape to the rest of the grid, from sign-off's static IR solution
at the power virus (run ``top-signoff-5``, the virus rate window), made by
``scripts/tap_currents.py``. Each rail's taps add up to 158.63 mA, the
total power over 1.2 V. The position is the shape's centre.

.. list-table:: Supply tap currents (run top-signoff-5)
   :header-rows: 1

   * - Rail
     - Edge
     - Centre x, y (um)
     - Shape x by y (um)
     - From the edge (um)
     - Layer
     - Current (mA)
   * - VDD
     - north
     - 701.00, 2080.45
     - 20.00 by 50.22
     - 0.00
     - TopMetal2
     - 47.23
   * - VDD
     - north
     - 2050.00, 2080.45
     - 20.00 by 50.22
     - 0.00
     - TopMetal2
     - 34.49
   * - VDD
     - north
     - 3509.00, 2080.45
     - 20.00 by 50.22
     - 0.00
     - TopMetal2
     - 36.89
   * - VDD
     - east
     - 4201.12, 61.34
     - 20.00 by 12.00
     - 0.00
     - TopMetal2
     - 7.68
   * - VDD
     - east
     - 4201.12, 161.34
     - 20.00 by 12.00
     - 0.00
     - TopMetal2
     - 10.42
   * - VDD
     - east
     - 4201.12, 301.34
     - 20.00 by 12.00
     - 0.00
     - TopMetal2
     - 21.92
   * - VSS
     - north
     - 1050.00, 2060.45
     - 20.00 by 90.22
     - 0.00
     - TopMetal2
     - 42.87
   * - VSS
     - north
     - 2105.00, 2060.45
     - 20.00 by 90.22
     - 0.00
     - TopMetal2
     - 39.56
   * - VSS
     - north
     - 3160.00, 2060.45
     - 20.00 by 90.22
     - 0.00
     - TopMetal2
     - 35.30
   * - VSS
     - east
     - 4201.12, 21.34
     - 20.00 by 12.00
     - 0.00
     - TopMetal2
     - 9.01
   * - VSS
     - east
     - 4201.12, 181.34
     - 20.00 by 12.00
     - 0.00
     - TopMetal2
     - 12.37
   * - VSS
     - east
     - 4201.12, 281.34
     - 20.00 by 12.00
     - 0.00
     - TopMetal2
     - 19.52

The north taps carry three quarters of each rail's current, since they feed
the partitions, and the east taps feed the spine. The analysis holds every
tap at an ideal supply, so the drop in the chip's ring and package comes on
top of the figures in IR drop below. Both rails of the ring must reach the
north edge at the six north taps and the east edge between y = 15 and
307 um. The LEF view obstructs TopMetal2 over the whole outline; the tap
shapes are its pins.

Layers and keep-outs
====================

.. list-table:: Layers over the die
   :header-rows: 1
   :widths: 14 56 30

   * - Layer
     - Use in tse_top
     - Chip shapes over the die
   * - Metal1
     - cell pins, supply rails
     - none
   * - Metal2 to Metal4
     - signal routing, via stacks of the grid, south pins (Metal2), west
       pins (Metal3), SRAM supply bars (Metal4)
     - none
   * - Metal5
     - signal routing (mainly east-west), supply straps 1.2 um wide
     - none
   * - TopMetal1
     - supply straps north-south, 2 um wide at 20 um per rail, and the
       partitions' supply pins
     - none
   * - TopMetal2
     - supply only: 34 straps per rail, 12 um wide, east-west over the
       whole width at a 20 um pitch up to y = 641 um and a 40 um pitch
       above, and the taps
     - only the connections to the taps

No signal of the block uses a layer above Metal5. The LEF view obstructs
every layer from Metal1 to TopMetal2 over the whole outline, and the chip
must place no wire, via, fill or other shape over the die besides the tap
connections. The block contains no metal fill, and its density was not
checked (see Open items).

Every TopMetal2 strap of both rails ends at the west edge (x = 0) and the
east edge (x = 4211.12 um), although only six strap ends on the east edge
are taps. Chip TopMetal2 along those edges must keep the kit's TopMetal2
spacing from the strap ends of the other rail: 2 um (TM2.b), and 5 um
(TM2.bR) where a line wider than 5 um runs beside another for more than
50 um. The taps of both rails alternate along the east edge between
y = 15 and 307 um, so both rails of the ring must reach that stretch on
TopMetal2.

The DEF holds two soft placement blockages inside the spine. They concern
the block's own placement only.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 22 32

   * - Clock
     - Period (func)
     - Period (shift)
     - Uncertainty (setup, hold)
     - Registers
   * - clk
     - 6.4 ns (156.25 MHz)
     - 40 ns
     - 0.2 ns, 0.05 ns
     - spine, every partition, scan chains 0 to 14
   * - ring_clk
     - 50 ns (20 MHz)
     - 40 ns
     - 0.2 ns, 0.05 ns
     - ring frame logic, scan chain 15

clk and ring_clk are asynchronous in both modes, and the chip may take them
from unrelated sources. The only crossings are the ring's
request/acknowledge handshake, the reset releases and, from release 1.7,
rst_n's assertion into the ring domain, each through a two-flip-flop
synchronizer, and the constraints bound each crossing to one clk period. In
shift mode no scan chain crosses between the clocks, so the two shift
clocks need no phase relation either. Timing is signed off with 5% on-chip
variation, early and late.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The flow's clock reports of the routed
layouts of runs top-signoff-5 and stripe-signoff-6 (final extraction,
nominal wires at both corners) give these latencies from the clock pins:

.. list-table:: Clock insertion latency
   :header-rows: 1
   :widths: 46 27 27

   * - Path
     - Slow corner (ns)
     - Fast corner (ns)
   * - clk pin to the 2,576 spine flip-flops
     - 2.434 to 2.601, mean 2.485
     - 1.119 to 1.201, mean 1.163
   * - clk pin to the four partition clock pins
     - 0.683 to 0.697
     - 0.320 to 0.355
   * - partition clock pin to its 3,961 flip-flops (partition's report)
     - 1.567 to 1.685
     - 0.743 to 0.798
   * - clk pin to the two FIFO SRAM clock pins
     - 1.439 to 1.461
     - 0.699 to 0.702
   * - ring_clk pin to the 105 ring flip-flops
     - 0.477 to 0.485
     - 0.212 to 0.219

A partition's flip-flops therefore see clk about 2.16 to 2.38 ns after the
pin at the slow corner, level with the spine's, and the FIFO SRAMs about
0.94 ns ahead of their registers. The Liberty views of ``make handoff``
include the tree, so chip-level timing with them needs no separate
latency. A chip that balances its tree to the pin instead must count
about 2.28 ns (slow) and 1.05 ns (fast) for the block.

Port budgets
============

The block was timed against these delays outside its pins, the longest
for setup and the shortest for hold, counted from the mean clock arrival
at its registers of the port's clock. The chip's paths to and from the
pins must stay within them. Every input is timed with a sg13g2_buf_4
driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Clock
     - func, longest / shortest (ns)
     - shift, longest / shortest (ns)
   * - ev_valid, ev_data[63:0] (in)
     - clk
     - 2.9 / 0.1
     - 2.9 / 0.1
   * - ev_ready (out)
     - clk
     - 2.9 / 0.0
     - 2.9 / 0.0
   * - feat_ready (in)
     - clk
     - 3.2 / 0.1
     - 3.2 / 0.1
   * - feat_valid, feat_data[63:0], feat_last (out)
     - clk
     - 3.2 / 0.0
     - 3.2 / 0.0
   * - ring_sel, ring_din (in), 40% of the period
     - ring_clk
     - 20.0 / 0.0
     - 16.0 / 0.0
   * - ring_dout (out), 40% of the period
     - ring_clk
     - 20.0 / 0.0
     - 16.0 / 0.0
   * - scan_in[14:0] (in), 50% and 1.6% of the period
     - clk
     - 3.2 / 0.10
     - 20.0 / 0.64
   * - scan_out[14:0] (out), 50% of the period
     - clk
     - 3.2 / 0.0
     - 20.0 / 0.0
   * - scan_in[15] (in), 50% and 1.6% of the period
     - ring_clk
     - 25.0 / 0.8
     - 20.0 / 0.64
   * - scan_out[15] (out), 50% of the period
     - ring_clk
     - 25.0 / 0.0
     - 20.0 / 0.0

feat_ready is the load enable of the output stage and the only
combinational input path, with about 2.6 ns inside. From release 1.5 a
spare gate that also takes feat_valid's register joins that path ahead of
the enable tree (section Release 1.5), within the same budget. rst_n and
ring_rst_n have no budget: each is bounded inside to one period of its
domain from the pin and has no hold check. test_mode and scan_en are
static, 0 in func and 1 in shift.

Resets
======

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block, so the chip can release them at any time.
The minimum lengths count periods of running clocks, so clk and ring_clk
must run while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum length
     - After release
   * - rst_n
     - 150 ns, and at least 24 clk cycles and three ring_clk periods
     - the partitions clear their memories (256 cycles) and ev_ready
       rises; 268 clk cycles after the release in the testbench's random
       run
   * - ring_rst_n
     - 150 ns, and at least three ring_clk periods
     - ring_sel may be high first at the fourth rising edge of ring_clk
       (the second in test_mode)

The two resets need no order between them, and asserting both together is
the normal power-up. Configuration must be written after rst_n is released,
because a core reset returns every register to its reset value. A frame
with any bit sampled while the ring domain still sees rst_n is dropped
(interface, Ring frame during a reset), so the first frame after a reset is
best a read of the top's ID register (target 5, address 0x04, reading
0x7E54 with KERNELS = 4), sent again until the next response word reports
it performed. A ring reset alone leaves the configuration, the streams and
the memories as they are. In test_mode the release synchronizers are
bypassed, and scan controls every reset.

Memory BIST
===========

The BIST runs the March C- test on all 30 SRAMs at once and leaves a
32-bit signature in the top's SIGNATURE registers. It is started and read
through the register ring. A frame is 28 bits, most significant bit first
(bit 27 write, bits 26:24 target, 23:16 address, 15:0 data), with
ring_sel low for at least 10 ring_clk cycles between frames. The 18-bit
response to a frame (bit 17 performed, bit 16 dropped, bits 15:0 read
data) is shifted out during the next frame, so a final read needs one more
frame behind it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 38 40

   * - Step
     - Frame
     - Access
     - Expected
   * - 1
     - 0xD000001
     - write 1 to the top's CONTROL (target 5, 0x00)
     - performed; ev_ready falls
   * - 2
     - 0x5010000
     - read the top's STATUS (0x01), repeated
     - bit 0 (running) while the BIST runs; 0x6 (done, ev_ready) when it
       has ended and the block is idle, or 0x2 if captured in the clk
       cycle before ev_ready rises
   * - 3
     - 0x5020000
     - read SIGNATURE bits 15:0 (0x02)
     - 0xD551
   * - 4
     - 0x5030000
     - read SIGNATURE bits 31:16 (0x03)
     - 0x6116
   * - 5
     - 0x0860000 + p x 0x1000000, and 0x0870000 + p x 0x1000000
     - read partition p's SIGNATURE (0x86, 0x87), optional
     - 0x5F65 and 0x3066

The expected combined signature is 0x6116D551 and each partition's is
0x30665F65, from the reference model for good memories, and they do not
depend on KERNELS. ``make bist-netlist`` checks both on the final
netlists of both levels together (last run on the routed databases of
commit c18b28b). There is no pass bit, so the host compares the
signature. When the combined signature differs, the partition signatures
show which partition holds the failing macro, and four good ones leave
the FIFO macros.

Before the march the block drops ev_ready, processes every beat taken
before and sends its features, so the consumer must keep taking features
(feat_ready) or the BIST waits. In an idle block the BIST takes 2,938 clk
cycles at 156.25 MHz and 2,971 at 175 MHz, from the first clk edge after
the starting frame's end to ev_ready's rise (2,931 to 2,965 after the last
pending feature), and a STATUS read takes 38 ring_clk cycles (1.9 us). The
BIST keeps every configuration register, clears the pixel and cell memories
and unsets the time base. ev_ready rises again when it ends.

Power
=====

All figures are sign-off's power check at the typical corner (1.2 V,
25 C) in func mode, with the activity of a testbench run without cell
delays (no glitch power). The top counts each partition at the power of
the partition's own run on the same workload.

.. list-table::
   :header-rows: 1
   :widths: 30 16 13 13 13 15

   * - Workload
     - Runs (top, partition)
     - tse_top (mW)
     - each tse_stripe (mW)
     - spine with FIFO (mW)
     - supply current (mA)
   * - power virus, rate window of 64 us at 125 Mevent/s
     - top-signoff-5, stripe-signoff-6
     - 190.36
     - 39.99
     - 30.40
     - 158.6
   * - random run, whole run of 462.5 us
     - top-typical, stripe-typical
     - 79.30
     - 14.23
     - 22.36
     - 66.1

The power virus is the testbench's workload run: full event rate over all
four stripes, every weight nonzero, 98% of the taps nonzero, threshold 2
and the output always ready.

The typical figure comes from the testbench's random run, which is light
traffic and not a measured application load. Over its 72,260 clk cycles it
takes 1,200 beats with 1,824 events, 3.94 Mevent/s on average or 3% of
the full rate, and sends 658 feature beats. Events come in four segments
of 300 beats with random settings (DECAY 2 to 9, THRESHOLD 1 to 4), drawn
70% from small moving clusters and 30% at random, with idle cycles, time
beats and feat_ready always high, random, toggling or stalled. Only
kernels 0 and 3 have weights (random, zeros included), and the run also
spends its reset, 33 ring frames and the drain after each segment. Its
nets toggle 0.020 times per clk cycle on average in a partition, against
0.099 in the virus window, as the power check read the activity. clk runs
throughout, so the clock trees draw much of the typical power (7.3 mW at
the top against 7.2 mW at the virus, 4.5 mW per partition against
5.3 mW). The virus figures are from the final sign-off runs; the typical
figures were taken on the same partition layout and on the top's layout
before its north taps were redrawn, which changed no cell.

IR drop
=======

The limit is 2% per rail at 1.25 times the virus current, so 1.6% at the
virus current. It is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Share at the virus current
     - Run
     - VDD
     - VSS
   * - tse_top, taps to partition pins and spine cells
     - 1.3% (15.6 mV)
     - top-signoff-5
     - 3.48 mV (0.29%)
     - 4.11 mV (0.34%)
   * - tse_stripe, its pins to its cells
     - 0.3% (3.6 mV)
     - stripe-signoff-6
     - 0.419 mV (0.035%)
     - 0.736 mV (0.061%)
   * - along the partition's pins between the top's vias
     - within the two above
     - ``make ir-between-levels``
     - 0.0003%
     - 0.0010%
   * - sum
     - 1.6% (19.2 mV)
     -
     - 3.90 mV (0.33%)
     - 4.86 mV (0.41%)

At 1.25 times the virus current the sums become 0.41% (VDD) and 0.51%
(VSS), against 2%. The maps are ``runs/ir/LEVEL_RAIL_after.png``. The
estimate between the levels counts each partition's own current along its
pins, not the spine's current that the joins let through them. All drops
are static, with ideal supplies at the taps.

Hand-off views
==============

``make handoff`` builds the hand-off of both levels under
``build/handoff/LEVEL/`` from each level's final DEF and GDS. It also needs
a sign-off run of each level on the same layout, whose power check gives the
virus activity, and the IR maps in ``runs/ir/``, so it is run after the
sign-off. ``make handoff-views`` builds the views of the layouts alone, and
``make views-vs-flat`` the timing comparison below. ``HANDOFF_LAYOUT_LEVEL``
and ``HANDOFF_SIGNOFF_LEVEL`` name another layout folder or sign-off run of
the same form, and ``HANDOFF_RUN`` names the run in the comparison's report.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, the top's with the four partitions that the flow merged in,
       checked equal to the partition's own GDS
   * - ``LEVEL.lef``
     - abstract with pins, obstructions and antenna areas
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model of mode ``func`` or ``shift`` at corner ``slow``,
       ``typ`` or ``fast``
   * - ``LEVEL.v``
     - netlist of the final DEF without fill cells, named as in the SPEF
   * - ``LEVEL_CORNER.spef``
     - parasitics at the ``slow``, ``typ`` and ``fast`` corners
   * - ``LEVEL_MODE.sdc``
     - constraints of mode ``func`` or ``shift``
   * - ``LEVEL_virus_activity.tcl`` and ``.txt``
     - switching activity of the power-virus workload on the final netlist,
       and a note of the run and window that gave it
   * - ``LEVEL_RAIL_before.png`` and ``_after.png``
     - IR maps of ``VDD`` and ``VSS`` before and after the hot-spot work;
       ``_eco.png`` for the 1.1 top and ``_spares.png`` for the 1.2
       levels, on the 1.0 levels' scales
   * - ``LEVEL_spare_map.csv`` and ``LEVEL_spare_clusters.csv``
     - the 1.2 levels' spare cells and clusters (section Release 1.2)
   * - ``views_vs_flat.txt``
     - the partition's views against flat timing

Parasitics are extracted from the final DEF with the kit's OpenRCX rules,
as sign-off extracts them, and the netlist is written from the same
database. The rules are nominal only, so the typical file is the extraction
itself and the slow and fast files scale its capacitance by 1.12 and 0.88
through the unit in the SPEF header. On the layouts of earlier runs the files
equalled sign-off's own apart from the date line.

Each Liberty file is written from the routed layout in a session of its
own, with the parasitics of its corner and the constraints of its mode, but
without the port driver, which would otherwise count into every arc. A
model is written for each mode because case analysis on ``scan_en`` and
``test_mode`` removes different arcs in each. The top's files take the
partition's model of the same mode and corner. The LEF abstract comes with
the first model.

The constraints are those of ``constraints/LEVEL_MODE.sdc`` as sign-off
reads them, with the driver and the loads, written after the built tree.
Every port budget therefore counts from a named register clock pin, the one
nearest the mean clock arrival at all three corners.

The activity is that of the power check of the level's sign-off run, and it
is copied only when that run read the same DEF and its power check passed.
The note beside it gives the run, the workload and the window (200,096 to
264,096 ns, the virus's rate window), which it reads off the run itself.

Views against flat timing
-------------------------

``make views-vs-flat`` times the top with each partition as a block from
its LEF and Liberty, on the top's hand-off netlist, parasitics and
constraints. The flat side runs the script of ``make flat-timing`` on the
hand-off netlists and parasitics of both levels, under the same constraints
of the top. Both sides take every figure from paths: the worst slack of the
paths that end in the top or cross a partition port, the worst slack across
the ports, and the worst path through each of the 616 ports (154 in
each partition). The target fails when either side can't be read, when a figure of
the top or across the ports, or the slack of one of the ten worst ports of
a check, differs by more than 0.05 ns, and when a check has paths on one
side only and is not listed with its reason. The flat script times the slow and fast corners, so the typical
corner is timed with the views alone.

.. list-table:: Run handoff-3, on the layouts of stripe-signoff-6 and top-signoff-5 (slack in ns, views / flat)
   :header-rows: 1

   * - Mode, corner
     - Top setup
     - Top hold
     - Across the ports, setup
     - Across the ports, hold
     - Port checks over 0.05 ns
   * - func, slow
     - 0.259 / 0.259
     - 0.220 / 0.220
     - 0.259 / 0.259
     - 0.813 / 0.814
     - 99 of 1,232, at most 0.125
   * - func, typ
     - 1.637
     - 0.180
     - 1.637
     - 0.479
     - not compared
   * - func, fast
     - 2.120 / 2.120
     - 0.119 / 0.119
     - 2.120 / 2.120
     - 0.260 / 0.260
     - 14 of 1,232, at most 0.069
   * - shift, slow
     - 17.525 / 17.525
     - 0.220 / 0.220
     - 17.525 / 17.525
     - 0.813 / 0.814
     - 103 of 1,232, at most 1.544 (rst_n)
   * - shift, fast
     - 18.920 / 18.920
     - 0.119 / 0.119
     - 18.920 / 18.920
     - 0.259 / 0.260
     - 18 of 1,232, at most 0.689 (rst_n)

The port checks over the tolerance are ``ev_data`` and ``feat_data`` bits
on long wires of the top with over a nanosecond of slack, where the block's
tables and the flat RC nets differ, and in shift mode the recovery of
``rst_n``, with tens of nanoseconds of slack. The removal check of
``rst_n`` exists flat only, since the partition's constraints give it no
hold check, and the make file lists it so. The flat script times the slow
and fast corners only.

Release 1.1
===========

Release 1.1 adds the hot-pixel mask to ``tse_top`` as an ECO on the
released layout. The block keeps its ports, pins, pin order, outline,
supply taps and grid, and every 1.0 cell keeps its place (sign-off's frozen
check, run mask-signoff-1), so a chip that takes the 1.0 views can take the
1.1 views in their place. The partition is not changed.

.. list-table:: Views by release
   :header-rows: 1
   :widths: 30 18 52

   * - Folder under ``build/handoff/``
     - Release
     - Note
   * - ``tse_stripe/``
     - 1.0
     - used unchanged by both tops
   * - ``tse_top/``
     - 1.0
     - the released top
   * - ``tse_top_pixel_mask/``
     - 1.1
     - the same files as ``tse_top/``, named ``tse_top_pixel_mask*``
       (the cell stays ``tse_top``); the GDS holds the 1.0 partitions;
       the IR maps are ``tse_top_pixel_mask_RAIL_eco.png`` on the 1.0
       top's scales; the LEF equals the 1.0 top's line for line

.. list-table:: Register changes from 1.0 to 1.1 (target 5)
   :header-rows: 1
   :widths: 14 18 68

   * - Address
     - 1.0
     - 1.1
   * - 0x05
     - unused, reads 0
     - REVISION, reads 0x0001, so software can tell the releases apart
   * - 0x08 to 0x0B
     - unused, read 0, ignore writes
     - MASK0 to MASK3: x in bits 6:0, y in bits 13:7, enable in bit 15;
       cleared by a core reset only

The 1.1 top's figures differ little from the 1.0 top's. Setup is +0.260 ns
and hold +0.145 ns in both modes at the slow, typical and fast corners, and
power at the virus is 191.26 mW against 190.36 mW (mask-signoff-1). The
worst static drop at the virus is 4.132 mV on VSS (0.344%) and 3.555 mV on
VDD, whose worst point moved to the new cells by the dispatcher. Each
tap's current rose by 0.4 to 0.5%, to 159.39 mA per rail in all against
158.63 mA, and the largest tap carries 47.44 mA (``scripts/tap_currents.py``
on mask-signoff-1). The 60 mask registers joined scan chain 13, which now holds 919
registers, so a test program for 1.1 needs that chain's new length.

Release 1.2
===========

Release 1.2 adds spare-cell clusters to both levels, each as an ECO on
its routed database (specification, Spare cells), and changes no
function: REVISION still reads 0x0001 and no register, port or cycle
changes. Both levels keep their ports, pins, pin order, outline, supply
taps and grid, and every start cell keeps its master and place (sign-off's
frozen check, runs stripe-spares-signoff-1 and top-spares-signoff-1), so a
chip that takes the 1.1 views can take the 1.2 views in their place.

.. list-table:: Views by release
   :header-rows: 1
   :widths: 30 18 52

   * - Folder under ``build/handoff/``
     - Release
     - Note
   * - ``tse_stripe_spares/``
     - 1.2
     - the partition with 40 clusters, files named ``tse_stripe_spares*``
       (the cell stays ``tse_stripe``); the LEF equals the 1.0 partition's
       but for one antenna figure of pin ev_data[23] on Metal5 (726.58 to
       727.56), whose net the router moved
   * - ``tse_top_spares/``
     - 1.2
     - the 1.1 top with 36 clusters, named ``tse_top_spares*`` (the cell
       stays ``tse_top``); its GDS holds the 1.2 partitions and its
       Liberty takes the 1.2 partition's views
   * - ``LEVEL/LEVEL_spare_map.csv``
     - 1.2
     - every spare cell: cluster, instance, master, place and orientation
   * - ``LEVEL/LEVEL_spare_clusters.csv``
     - 1.2
     - every cluster: the centre and size of its box (clock buffers
       aside), its cell count and the clock net of its two registers

.. list-table:: Spare cells by level (``make spare-coverage``)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells (logic, tie, clock buffers)
     - Share of placed cells
     - Largest distance to a cluster
   * - tse_stripe (each of four)
     - 40
     - 882 (600, 200, 82)
     - 2.08%
     - 196.0 um
   * - tse_top
     - 36
     - 755 (540, 180, 35)
     - 4.38%
     - 195.9 um

The spare registers are clocked and held in reset, and are in no scan
chain, so the chain lengths of 1.1 stand: a test program for 1.1 serves
1.2. Their clock pins and the spare clock buffers draw clock power, which
puts 1.39 mW on each partition at the virus (41.39 mW against 39.99 mW,
runs stripe-spares-signoff-1 and stripe-signoff-6): 0.52 mW in the 80
spare registers and 0.81 mW in the 82 clock buffers and their wires. Each
rail's taps carry 164.73 mA in all against 159.39 mA in 1.1 (3.4% more),
and the largest tap 49.04 mA against 47.44 mA (``scripts/tap_currents.py``
on top-spares-signoff-1).

Release 1.3
===========

Release 1.3 makes the first change in metal alone, at the top, on the
spare cells of release 1.2: the input-stall flag at 0x06 and REVISION
0x0002 (interface, Input stall). Only the top changes, and the 1.3 top
replaces the 1.2 top. The partitions are the 1.2 partitions, views and
GDS as built. Every cell of the 1.2 top keeps its master and place, fill
included, and ports, pins, pin order, outline and the supply grid's
TopMetal1, TopMetal2 and their vias are those of 1.2 (sign-off's frozen
check), so a chip that takes the 1.2 top can take the 1.3 top in its
place.

.. list-table:: Register changes from 1.2 to 1.3 (target 5)
   :header-rows: 1
   :widths: 14 18 68

   * - Address
     - 1.2
     - 1.3
   * - 0x05
     - REVISION, reads 0x0001
     - REVISION, reads 0x0002
   * - 0x06
     - unused, reads 0, ignores writes
     - INPUT_STALL: bit 0 set by a beat held off at the event pins,
       cleared by the read that reports it; ignores writes

STATUS and every other register keep their 1.2 bits and values, so the
BIST procedure above is unchanged. A driver that polls INPUT_STALL should
read it once per interval of interest and take a 1 as "the sensor was
held off at least once since the last read"; the interface gives the
window around a read in which a stall may go to that read or to the next.

.. list-table:: Masks that change from 1.2 to 1.3 (``make mask-changes``)
   :header-rows: 1

   * - Layer
     - Changed polygons
   * - Metal2, Via1
     - 252, 33
   * - Metal3, Via2
     - 147, 177
   * - Metal4, Via3
     - 69, 77
   * - Metal5, Via4
     - 36, 62

No base layer, no Metal1 shape and no TopMetal layer changes, so a 1.3
wafer needs the eight masks Metal2 to Metal5 and Via1 to Via4 on a 1.2
base. Metal5 and Via4 carry the change's long nets, which the router put
on Metal5 (record *Release 1.3: input-stall flag in metal*).

.. list-table:: Views of release 1.3
   :header-rows: 1
   :widths: 30 70

   * - Folder under ``build/handoff/``
     - Note
   * - ``tse_top_stall_flag/``
     - the 1.3 top, named ``tse_top_stall_flag*`` (the cell stays
       ``tse_top``); its GDS holds the 1.2 partitions, its Liberty takes
       the 1.2 partition's views, and its LEF equals the 1.2 top's
   * - ``tse_top_stall_flag/tse_top_stall_flag_spare_map.csv``
     - every spare cell of the top, as in 1.2, with a column use that
       marks the 15 spares that 1.3 uses (logic, register or buffer)
   * - ``tse_top_stall_flag/tse_top_stall_flag_mask_changes.txt``
     - the mask change list above, layer by layer

The 1.3 top's figures are those of the 1.2 top within a few ps and
hundredths of a mW: setup +0.252 ns and hold +0.143 ns over both modes and
all corners, power at the virus 197.69 mW against 197.67 mW, and a worst
static drop of 4.255 mV on VSS (0.355%) and 3.660 mV on VDD. Each rail's
taps carry 164.74 mA in all and the largest tap 49.04 mA, as in 1.2
(run stall-flag-signoff-1, ``scripts/tap_currents.py`` on it).

The flag register joined top scan chain 12 between
u_ev_in.skid_data[0][53] and u_ev_in.pin_data[48], so that chain holds
860 registers in 1.3 against 859, and a test program for 1.2 needs that
chain's new length. The other chains are as in 1.2.

The 1.2 partition's LEF differs from the 1.0 partition's in one antenna
figure of pin ev_data[23] (ANTENNAMAXAREACAR on Metal5, 726.58 to 727.56)
because the 1.2 spare stage's router added a 0.84 um jog to that pin's
net beside cluster 07 at its input buffer, which moved 0.84 um of wire
from Metal2 to Metal3 and raised the net's cumulative area ratio.

Release 1.4
===========

Release 1.4 adds a speed grade at 175 MHz: ``tse_top_175``, with four
copies of ``tse_stripe_175``. It is the 1.3 design, laid out anew, with
the outline, ports, pins, pin order and sides of ``tse_top_stall_flag``
(``make speed-pins`` compares the LEF pins of both levels with the 1.3
levels' and finds no difference), the same supply taps and grid, and the
registers of 1.3 (REVISION 0x0002), so it drops into the place of the 1.3
top. Take ``build/handoff/tse_top_175/`` with
``build/handoff/tse_stripe_175/``, whose files take the level's name
while the cells stay ``tse_top`` and ``tse_stripe``.

.. list-table:: The grade against 1.3
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.3
     - 1.4, 175 MHz
   * - clk in func / shift
     - 6.4 / 40 ns
     - 5.714 / 40 ns
   * - ring_clk in func / shift
     - 50 / 40 ns
     - 50 / 40 ns
   * - event inputs, outside / inside tse_top
     - 2.9 / 3.3 ns
     - 2.9 / 2.61 ns
   * - feature outputs and feat_ready, outside / inside
     - 3.2 / 3.0 ns
     - 3.2 / 2.31 ns
   * - event rate for evenly spread events
     - 125 Mevent/s
     - 140 Mevent/s (140.01 in the workload run)
   * - power at the virus, typical corner
     - 197.69 mW
     - 225.22 mW
   * - supply taps, each rail: in all, largest tap
     - 164.74 mA, 49.04 mA
     - 187.67 mA, 55.70 mA (VDD, north tap at x 701 um)
   * - partition access through the ring, from the request taken to the
       acknowledge
     - 6 clk cycles
     - 8 clk cycles
   * - top chains 12 to 14
     - 860, 859, 859 registers
     - 895, 894, 894 registers

The figures are from sign-off runs top175-signoff-8 and
stripe175-signoff-5, and the taps from ``scripts/tap_currents.py`` on the
first of them. The top drives each partition input whose slew would
exceed 0.4 ns through a buf_8 beside the pin (243 partition pins, and
one FIFO SRAM input), since the partition's input nets run on
to their buffers inside it and its timing view lumps them into the pin
(up to 0.28 pF); a top that places this partition elsewhere should drive
its inputs as firmly, or its timing on the views reads pessimistic
against flat timing. A register access of a partition takes two more clk
cycles than in 1.3, since the bus has a register stage each way; the ring
sees only a later acknowledge, which its handshake waits for. A program
that polls the BIST or reads INPUT_STALL needs no change; during a BIST,
a read of INPUT_STALL may be captured up to two clk edges later than in
1.3 (interface, 175 MHz speed grade). The SRAM clocks run 1.4 ns early in
the partition and 1.2 ns at the top, against 1.0 ns in 1.3, which no pin
shows.

Connection rule for the feature output (design review G3): the consumer
must raise feat_ready whenever it can take a beat, and must not wait for
feat_valid. The output stage loads only in a cycle with feat_ready high,
so feat_valid rises only after such a cycle; a consumer that waits for
feat_valid before raising feat_ready never sees it, and the partitions'
credits, the queues and the event FIFO fill until ev_ready stays low.
This holds for releases 1.0 to 1.4, the 156.25 MHz levels included.
Release 1.5 replaces the rule for its own tops (section Release 1.5).

.. list-table:: Views of release 1.4
   :header-rows: 1
   :widths: 30 70

   * - Folder under ``build/handoff/``
     - Note
   * - ``tse_top_175/``
     - GDS with the four partitions, LEF, Liberty of each mode at each
       corner (on the partition's 175 MHz views), netlist, SPEF, SDC of
       each mode at 5.714 ns, virus activity, IR maps, spare map
   * - ``tse_stripe_175/``
     - the same for the partition, with its spare map

Release 1.5
===========

Release 1.5 changes the output stage at the feature pins of both speed
grades so that it loads while it is empty: it loads in every cycle with
feat_ready high or feat_valid low, and feat_valid can rise in any cycle
(interface, Feature output). REVISION reads 0x0003 at both grades. The
change is made in metal alone, on spare cells of each grade's released
top, and the partitions are those of the start, views and GDS as built.
Every cell of the start keeps its master and place, fill included, and
ports, pins, pin order, outline, supply taps and the grid's TopMetal
layers are those of the start, as sign-off's frozen check holds them, so
a chip that takes the 1.3 or 1.4 top can take the 1.5 top of the same
grade in its place. The clocks, the port budgets (section Port budgets,
and Release 1.4 at 175 MHz), the BIST procedure and its signatures and
the reset lengths stay. No spare register is used, so the scan chains
keep their 1.3 and 1.4 lengths.

.. list-table:: Register change from 1.3 and 1.4 to 1.5 (target 5)
   :header-rows: 1
   :widths: 14 34 52

   * - Address
     - 1.3 and 1.4
     - 1.5
   * - 0x05
     - REVISION, reads 0x0002
     - REVISION, reads 0x0003 at both grades

A driver tells a 1.5 top from a 1.3 or 1.4 top by REVISION, and the
connection rule of the feature output follows from it:

.. list-table:: Connection rule of the feature output
   :header-rows: 1
   :widths: 26 74

   * - Top
     - Rule
   * - REVISION 0x0002 or lower (1.0 to 1.4)
     - The consumer must raise feat_ready whenever it can take a beat, not
       after it sees feat_valid, or the block deadlocks (Release 1.4
       above, design review G3).
   * - REVISION 0x0003 or 0x0004 (1.5 to 1.7)
     - The consumer may wait for feat_valid before it raises feat_ready,
       but only through a register of its own. feat_ready must not depend
       on feat_valid in the same cycle (design review H2 of release 1.5).

A feat_ready formed from feat_valid in logic closes a loop from the
feat_valid register through the consumer into the load's enable tree.
The port budgets leave about 0.2 ns for that loop at 156.25 MHz
(6.4 - 3.0 - 3.0 - 0.2 ns) and 0.9 ns at 175 MHz, for two crossings of the
die and the consumer's logic, so it is not supported. The testbench's
waiting consumer is the one that the rule admits: a register that takes
feat_valid and not feat_ready at each rising edge drives feat_ready, so
each beat waits exactly one cycle and the stream carries one beat every
two cycles. On the final netlists this consumer passes the workload on
both 1.5 tops (91.63 Mevent/s at 175 MHz), while the 1.3 and 1.4 tops
deadlock with it (``make feat-gate``). A consumer that holds feat_ready
high gets the event rate of 1.3 and 1.4 (125.00 Mevent/s at 156.25 MHz
and 140.01 at 175 MHz in the workload run).

.. list-table:: Views of release 1.5
   :header-rows: 1
   :widths: 34 66

   * - Folder under ``build/handoff/``
     - Note
   * - ``tse_top_feat_stage/``
     - the 156.25 MHz top, named ``tse_top_feat_stage*`` (the cell stays
       ``tse_top``); its GDS holds the 1.2 partitions and its Liberty
       takes the 1.2 partition's views, as for the 1.3 top
   * - ``tse_top_175_feat_stage/``
     - the 175 MHz top, named ``tse_top_175_feat_stage*``; its GDS holds
       the 1.4 partitions and its Liberty takes the ``tse_stripe_175``
       views
   * - ``LEVEL/LEVEL_spare_map.csv``
     - every spare cell with its use: at 156.25 MHz the 15 spares of 1.3
       and the 2 of 1.5, 17 in all; at 175 MHz the 4 of 1.5
   * - ``LEVEL/LEVEL_mask_changes.txt``
     - the masks that change against the start, the 1.3 top or the 1.4
       top, layer by layer

The specification, section Release 1.5, lists the spares that each grade
uses.

Release 1.6
===========

Release 1.6 widens every TopMetal1 supply strap of both levels to 3 um
about its centre, in metal alone, at both speed grades, and delivers each
level's GDS with fill. Function, REVISION (0x0003), ports, pins and their
order, the outline, cells, signal wires, vias, TopMetal2 and the supply
taps are those of the 1.5 levels, as sign-off's frozen check holds them,
so a chip that takes a 1.5 top can take the 1.6 top of the same grade in
its place. The partition's supply pins are its TopMetal1 straps, now 3 um
wide at the same centres, and the hand-off LEF gives them so.

.. list-table:: Views of release 1.6
   :header-rows: 1
   :widths: 34 66

   * - Folder under ``build/handoff/``
     - Note
   * - ``tse_stripe_fill/``, ``tse_stripe_175_fill/``
     - the partitions of each grade, named ``tse_stripe_fill*`` and
       ``tse_stripe_175_fill*`` (the cell stays ``tse_stripe``); GDS with
       the partition's fill
   * - ``tse_top_fill/``, ``tse_top_175_fill/``
     - the tops, named ``tse_top_fill*`` and ``tse_top_175_fill*`` (the
       cell stays ``tse_top``); GDS with the top's fill and the filled
       partitions
   * - ``LEVEL/LEVEL_mask_changes.txt``
     - the masks that change against the 1.5 level, layer by layer

Fill
----

The GDS of each level holds fill as flat shapes in the level's own top
cell, on the kit's filler datatypes (layer/22). The partition fills
Metal1 to TopMetal1 over its die, keeping Metal1 to Metal4 out of its
SRAMs, 2 um inside its outline on Metal1 to Metal5 and 5 um on TopMetal1.
The top fills Metal1 to TopMetal1 in the spine, the channels and the
margins, 2 um (5 um on TopMetal1) from the die's edge and from each
partition, and TopMetal2 over the whole die. Both fill Activ where no
cell stands, 1.1 um from every cell and 1 um inside the outline. A chip
that places the top should leave 2 um of its own fill from the top's
edge, or run its own fill over the block's outline with the block's shapes
as they are.

.. list-table:: Density of the 1.6 tops after fill, from sign-off's run of the kit's density rules (percent)
   :header-rows: 1

   * - Layer
     - Bounds
     - ``tse_top_fill``
     - ``tse_top_175_fill``
   * - Activ
     - 35 to 55
     - 35.40
     - 35.42
   * - GatPoly
     - 15 and above
     - 19.48
     - 19.32
   * - Metal1
     - 35 to 60
     - 45.03
     - 44.90
   * - Metal2
     - 35 to 60
     - 37.46
     - 37.30
   * - Metal3
     - 35 to 60
     - 38.77
     - 37.99
   * - Metal4
     - 35 to 60
     - 41.93
     - 41.42
   * - Metal5
     - 35 to 60
     - 47.90
     - 46.23
   * - TopMetal1
     - 25 to 70
     - 29.31
     - 29.31
   * - TopMetal2
     - 25 to 70
     - 58.32
     - 58.32

Every 800 um window of Activ and Metal1 to Metal5 lies within its bounds
(25 to 65% and 25 to 75%); the lowest is Metal2 at 32.5%. Activ stands
only 0.4 points above its minimum: a chip that adds no Activ fill of its
own keeps it. The Activ fill changes the Activ mask, so the 1.6 GDS is
not base-layer compatible with 1.5 masks; every other change is TopMetal1
and fill.

Sign-off's timing reads no fill. With each level's fill taken as one
grounded net, a bound from above since the fill floats, the worst setup
slack at the slow corner stays positive at every level (at least +0.035
ns, on the 156.25 MHz partition; record *Release 1.6: TopMetal1 straps,
fill and grid current*).

Current
-------

The kit's DC current limits hold for 11 years at 105 C (SG13G2 Process
Specification, Maximum Current Densities). The block is timed up to
125 C, and the kit gives no factor above 105 C, so the project holds every
supply shape and via, and every signal net's driver via and narrowest
segment, to half its limit. The half is the project's margin, not a kit
figure. The supply current is 1.25 times the power virus's average, at
1.2 V.

.. list-table:: Worst use of the current limit, 1.6
   :header-rows: 1

   * - Level
     - 156.25 MHz
     - 175 MHz
   * - top, its own shapes
     - 19.10% (the north VDD tap at x 701 um, 61.1 mA)
     - 21.69% (the same tap, 69.4 mA)
   * - top, TopMetal1
     - 14.41% (6.49 mA on a 3 um strap)
     - 16.44% (7.40 mA)
   * - partition pins, in the top's run
     - 11.47% (5.16 mA)
     - 12.99% (5.84 mA)
   * - partition
     - 18.76% (a Metal1 rail)
     - 18.01% (a Metal1 rail)
   * - signal and clock nets at 2 C V f
     - 61.5% at the full rate on net4257, 0% at its virus toggle rate;
       clock nets at most 25.0%
     - 54.4% at the full rate on net8444, 0% at its toggle rate; clock
       nets at most 37.1%

A chip that feeds the taps from fewer bumps or at a higher current than
the virus must judge the taps again: the largest carries 61.1 mA at
156.25 MHz and 69.4 mA at 175 MHz against a half limit of 160 mA.

Release 1.7
===========

Release 1.7 repairs the top of both speed grades in its ring, register bus
and dispatcher, and sets REVISION to 0x0004 at both grades. Each top is
laid out anew from the repaired RTL with the 1.6 partitions, views and
GDS as built, and keeps the ports and pins of the 1.6 top. The feature
output, its connection rule and the BIST procedure are those of 1.6.

.. list-table:: Register change from 1.6 to 1.7 (target 5)
   :header-rows: 1
   :widths: 14 34 52

   * - Address
     - 1.6
     - 1.7
   * - 0x05
     - REVISION, reads 0x0003
     - REVISION, reads 0x0004 at both grades

A driver of a 1.7 top sees these behaviours, which the *hallway-tse
interface* gives in the named sections:

* A ring write to a partition's CONTROL register (0x84), addressed or
  broadcast, is performed and changes nothing. Only the BIST starts a
  partition's march (Accesses by target).
* A time entry goes to all four partitions ahead of every valid event, in
  either lane, whose timestamp differs in bits 14:10 from the last time
  entry's (Entries). For every stream that keeps the rules of Event
  input, an entry held against the scrub therefore waits at most about
  one scrub pass.
* Bit 17 of the response word is set only by the acknowledge of the
  previous frame's access. A frame that ends while an earlier access waits
  is reported 0x10000, and the response word during a frame that starts
  while it waits is 0x00000 (Response word). The read of ID after a reset
  (section Resets) is therefore reported performed only when it was.
* The ring domain sees rst_n's assertion and release only through a
  synchronizer on ring_clk. A 28-bit frame that ends at the first or
  second rising edge of ring_clk after rst_n falls, with the handshake
  idle, waits across the reset and is performed after it, and one that
  ends at the fourth or later is dropped (Ring frame during a reset).
* ring_dout is 0 from the edge that samples ring_sel low until the next
  frame, whatever the length of the frame that ended (Response word).

.. list-table:: Views of release 1.7
   :header-rows: 1
   :widths: 34 66

   * - Folder under ``build/handoff/``
     - Note
   * - ``tse_top_repair/``
     - the 156.25 MHz top, named ``tse_top_repair*`` (the cell stays
       ``tse_top``); its GDS holds the ``tse_stripe_fill`` partitions and
       its Liberty takes their views
   * - ``tse_top_175_repair/``
     - the 175 MHz top, named ``tse_top_175_repair*``; its GDS holds the
       ``tse_stripe_175_fill`` partitions and its Liberty takes their
       views

Open items
==========

``signoff/pending`` holds no row, so none of the items below has one.
They come from the run records, the *hallway-tse test plan*, the Open
points of the *hallway-tse interface* and the sections above.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - Metal density and fill (1.0 to 1.5)
     - The levels before 1.6 have no fill and were signed off without the
       kit's density rules; their TopMetal1 covers 19.3% of the top. The
       1.6 levels (Release 1.6 above) are filled and pass the density
       rules.
   * - Activ fill (1.6)
     - The 1.6 GDS carries Activ fill, so its Activ mask differs from 1.5.
       Activ density stands 0.4 points above its minimum.
   * - Fill's coupling (1.6)
     - Bounded with grounded fill on setup at the slow corner only; hold,
       the fast corner and floating fill were not measured.
   * - Grid fault demo (1.6)
     - One TopVia2 cut beside the largest tap fails the grid check only
       with the sound layout's currents; with the solver run again the
       current moves to the neighbouring arrays and the cut carries 13.8%
       of its limit.
   * - Spare registers' clocks (1.2)
     - Spare registers behind extra clock buffers or on higher branches
       arrive outside the level's window, which a change that uses them
       must time. Their clock pins and buffers draw 1.3 mW a partition.
   * - Metal5 and Via4 in the 1.3 change
     - The 1.3 change needs the Metal5 and Via4 masks as well as the six
       of Metal2 to Metal4 and Via1 to Via3, since the router put its long
       nets on Metal5. With the layers capped at Metal4 the router took up
       every wire on Metal5.
   * - INPUT_STALL window (1.3)
     - The testbench pins the capture edge of a read only in one sweep,
       for one ring phase and inside a BIST, and judges either read for a
       stall up to the next frame. A read whose response word may be lost
       and a frame dropped because the handshake is busy are not tested.
   * - Metal5 at the top
     - The router's Metal5 track loss at the top was not checked. Global
       routing of the present layout left an overflow of 117 tracks on
       115 gcell edges over all layers (186 on 179 in the record *Power
       grid: Metal5 straps and the spine's joins to the partitions*),
       and detailed routing finished with no marker.
   * - Typical power
     - From the random run, a light synthetic load, not an application
       workload. No power at the slow or fast corner.
   * - Test plan, not checked
     - The latencies of the specification beyond the timebase run, the
       dropped flag of the response word beyond a frame cut short during
       an early BIST start and frames of other wrong lengths, and STATUS
       bits beyond those that the operations read.
   * - Equivalence, not checked
     - shift mode, test_mode and the scan chains (left to the scan shift
       simulation), glitches on clocks and resets, the partition inside
       the top (proved at its own level) and the SRAM contents.
   * - Feature output connection (G3)
     - On the 1.0 to 1.4 tops the consumer must raise feat_ready whenever
       it can take a beat (Release 1.4 above). Release 1.5 removes the
       deadlock with a stage that loads while empty, and a consumer may
       wait for feat_valid through a register (Release 1.5 above). A
       consumer whose feat_ready depends on feat_valid in the same cycle
       is not admitted by either rule.
   * - Release 1.5 figures
     - Both 1.5 tops passed sign-off (runs feat156-signoff-1 and
       feat175-signoff-1); their figures stand in the README and in the
       record *Release 1.5: feature output that loads while empty, in
       metal at both grades*. Metal5 and Via4 change at both grades, since
       the nets that the change touches were routed on Metal5 in the
       start. The CI time on the release commit stands in the README.
   * - INPUT_STALL during a BIST (1.4)
     - The capture may come up to two clk edges later than in 1.3, and
       the testbench does not judge that window.
   * - Views against flat timing (1.4)
     - The comparison passes (every figure and the ten worst ports of each
       check within 0.05 ns), but 64 of 1,232 port checks at func slow
       differ by more: up to 0.072 ns, the views pessimistic on setup
       (ev_data, feat_valid, feat_data) and up to 0.055 ns optimistic on
       hold where over 2 ns of hold slack remains. The partition's inputs
       have no buffer at the pin.
   * - Interface, open points
     - the counting of frames of a wrong length.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - How it is made
   * - pins
     - the PINS section of ``build/tse_top/final.def``
   * - tap currents
     - ``python3 scripts/tap_currents.py --def build/tse_top/final.def
       --ir IR_FOLDER --run RUN``, with the ``ir`` folder of a sign-off
       run that includes its ir check; it prints the table above
   * - typical power
     - ``signoff run runs/typical_power/tse_stripe_typical.toml --only
       power --out build/integration/so-stripe-typical``, then the same
       for ``tse_top_typical.toml`` with ``macro_mw.tse_stripe`` set to
       the partition's result; both are copies of the sign-off
       configurations with ``workload = "test=random"`` and no window
   * - clock latency
     - ``build/tse_top/final_clock.rpt`` and
       ``build/tse_stripe/final_clock.rpt`` of the flow
