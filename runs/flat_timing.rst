Flat timing with each corner's wires
====================================

``make flat-timing`` times tse_top with its four tse_stripe partitions
flat, in modes func and shift at the slow and fast corners. Each level's
netlist and parasitics are taken from its final DEF. In the release 1.0
run (record *Release 1.0*) it read a worst hold of +0.023 ns at the slow
corner in both modes, about 0.2 ns under sign-off's +0.224 ns for the
top at that corner, on a path inside the top. Across the boundary it read
hold of +0.593 ns (slow) and +0.234 ns (fast). This record finds the two
causes, fixes them, and compares the same paths with sign-off's.

Run ``flat-1.0-corners`` timed the released layouts (top sha256
``e9d25af37b9d``, the same DEFs that top-signoff-5 and stripe-signoff-6
read) with ``make flat-timing CHECKS=build/checks-flat``.

Causes
------

The check extracted each level once and gave the same nominal SPEF to
both corners. Sign-off extracts once with the kit's rules file and the
LEF's cut resistances, then scales the capacitance unit of its slow,
typical and fast SPEF files by 1.12, 1 and 0.88. The platform's rules file
is a link to the kit's, and the LEF holds the same cut resistances, so the
nominal extraction was already equal to sign-off's typical one. Only the
corner scaling was missing. With it (run ``flat-1.0-wires``) the slow
setup fell from +0.334 ns to +0.211 ns, which is sign-off's figure for the
partition, but the hold figures stayed where they were.

The hold gap came from the port budgets. The top's constraints count every
input and output budget from the register nearest the mean clock arrival
of the port registers. Resolved on the flat design, that mean takes in the
partitions' registers, whose clocks arrive through the partitions' own
trees about 0.2 ns earlier. The budgets then counted from a register in
u_stripe0 in place of one of the top's own, so every path from a top
input read 0.2 ns less hold at the slow corner:

.. code-block:: text

   sign-off   2.454 ^ u_queue3.storage[3][24]$_DFFE_PP_/CLK
              2.554 v input external delay
              0.224   slack, scan_in[12] to u_bist.capture[33]$_DFFE_PP_/SCD
   before     2.253 ^ u_stripe0/u_surface.u_port2.word1[51]$_DFF_P_/CLK
              2.353 v input external delay
              0.023   slack (MET)
   after      2.449 ^ u_feat_merge.buffer[2][63]$_DFFE_PP_/CLK
              2.549 v input external delay
              0.219   slack (MET)

The data path and the capture clock of this path were the same to the
picosecond in all three.

Fix
---

* ``scripts/level_parasitics.tcl`` sets sign-off's cut resistances
  (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm),
  extracts with the kit's rules file and writes the typical SPEF. The slow
  and fast SPEF files are copies of it with the capacitance unit set from
  the level's ``CORNER_CAPACITANCE`` in its flow settings. On the 1.0
  layouts every file equals sign-off's of the same corner, apart from the
  date in its header.
* The extraction is redone when the sha256 of the DEF, the LEFs, the
  script or the capacitance factors changes, or when a file is missing.
  ``FINAL_DEF_tse_top`` and ``CHECKS`` still select another top and build
  folder.
* ``scripts/flat_budgets.tcl`` resolves the top's constraints at each mode
  and corner on the top alone, with every partition as its timing view of
  that corner and the top's wires read first, as the top's sign-off reads
  them. ``scripts/flat_timing.tcl`` reads the resolved file.
* ``scripts/flat_timing.tcl`` also reports the worst path inside the top
  and inside a partition, each with its full clock path, next to the
  worst path across the boundary.

The standard cells' fast corner is fast_1p32V_m40C and the SRAMs' is
fast_1p32V_m55C, the only fast SRAM Liberty in the kit, as at sign-off.
Both runs apply the 5% derate and the uncertainty (0.2 ns setup, 0.05 ns
hold) from the constraints, and both remove clock reconvergence
pessimism.

The same paths
--------------

Each row is the worst path of its kind in sign-off's reports for that mode
and corner (``build/signoff/tse_top`` for the top and the boundary,
``build/signoff/tse_stripe`` for the partition), against the same
start and end in ``flat-1.0-corners``. The partition's paths are the worst
of its four copies, which agree within 0.1 ps. Slack is in ns and the
difference is flat minus sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 50 8 8 8

   * - Mode, corner
     - Check
     - Kind
     - Start and end
     - Sign-off
     - Flat
     - Difference
   * - func, slow
     - setup
     - top
     - u_ev_fifo.u_ram1.u_macro/B_DOUT[7] to u_ev_fifo.capture_data[39]$_DFFE_PP_/D
     - 0.516
     - 0.516
     - 0.000
   * - func, slow
     - setup
     - partition
     - u_surface.own_column[1]$_DFFE_PP_/Q to u_taps.g_bank[1].u_tap_bank.g_lane[3].u_lane.expired$_DFF_P_/D
     - 0.211
     - 0.211
     - 0.000
   * - func, slow
     - setup
     - boundary
     - u_stripe3/cfg_rdata[8] to u_cfg.ring_read_data[8]$_DFFE_PP_/D
     - 0.259
     - 0.259
     - +0.000
   * - func, slow
     - hold
     - top
     - scan_in[12] to u_bist.capture[33]$_DFFE_PP_/SCD
     - 0.224
     - 0.219
     - -0.004
   * - func, slow
     - hold
     - partition
     - u_surface.u_port2.pin_data[13]$_DFF_P_/Q to u_surface.u_bank2.u_macro/A_DIN[13]
     - 0.313
     - 0.313
     - 0.000
   * - func, slow
     - hold
     - boundary
     - scan_in[0] to u_stripe0/scan_in[0]
     - 0.817
     - 0.813
     - -0.004
   * - func, fast
     - setup
     - top
     - feat_ready to u_feat_merge.feat_data[6]$_DFFE_PP0P_/D
     - 2.155
     - 2.157
     - +0.002
   * - func, fast
     - setup
     - partition
     - u_taps.tap_values[36]$_DFF_P_/Q to u_sum.g_kernel[2].u_tree.row_sum[0][13]$_DFF_P_/D
     - 3.802
     - 3.802
     - 0.000
   * - func, fast
     - setup
     - boundary
     - u_stripe3/scan_out[1] to scan_out[10]
     - 2.121
     - 2.119
     - -0.002
   * - func, fast
     - hold
     - top
     - u_ev_in.skid_data[1][13]$_DFFE_PP_/Q to u_ev_in.skid_data[1][7]$_DFFE_PP_/SCD
     - 0.119
     - 0.119
     - 0.000
   * - func, fast
     - hold
     - partition
     - u_surface.u_port2.pin_data[3]$_DFF_P_/Q to u_surface.u_bank2.u_macro/A_DIN[3]
     - 0.138
     - 0.138
     - 0.000
   * - func, fast
     - hold
     - boundary
     - u_cfg.cfg_addr[7]$_DFFE_PP_/Q to u_stripe0/cfg_addr[7]
     - 0.260
     - 0.260
     - +0.001
   * - shift, slow
     - setup
     - top
     - u_queue2.storage[4][21]$_DFFE_PP_/Q to scan_out[14]
     - 18.035
     - 18.030
     - -0.005
   * - shift, slow
     - setup
     - partition
     - u_surface.own_column[1]$_DFFE_PP_/Q to u_taps.g_bank[1].u_tap_bank.g_lane[3].u_lane.expired$_DFF_P_/D
     - 33.811
     - 33.811
     - 0.000
   * - shift, slow
     - setup
     - boundary
     - scan_in[11] to u_stripe3/scan_in[2]
     - 17.521
     - 17.526
     - +0.005
   * - shift, slow
     - hold
     - top
     - scan_in[12] to u_bist.capture[33]$_DFFE_PP_/SCD
     - 0.224
     - 0.219
     - -0.004
   * - shift, slow
     - hold
     - partition
     - u_surface.u_port2.pin_data[13]$_DFF_P_/Q to u_surface.u_bank2.u_macro/A_DIN[13]
     - 0.313
     - 0.313
     - 0.000
   * - shift, slow
     - hold
     - boundary
     - scan_in[0] to u_stripe0/scan_in[0]
     - 0.817
     - 0.813
     - -0.004
   * - shift, fast
     - setup
     - top
     - u_queue2.storage[4][21]$_DFFE_PP_/Q to scan_out[14]
     - 19.128
     - 19.126
     - -0.002
   * - shift, fast
     - setup
     - partition
     - u_taps.tap_values[36]$_DFF_P_/Q to u_sum.g_kernel[2].u_tree.row_sum[0][13]$_DFF_P_/D
     - 37.402
     - 37.402
     - 0.000
   * - shift, fast
     - setup
     - boundary
     - u_stripe3/scan_out[1] to scan_out[10]
     - 18.921
     - 18.919
     - -0.002
   * - shift, fast
     - hold
     - top
     - u_ev_in.skid_data[1][13]$_DFFE_PP_/Q to u_ev_in.skid_data[1][7]$_DFFE_PP_/SCD
     - 0.119
     - 0.119
     - 0.000
   * - shift, fast
     - hold
     - partition
     - u_surface.u_port2.pin_data[3]$_DFF_P_/Q to u_surface.u_bank2.u_macro/A_DIN[3]
     - 0.138
     - 0.138
     - 0.000
   * - shift, fast
     - hold
     - boundary
     - u_cfg.cfg_addr[7]$_DFFE_PP_/Q to u_stripe0/cfg_addr[7]
     - 0.260
     - 0.260
     - +0.000

Register-to-register paths agree within 0.5 ps, in both levels and across
the boundary. The flat clock into a partition, derated along the top's
tree, and the partition's timing view with its clock-tree latency give the
same slack. Every residual over 1 ps is on a path from or to a port of the
top, and is the difference in clock arrival between the register from
which the flat run counts the budgets and the one that sign-off chose.
Both lie within 5 ps of the mean arrival (at the slow corner
u_feat_merge.buffer[2][63] against u_queue3.storage[3][24], 4.3 ps earlier
on the early path and 4.7 ps on the late one; at the fast corner
u_queue2.storage[2][22] against u_queue1.storage[6][14], 2.0 ps earlier
on the late path). None of these differences exceeds 0.005 ns.

Before and after
----------------

Whole design and across the boundary, slack in ns. ``flat-1.0-wires`` had
each corner's wires and the budgets resolved flat, ``flat-1.0-corners``
has both fixes.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Run
     - Setup
     - Hold
     - Across, setup
     - Across, hold
   * - func, slow
     - release 1.0
     - 0.334
     - 0.023
     - 0.715
     - 0.593
   * - func, slow
     - flat-1.0-wires
     - 0.211
     - 0.023
     - 0.259
     - 0.616
   * - func, slow
     - flat-1.0-corners
     - 0.211
     - 0.219
     - 0.259
     - 0.813
   * - func, fast
     - release 1.0
     - 2.002
     - 0.058
     - 2.002
     - 0.234
   * - func, fast
     - flat-1.0-wires
     - 2.049
     - 0.057
     - 2.049
     - 0.224
   * - func, fast
     - flat-1.0-corners
     - 2.119
     - 0.119
     - 2.119
     - 0.260
   * - shift, slow
     - release 1.0
     - 17.592
     - 0.023
     - 17.592
     - 0.593
   * - shift, slow
     - flat-1.0-wires
     - 17.438
     - 0.023
     - 17.438
     - 0.616
   * - shift, slow
     - flat-1.0-corners
     - 17.526
     - 0.219
     - 17.526
     - 0.813
   * - shift, fast
     - release 1.0
     - 18.802
     - 0.058
     - 18.802
     - 0.234
   * - shift, fast
     - flat-1.0-wires
     - 18.849
     - 0.057
     - 18.849
     - 0.224
   * - shift, fast
     - flat-1.0-corners
     - 18.919
     - 0.119
     - 18.919
     - 0.260

Sign-off's own figures for the two levels are +0.259 ns and +0.224 ns
(top, slow), +2.121 ns and +0.119 ns (top, fast), +0.211 ns and +0.304 ns
(partition, slow) and +2.360 ns and +0.138 ns (partition, fast) in func.
The flat run's worst paths inside each level in func:

.. code-block:: text

   flat timing func slow: inside the top setup 0.407 ns, hold 0.219 ns; inside a partition setup 0.211 ns, hold 0.313 ns
   flat timing func fast: inside the top setup 2.157 ns, hold 0.119 ns; inside a partition setup 3.802 ns, hold 0.138 ns

The top's worst setup path inside the level at the slow corner,
u_cfg.select[0]$_DFFE_PP_/Q to u_cfg.ring_read_data[8]$_DFFE_PP_/D
(+0.407 ns), is not in sign-off's reports, which keep one path to each
endpoint, and the worst to that endpoint comes from u_stripe3 (+0.259 ns,
in the table). The partition's worst figures at sign-off come from its
own port budgets (ev_data[4] and scan_in[0]). In the flat design those
paths start in the top and cross the boundary, where they have more
margin (+0.813 ns hold at the slow corner from scan_in[0]).

The pixel-mask ECO
------------------

Run ``flat-eco-corners`` timed an early layout of the ECO's top (run
eco-2 of the record *Release 1.1 ECO*, sha256 ``cc40196b92fb``) with the
1.0 partition. The released 1.1 layout is eco-3, whose flat run flat-eco-3
that record gives (func slow setup +0.211 ns, hold +0.313 ns). No corner
of eco-2 misses:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Across, setup
     - Across, hold
     - Inside the top, setup
     - Inside the top, hold
   * - func, slow
     - 0.044
     - 0.216
     - 0.044
     - 0.824
     - 0.093
     - 0.216
   * - func, fast
     - 2.110
     - 0.119
     - 2.110
     - 0.265
     - 2.155
     - 0.119
   * - shift, slow
     - 17.500
     - 0.216
     - 17.500
     - 0.824
     - 18.003
     - 0.216
   * - shift, fast
     - 18.910
     - 0.119
     - 18.910
     - 0.265
     - 19.112
     - 0.119

The worst setup path is the one of 1.0 into u_cfg.ring_read_data[8], now
through the mask gate eco_mask_read_data_8 (sg13g2_or2_1, 0.262 ns), and
0.215 ns worse:

.. code-block:: text

     3    0.185    0.981    1.272    6.242 v _17537_/Y (sg13g2_nand2_2)
     1    0.065    1.339    1.539    7.781 ^ _17538_/Y (sg13g2_a221oi_1)
     1    0.005    0.241    0.309    8.090 v _17540_/Y (sg13g2_nand2_1)
     1    0.006    0.061    0.262    8.352 v eco_mask_read_data_8/X (sg13g2_or2_1)
                   0.061    0.000    8.352 v u_cfg.ring_read_data[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                     0.044   slack (MET)

Unchecked
---------

* The typical corner is extracted but not timed flat.
* The ECO has no sign-off run yet, so its flat paths are not compared.
* The register from which sign-off counts the top's budgets is not found
  again exactly. The flat run picks another within 5 ps of the mean.
