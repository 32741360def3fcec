Release 1.6: TopMetal1 straps, fill and grid current
=====================================================

Release 1.6 widens every TopMetal1 supply strap of both levels of both
grades from 2 to 3 um about its centre, in metal alone, fills each
level's GDS, signs off density with the kit's rules, and checks the
current of the supply grid and of every routed net (design review P1 to
P5 of release 1.6). ``make fill-stage`` builds the four levels
(``mk/fill_stage.mk``):

.. list-table::
   :header-rows: 1

   * - Level
     - Start
   * - ``tse_stripe_fill``
     - the routed ``tse_stripe_spares`` (1.2)
   * - ``tse_top_fill``
     - the routed ``tse_top_feat_stage`` (1.5), on ``tse_stripe_fill``
   * - ``tse_stripe_175_fill``
     - the routed ``tse_stripe_175_spares`` (1.4 after its spare stage)
   * - ``tse_top_175_fill``
     - the routed ``tse_top_175_feat_stage`` (1.5), on
       ``tse_stripe_175_fill``

The straps
----------

``flow/common/widen_straps.tcl`` widens each VDD and VSS wire on
TopMetal1 that is 2 um across, and each pin shape on it, to 3 um about its
centre, and stops on a TopMetal1 supply wire of any other width or one
that would leave the die. A partition's database is its start's routed
one; a top is read from its start's routed DEF against the widened
partition LEF (``flow/common/def_start.tcl``), so that its partition
instances carry 3 um pins. The flow's final report, extraction and GDS
step then run as for the other levels.

.. list-table:: What the stage widened, per rail
   :header-rows: 1

   * - Level
     - Wires
     - Pin shapes
   * - partition (both grades)
     - 51 straps
     - 153 (each strap's pin and its two end shapes)
   * - top (both grades)
     - 411 straps
     - none (the top's pins are TopMetal2 taps)

Sign-off's frozen check held every other layer to the start: 14 of 14
items on each partition and 17 of 17 on each top, with no cell added,
removed, moved or resized. The tops' DEFs, 1.5 against 1.6, differ in the 822
TopMetal1 wires alone, which now close each supply net's list; the
partitions' in their TopMetal1 wires and pins alone.

The wider straps lie over more Metal5 signal wire, which costs the
156.25 MHz levels about 0.01 ns of setup (partition 0.197 to 0.186 ns,
top 0.254 to 0.243 ns, runs stripe-spares-signoff-1 and feat156-signoff-1
against fill156-signoff-1) and the 175 MHz top 0.006 ns. Hold does not
move.

Fill
----

``scripts/metal_fill.py`` fills the streamed GDS in the level's own top
cell, on the kit's filler datatypes: 5 um squares at a 1 um gap first,
then 3, 2 and 1 um bars along the routing direction at 0.42 um, and on
Metal2 also 1 um squares; 10 x 10, 5 x 10 and 5 x 5 um shapes at 3 um on
TopMetal1 and TopMetal2. It keeps 0.42 um from the layer's metal (MFil.c),
0.6 um from lines over 10 um (Mn.f), 2 um inside the outline on Metal1 to
Metal5 and 5 um on the top metals, and keeps Metal1 to Metal4 out of the
SRAMs and Metal1 to TopMetal1 out of the partitions at the top. A first
version that used KLayout's multi-shape fill put shapes up to 0.16 um too
close to one another; the kit's extra rules found 211 MFil.b markers in
it, and the script now places each size in a pass of its own and drops a
shape that comes too close. The kit's extra rules then found none on the
partition or the top.

A partial sign-off of the top before any fill (``signoff run
signoff/tse_top_fill.toml --only drc``, 2,246 s) failed on density alone:
AFil.g, M1.j to M5.j and 152 windows of M1Fil.h to M5Fil.h, while TM1.c
passed with the widened straps. The cells' own Activ covers 32.19% of the
top, so fill of metal alone could not pass AFil.g, and
``scripts/activ_fill.py`` fills Activ where no cell stands: it takes the
die less every cell's box grown by 1.1 um (AFil.c, which also covers
AFil.c1, AFil.d and AFil.e since a cell's wells, contacts and poly reach its
edge), cuts that room into rectangles and fills each from its corner with
5 um squares at a 1 um gap and a narrower last column and row. Its first
form, one grid over the die, placed 0.100 mm2 at the top; the rectangles
with narrower last shapes placed 0.181 mm2.

.. list-table:: Fill placed (shapes in the level's own top cell)
   :header-rows: 1

   * - Layer
     - tse_stripe_fill
     - tse_stripe_175_fill
     - tse_top_fill
     - tse_top_175_fill
   * - Metal1
     - 31,343
     - 30,392
     - 49,131
     - 48,717
   * - Metal2
     - 65,563
     - 64,569
     - 87,577
     - 87,740
   * - Metal3
     - 46,762
     - 44,095
     - 46,304
     - 45,918
   * - Metal4
     - 28,369
     - 26,146
     - 53,503
     - 54,097
   * - Metal5
     - 66,820
     - 62,873
     - 43,540
     - 42,341
   * - TopMetal1
     - 0
     - 0
     - 529
     - 529
   * - TopMetal2
     - none
     - none
     - 22,964
     - 22,964
   * - Activ
     - 3,470
     - 3,280
     - 11,161
     - 11,410

Fill writes its GDS without timestamps, so that two runs of the same fill
give the same file (one sha256 for two runs on tse_stripe_fill).

Density
-------

Sign-off's drc check ran the kit's density rules on each filled top with
the filled partitions merged (fill156-signoff-1 and fill175-signoff-1),
and both passed, from its log::

    tse_top_fill      Activ 35.40%  GatPoly 19.48%  Metal1 45.03%  Metal2 37.46%  Metal3 38.77%
                      Metal4 41.93%  Metal5 47.90%  TopMetal1 29.31%  TopMetal2 58.32%
    tse_top_175_fill  Activ 35.42%  GatPoly 19.32%  Metal1 44.90%  Metal2 37.30%  Metal3 37.99%
                      Metal4 41.42%  Metal5 46.23%  TopMetal1 29.31%  TopMetal2 58.32%

``make density-table`` gives every layer as drawn and after fill, with
the lowest and highest 800 um window (``runs/density.txt``, which judges
nothing). Global figures, in percent:

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.5 top
     - 1.6 top, after fill (drawn + fill)
     - 1.5 partition
     - 1.6 partition, after fill
   * - Activ
     - 32.19
     - 35.39 (32.19 + 3.20)
     - 33.86
     - 35.27
   * - Metal1
     - 28.18
     - 45.02 (28.18 + 16.84)
     - 30.45
     - 43.66
   * - Metal2
     - 18.15
     - 37.46 (18.15 + 19.31)
     - 20.20
     - 35.02
   * - Metal3
     - 20.47
     - 38.77
     - 21.88
     - 37.36
   * - Metal4
     - 23.38
     - 41.93
     - 26.49
     - 39.87
   * - Metal5
     - 17.91
     - 47.90
     - 18.51
     - 48.01
   * - TopMetal1
     - 19.31
     - 29.31 (28.97 + 0.34)
     - 19.90
     - 29.85 (drawn)
   * - TopMetal2
     - 38.82
     - 58.32 (38.82 + 19.50)
     - none
     - none

The 156.25 MHz top's windows run from 32.58% (Metal2 at 1200, 400) to
51.35% (Metal5 at 400, 1305.56) after fill, against 9.01% (Metal2 at
3411.12, 0) in 1.5; at 175 MHz from 32.45% (Metal2) to 49.77% (Metal5).
Activ's lowest window is 33.59% (3411.12, 0) at 156.25 MHz and 34.17% at
175 MHz, above AFil.g2's 25%. The 175 MHz partition's Metal2 reaches
34.90% alone; a partition is judged only within its top.

Fill's coupling
---------------

Sign-off extracts from the DEF, which has no fill. ``make fill-coupling``
adds each level's fill to a copy of its database as one grounded net and
extracts and times both copies the same way at the slow corner. Grounded
fill bounds the coupling from above, since the fill floats.

.. list-table:: Worst setup slack, slow corner
   :header-rows: 1

   * - Level
     - without fill
     - with grounded fill
     - change
   * - tse_stripe_fill
     - +0.186 ns
     - +0.035 ns
     - -0.151 ns
   * - tse_stripe_175_fill
     - +0.234 ns
     - +0.126 ns
     - -0.108 ns
   * - tse_top_fill
     - +0.242 ns
     - +0.082 ns
     - -0.160 ns
   * - tse_top_175_fill
     - +0.268 ns
     - +0.037 ns
     - -0.230 ns

The fill loads the clock tree as well (0.07 to 0.25 ns more latency on
the ten worst endpoints, mostly cancelling between launch and capture);
at the 175 MHz top the worst endpoints become the partitions' scan inputs,
whose capture clock sits inside the partition's view. Hold, the fast
corner, floating fill and the partitions' fill seen from the top were not
measured.

Grid current
------------

``make grid-em`` reads the current of every resistor of sign-off's IR
solution (``build/signoff/NAME/ir``), takes 1.25 times it, maps each
segment to the wire or pin that carries it and its width, and each via
resistor to its array; the solver keeps one resistor for a small array
and a few for a large one, and the check divides an array's current by
its cuts. Every VDD and VSS shape must stay within half its limit. Worst
use of the limit per level and layer, 1.5 against 1.6:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Layer
     - 156.25 MHz top, 1.5 / 1.6
     - 175 MHz top, 1.5 / 1.6
   * - TopMetal2 tap
     - 19.16% / 19.10% (61.1 mA, tap at 701, 2080)
     - 21.76% / 21.69% (69.4 mA, same tap)
   * - TopMetal2 strap
     - 14.52% / 14.52% (27.9 mA at 1067.5, 2021.3)
     - 16.51% / 16.48%
   * - TopVia2, per cut
     - 9.87% / 10.43% (1.04 mA at 2062.5, 2061.3)
     - 11.16% / 11.80%
   * - TopMetal1
     - 20.63% / 14.41% (6.49 mA on 3 um at 4192.6, 306.6)
     - 23.51% / 16.44% (7.40 mA, same strap)
   * - TopVia1
     - 3.27% / 2.58%
     - 3.75% / 2.97%
   * - Metal5
     - 2.64% / 2.59%
     - 2.81% / 2.66%
   * - Metal4 (SRAM bars)
     - 0.82% / 0.84%
     - 1.01% / 1.03%
   * - Via1 to Via4, per cut
     - 1.55% / 1.55%
     - 1.99% / 2.00%
   * - Metal1
     - 19.58% / 18.97% (a 0.27 um pin stub of _11742_ at 3188.3, 271.8)
     - 18.65% / 18.69% (rail at 1822.6, 37.8)
   * - Partition, worst
     - 18.66% / 18.76% (Metal1 rail at 424.5, 608.6)
     - 17.96% / 18.01% (Metal1 rail at 47.3, 1273.9)

Every configuration's worst use per layer and ten largest, for VDD and
VSS, stand in ``runs/grid_em.txt`` (``make grid-em-record``, from the
last ``make grid-em`` on all fourteen). The 156.25 MHz 1.6 top's ten
largest on VDD::

    19.10%  TopMetal2 tap at 701.000, 2080.450: 61.1075 mA against 320.000 mA, 20.00 um wide
    18.97%  Metal1 at 3188.345, 271.845: 0.0683 mA against 0.360 mA, 0.27 um wide, pin VDD of _11742_
    15.63%  Metal1 at 3189.660, 272.160: 0.0688 mA against 0.440 mA, 0.44 um wide, special wire FOLLOWPIN
    15.63%  Metal1 at 3189.812, 272.160: 0.0688 mA against 0.440 mA, 0.44 um wide, special wire FOLLOWPIN
    15.52%  Metal1 at 3188.995, 272.160: 0.0683 mA against 0.440 mA, 0.44 um wide, special wire FOLLOWPIN
    15.47%  Metal1 at 3185.420, 272.160: 0.0681 mA against 0.440 mA, 0.44 um wide, special wire FOLLOWPIN
    15.47%  Metal1 at 3185.745, 272.160: 0.0681 mA against 0.440 mA, 0.44 um wide, special wire FOLLOWPIN
    14.93%  TopMetal2 tap at 3509.000, 2080.450: 47.7605 mA against 320.000 mA, 20.00 um wide
    14.41%  TopMetal1 at 4192.600, 306.550: 6.4850 mA against 45.000 mA, 3.00 um wide, special wire STRIPE
    14.19%  TopMetal2 tap at 4201.120, 301.340: 27.2525 mA against 192.000 mA, 12.00 um wide

and on VSS the north taps (17.38% at 1050, 16.11% at 2105, 14.32% at
3160) and the TopMetal2 straps beside them (12.8 to 14.5%). At 175 MHz the
VDD list holds the north tap at 21.69% (69.4 mA) and Metal1 rail
segments at 1822 to 1826, 37.8 (17.3 to 18.7%), and the VSS list the
north taps at 19.74%, 18.24% and 16.29%. In 1.5 the spine's TopMetal1
strap at 4192.6 stood in both tops' lists at 20.63% and 23.51%.

The partitions' ten largest are all
Metal1 rail segments near their clock leaves, 11.65 to 18.76%. The
partition pins carry no current in their own runs, since they are its
sources; along them, in the top's run, the largest is 5.16 mA at 156.25
MHz and 5.84 mA at 175 MHz (11.5% and 13.0% of a 3 um pin's limit), which
``make ir-between-levels`` now prints and judges. That is about fifteen
times the design review's estimate, because the top's solver joins a
partition's current to a node at the centre of each of its pin shapes,
three per strap, so the current climbs from the TopVia2 to the pin's end
node; the figure is conservative.

Every configuration passes, the ten earlier ones included. ``make
grid-em-broken GRID_EM_BROKEN_CONFIG=tse_top_fill`` plants two faults in a
copy of the layout and keeps the sound layout's currents: the six-cut
TopVia2 array beside the largest tap cut to one via fails at 58.0% (5.80
mA against 10 mA), and the TopMetal1 strap at 4192.6 narrowed to 0.2 um
fails at 216.2%. With the solver run again on the one-via layout (outside
the project's targets, in a scratch folder), the current moves to the
arrays 20 um either side and the single cut carries 1.38 mA, 13.8%: the
half-limit rule does not catch that fault in a real layout, and the demo
shows only that the check counts cuts.

Signal and clock nets
---------------------

``make signal-em`` takes each routed net's slow-corner wire capacitance
with its load pins, 2 C V f at 1.32 V and the grade's clock, through the
driver's pin via and the narrowest segment. Every limiting element is a
single-cut Via1, whose half limit (0.2 mA) is reached at 0.485 pF at
156.25 MHz and 0.433 pF at 175 MHz.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Worst net at the full rate
     - Worst clock net
   * - tse_stripe_fill
     - net10258, 0.315 pF, 32.5%
     - clknet_3_1__f__00499_, 29.2%
   * - tse_stripe_175_fill
     - net6481, 0.381 pF, 44.0%
     - clknet_6_0__f_clk, 36.4%
   * - tse_top_fill
     - net4257 (to u_stripe2 ev_valid, a 0.235 pF pin), 0.596 pF, 61.5%;
       0% at its virus toggle rate
     - clknet_2_0_0_clk, 25.0%
   * - tse_top_175_fill
     - net8444 (a scan input), 0.471 pF, 54.4%, and net4015, 51.5%; both
       0% at their toggle rate
     - clknet_10_1_0_clk, 37.1%

The 1.5 tops and the earlier configurations give the same nets within
0.5 points. ``make signal-em-broken`` raises the top's clock trunk
clknet_2_0_0_clk to 2.5 times its wire capacitance (0.559 pF) in a copy of
the parasitics, and the screen fails on its driver's Via1 at 57.6%.

IR drop
-------

.. list-table:: Static drop at the virus current (sign-off, and make ir-between-levels)
   :header-rows: 1

   * - Level
     - 1.5
     - 1.6
   * - 156.25 MHz top, VSS / VDD
     - 4.25 / 3.66 mV (0.355 / 0.305%)
     - 3.85 / 3.33 mV (0.321 / 0.278%)
   * - 175 MHz top, VSS / VDD
     - 4.88 / 4.31 mV (0.406 / 0.360%)
     - 4.42 / 3.95 mV (0.368 / 0.330%)
   * - 156.25 MHz in all
     - 0.417%
     - 0.383% (top 0.321, partition 0.062, between 0.0007)
   * - 175 MHz in all
     - 0.457%
     - 0.419% (top 0.368, partition 0.050, between 0.0008)

The maps are ``runs/ir/*_fill.png``.

Masks
-----

``make checks-tse_top_fill`` compares the merged GDS with the 1.5 top's:
TopMetal1 drawing 828 shapes added (the widened straps' edges) with its
pins' labels, fill added on Metal1 to Metal5, TopMetal1 and TopMetal2, and
25,041 Activ fill shapes. Nothing was removed and no other base layer
changed. The Activ fill changes the Activ mask, so the 1.6 GDS is not
base-layer compatible with the 1.5 masks; the mask check reports Activ
filler where ``--fill-base 1/22`` names it and fails on any other
base-layer change (``make mask-changes-test``).

Sign-off
--------

All four configurations passed (excerpts in ``runs/signoff/``): the
partitions with 30 checks in 32 and 35 minutes, the tops with 31 in 32
and 34 minutes at ``-j 6``, two at a time, at 9.9 GB of memory each at
most. The drc check took 1,942 s at the top, the kit's density rules 1,227
s of it. From tse_top_fill's run::

    PASS  frozen       17 of 17 items passed, 187 s
    PASS  drc          3 of 3 items passed, 1942 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tse_top_fill: 31 passed; not applicable: rebuilt, faults, record

Not checked
-----------

* Fill's coupling was bounded with grounded fill on setup at the slow
  corner only.
* The one-cut TopVia2 fault passes in a real layout (above).
* ``scripts/check_route.sh`` does not run on the 1.6 levels, which route
  nothing; their negative-slack condition is the flow's final report.
* The density table's windows of the filled layouts were checked against
  the kit's deck only through sign-off's pass; those of the 1.5 top agree
  with the deck's report to within 0.0005 points.
