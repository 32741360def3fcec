Release 1.7: the repaired tops laid out anew
============================================

Release 1.7 repairs five faults of the top's own modules at both grades
(``eco/repair/rtl.patch`` after the 1.5 patches; the *hallway-tse
specification*, section Release 1.7, lists them by module) and sets
REVISION to 0x0004. Each grade's top is laid out anew from its repaired
RTL, on the 1.6 partitions as built (``mk/repair.mk``):

.. list-table::
   :header-rows: 1

   * - Level
     - What it is
   * - ``tse_top_repair_base``, ``tse_top_175_repair_base``
     - the 1.0 and 1.4 top flows on the repaired RTL, on the views of the
       grade's partition without spares and the GDS of its 1.6 partition
   * - ``tse_top_repair_spares``, ``tse_top_175_repair_spares``
     - the 1.2 spare stage on the routed base
   * - ``tse_top_repair``, ``tse_top_175_repair``
     - the 1.6 straps and fill, the top read from its DEF against the
       grade's widened partition LEF; the sign-off configurations

Why a new layout
----------------

The ring domain's view of rst_n needs two flip-flops on ring_clk, and
every spare register of release 1.2 is clocked by clk (``SPARE_CLOCK``),
so no metal-only change on the 1.6 tops can make it. The dispatcher's,
ring's and configuration block's changes alone would have fitted the
spare gates. The earlier tops' metal-change stages stay in the tree and run
at the release 1.6 commit (README).

The runs
--------

Slacks are the flow's own (its extraction at the slow corner with maximum
RC for routed stages, setup / hold), before any sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - repair156-1
     - the 1.0 top flow on the 1.7 RTL
     - global route +0.691 / +0.095 ns, routed +0.500 / +0.158 ns with 0
       router violations; the spare stage stopped: "3 bins with cells lie
       out of reach of every candidate place", bins (30,1), (31,1) and
       (30,0), cells at x 612 to 650 um, y 13 to 47 um, in the 41 um strip
       between the south edge and u_ev_fifo.u_ram1 (x 460 to 1,163 um,
       y 71 to 208 um), where the event input, the SRAM's tie cells and
       dispatcher cells left no bin with room for a cluster within the
       200 um reach
   * - repair156-2
     - the whole strip under both FIFO SRAMs (x 440 to 2,006 um, y 0 to
       51 um) blocked with a density limit of 50%
     - the placer emptied the strip (0 cells, against 4,900 in the 1.5
       top); placement +0.189 ns, tree +0.015 ns, global route -0.273 ns
       (u_stripe3/cfg_addr[6]), stopped at the global-route gate
   * - repair156-3
     - only a room of 60 x 41 um (x 600 to 660 um, y 10 to 51 um) blocked,
       from global placement to the fill cells, where the blockage goes
     - placement +0.182 ns, tree -0.037 ns (scan_out[9]), global route
       +0.673 / +0.081 ns, routed +0.122 / +0.142 ns with 0 router
       violations; spares 34 clusters, the largest distance planned 195 um
       and placed 197 um, +0.123 / +0.143 ns; straps 411 TopMetal1 wires
       per rail, +0.116 / +0.143 ns (worst u_feat_merge.buffer[0][124],
       from feat_ready)
   * - repair175-1
     - the 1.4 top flow on the 1.7 RTL
     - tree -0.313 ns, global route -0.140 ns on scan_out[9]: from the
       east partition's scan_out[0] the repairs left an inv_4 at x 2,919
       um driving 1,780 um of the spine to an inv_2 at x 1,140 um, 0.944 ns
       on that hop, where the 1.4 top had eight inv_8 on the same net
       (+0.330 ns at global route); stopped at the gate
   * - repair175-2
     - after the tree, every signal net longer than 800 um buffered
       (``repair_design -max_wire_length``)
     - 348 nets buffered (the layout tool warns that lengths under 1,472
       um add wire delay), placement -0.101 ns, tree -0.428 ns (SRAM read
       paths into u_bist.capture), stopped
   * - repair175-3
     - the same at 1,500 um, the tool's optimum
     - 33 buffers on 29 nets; tree -0.309 ns, global route -0.010 ns
       (scan_out[13]), routed +0.185 / +0.150 ns with 0 router violations;
       spares with each leaf chain's last buffer at its registers (the 1.4
       top's setting) -0.274 / +0.129 ns: leaf clknet_leaf_77_clk drove
       403 um of wire to cluster 27's chain, the clock slew at its u_cfg
       registers rose from 0.091 to 0.446 ns and their clock arrival from
       3.181 to 3.438 ns, and u_cfg.select[1] to u_bus_stage.read_data[13]
       lost 0.58 ns; the stage's repair on the extracted routes changed
       nothing
   * - repair175-4
     - each leaf chain starts at its tap (``SPARE_LEAF_AT_CLUSTER = 0``),
       at both grades
     - spares 31 clusters, the largest distance 198 um, +0.202 / +0.150
       ns; straps 411 wires per rail, +0.186 / +0.150 ns

repair156-3 and repair175-4 are the layouts of the release; the
156.25 MHz spare stage was built with ``SPARE_LEAF_AT_CLUSTER = 0`` from
the start of repair156-3's spare stage. With the ring domain's
synchronizer of rst_n put behind ``tse_sync`` (commit 5765ffa, the RTL
alone), both tops were built again: the netlists differ only in the two
flip-flops' names, and every stage gave the same figures as repair156-3
and repair175-4 (placement +0.182 and -0.101 ns, global route +0.673 and
-0.010 ns, routed +0.122 and +0.185 ns, final +0.116 and +0.186 ns) and
final DEFs ba59146deb78 and a576c50ba3c8 (sha256, first 12 digits).

The failing test of the ring domain's view of rst_n
---------------------------------------------------

The 1.7 configurations list rst_n's and ring_rst_n's reset crossings only
into the core and ring synchronizers that release them, and rst_n into
the ring domain as a synchronizer crossing into
``u_reset.u_core_active_sync.stage``. ``runs/repair_crossings/
tse_top_fill_narrowed.toml`` is the 1.6 top's configuration with those
entries. On the 1.6 build:

::

   $ signoff run runs/repair_crossings/tse_top_fill_narrowed.toml --only crossings
   FAIL  crossings    7 of 9 items passed, 15 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.u_core_active_sync.stage (ring_clk). Mend the design, or list them
               scheme = "reset"; from = ["rst_n"]; to = ["u_reset.u_core_active_sync.q", "u_reset.u_core_active_sync.stage"]
           fail synchroniser/rst_n: rst_n, u_reset.u_core_active_sync.stage: matches no crossing that an earlier entry has not taken

The same check with the 1.6 configuration's own waiver passes 7 of 7, and
on the repaired top ``signoff run signoff/tse_top_repair.toml --only
crossings`` passes 9 of 9.

Sign-off
--------

The 1.6 partitions were signed off again on this build (their DEFs equal
release 1.6's, f8b474986d29 and 37709c013c5b), then each top, one run at
a time, with ``--record``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - func slow setup / hold
     - func fast setup / hold
     - IR in all
   * - stripe-fill-signoff-2 (``tse_stripe_fill``)
     - PASS, 31 checks
     - +0.186 / +0.136 ns
     - --
     - --
   * - stripe175-fill-signoff-2 (``tse_stripe_175_fill``)
     - PASS, 31 checks
     - +0.248 / +0.140 ns
     - --
     - --
   * - repair156-signoff-1 (``tse_top_repair``)
     - PASS, 30 checks (frozen N/A)
     - +0.115 / +0.307 ns
     - +2.071 / +0.143 ns
     - 0.377%
   * - repair175-signoff-1 (``tse_top_175_repair``)
     - PASS, 30 checks (frozen N/A)
     - +0.211 / +0.409 ns
     - +1.554 / +0.150 ns
     - 0.409%

Excerpt of repair156-signoff-1:

::

   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.11496 hold_slack_ns=0.14273 ... power_mw=197.88 ... bench_event_rate_meps=125
   SIGNOFF PASS tse_top_repair: 30 passed; not applicable: frozen, rebuilt, faults, record

Excerpt of repair175-signoff-1:

::

   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.21144 hold_slack_ns=0.1498 ... power_mw=225.12 ... bench_event_rate_meps=140.01
   SIGNOFF PASS tse_top_175_repair: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks (``make checks-tse_top_repair
checks-tse_top_175_repair``) passed at both grades: scan shift through
all 16 chains of 18,586 functional registers, the BIST on the final
netlist (0x6116D551), no unknown after reset, hold buffers 1.54% and
1.41% of the tops' cell area, TopMetal2 spacing, IR between the levels
(0.377% and 0.409% in all), flat timing in both modes at both corners,
and the spare checks (694 spares in 34 clusters, largest distance
197.1 um; 716 in 33, 197.7 um). The views against flat timing passed at
156.25 MHz with every figure within 0.050 ns. ``make grid-em`` passed on
both (worst 19.14% and 21.67%, a north tap), ``make signal-em`` too
(worst 51.8% and 45.8% at the full rate), and both planted faults of
each fail as they must on the 156.25 MHz top (one TopVia2 cut 58.1%, a
narrowed strap 215.9%, the raised clock net 60.5%).

Masks against the 1.6 top of the grade (``scripts/mask_changes.py``, flat
shapes changed): every layer up to Via4 and Metal5 with its fill, Activ,
GatPoly, Cont, pSD and NWell included, as a new layout changes them;
TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged at both grades. At
156.25 MHz Cont 934,399, GatPoly 524,794, Activ 254,952, Metal1 688,037,
Metal2 146,105, Via1 108,431, Via2 102,376, Metal3 88,142, Via3 28,125,
Metal4 27,368, Via4 17,633, Metal5 15,130; at 175 MHz Cont 964,568,
GatPoly 524,676, Activ 261,256, Metal1 733,525, Metal5 15,724.
