Release 1.2: spare cells at both levels
=======================================

Release 1.2 puts spare cells into both levels for later metal-only changes
(specification, Spare cells) and changes no function. ``make spares`` runs
one stage, ``flow/common/spares.tcl``, on the routed database of the 1.0
partition (``tse_stripe_spares``) and then on that of the 1.1 top
(``tse_top_spares``), which takes the 1.2 partition's views. The flow's last
steps then report, extract and stream out each result as for the other
levels. Each level has its own sign-off configuration, whose ``[frozen]``
table starts from the start level's final DEF, and ``files.synth`` stays
the start netlist.

The stage
---------

The stage finds rows, macros, halos, clock drivers and control units by
query and cuts the core into 20 um bins. A bin's free area is its row area
less its cells' area, and a candidate place is a bin centre outside every
macro halo with room for three clusters in the bins around it. One cluster
goes by each control unit, at the centre of its registers. A greedy cover
then takes, step by step, the candidate that reaches the most bins not yet
reached, where a bin counts as reached when the far corner of its cells'
box lies within 196 um, and a cover cluster whose bins all lie within
reach of others is dropped. The planned count and the largest distance are
printed before anything is placed. After legalization, with every start
cell locked and the clock drivers' four-site padding, each cluster's place
is the centre of its cells' box, and a cluster is added on the candidate
that reaches the most cells left beyond 200 um.

.. code-block:: text

   tse_stripe_spares
   geometry: 1109 rows, 7 macros, 41506 standard cells, 52 x 89 bins of 20 um
   planned: 37 clusters (2 by control units), largest distance 195 um (_47094_)
   legalization left 9 cells out of reach: one more cluster for 6 of them
   legalization left 3 cells out of reach: one more cluster for 2 of them
   legalization left 1 cells out of reach: one more cluster for 1 of them
   placed clusters: largest spread 125 um (width plus height), largest distance 196 um (_34881_)
   tse_top_spares
   planned: 34 clusters (5 by control units), largest distance 195 um (max_cap6844)
   placed: 720 cells in 36 clusters

.. image:: tse_stripe_spares_clusters.png
   :width: 300
   :alt: the partition with its 40 spare clusters highlighted in the channels between SRAM columns and over the south logic

.. image:: tse_top_spares_clusters.png
   :width: 600
   :alt: the top with its 36 spare clusters highlighted along the spine and beside the FIFO macros

The partition's clusters (``make pictures``) stand in the channels beside and
between its SRAM columns and over the logic to the south and east of the
state banks; the top's run along both rows of the spine and beside the
FIFO macros. Spare clock buffers by their taps show as single cells.

The tie and clock nets, and the start nets that the router moves to make
way, are routed incrementally from the start database's wires. The worst
setup and hold slack on the extracted routes are read before and after;
the repair on extracted routes would run if either had moved by more than
5 ps, and neither did. Fill goes back last, under its own name, wherever
no new cell lies.

Clocking the spare registers
----------------------------

The partition's registers sit mostly behind clock gates, so its ungated
clk tree has few leaves near a cluster: of 72 buffered leaves only five
have room for two registers. The stage was run on the partition nine
times before the rule for clocking the spare registers stood. Slacks below
are the flow's final ones, with 1.0 at +0.211 ns setup and +0.138 ns hold.

stage run 1
   Each cluster's leaf buffer was placed at the cluster and fed from the
   nearest branch with spare fanout, up to 578 um away. The long wires
   loaded the branches, and on the extracted routes worst hold fell from
   +0.143 to -0.148 ns; the repair took 111 cells to mend it.

stage runs 2 to 4
   With the leaf buffer by the branch's own loads, the branch takes one pin
   and little wire, and no slack moved on the stage's own extraction. The
   final reports still moved. Two spare leaves on clkbuf_9_1__f_clk, a
   buf_2 that drove one load, delayed the capture clock of
   u_reset_sync.stage by 38 ps (hold +0.115 ns). With strong drivers only,
   six spare leaves along the path to u_cfg.cfg_rdata[0] delayed its launch
   by 24 ps, which the top read as 25 ps less setup on
   u_cfg.ring_read_data[0] when the 1.1 layout took these views.

stage runs 5 to 7
   Only the last level of branches, with buf_8 or buf_16 drivers and six
   loads or fewer. Two taps on one branch cost u_surface.u_port0.pin_data[10]
   33 ps of setup, one tap with a buf_8 leaf (8 fF) still 8 ps on a 28 fF
   branch, and with buf_2 or buf_4 leaves 4 ps. Clusters beyond the free
   branches shared a spare leaf.

stripe sign-off of run 7
   ``clocks`` failed: ``slew/func/typ_1p20V_25C: 924.32 ps (at most 150),
   spare_25_flop_1/CLK; 24 of 4041 pins over``. A shared spare leaf ran
   400 um to its far cluster.

stage runs 8 and 9
   Taps within 150 um only, with a buffer every 150 um beyond, and no two
   taps on one path through the tree. Run 8 stopped at the top, where no
   tap lies within 450 um of the spine's east end (3,900 um), so the last
   reach is 600 um.

The rule that stands: a buffered leaf with room and an arrival inside the
window within 50 um; else a spare leaf buffer at a tap within 150 um, on a
last branch, on a leaf (a buffer late) or on a higher branch (early), with
one more buffer every 150 um from a tap up to 600 um away; no two taps on
one path through the tree.

.. list-table:: Spare clocks of the final layouts
   :header-rows: 1

   * - Level
     - on a leaf
     - spare leaf on a last branch
     - on a leaf's pin
     - on a higher branch
     - clock buffers
   * - tse_stripe_spares
     - 1
     - 28
     - 2
     - 9
     - 82
   * - tse_top_spares
     - 10
     - 13
     - 13
     - 0
     - 35

Names
-----

The first sign-off of the partition stopped in four checks with ``ERROR
rtl``, ``structure``, ``crossings`` and ``equiv``: ``Cannot add cell
`\spare_00_tie_0' because a signal with the same name was already
created``. The tie nets had the names of their tie cells, which a Verilog
netlist cannot hold, and flat timing on the same layout found 980 drivers
without parasitics. The nets are named ``spare_net_<cluster>_...`` since.

Figures
-------

The partition's figures are those of sign-off run stripe-spares-signoff-1
against stripe-signoff-6 of release 1.0, and the top's those of
top-spares-signoff-1 against mask-signoff-1 of release 1.1, with ``make
spares-checks`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition 1.0
     - partition 1.2
     - top 1.1
     - top 1.2
   * - setup, hold (ns)
     - +0.211, +0.138
     - +0.197, +0.136
     - +0.260, +0.145
     - +0.251, +0.143
   * - power at the virus (mW)
     - 39.99
     - 41.39
     - 191.26
     - 197.67
   * - IR drop VDD, VSS (mV)
     - 0.419, 0.736
     - 0.460, 0.737
     - 3.555, 4.132
     - 3.660, 4.254
   * - hold buffers
     - 0.46%
     - 0.46%
     - 0.84%
     - 0.84%
   * - cells added, removed, moved; nets rerouted
     - --
     - 882, 0, 0; 617
     - 579, 0, 0; 1,083
     - 755, 0, 0; 379
   * - global-route overflow of the stage (short edges)
     - --
     - 0
     - 115 (0)
     - 11 (0)

.. list-table:: Sign-off slack by mode and corner, setup / hold (ns)
   :header-rows: 1

   * - Mode, corner
     - partition 1.0
     - partition 1.2
     - top 1.1
     - top 1.2
   * - func slow
     - 0.211 / 0.304
     - 0.197 / 0.301
     - 0.260 / 0.322
     - 0.251 / 0.315
   * - func typical
     - 1.964 / 0.203
     - 1.963 / 0.204
     - 1.596 / 0.244
     - 1.597 / 0.235
   * - func fast
     - 2.360 / 0.138
     - 2.359 / 0.136
     - 2.108 / 0.145
     - 2.109 / 0.143
   * - shift slow
     - 18.050 / 0.304
     - 18.047 / 0.301
     - 17.495 / 0.322
     - 17.497 / 0.315
   * - shift typical
     - 18.764 / 0.203
     - 18.762 / 0.204
     - 18.395 / 0.244
     - 18.397 / 0.235
   * - shift fast
     - 19.160 / 0.138
     - 19.159 / 0.136
     - 18.908 / 0.145
     - 18.909 / 0.143

The partition's worst setup path is the same as 1.0's, u_taps lane
``expired``, 14 ps worse. Its launch clock is 12 ps later: a spare leaf on
clknet_10_2__f_clk, a buf_8 branch of 22 fF, added 10 fF (+6 ps), and the
slower edge cost the next leaf 6 ps more. The top's worst path is 1.1's
u_cfg.ring_read_data[0], 9 ps worse. It starts in a partition, whose
cfg_rdata[0] register is clocked 8 ps later: a spare leaf on its branch
clknet_9_0__f_clk added 10 fF there. Power rises because the spare registers are clocked: in the
partition the 80 spare registers draw 0.52 mW and the 82 spare clock
buffers with their wires 0.81 mW. The IR drop follows the same current,
3.4% more at the top's taps. Flat timing by corner with each corner's
wires gives func slow +0.197 ns setup and +0.311 ns hold, and func fast
+2.110 ns and +0.136 ns, against +0.211, +0.313, +2.109 and +0.138 ns on
the 1.1 layouts.

The goal of at most 900 cells added counts one clock buffer a cluster.
The partition's spare clocks took 82 buffers, 42 more, so of the 60 cells
allowed for repair and antenna cells 18 were left; none was needed. The
goal was left as it was set before the run.

Not measured: the spare registers' own clock arrival against the window,
which the stage prints only on placement estimates; noise and crosstalk,
as for every level.
