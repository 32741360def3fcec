Runs
====

Layout runs of both levels, in order. Slacks are sign-off's (its slack
check, both modes, slow and fast corners) where a run reached it, and
otherwise the flow's own at the stage reached, marked *flow*. Overflow is
the global router's, in tracks against the adjusted layer capacities, with
the gcell edges that lack tracks outright. Cell area counts standard cells
without fill. Each run's record is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 9 12 9 9 9 14 6 10 18

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (short edges)
     - DRC
     - Cell area (um2)
     - Record
   * - stack-grt
     - tse_stripe
     - global route, stopped
     - +0.203 flow
     - 0
     - +0.100 flow
     - 24,669 (4,498)
     - --
     - 605,378
     - Partition floorplan
   * - stack-fences
     - tse_stripe
     - placement
     - --
     - --
     - --
     - 1,491 nets across one macro
     - --
     - --
     - Partition floorplan
   * - upright-grt
     - tse_stripe
     - detailed route
     - +0.41 flow
     - 0
     - +0.10 flow
     - 4,182 (0)
     - 0
     - --
     - Partition floorplan
   * - cts-skew-distance
     - tse_stripe
     - clock tree
     - +0.226 flow
     - 0
     - +0.100 flow
     - --
     - --
     - 611,222
     - Partition clock tree
   * - cts-skew
     - tse_stripe
     - clock tree
     - +0.203 flow
     - 0
     - +0.100 flow
     - --
     - --
     - 605,378
     - Partition clock tree
   * - stripe-final-1
     - tse_stripe
     - GDS
     - -0.047
     - -0.047
     - +0.091
     - 6,010 (0)
     - 0
     - 607,053
     - Partition sign-off timing
   * - stripe-final-2
     - tse_stripe
     - GDS
     - +0.125
     - 0
     - +0.104
     - 5,599 (0)
     - 0
     - 609,522
     - Partition sign-off timing
   * - stripe-final-3
     - tse_stripe
     - GDS
     - +0.240
     - 0
     - +0.114
     - 4,398 (0)
     - 0
     - 613,458
     - Partition sign-off timing
   * - top-grt-1
     - tse_top
     - global route, stopped
     - -0.439 flow
     - -0.515 flow
     - +0.107 flow
     - 4,920 (643)
     - --
     - 276,057
     - Top FIFO channel
   * - top-final-1
     - tse_top
     - GDS
     - +0.346 flow
     - 0
     - +0.124 flow
     - 267 (8)
     - 0
     - 278,610
     - Top FIFO channel
   * - top-final-2
     - tse_top
     - GDS
     - -0.182
     - -0.508
     - +0.128
     - 147 (8)
     - 0
     - 281,168
     - Top sign-off timing
   * - top-final-3
     - tse_top
     - GDS
     - -0.219
     - -0.344
     - +0.126
     - 236 (8)
     - 0
     - 277,592
     - Top sign-off timing
   * - top-final-4
     - tse_top
     - GDS
     - -0.021
     - -0.021
     - +0.132
     - 1,891 (150)
     - 0
     - 275,845
     - Top sign-off timing
   * - top-final-5
     - tse_top
     - GDS
     - +0.244
     - 0
     - +0.142
     - 1,891 (150)
     - 0
     - 276,063
     - Top sign-off timing
   * - top-final-6
     - tse_top
     - GDS
     - +0.145
     - 0
     - +0.111
     - 104 (8)
     - 0
     - 277,447
     - Top clock tree, Top sign-off timing
   * - stripe-signoff-3
     - tse_stripe
     - whole sign-off, PASS
     - +0.240
     - 0
     - +0.114
     - --
     - 0
     - 613,616
     - Partition sign-off
   * - top-signoff-1
     - tse_top
     - whole sign-off, FAIL
     - +0.145
     - 0
     - +0.111
     - --
     - 16
     - 281,557
     - Top: static IR drop and the east supply taps
   * - stripe-signoff-5
     - tse_stripe
     - whole sign-off, PASS
     - +0.012
     - 0
     - +0.095
     - --
     - 0
     - 611,839
     - Partition sign-off
   * - top-signoff-3
     - tse_top
     - whole sign-off, OPEN (mutants)
     - +0.464
     - 0
     - +0.125
     - 166 (8)
     - 0
     - 281,121
     - Top: static IR drop and the east supply taps
   * - stripe-ir-grid
     - tse_stripe
     - power and IR drop only, commit cf1e793
     - +0.476 flow
     - 0
     - +0.141 flow
     - 5,827 (0)
     - 0
     - 607,330
     - Power grid
   * - top-ir-grid
     - tse_top
     - power and IR drop only, commit cf1e793
     - +0.443 flow
     - 0
     - +0.113 flow
     - 186 (8)
     - 0
     - --
     - Power grid
   * - stripe-signoff-6
     - tse_stripe
     - whole sign-off, PASS
     - +0.211
     - 0
     - +0.138
     - 5,174 (0)
     - 0
     - 610,965
     - IR hot spots; Timing correlation
   * - top-signoff-4
     - tse_top
     - whole sign-off, PASS (north taps first drawn, replaced)
     - +0.153
     - 0
     - +0.147
     - 173 (8)
     - 0
     - 288,796
     - IR hot spots
   * - top-signoff-5
     - tse_top
     - whole sign-off, PASS
     - +0.259
     - 0
     - +0.119
     - 117 (8)
     - 0
     - 284,153
     - IR hot spots
   * - eco-1
     - tse_top_pixel_mask
     - ECO stage to the final report
     - +0.026 flow
     - 0
     - +0.119 flow
     - not read
     - 0
     - 289,602
     - Release 1.1 ECO
   * - eco-2
     - tse_top_pixel_mask
     - ECO stage to the final report; sign-off's power check stopped on
       unescaped names
     - +0.043 flow
     - 0
     - +0.119 flow
     - not read
     - 0
     - 289,553
     - Release 1.1 ECO
   * - mask-signoff-1
     - tse_top_pixel_mask
     - ECO stage eco-3, whole sign-off, PASS
     - +0.260
     - 0
     - +0.145
     - 115 (0), 597 nets rerouted
     - 0
     - 294,976
     - Release 1.1 ECO
   * - spares-1
     - tse_stripe_spares
     - spare stage to the final report; spare leaves at the clusters
       loaded the branches, hold -0.148 before repair
     - --
     - --
     - repaired, 111 cells
     - 0
     - --
     - --
     - Release 1.2 spares
   * - spares-3
     - tse_stripe_spares
     - spare stage; two spare leaves on a weak branch
     - +0.210 flow
     - 0
     - +0.115 flow
     - 0
     - --
     - --
     - Release 1.2 spares
   * - spares-7
     - tse_stripe_spares
     - spare stage and whole sign-off, FAIL on clock slew (924 ps)
     - +0.188
     - 0
     - +0.136
     - 0
     - --
     - 623,722
     - Release 1.2 spares
   * - stripe-spares-signoff-1
     - tse_stripe_spares
     - spare stage run 9, whole sign-off, PASS
     - +0.197
     - 0
     - +0.136
     - 0, 617 nets rerouted
     - 0
     - 624,440
     - Release 1.2 spares
   * - top-spares-signoff-1
     - tse_top_spares
     - spare stage run 9, whole sign-off, PASS
     - +0.251
     - 0
     - +0.143
     - 11 (0), 379 nets rerouted
     - 0
     - 306,580
     - Release 1.2 spares
   * - stripe-spares-signoff-2
     - tse_stripe_spares
     - the spare stage again (the same DEF, 56aec15749b2, with a new GDS),
       whole sign-off, PASS
     - +0.197
     - 0
     - +0.136
     - 0, 617 nets rerouted
     - 0
     - 624,440
     - Release 1.3 stall flag
   * - stall-1
     - tse_top_stall_flag
     - metal stage, 13 spares; sign-off slack, electrical, frozen, equiv PASS
     - +0.253
     - 0
     - +0.143
     - 0, 32 nets rerouted
     - 0
     - 306,580
     - Release 1.3 stall flag
   * - stall-m4
     - tse_top_stall_flag
     - metal stage with Metal4 the top layer, stopped in detailed route
     - --
     - --
     - --
     - --
     - 53 router
     - --
     - Release 1.3 stall flag
   * - stall-2
     - tse_top_stall_flag
     - metal stage, 15 spares, to GDS
     - +0.251 flow
     - 0
     - +0.143 flow
     - 0, 36 nets rerouted
     - 0
     - 306,580
     - Release 1.3 stall flag
   * - stall-flag-signoff-1
     - tse_top_stall_flag
     - stall-2, whole sign-off, PASS
     - +0.252
     - 0
     - +0.143
     - 0, 37 nets rerouted
     - 0
     - 306,580
     - Release 1.3 stall flag
   * - stripe175-1
     - tse_stripe_175
     - detailed route, to GDS
     - +0.230 flow
     - 0
     - +0.140 flow
     - 7,085 (0)
     - 0
     - 623,820
     - Release 1.4 speed grade
   * - stripe175-spares-1 to -3
     - tse_stripe_175_spares
     - spare stage, stopped twice
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.4 speed grade
   * - stripe175-signoff-1
     - tse_stripe_175
     - whole sign-off, FAIL (fanout 9 on 3 clock leaves)
     - +0.244
     - 0
     - +0.140
     - --
     - 0
     - 639,190
     - Release 1.4 speed grade
   * - stripe175-spares-4, -5
     - tse_stripe_175_spares
     - spare stage; -5 failed clock slew (155 ps)
     - +0.230 flow
     - 0
     - +0.140 flow
     - --
     - 0
     - 638,767
     - Release 1.4 speed grade
   * - stripe175-signoff-2
     - tse_stripe_175
     - whole sign-off, stopped at clock slew (189 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.4 speed grade
   * - stripe175-spares-6
     - tse_stripe_175_spares
     - spare stage, to GDS
     - +0.230 flow
     - 0
     - +0.140 flow
     - --
     - 0
     - 638,805
     - Release 1.4 speed grade
   * - stripe175-signoff-3
     - tse_stripe_175
     - stripe175-spares-6, whole sign-off, PASS
     - +0.248
     - 0
     - +0.140
     - --
     - 0
     - 639,665
     - Release 1.4 speed grade
   * - top175-1
     - tse_top_175
     - global route, stopped
     - -0.301 flow
     - -1.99
     - -0.089 flow
     - 1,757 (79)
     - --
     - 304,777
     - Release 1.4 speed grade
   * - top175-2
     - tse_top_175
     - global route, stopped
     - -0.480 flow
     - -1.46
     - +0.075 flow
     - 1,883 (107)
     - --
     - 306,512
     - Release 1.4 speed grade
   * - top175-3
     - tse_top_175
     - detailed route, to GDS
     - +0.302 flow
     - 0
     - +0.148 flow
     - 139 (8)
     - 0
     - 303,232
     - Release 1.4 speed grade
   * - top175-4
     - tse_top_175
     - detailed route, spare stage; hold buffers 2.19%
     - +0.243 flow
     - 0
     - +0.140 flow
     - 78 (8)
     - 0
     - 301,829
     - Release 1.4 speed grade
   * - top175-4b
     - tse_top_175
     - detailed route, spare stage; hold buffers 2.34%
     - +0.208 flow
     - 0
     - +0.136 flow
     - 108 (8)
     - 0
     - 312,612
     - Release 1.4 speed grade
   * - top175-4c
     - tse_top_175
     - detailed route, spare stage
     - -0.356 flow
     - -0.83
     - +0.133 flow
     - 143 (8)
     - 0
     - 310,143
     - Release 1.4 speed grade
   * - top175-5
     - tse_top_175
     - detailed route, spare stage; hold buffers 1.41%
     - +0.213 flow
     - 0
     - +0.143 flow
     - 1,886 (126)
     - 0
     - 306,452
     - Release 1.4 speed grade
   * - top175-6
     - tse_top_175
     - detailed route, spare stage, to GDS
     - +0.200 flow
     - 0
     - +0.136 flow
     - 231 (8)
     - 0
     - 304,110
     - Release 1.4 speed grade
   * - top175-7
     - tse_top_175
     - detailed route, spare stage; a buf_8 before each partition input over 0.4 ns
     - +0.228 flow
     - 0
     - +0.146 flow
     - 202 (8)
     - 0
     - 304,181
     - Release 1.4 speed grade
   * - top175-8
     - tse_top_175
     - as top175-7, with the port buffers kept through the repairs
     - +0.218 flow
     - 0
     - +0.142 flow
     - 186 (8)
     - 0
     - 305,574
     - Release 1.4 speed grade
   * - top175-9
     - tse_top_175
     - as top175-8, with the partition-input buffers kept as buf_8; the DEF's paths of one tie net reordered
     - +0.283 flow
     - 0
     - +0.139 flow
     - 188 (8)
     - 0
     - 311,861
     - Release 1.4 speed grade
   * - stripe175-signoff-4
     - tse_stripe_175
     - stripe175-spares-6, whole sign-off again after the top's RTL patch changed the partition's bench sources, PASS
     - +0.248
     - 0
     - +0.140
     - --
     - 0
     - 639,665
     - Release 1.4 speed grade
   * - top175-signoff-1
     - tse_top_175
     - top175-6, whole sign-off, FAIL (levels: the partition's report older than the RTL patch)
     - +0.202
     - 0
     - +0.136
     - --
     - 0
     - 308,116
     - Release 1.4 speed grade
   * - top175-signoff-2
     - tse_top_175
     - top175-6, whole sign-off, PASS; CI's early run then failed the scan ports' least input delay against the 1.6% budget
     - +0.202
     - 0
     - +0.136
     - --
     - 0
     - 308,116
     - Release 1.4 speed grade
   * - top175-signoff-3
     - tse_top_175
     - top175-6, whole sign-off with the scan budget at 1.8%
     - +0.202
     - 0
     - +0.136
     - --
     - 0
     - 308,116
     - Release 1.4 speed grade
   * - top175-signoff-4
     - tse_top_175
     - top175-7, whole sign-off, FAIL (electrical: scan_in[14] meets logic with no buffer)
     - +0.257
     - 0
     - +0.146
     - --
     - 0
     - 308,190
     - Release 1.4 speed grade
   * - top175-signoff-5
     - tse_top_175
     - top175-8, whole sign-off, PASS; the hand-off's views against flat timing then failed on three ev_data ports
     - +0.218
     - 0
     - +0.142
     - --
     - 0
     - 309,590
     - Release 1.4 speed grade
   * - top175-signoff-6
     - tse_top_175
     - top175-9 before the reorder, FAIL (parasitics: spare_net_02_tie_2 partly off its driver); stopped in its rule checks
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.4 speed grade
   * - top175-signoff-7
     - tse_top_175
     - top175-9, stopped in its rule checks: the partition's GDS had been written again since stripe175-signoff-4
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.4 speed grade
   * - stripe175-signoff-5
     - tse_stripe_175
     - stripe175-spares-6 with its GDS written again, whole sign-off, PASS
     - +0.248
     - 0
     - +0.140
     - --
     - 0
     - 639,665
     - Release 1.4 speed grade
   * - top175-signoff-8
     - tse_top_175
     - top175-9, whole sign-off, PASS; views against flat timing pass
     - +0.284
     - 0
     - +0.139
     - --
     - 0
     - 315,905
     - Release 1.4 speed grade

   * - feat156-1
     - tse_top_feat_stage
     - 1.5 change on stall-flag-signoff-1's database (2 spares), 8 threads
     - +0.253 flow
     - 0
     - +0.143 flow
     - 0 (GRT-1279)
     - 0
     - 302,598
     - Release 1.5 in metal
   * - feat175-1
     - tse_top_175_feat_stage
     - 1.5 change on top175-signoff-8's database, load and inverter by the
       port buffer, 8 threads
     - -0.063 flow
     - -0.063
     - +0.139 flow
     - 0 (GRT-1279)
     - 0
     - 311,861
     - Release 1.5 in metal
   * - feat175-2
     - tse_top_175_feat_stage
     - load by the sinks, inverter by feat_valid's register; sign-off
       partial: parasitics failed on a tie net's DEF order
     - +0.274 flow
     - 0
     - +0.139 flow
     - 0 (GRT-1279)
     - 0
     - 311,861
     - Release 1.5 in metal
   * - feat156-3
     - tse_top_feat_stage
     - feat156-1 with the route-open step, 4 threads
     - +0.253 flow
     - 0
     - +0.143 flow
     - 0 (GRT-1279)
     - 0
     - 302,598
     - Release 1.5 in metal
   * - feat175-3
     - tse_top_175_feat_stage
     - feat175-2 with the route-open step (the tie net reordered), 4
       threads
     - +0.274 flow
     - 0
     - +0.139 flow
     - 0 (GRT-1279)
     - 0
     - 311,861
     - Release 1.5 in metal
   * - feat156-signoff-1
     - tse_top_feat_stage
     - feat156-3, whole sign-off, PASS; views against flat timing pass
     - +0.254
     - 0
     - +0.143
     - --
     - 0
     - 306,577
     - Release 1.5 in metal
   * - feat175-signoff-1
     - tse_top_175_feat_stage
     - feat175-3, whole sign-off, PASS; views against flat timing pass
     - +0.273
     - 0
     - +0.139
     - --
     - 0
     - 315,905
     - Release 1.5 in metal
   * - fill156-1
     - tse_stripe_fill, tse_top_fill
     - straps widened, final report, GDS filled
     - +0.186 / +0.242 flow
     - 0
     - +0.136 / +0.143 flow
     - --
     - --
     - 624,440 / 302,598
     - Release 1.6: TopMetal1 straps, fill and grid current
   * - fill175-1
     - tse_stripe_175_fill, tse_top_175_fill
     - straps widened, final report, GDS filled
     - +0.234 / +0.268 flow
     - 0
     - +0.140 / +0.139 flow
     - --
     - --
     - 639,665 / 311,861
     - Release 1.6: TopMetal1 straps, fill and grid current
   * - fill156-drc-probe
     - tse_top_fill
     - sign-off's drc alone, before any fill: density fails (AFil.g, M1.j
       to M5.j, 152 windows), TM1.c passes
     - --
     - --
     - --
     - --
     - density
     - --
     - Release 1.6: TopMetal1 straps, fill and grid current
   * - fill156-signoff-1
     - tse_stripe_fill, tse_top_fill
     - fill156-1 with fill, whole sign-off, PASS (30 and 31 checks)
     - +0.186 / +0.243
     - 0
     - +0.136 / +0.143
     - --
     - 0
     - 624,440 / 306,577
     - Release 1.6: TopMetal1 straps, fill and grid current
   * - fill175-signoff-1
     - tse_stripe_175_fill, tse_top_175_fill
     - fill175-1 with fill, whole sign-off, PASS (30 and 31 checks)
     - +0.248 / +0.267
     - 0
     - +0.140 / +0.139
     - --
     - 0
     - 639,665 / 315,905
     - Release 1.6: TopMetal1 straps, fill and grid current
   * - repair156-1
     - tse_top_repair_base, tse_top_repair_spares
     - routed; spare stage stopped, 3 bins out of every cluster's reach
     - +0.500 flow
     - 0
     - +0.158 flow
     - --
     - 0
     - --
     - Release 1.7: the repaired tops laid out anew
   * - repair156-2
     - tse_top_repair_base
     - global route, stopped (strip under the FIFO SRAMs blocked)
     - -0.273 flow
     - --
     - +0.107 flow
     - --
     - --
     - 293,301
     - Release 1.7: the repaired tops laid out anew
   * - repair156-3
     - tse_top_repair_base, _spares, tse_top_repair
     - room for a cluster kept under the west SRAM; routed, spares,
       straps, GDS filled
     - +0.116 flow
     - 0
     - +0.143 flow
     - --
     - 0
     - --
     - Release 1.7: the repaired tops laid out anew
   * - repair175-1
     - tse_top_175_repair_base
     - global route, stopped (scan_out[9] under-buffered)
     - -0.140 flow
     - -0.140
     - +0.087 flow
     - --
     - --
     - 298,153
     - Release 1.7: the repaired tops laid out anew
   * - repair175-2
     - tse_top_175_repair_base
     - clock tree, stopped (nets over 800 um buffered)
     - -0.428 flow
     - -4.894
     - +0.102 flow
     - --
     - --
     - --
     - Release 1.7: the repaired tops laid out anew
   * - repair175-3
     - tse_top_175_repair_base, _spares
     - nets over 1,500 um buffered; routed; spare leaf chains ending at the
       registers
     - -0.274 flow
     - -0.280
     - +0.129 flow
     - --
     - 0
     - 309,156
     - Release 1.7: the repaired tops laid out anew
   * - repair175-4
     - tse_top_175_repair_base, _spares, tse_top_175_repair
     - spare leaf chains starting at their taps; spares, straps, GDS filled
     - +0.186 flow
     - 0
     - +0.150 flow
     - --
     - 0
     - --
     - Release 1.7: the repaired tops laid out anew
   * - repair156-signoff-1
     - tse_top_repair
     - repair156-3 (the same layout from commit 5765ffa on), whole
       sign-off, PASS (30 checks)
     - +0.115
     - 0
     - +0.143
     - --
     - 0
     - 307,290
     - Release 1.7: the repaired tops laid out anew
   * - repair175-signoff-1
     - tse_top_175_repair
     - repair175-4 (the same layout from commit 5765ffa on), whole
       sign-off, PASS (30 checks)
     - +0.211
     - 0
     - +0.150
     - --
     - 0
     - 313,465
     - Release 1.7: the repaired tops laid out anew

Records:

* *Partition floorplan: stacked banks against upright columns*
* *Partition clock tree and the early SRAM clocks*
* *Partition sign-off timing and port buffers*
* *Top: a channel between the FIFO macros*
* *Top clock tree: trunk, partition latency and the FIFO clocks*
* *Top sign-off timing on the spine's long wires*
* *Trial synthesis and the kernel count*
* *Partition sign-off*
* *Top: static IR drop and the east supply taps*
* *Power grid: Metal5 straps and the spine's joins to the partitions*
* *Power virus: every surface value toggling*
* *Top mutants: 25 to 26 of 30*
* *BIST entry check and spare feature-buffer entries*
* *Flow timing against sign-off* (the correlation runs corr-stripe-1 to -4 and corr-top-1 to -4 are listed there)
* *IR hot spots at both levels*
* *Release 1.0*
* *Flat timing with each corner's wires* (runs flat-1.0-wires, flat-1.0-corners and flat-eco-corners)
* *Release 1.1 ECO: the hot-pixel mask on the released top* (runs eco-1 to eco-3, mask-signoff-1, flat-eco-3)
* *Release 1.1*
* *Release 1.2: spare cells at both levels* (runs spares-1 to spares-9,
  stripe-spares-signoff-1, top-spares-signoff-1)
* *Release 1.2*
* *Release 1.3: input-stall flag in metal* (runs stall-1, stall-m4,
  stall-2, stripe-spares-signoff-2, stall-flag-signoff-1)
* *Release 1.3*
* *Release 1.4: the 175 MHz speed grade* (the trial, runs stripe175-1 to
  stripe175-signoff-5, top175-1 to top175-9, top175-signoff-1 to -8)
* *Release 1.4*
* *Release 1.5: feature output that loads while empty, in metal at both
  grades* (runs feat156-1, feat175-1 to feat175-3, feat156-3,
  feat156-signoff-1, feat175-signoff-1)
* *Release 1.5*
* *Release 1.6: TopMetal1 straps, fill and grid current* (runs fill156-1,
  fill175-1, fill156-drc-probe, fill156-signoff-1, fill175-signoff-1)
* *Release 1.6*
* *Release 1.7: the repaired tops laid out anew* (runs repair156-1 to
  repair156-3, repair175-1 to repair175-4, repair156-signoff-1,
  repair175-signoff-1)
* *Release 1.7*

The current layouts are those of stripe-signoff-6 and top-signoff-5, built
from the commit that the README names, the release 1.1 top of
mask-signoff-1, built on top-signoff-5's database, and the release 1.2
levels of stripe-spares-signoff-1 and top-spares-signoff-1, built on
stripe-signoff-6's and mask-signoff-1's databases, and the release 1.3
top of stall-flag-signoff-1, built on top-spares-signoff-1's database;
the whole sign-off ran on all six. The release 1.4 levels are those of
stripe175-signoff-5 (stripe175-spares-6) and top175-signoff-8 (top175-9),
each with its spare stage. The release 1.5 tops are those of
feat156-signoff-1 (feat156-3, on stall-flag-signoff-1's database) and
feat175-signoff-1 (feat175-3, on top175-signoff-8's database). The
release 1.6 levels are those of fill156-signoff-1 and fill175-signoff-1,
on the 1.2 and 1.4 partitions' and the 1.5 tops' databases. The release
1.7 tops are those of repair156-signoff-1 and repair175-signoff-1, laid
out anew on the 1.6 partitions. An ECO's overflow is that of its incremental global route
(GRT-9010 in the stage's log, tracks over the adjusted capacities with the
edges short of tracks in brackets), after the router has rerouted the
changed nets and their neighbours. In mask-signoff-1 the repair on the
extracted routes ran a second incremental session, which read the released
routes back from their detailed wires as 3,802 tracks over (GRT-1276)
and left 3,728 over on 2,183 edges, none short. The
partition's spare stage and the 1.3 stage stored no congestion marker
at all (GRT-1279), which stands as 0.
Sign-off's slacks are at its slow corner with maximum RC; the DRC column
counts the sign-off deck's markers where a whole sign-off ran, and the
router's otherwise.
