Release 1.4: the 175 MHz speed grade
====================================

Release 1.4 adds a speed grade of the release 1.3 design at 175 MHz (clk
5.714 ns at the slow corner): ``tse_stripe_175``, placed four times in
``tse_top_175``. Function, registers, ports, pins and outline are those of
1.3. Both levels are laid out anew from the 1.3 sources with one patch
(``eco/speed_175/rtl.patch``), then take the spare clusters of release 1.2
in a stage of their own. ``make speed-layout`` builds them
(``mk/speed_175.mk``); ``make trial`` repeats the trial below.

Trial at 5.714 ns on the 1.3 layouts
------------------------------------

``make trial`` times the routed 1.2 partition (``tse_stripe_spares``) and
the 1.3 top (``tse_top_stall_flag``) in func mode at 5.714 ns, with the
netlists and parasitics of their sign-off runs (stripe-spares-signoff-2,
stall-flag-signoff-1) and the grade's constraints
(``constraints/*_175_func.sdc``, SRAM clocks still 1.0 ns early as built),
and ``scripts/trial_classes.py`` classes every failing endpoint. Depth
counts the cells that a path passes through, repair buffers included.

.. list-table:: Trial, slow corner: the partition, 523 failing endpoints, WNS -0.489 ns, TNS -113.7 ns
   :header-rows: 1
   :widths: 20 8 10 12 50

   * - Class
     - Count
     - Worst (ns)
     - Depth max / median
     - Closed by
   * - SRAM read
     - 5
     - -0.100
     - 1 / 1
     - clock scheduling: the SRAM clocks 1.4 ns early, not 1.0
   * - clock-gate enables
     - 5
     - -0.456
     - 32 / 32
     - synthesis at 5.714 ns and repair
   * - register bus (u_cfg's read mux)
     - 2
     - -0.140
     - 16 / 14
     - synthesis at 5.714 ns and repair
   * - tap lanes
     - 187
     - -0.489
     - 33 / 29
     - synthesis at 5.714 ns and repair
   * - adder trees
     - 79
     - -0.462
     - 29 / 24
     - synthesis at 5.714 ns and repair
   * - state update
     - 45
     - -0.454
     - 36 / 32
     - synthesis at 5.714 ns and repair
   * - slot scheduler to the surface ports
     - 194
     - -0.477
     - 39 / 35
     - synthesis at 5.714 ns and repair
   * - slot scheduler (credits)
     - 6
     - -0.459
     - 36 / 34
     - synthesis at 5.714 ns and repair

No boundary path of the partition failed: with half the period on each
side (2.857 ns), the worst port slack inside the partition was +0.906 ns
(ev_data[4]) and +0.951 ns (feat_valid), so the grade keeps the 1.0 rule
of half the period each side. The partition's paths were all repaired to
about +0.2 ns at 6.4 ns, so they fail together by about the 0.686 ns that
the period lost; none is structurally long. Synthesis at the new period
took the partition's worst path by its own estimate from -0.970 ns at
6.4 ns to -0.904 ns at 5.714 ns, for 1.7% more cells (35,885 against
35,277), which settled that no RTL change is needed there.

.. list-table:: Trial, slow corner: the top, 52 failing endpoints, WNS -0.435 ns, TNS -5.22 ns
   :header-rows: 1
   :widths: 20 8 10 12 50

   * - Class
     - Count
     - Worst (ns)
     - Depth max / median
     - Closed by
   * - register bus
     - 11
     - -0.435
     - 17 / 7
     - RTL: a register stage each way (below); the worst path,
       u_stripe3/cfg_rdata[0] to u_cfg.ring_read_data[0], crosses the die
   * - BIST signature
     - 25
     - -0.191
     - 11 / 9
     - RTL: the same patch registers bus_return, whose cycle decode
       (u_cfg.cycle) led these paths, and the stage registers the read data
   * - SRAM read (FIFO)
     - 13
     - -0.162
     - 4 / 3
     - clock scheduling: the FIFO clocks 1.2 ns early, and placement
   * - SRAM write (FIFO)
     - 1
     - -0.116
     - 12 / 12
     - sizing: the path ran through buf_1 repair chains sized for 6.4 ns
   * - boundary (partition feat_data to u_feat_merge)
     - 2
     - -0.102
     - 5 / 5
     - placement and sizing
   * - feat_ready
     - 0
     - +0.202
     - not counted
     - not failing; +0.095 ns through u_stripe0/feat_ready (G4 below)

At the fast corner neither level failed setup, and hold was +0.136 ns
(partition) and +0.143 ns (top). The SRAM pins' slacks set the clock
offsets:

.. list-table:: SRAM pins in the trial, SRAM clocks 1.0 ns early (ns)
   :header-rows: 1

   * - Level
     - Read setup (slow)
     - Read hold (fast)
     - Write setup (slow)
     - Write hold (fast)
   * - partition
     - -0.100
     - +1.341
     - +1.688
     - +0.140
   * - top (FIFO)
     - -0.162
     - +1.370
     - -0.116
     - +0.189

An earlier offset adds to read setup and write hold and takes from read
hold and write setup. The partition's read needs +0.3 ns for the 0.2 ns
repair margin and has 1.69 ns of write setup to give, so its SRAM clocks
run 1.4 ns early (read hold then about +0.94 ns). The top's FIFO needs
about +0.36 ns on read and has none to give on write, so its offset is
1.2 ns, a split that repair can close on both sides (the write path's
logic was sized for 6.4 ns). Both lie in the window of the plan (capture
of read data at the slow corner, about 1.0 ns; capture hold at the fast
corner, up to about 1.7 ns).

The RTL patch
-------------

``eco/speed_175/rtl.patch`` applies after the 1.1 and 1.3 patches. Its
reason is the trial's register-bus class: u_stripe3/cfg_rdata[0] to
u_cfg.ring_read_data[0] at -0.435 ns, seven cells and 4 mm of wire from
partition 3's pins to u_cfg at the west edge.

* ``tse_bus_stage`` (instance ``u_bus_stage`` of ``tse_top``, in
  ``tse_cfg.sv``, since the locked file list names no new file) registers
  cfg_valid, cfg_write, cfg_addr and cfg_wdata toward the partitions (29
  registers), and on the way back selects the accessed partition's
  cfg_rvalid and cfg_rdata by u_cfg's held select and registers that word,
  zero without its valid (17 registers). All 46 have a reset.
* u_cfg's partition access completes at cycle 6 instead of 4, and
  bus_return is a register set at cycle 5, so the count's compare leaves
  the paths into u_bist's signature (1 register).
* The BIST's ALIGN wait counts to 3 instead of 2, so that the
  partitions' marches, whose start write now reaches their pins a cycle
  later, still start in the cycle of the top's.
* ``tse_top`` asserts the four cycles at the partitions' pins, as before,
  and six cycles from cfg_valid to the stage's read valid at u_cfg.
* Reads and writes of the top's own registers are taken in the cycle the
  ring request is taken, as in 1.3, so INPUT_STALL's capture and clear do
  not move outside a BIST (G2). During a BIST a ring request waits for
  the BIST's bus access, which now holds the bus 7 cycles instead of 5,
  so a read of INPUT_STALL then is captured up to two cycles later than in
  1.3 (interface, 175 MHz speed grade).

The patch's first form registered all four partitions' read data (97
registers) and left the select in u_cfg; run top175-4 below showed its
cost, and the final form moved the select into the stage. The locked 1.3
testbench passed all twelve runs on both forms at 5.714 ns, and on the
first at 6.4 ns; at 5.714 ns the workload run measured 140.01 Mevent/s.
Broken variants each failed: the stage with the return left at cycle 4
failed all twelve runs (reads returned 0); the stage dropped on the way
back, with the return at 6 or 5, stopped every run at the six-cycle
assertion; and a final-form stage that takes partition 0's data whatever
the select failed seven runs (handshake, ring, resets, the BIST runs). A
variant with the ALIGN wait left at 2 passed all twelve runs: the locked
testbench does not see the controllers' start alignment. The project's
``make speed-bist-test``, added after the sign-off runs, checks it on the
grade's RTL (all five controllers start in cycle 44 after the starting
frame) and fails on that variant (the top in cycle 43). It also showed
that the partitions' macros get their first access 10 cycles after the
top's, as in 1.3, because each partition drains its state loop for eight
cycles first; the specification now says so.

Closure runs
------------

Each level is built as the 1.0 levels are (``make route-LEVEL``) with its
own settings (``flow/tse_stripe_175``, ``flow/tse_top_175``: the 1.0
settings, the grade's constraints, 0.2 ns of setup margin on the extracted
routes), then ``make speed-layout`` adds the spare clusters with the 1.2
stage. All runs on eight threads.

stripe175-1 (partition): closed at the first run. Placement +0.424 ns,
global route +0.401 ns with 7,085 tracks over on 3,164 gcell edges and
none short (1.0: 5,174 on 3,251), detailed route with no marker, and on
the extracted routes +0.230 ns setup and +0.140 ns hold (flow's timing),
623,820 um2 of cells against 610,791 um2 in 1.0.

top175-1 (top, with the patch's first form and the partition's views with
its spares): placement +0.345 ns, but -0.700 ns after the tree and -0.301 ns
at global route, with 1,757 tracks over on 1,401 edges, 79 short of
tracks, at the spine below partitions 0 and 1 (1080, 302 um), and hold
-0.089 ns on u_ev_in.pin_data. The failing endpoints were the scan inputs
into partitions 2 and 3 (-0.28 ns, u_stripe3/scan_in[0]) and the FIFOs'
clock-gate enables (-0.30 ns). The tree had put the top's registers at
3.47 ns, while the partitions' registers sat at their pins' 0.55 ns plus
their own 2.09 ns: 0.83 ns later, which every path into a partition lost.
The tree balances the top's registers with the latest sink of the
partition's view (its max_clock_tree_path, 2.96 ns), and that sink was a
spare register: with its spares the partition's clock latency ran from
1.667 to 2.937 ns, without them from 2.033 to 2.160 ns. The stage stopped
the run at global route.

top175-2: two other ideas, judged at global route and dropped. A region
for u_bus_stage in the middle of the spine (x 2000 to 2300 um) made the
overflow worse (1,883 tracks, 107 edges short, at the region's west edge,
1972, 230 um), and the tree builder's -no_tree_balance left the top's
registers where they were (3.54 ns): it governs hold waits between trees,
not the balance against a block's insertion delay.

top175-3: the top's flow takes the views of the partition without its
spares (``build/tse_stripe_175/views``; pins and obstructions equal, by
the pin comparison), while its GDS and sign-off take the partition with
them. The tree then put the top's registers at 2.75 ns against the
partitions' 0.59 plus 2.16 ns. Global route: +0.207 ns, 139 tracks over
on 139 edges, 8 short, as in 1.0 (117 on 115, 8 short); detailed route
with no marker; +0.302 ns setup and +0.148 ns hold on the extracted
routes, 303,232 um2.

top175-4: the first patch's last form (bus_return registered). Placement
-0.026 ns, global route +0.358 ns with 78 tracks over on 77 edges, 8
short, and on the extracted routes +0.243 ns setup and +0.140 ns hold,
301,829 um2. The project's hold-buffer check then failed: 524 hold
buffers, 2.19% of the cell area against 0.84% in 1.3. 125 of them padded
the partitions' read data into u_bus_stage's 68 inbound registers, which
the placer had put beside each partition's pins, and 149 the scan and
data inputs of the queues, whose neighbours on a chain stood up to
0.39 ns apart at the fast corner on a tree 0.3 ns deeper than in 1.3.

top175-4b and -4c, dropped: limiting the tree builder's skew on purpose
to 0.1 ns changed nothing (545 buffers), and a hold margin of 0.05 ns in
place of 0.1 ns brought the share to 1.93% but the run missed setup by
0.356 ns on u_cfg.select to u_cfg.ring_read_data[0]: the 4:1 read mux
over the four partitions' registered data stood away from u_cfg, with an
a22oi_1 driving 0.153 pF for 1.54 ns.

top175-5: the RTL patch in its final form, which selects the accessed
partition's word in u_bus_stage and registers only that (17 registers
back in place of 68), with the 1.3 hold margin. Setup +0.213 ns and hold
+0.143 ns on the extracted routes, 403 hold buffers (1.41%), but
global-route overflow rose to 1,886 tracks on 1,392 edges, 126 short: the
stage now stood by u_cfg (x 287 to 1,488 um), and the four partitions'
read data ran along the spine's crowded west band, above the FIFO pair,
to meet there (detailed route still closed with no marker).

top175-6: u_bus_stage in a region mid-spine, x 2,100 to 2,400 um and y
120 to 300 um, east of the FIFO pair's halo and between the bus pins of
partitions 1 and 2, so the partitions' data meet halfway and one word
runs west. Global route -0.012 ns with 231 tracks over on 226 edges, 8
short; detailed route with no marker; +0.200 ns setup and +0.136 ns hold
on the extracted routes (flow's timing); 168 hold buffers, 0.78% of the
cell area (1.3: 0.82%); 292,485 um2 of cells at global route. Signed off
as top175-signoff-3, but the hand-off's views against flat timing failed
on one port (below).

top175-7: the hand-off's comparison had read u_stripe0/ev_data[3] 0.056 ns
worse on the partition's views than flat. A partition input's net runs on
inside the partition to its input buffer without one at the pin, and the
view lumps that net into the pin as up to 0.28 pF; the top's repair had met
the slack with weak drivers there (u_queue0.out_data[3], an inv_1 and an
inv_2: 1.08 ns at the pin), and with the lumped load the views read both
the driver's delay and the view's setup table pessimistically. 240 of the
268 partition inputs of top175-6 had over 0.4 ns of slew at the slow
corner, 96 over 1 ns. The top's hook after the tree
(``flow/tse_top_175/clock_partition_inputs.tcl``) now runs the common steps,
then puts a buf_8 beside each block input whose slew exceeds 0.4 ns
(placement estimate, slow corner) and repairs again. As written, the hook
takes every block, so the FIFO SRAMs' inputs count with the partitions'
(872 pins; 244 over 0.4 ns, worst 1.19 ns, 0.39 ns after): 243 of the
buffers stand at partition pins (124 ev_data, 64 cfg_wdata, 32 cfg_addr,
5 scan_in, and the valid, write, ready and reset pins) and one at
u_ev_fifo.u_ram0's A_BIST_ADDR[5]; its log calls them all partition
inputs. Global route +0.322 ns (top175-6: -0.012) with
201 tracks over, 8 edges short. The views against flat timing passed, but
sign-off (top175-signoff-4) failed its port-buffer check on scan_in[14]:
the global-route repair had taken the inverter behind the port out.

top175-8: the buffer or inverter at each signal port (172) is kept through
the repairs that follow. Global route +0.324 ns, 186 tracks over, 8 short;
sign-off passed (top175-signoff-5: setup +0.218 ns, hold +0.142 ns), but
the views against flat timing failed on three ev_data ports of partition 0,
0.064 to 0.079 ns pessimistic: the repairs had sized 241 of the 244 new
buffers down to buf_1 and buf_2, and 127 pins were over 0.4 ns again.

top175-9: the new buffers keep their cell as well (all 244 buf_8 in the
final netlist). Global route +0.330 ns, 188 tracks over, 8 short; flow's
timing on the extracted routes +0.283 ns setup, +0.139 ns hold. Sign-off
(top175-signoff-6) then failed its parasitics check on one net,
spare_net_02_tie_2, and the hand-off's extraction read the same: two
pins of a spare o21ai off the tie cell's resistors. The router's database
joins them; its DEF lists a net's paths by layer and place, and here a
Metal2 segment from a via came before the collinear one that reaches that
via, which the timer's DEF reader does not join. Written in the other
order, the same shapes extract whole. The spare stage of both 175 MHz
levels now extracts its final DEF as sign-off does
(``scripts/route_extract.tcl``), lists every net with a pin off its
driver (``scripts/spef_opens.py``: 1 of 17,221 nets here, none in the
partition or in the 1.3 top's hand-off), puts those nets' paths in an
order where each starts at a point of the ones before
(``scripts/def_path_order.py``, shapes unchanged) and fails unless a new
extraction finds none. Routing the net again, with another seed each
round, had given the same wires in the same order three times. The
partition's DEF is unchanged (3ae53c6a62c9); the top's is 02828e01487b.
This is the signed-off top (top175-signoff-7).

Spare stages
~~~~~~~~~~~~

The 1.2 stage (``flow/common/spares.tcl``) planned 46 clusters in the
partition (40 in 1.2) and 35 at the top in run top175-4 (36 in 1.2), and at the 1.2 reaches
stopped on a cluster for which no branch or leaf of the tree had room
(partition cluster 39 at the south edge; top cluster 24, then 17 at the
spine's east end past the last of the top's registers). The 175 MHz trees
have fewer buffered branches with room (partition: 9 last and 20 higher
branches against 25 and 37 in 1.2). The runs that followed, judged by the
stage's report and then sign-off's clock and electrical checks:

* Registers joining leaves within 150 um and taps within 200 um: the stage
  passed, but sign-off (stripe175-signoff-1) found three leaf clock
  buffers driving nine pins, against the fanout limit of eight. The stage
  counted a leaf's room for registers and its room for a spare leaf
  buffer apart, so one leaf could take both. Fixed in the stage: each use
  takes the other's room. The 1.2 and 1.3 layouts built again with the
  fixed stage gave the released DEFs (56aec15749b2, 02d8d16f2abb,
  087287108a76).
* Taps within 300 um: the stage passed, but a leaf buffer at a tap 288 um
  from its registers gave them a clock slew of 155 ps at the typical
  corner (limit 150 ps), and one on a shared leaf 182 um away 189 ps.
* The settings kept: taps within 150 um as in 1.2, registers joining
  leaves within 150 um, and a cluster that finds no tap takes a leaf
  buffer of its own, at its registers, on another cluster's spare leaf
  within 300 um (new in the stage, SPARE_SHARED_REACH; 1.2 never reached
  that case). At the top, cluster 17 still found no tap within four
  reaches of 150 to 300 um, so the top's taps reach 400 um with the last
  leaf buffer of each chain at the registers (SPARE_LEAF_AT_CLUSTER). Both
  levels then passed sign-off's clock, electrical and slack checks
  (``signoff run --only clocks,electrical,slack``).

On the signed-off layouts the partition took 46 clusters (690 spares,
230 tie cells and 78 leaf buffers; the repair on the extracted routes
added 46 cells), the top 34 clusters (510, 170 and 15; none from
repair), with every placed cell within 199.6 um and 195.7 um of a
cluster (top175-6: 32 clusters, 198.9 um). The flow's timing after the
stage: partition +0.230 / +0.140 ns, top +0.283 / +0.139 ns.

Sign-off
--------

stripe175-signoff-3 passed on stripe175-spares-6. The top's first full
run (top175-signoff-1) passed every check but levels: the partition's
bench includes the top's RTL, which the patch's last change had touched
since that run, so its report no longer stood for the sources. The
partition ran again (stripe175-signoff-4, PASS, figures as before) and
then the top (top175-signoff-2, PASS). CI's early sign-off on the placed
top then failed its constraints check: the scan inputs' least input delay,
0.1 ns in the constraints, was over the configuration's 1.6% of the
period, which was 0.1 ns at 6.4 ns but is 0.091 ns at 5.714 ns. The
configuration now gives 1.8% (0.103 ns), and the top ran again
(top175-signoff-3).

The partition-input buffers then gave top175-signoff-4 (top175-7, FAIL
on the port buffer), top175-signoff-5 (top175-8, PASS, but the hand-off's
comparison failed) and top175-signoff-6 (top175-9 before the reorder, FAIL
on the tie net's parasitics, stopped in its rule checks). The reorder's
change to the spare stage had run the partition's spare stage again as
well: its DEF came out the same (3ae53c6a62c9), but its GDS not byte for
byte, and sign-off's levels check takes the top's partition to be the GDS
that the partition's own run passed. top175-signoff-7 was stopped once
that showed (its rule checks were reading the whole partition, 184 MB
against 128 MB, and had run 50 minutes against 17), the partition ran
again (stripe175-signoff-5, PASS, every figure as in stripe175-signoff-4)
and then the top (top175-signoff-8). Excerpts are in ``runs/signoff/``.

.. list-table:: Before and after, sign-off
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.3 at 156.25 MHz (stall-flag-signoff-1, stripe-spares-signoff-2)
     - 1.4 at 175 MHz (top175-signoff-8, stripe175-signoff-5; both PASS)
   * - top setup / hold, func slow
     - +0.252 / +0.314 ns
     - +0.284 / +0.299 ns
   * - top setup / hold, func fast
     - +2.107 / +0.143 ns
     - +1.567 / +0.139 ns
   * - partition setup / hold, func slow
     - +0.197 / +0.301 ns
     - +0.248 / +0.335 ns
   * - partition setup / hold, func fast
     - +2.359 / +0.136 ns
     - +2.034 / +0.140 ns
   * - worst setup path of the top
     - u_stripe3/cfg_rdata[0] to u_cfg.ring_read_data[0]
     - the port scan_in[11] into u_stripe3's scan input, +0.284 ns
       (top175-signoff-3: u_ev_fifo.u_ram1.u_macro/A_DOUT[17] to
       u_bist.capture[49], a FIFO read, +0.202 ns)
   * - worst setup path of the partition
     - not recorded in 1.3
     - an SRAM read, +0.235 ns by the trial script on its parasitics
   * - IR drop, top VSS / VDD
     - 4.255 / 3.660 mV (0.355%)
     - 4.875 / 4.315 mV (0.406%)
   * - IR drop, partition VSS / VDD
     - 0.737 / 0.460 mV
     - 0.596 / 0.547 mV
   * - power at the virus, top / partition
     - 197.69 / 41.39 mW
     - 225.22 / 47.07 mW
   * - event rate
     - 125.00 Mevent/s
     - 140.01 Mevent/s
   * - mutants, top / partition
     - 26 of 30, 20 of 20 / not recorded in 1.3
     - 27 of 30, 20 of 20 / 28 of 30, 16 of 20
   * - coverage, top lines / branches
     - not recorded in 1.3
     - 99.78% / 99.22%

G4: feat_ready's worst path at the slow corner with sign-off's
parasitics has +0.467 ns from the pin with 3.2 ns outside
(``scripts/trial_timing.tcl`` on top175-signoff-8's netlist and
parasitics, its boundary lines; +0.235 ns on top175-signoff-1's), +0.952
ns into u_stripe0's feat_ready.
Hand-off: the views of both levels were written. On top175-6 the top on
the partition's views against flat timing (``make views-vs-flat-tse_top_175``)
failed on one port, func slow setup through u_stripe0/ev_data[3], 0.303 ns
on the views against 0.359 ns flat, 0.006 ns over the tolerance of 0.05
ns, the views being the pessimistic side. Three tries followed. A slew
limit on the partitions' input pins stopped at once: the timer takes a
slew limit on ports, clocks or the design only. A limit of 0.6 ns over the
whole top (scratch clone, judged on the top's flow) raised the global-route
overflow from 231 to 4,002 tracks, 272 edges short, and the spare stage
then found a cell out of every cluster's reach; dropped. The buffers at the
partition inputs of top175-7 to top175-9 (above) closed it: on the
signed-off layout (DEFs 3ae53c6a62c9 and 02828e01487b) the comparison
passed, every figure and the ten worst ports of each check within 0.05
ns. Its worst port at func slow is u_stripe3/scan_in[2], +0.291 ns on the
views and +0.288 ns flat; the nearest ev_data port, u_stripe0/ev_data[30],
reads 0.438 against 0.484 ns (0.046 ns pessimistic). Away from the ten
worst, 64 of 1,232 port checks at func slow are still over 0.05 ns apart
(88 on top175-6), up to 0.072 ns: 55 setup checks, on ev_data, feat_valid
and feat_data, with the views pessimistic in each and at least 0.707 ns of
slack, and 9 hold checks, with the views up to 0.055 ns optimistic but at
least 2.01 ns of hold slack at that corner; at func fast none is over. On
the ev_data inputs the view counts the partition's input net once as the
driver's lumped load and again inside its setup table, which a strong
driver shortens but does not remove; a buffer at each of the partition's
own input pins would, which is a change to the signed-off partition and
is left open.
The report now also fails where a run of a mode and corner failed beside
an older log: after top175-9's failed extraction it had read the previous
layout's logs under the new layout's hash.
G1: the 1.3 grid holds at the 175 MHz virus, 0.406% at the top and 0.050%
in a partition, as the design review expected (about 0.40% and 0.07%).

CI and the release
------------------

CI (``.ci/run`` with an empty HOME) from a fresh clone of commit b8ea1fd
passed, 37 passed and 0 failed, in 23 minutes 49 seconds, with the spare
stage's open-net check and ``make route-opens-test`` among its steps. Its
build routed every level again at eight threads, and each routed DEF
equals the working build's: 3cd693b4614e, e9d25af37b9d, 6f608dc68fc2,
56aec15749b2, 02d8d16f2abb and 087287108a76 for the 1.0 to 1.3 levels (the
released hashes), c836dcd554ef and b80f261dbec2 for the 175 MHz levels
before their spare stage, and 3ae53c6a62c9 and 02828e01487b with it.
``make signoff RELEASE=1`` from a fresh clone of the release commit
069b2ca passed in 123 minutes, all eight configurations signed off and
every project check passing, with the same eight DEFs (record *Release
1.4*).

``make handoff`` had stopped at the 175 MHz levels' virus activity: the
script looked for the sign-off run's DEF by the level's name, and these
levels' layouts stand in their spare levels' folders. It now looks by the
hand-off's own DEF path, and still fails on a DEF that the run did not
read (shown with an older top's DEF). With that, ``make -j 3 handoff`` in
the working build (after top175-signoff-8) completed in 31 minutes 29
seconds, the views of all five tops against flat timing passing, and
``build/handoff/tse_top_175/`` and ``build/handoff/tse_stripe_175/`` hold
every view that the integration notes list. ``make speed-checks`` (PASS
speed checks) and ``make trial`` then ran whole on the same build in 7
minutes 12 seconds together.

G1 to G4
--------

The design review's findings for the grade, and the run or test that
covers each:

* G1 (IR at 12% more current): the IR check of both sign-off runs below.
* G2 (INPUT_STALL's capture): the locked stall_flag and stall_window runs
  passed on the grade's RTL and in sign-off's bench and gate runs on the
  final netlist; the BIST case is stated above.
* G3 (feat_ready): not changed; a connection rule in the integration
  notes and an open item.
* G4 (feat_ready budget): the path in the top's sign-off, below.
