Release 1.3: input-stall flag in metal
======================================

Release 1.3 adds INPUT_STALL at the top's address 0x06 and sets REVISION
to 0x0002 (interface, Input stall), in metal alone on the spare cells of
the routed 1.2 top. ``make stall-flag`` copies the routed ``tse_top_spares``
database and runs ``flow/common/metal_change.tcl`` on it, which applies the
connection table ``flow/tse_top_stall_flag/connections.csv``; the flow's
last steps then report, extract and stream it out as for the other levels.
``files.synth`` is the 1.3 RTL's own netlist, so that equivalence proves
the result.

The connection table
--------------------

The 1.3 RTL differs from 1.2 in one register, its next state and two read
terms. In the 1.1 netlist the top's own read terms join the partitions'
read data through one OR per bit ahead of ``u_cfg.ring_read_data``
(``eco_mask_read_data_*``), fed by ``eco_mask_value_*``. REVISION's bit 0
is the B1 input of ``eco_mask_value_0``, an a21o, and bit 1 has no term.
The table therefore moves that B1 input to the flag's read term (a read of
0x06 and the flag), and puts a spare OR ahead of ``eco_mask_read_data_1``'s
B input that adds REVISION's term to bit 1. The capture cycle of a read of
0x06 is the 1.1 read decode (``eco_net_read``: a read of target 5 at
0x0X in its capture cycle) with frame bits 19:16 at 0110, from two NANDs
and two NORs. Both joins stand on the top's side of the OR, so the
partitions' read paths keep their gates.

The flag's next state is (ev_valid and not ev_ready) or (flag and not
read), with ev_valid after its input buffer (net3258) and ev_ready at its
register (net3277). The mux2 holds the flag and takes its tied-low A1 in
the capture cycle, and an OR adds the stall, so a stall in that cycle
wins. The register is a spare sg13g2_sdfrbpq_1 of cluster 13, 40 um from
the ev_valid input buffer and already on the clk leaf of its neighbours.
It is stitched into scan chain 12 between u_ev_in.skid_data[0][53] and
u_ev_in.pin_data[48], 10 um away, with SCE from the scan-enable buffer of
its neighbours (net7567, a buf_1 with five loads). RESET_B takes the core
reset after the test-mode bypass from the branch of u_cfg's busy and cycle
registers (net6027, a buf_1 with six loads, traced to the bypass mux
_09328_).

.. list-table:: Spares used, by cluster and master
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Masters used
     - Use
   * - 13
     - 680, 21
     - sdfrbpq_1, inv_2, and2_2, mux2_2, or2_2, buf_4
     - the register and its next state; the buffer drives the flag 450 um
       to the read data
   * - 01
     - 420, 241
     - nand2_2 (2), nor2_2 (2), and2_2, or2_2, buf_4
     - the read of 0x06, read-data bits 0 and 1; the buffer drives the
       read 450 um to the register
   * - 04
     - 1000, 241
     - buf_4
     - ev_ready from its register, where net3277 already passes
   * - 15
     - 680, 261
     - buf_4
     - the core reset, among the loads of net6027

That is 15 of the top's 755 spares, 13 logic cells and buffers and one
register, within the plan's 10 to 20, from four clusters rather than the
two or three of the plan, because of the two buffers of run stall-2.

The stage
---------

The stage reads the table by query. Each pin leaves its old net for the
table's net; a spare input must leave a tie cell and a spare output must
be open, new nets are made on first use, and every touched net must end
with one driver. The spares are held dont_touch by the 1.2 stage, so the
stage clears that for the table's cells and sets it again. The touched
nets' wires are destroyed between ``global_route -start_incremental`` and
``-end_incremental``, and ``detailed_route`` routes them again. The stage
then checks that no cell was added, removed, moved or resized, reports
slack on the extracted routes at the slow corner with the slack of every
new net's loads, the fanout and worst slew of every start net that the
change loads, and runs the antenna check on each touched net. No repair
command runs. Each run takes about two minutes on eight threads, and the
final report, extraction and GDS three more.

Runs
----

stall-1 used 13 spares of clusters 13 and 01, with the register's RESET_B
on net6027 and the inverter of ev_ready on net3277 itself. It routed
clean (two router markers in the first pass, none after) and left setup
and hold where 1.2 had them: +0.252 / +0.143 ns in the flow's final report,
and sign-off's slack, electrical, frozen and equivalence checks passed
(+0.253 / +0.143 ns, 32 nets rerouted). The stage's report showed what
the two long taps cost:

.. code-block:: text

   net3277                      driver sg13g2_sdfrbpq_1 fanout  5, slew 1.489 ns
   net6027                      driver sg13g2_buf_1     fanout  7, slew 0.966 ns

Both are inside the Liberty limits, but the ev_ready register then drove
about 600 um more wire on the path that also feeds ev_ready's output and
STATUS, and the reset buffer 300 um more. stall-2 adds a spare buf_4 on
each: the one of cluster 04, by which net3277 already passes, and the one
of cluster 15, among net6027's loads. The slews, on the flow's final
extraction against 1.2:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, loads in 1.2 and 1.3
     - Worst slew 1.2 (ns)
     - Worst slew 1.3, stall-2 (ns)
   * - net3277 (ev_ready register)
     - sdfrbpq_1, 4 and 5
     - 0.925
     - 1.002
   * - net6027 (core reset)
     - buf_1, 6 and 7
     - 0.319
     - 0.366
   * - net7567 (scan enable)
     - buf_1, 5 and 6
     - 0.208
     - 0.258

stall-m4 tried to keep the change below Metal5, with the signal layers set
to Metal2 to Metal4 before the incremental route ended. The detailed
router then took every wire on Metal5 as out of range: its first pass
found 17,645 markers, and after 21 passes 53 were left and falling slowly.
It was stopped, and the change keeps Metal5 (masks, below).

stall-2 is the layout of the release. The stage's report:

.. code-block:: text

   connections: 45 pins, 15 spares used, 15 new nets
   wires destroyed: 21 of 36 touched nets
   cells: none added, removed, moved or resized
   changed routes: worst setup 0.237 ns, worst hold 0.148 ns
   antenna violations on touched nets: 0

The router left no marker after its second pass, and the incremental global
route stored no congestion marker (GRT-1279), which stands as an overflow
of 0. 37 nets differ from 1.2 in the DEF: the 36 touched nets and net4205,
a neighbour that the router moved on Metal4 and Metal5.

.. image:: tse_top_stall_flag_change.png
   :width: 700
   :alt: the used spares and the start cells that the table rewires, with the rerouted nets, between the read decode at the west end of the spine and the ev_valid input buffer south of the FIFO macro

The picture (``make pictures``) shows the part of the spine that holds the
change: cluster 01 by the read decode at the upper left, cluster 13 below
the FIFO SRAM by the ev_valid input buffer, and the long nets between them
around the macro's west end.

Masks
-----

``make mask-changes`` compares the merged GDS of 1.2 and 1.3 layer by layer
(merged XOR polygons):

.. code-block:: text

   PASS mask changes: metal layers changed: Metal2 drawing 252, Via1 drawing 33, Via2 drawing 177,
     Metal3 drawing 147, Via3 drawing 77, Metal4 drawing 69, Via4 drawing 62, Metal5 drawing 36

No base layer changed, and Metal1 shows no changed polygon. Metal5 and Via4 change because the router takes Metal5
for the change's long nets, most of them new: stall_ready (430 um of
Metal5), stall_reset_n (298 um), stall_flag_far (256 um), stall_read_far
(230 um), stall_value_1 (100 um) and stall_read_data (39 um), and on start
nets that it routed again, net3277 (147 to 305 um), eco_net_value_1 (46
to 125 um), u_ring.frame[19] (0 to 65 um) and net3258 (0 to 46 um). The
change therefore needs eight masks, Metal2 to Metal5 and Via1 to Via4,
against the six of the aim. With the layers capped at Metal4 the router
took up every wire on Metal5 (stall-m4). TopMetal1, TopMetal2 and their vias are unchanged, which
sign-off's frozen check also holds.

Checks
------

The project's checks on the 1.3 layout (``make stall-checks``) read the
connection table. The chain check and the hold-buffer share take out
only the unused spares, the spare check holds each of the table's rows
to the netlist and each other spare input to its tie cell, and
equivalence keeps the used spares and pairs ``spare_13_flop_0`` with
``u_cfg.input_stall$_DFF_PP0_`` of the 1.3 RTL's netlist:

.. code-block:: text

   used spares tse_top_stall_flag: 15 of 755 in flow/tse_top_stall_flag/connections.csv (4 buffer, 10 logic, 1 register), 45 of 45 rows as the netlist has them
   tied inputs: 1197 of 1197 on tie cells, at most 8 on one tie cell
   chains: 18586 of 18586 functional registers on 16 chains
   spare registers taken out of the chains' count: 391 unused (71 at this level), as they belong to no chain, and 1 used ones counted as functional
   chain 12: scan_in[12] to scan_out[12], 860 flip-flops, non-inverting, last u_cfg.cfg_wdata[8]$_DFFE_PP_
   spare cells: 15 used (flow/tse_top_stall_flag/connections.csv) counted as functional cells, 0 of them hold delays counted as hold buffers
   hold buffers tse_top: 231 cells, 2474.8 um2 of 295212.0 um2 standard-cell area, 0.84% (limit under 2.0%)
   spare coverage tse_top_stall_flag: 36 clusters with spares left, 740 spare cells left (525 logic), 15 used ones counted as placed cells
   largest distance: 195.9 um from rebuffer7633 at (853.4, 285.4) um to cluster 04 at (1007.8, 243.8) um, limit 200 um
   tse_top_stall_flag build/tse_top_stall_flag/synth.v against build/tse_top_stall_flag/results/ihp-sg13g2/tse_top/base/6_final.odb: EQUIVALENT (exit 0)

The scan flush through all 16 chains, the BIST on the final netlist
(combined signature 0x6116D551, each partition 0x30665F65), the four-state
runs after reset and flat timing by corner passed on the same layout.
Flat timing, with each corner's wires:

.. list-table:: Flat timing, setup / hold (ns)
   :header-rows: 1

   * - Mode, corner
     - 1.2
     - 1.3 (stall-2)
   * - func slow
     - 0.197 / 0.311
     - 0.197 / 0.310
   * - func fast
     - 2.110 / 0.136
     - 2.109 / 0.136
   * - shift slow
     - -- / 0.311
     - 17.502 / 0.310
   * - shift fast
     - -- / 0.136
     - 18.909 / 0.136

The worst setup path of flat timing lies inside a partition and is the
1.2 partition's. The partition's views against flat timing of the 1.3 top
(``make views-vs-flat-tse_top_stall_flag``) agree within 0.002 ns on every
figure and on the ten worst ports of each check.

Sign-off
--------

The 1.2 partition's GDS is written anew whenever the spare stage runs,
and the top's LVS takes a partition as clean only from a sign-off run on
that GDS, so the partition was signed off again first
(stripe-spares-signoff-2: SIGNOFF PASS, 31 passed, the same DEF and
figures as stripe-spares-signoff-1). A partial run of the top before that
(slack, electrical, frozen and equivalence passing, LVS stopping at the
partition) flattened the partition into its DRC, which ran for over an
hour and was stopped.

stall-flag-signoff-1 gave SIGNOFF PASS (31 passed; rebuilt, faults and
record not applicable, the record's 17 figures written to
``runs/signoff.csv``) in 25 minutes 36 seconds on eight threads. Its
frozen check:

.. code-block:: text

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37
   ports, base_layers, pins, pin_order, outline: 0 changes
   layer/TopMetal1, layer/TopVia1, layer/TopMetal2, layer/TopVia2: 0 changes

.. list-table:: Sign-off slack by mode and corner, setup / hold (ns)
   :header-rows: 1

   * - Mode, corner
     - top 1.2
     - top 1.3
   * - func slow
     - 0.251 / 0.315
     - 0.252 / 0.314
   * - func typical
     - 1.597 / 0.235
     - 1.595 / 0.235
   * - func fast
     - 2.109 / 0.143
     - 2.107 / 0.143
   * - shift slow
     - 17.497 / 0.315
     - 17.497 / 0.314
   * - shift typical
     - 18.397 / 0.235
     - 18.395 / 0.235
   * - shift fast
     - 18.909 / 0.143
     - 18.907 / 0.143

The worst path is still u_cfg.ring_read_data[0] from a partition's
cfg_rdata through the 1.1 read OR, whose gates the change left as they
were; the new terms join its B side. At the slow corner the loads of
the change's new nets have 0.59 ns or more of setup (stall_value_1 into
read-data bit 1) and 0.19 ns or more of hold (the flag into the next
register's SCD), in the stage report of stall-2.

.. list-table:: Other figures, 1.2 (top-spares-signoff-1) and 1.3 (stall-flag-signoff-1)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - IR drop at the virus, VDD / VSS
     - 3.660 / 4.254 mV
     - 3.660 / 4.255 mV
   * - power at the virus
     - 197.67 mW
     - 197.69 mW
   * - taps, each rail; largest tap
     - 164.73 mA; 49.04 mA
     - 164.74 mA; 49.04 mA
   * - hold buffers
     - 0.84%
     - 0.84%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - event rate
     - 125.00 Mevent/s
     - 125.00 Mevent/s
   * - wire length
     - 1,719,570 um
     - 1,722,886 um

The IR maps ``runs/ir/tse_top_stall_flag_VDD_stall_flag.png`` and
``_VSS_stall_flag.png`` (``make ir-maps IR_LEVELS=tse_top_stall_flag
IR_LABEL=stall_flag IR_RUN=stall-flag-signoff-1``) draw on the 1.0 top's
scales and show the 1.2 maps unchanged. The mutant check drew mutant 30
in place of mutant 10, which it proved equivalent this time, and 30
survives as an equivalent change (test plan, Mutants in 1.3).

Not measured: the new nets' crosstalk, which sign-off does not judge, and
the flag's function at gate level beyond sign-off's gatesim, which plays
the twelve runs, the stall cases among them, on the final netlist.
