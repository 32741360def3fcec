Flow timing against sign-off
============================

The flow's final report read the partition 0.24 ns better than sign-off's
slow corner at ``stripe-final-1`` and 0.30 ns better at ``stripe-final-3``,
and sign-off's setup slack fell from +0.240 ns (``stripe-signoff-3``) to
+0.012 ns (``stripe-signoff-5``) between two builds. Setup margins of
0.2 ns (partition) and 0.4 ns (top) in repair stood in for the difference.
This record finds where the two disagree, makes the flow's final timing
read what sign-off reads, and replaces those margins.

Every run below started from commit 9ebee52 with the changes of this
record uncommitted in a separate worktree. Sign-off ran only its timing
checks (``--only timing``), both modes at every corner.

How the two timed the same layout
---------------------------------

Sign-off extracts each level once, with OpenROAD's extractor, model 0 of
the kit's rules file and the technology LEF's cut resistances (Cont 22 ohm,
Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). Its slow, typical and
fast SPEF files are that one extraction with the capacitance unit set to
1.12, 1 and 0.88 pF, and the resistance left nominal. It then times each
mode and corner in a session of its own, with one Liberty corner, the
constraints read with the tree built and the parasitics read again after
them.

The layout tool's timer agrees with sign-off's. Fed sign-off's own slow
SPEF, it read the worst path of ``stripe-signoff-5`` at +0.010 ns against
sign-off's +0.012 ns, and the top's worst paths of ``top-signoff-3`` within
1 ps. The differences lay in what the flow gave it:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off
     - Flow before
   * - cut resistance
     - technology LEF
     - a tenth of it, which the platform's RC script writes into the
       layout tool's database at every stage
   * - slow and fast corner wires
     - capacitance times 1.12 and 0.88
     - nominal at both
   * - extractor of the final parasitics
     - OpenROAD's
     - the layout tool's
   * - register at the mean clock arrival, from which port budgets count
     - found on the final wires
     - found at the tree step on placement estimates
   * - clock arrival at that register, for an output's budget
     - late
     - early

The cut resistance decided most. Summed over the nets of
``stripe-signoff-5``, the flow's SPEF held 430 pF and 1.8 Mohm, sign-off's
typical one 424 pF and 7.8 Mohm. On the partition's worst path a weak gate
drives a long net, which sign-off read at 566 ohm where the flow read
308 ohm, with 13% more capacitance at the slow corner:

.. code-block:: text

             Cap (pF)  Slew (ns)  Delay (ns)
   flow      0.1290    1.6735     1.3957     ^ _34067_/Y (sg13g2_a22oi_1)
   sign-off  0.1464    1.8966     1.5485     ^ _34067_/Y (sg13g2_a22oi_1)
   slack: flow +0.513 ns, sign-off +0.012 ns

With the cut resistances and corner capacitance set as sign-off sets them
(``corr-stripe-1``, ``corr-stripe-2``), the flow's worst slack came within
0.07 ns of sign-off's, but single paths still read up to 0.15 ns slower in
the flow and up to 0.05 ns faster. The layout tool's extractor gives nets
under 5 fF about 10% more capacitance than OpenROAD's and some long nets
up to 8% more (a read-capture register's net in bank 3: 244 fF against
225 fF at the slow corner). No option of that extractor (context depth,
coupling reach and threshold, engine version) brought it closer.

At the top, the scan outputs read 0.22 ns worse in the flow than at
sign-off (``corr-top-2``). An output's budget counts from the clock
arrival at a reference register; the layout tool takes its early arrival
and sign-off's timer the late one, which differ by the 10% of derate on
that register's latency (2.6 ns at the top). The reference register
itself, which the flow named at the tree step, moved these paths by no
more than 0.035 ns once it was found again on the final wires.

Fix
---

* The final parasitics are extracted again by OpenROAD's extractor on the
  final DEF, with the kit's rules and the LEF's cut resistances as
  sign-off extracts them, and replace the layout tool's
  (``flow/common/final_extraction.tcl``, the final report's hook). The
  flow's report reads them at each corner with the capacitance scaled by
  ``CORNER_CAPACITANCE`` (slow 1.12, fast 0.88), as sign-off scales them.
* The repair on the extracted routes restores the LEF's cut resistances
  and extracts with the slow corner's capacitance, from a copy of the
  rules file scaled by 1.12 in the objects folder. It keeps 0.1 ns of
  setup (``ROUTED_SETUP_MARGIN``) and a twentieth of each load and slew
  limit.
* After the tree, the repair on routed wires and the stage reports read
  the constraints again on the wires at hand, so that port budgets count
  from the register at the mean arrival on those wires, as at sign-off.
* Repair before routing keeps 0.1 ns in the partition (from 0.2 ns) and
  0.3 ns at the top (from 0.4 ns). The top's extra margin is for
  global-route estimates, which read the spine's long register bus and
  scan nets 0.26 to 0.53 ns better than their extraction: with 0.1 ns
  (``corr-top-4``) the repair on routed wires started from -0.32 ns and
  reached only +0.07 ns, and sign-off read +0.122 ns. The top's load and
  slew margins of 20% before routing are gone.

Partition's worst paths
-----------------------

At ``stripe-signoff-5`` the two worst path groups each ended in one weak
gate on a long net. The five banks' write data is selected in
``u_surface`` and sent to every bank's port register, and an A22OI of the
smallest drive carried bit 0 across the logic band to bank 0 (146 fF,
1.90 ns slew, 1.55 ns). The own pixel's column offset reaches all 25 tap
lanes, and an A22OI of the smallest drive drove 119 fF toward bank 2's
lanes (1.55 ns slew). Repair had left both, since the flow read them
0.50 ns and 0.24 ns better than sign-off. With the repair on sign-off's
wires the same endpoints meet with +0.942 ns and +0.703 ns in
``corr-stripe-3``, and nothing else had to change. The partition's worst
path is now bank 4's read-capture register (``word1[33]``, a scan flip-flop
of drive 2 into 226 fF), which feeds the scrub's age comparison and the
bank's tap lanes, at +0.268 ns.

Figures
-------

Setup is the slow corner's; hold the worst over corners. The last column
gives the range of flow minus sign-off over the 20 endpoints that sign-off
reads worst in functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - Flow setup (ns)
     - Sign-off setup, func / shift (ns)
     - Flow hold (ns)
     - Sign-off hold (ns)
     - Flow minus sign-off (ns)
   * - stripe-signoff-5
     - before
     - +0.291
     - +0.012 / +18.110
     - +0.112
     - +0.095
     - +0.150 to +0.501
   * - corr-stripe-1
     - cut resistances, corner capacitance, margins 0.1 ns; the layout
       tool's extraction
     - +0.262
     - +0.268 / +18.071
     - +0.130
     - +0.127
     - -0.110 to +0.006
   * - corr-stripe-2
     - as corr-stripe-1, placement seed 7
     - +0.139
     - +0.208 / +17.926
     - +0.122
     - +0.118
     - -0.153 to +0.033
   * - corr-stripe-3
     - final
     - +0.268
     - +0.268 / +18.071
     - +0.127
     - +0.127
     - -0.002 to 0.000
   * - corr-stripe-4
     - final, placement seed 7
     - +0.208
     - +0.211 / +17.926
     - +0.118
     - +0.118
     - -0.003 to +0.001
   * - top-signoff-3
     - before
     - +0.415
     - +0.464 / +17.367
     - +0.145
     - +0.125
     - -0.169 to +0.610
   * - corr-top-1
     - as corr-stripe-1, top margin 0.1 ns
     - -0.331 at global route, stopped
     - --
     - --
     - --
     - --
   * - corr-top-2
     - as corr-stripe-1, top margin 0.3 ns
     - +0.210
     - +0.325 / +17.232
     - +0.125
     - +0.125
     - -0.216 to +0.014
   * - corr-top-3
     - final, on corr-stripe-3's views
     - +0.210
     - +0.261 / +17.212
     - +0.143
     - +0.143
     - -0.051 to +0.002
   * - corr-top-4
     - final but top margin 0.1 ns before routing
     - +0.070
     - +0.122 / +17.093
     - +0.139
     - +0.139
     - -0.228 to +0.002

The final state is the one in the repository, but for comments reworded
after the runs; ``corr-top-3`` was rebuilt after one such change and gave
the same DEF. ``corr-stripe-2`` and ``corr-stripe-4`` ran in a copy of the
worktree with ``GLOBAL_PLACEMENT_ARGS=-random_seed 7``. The same paths,
by endpoint with sign-off's startpoint, in functional mode at the slow
corner:

.. list-table:: Partition, ``stripe-signoff-5`` (before)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_surface.slot_d2/Q``
     - ``u_surface.u_port0.pin_data[0]/D``
     - +0.513
     - +0.012
     - +0.501
   * - ``u_surface.own_column[1]/Q``
     - ``u_taps.g_bank[2].u_tap_bank.g_lane[4].u_lane.decay_index[5]/D``
     - +0.291
     - +0.050
     - +0.241
   * - ``u_in.count_q[2]/Q``
     - ``u_surface.u_port0.pin_data[14]/D``
     - +0.517
     - +0.367
     - +0.150
   * - ``u_surface.u_port4.word1[8]/Q``
     - ``u_taps.g_bank[4].u_tap_bank.g_lane[3].u_lane.decay_index[7]/D``
     - +0.687
     - +0.373
     - +0.314
   * - ``u_in.read_pointer_q[1]/Q``
     - ``u_surface.u_port4.addr[7]/D``
     - +0.596
     - +0.464
     - +0.132
   * - ``u_cfg.read_address_q[3]/Q``
     - ``u_cfg.cfg_rdata[15]/D``
     - +0.893
     - +0.485
     - +0.407

.. list-table:: Partition, ``corr-stripe-3`` (after)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_surface.u_port4.word1[33]/Q``
     - ``u_surface.u_port4.wen/D``
     - +0.268
     - +0.268
     - 0.000
   * - ``u_taps.tap_values[107]/Q``
     - ``u_sum.g_kernel[3].u_tree.row_sum[2][13]/D``
     - +0.305
     - +0.307
     - -0.002
   * - ``u_surface.u_port4.word1[51]/Q``
     - ``u_taps.g_bank[4].u_tap_bank.g_lane[4].u_lane.decay_index[4]/D``
     - +0.412
     - +0.411
     - +0.000
   * - ``u_in.count_q[2]/Q``
     - ``u_surface.u_port4.pin_data[14]/D``
     - +0.451
     - +0.452
     - -0.001
   * - ``u_cfg.leak_shift[3]/Q``
     - ``u_state.updated_q[19]/D``
     - +0.481
     - +0.481
     - +0.000
   * - ``u_in.count_q[2]/Q``
     - ``u_surface.u_port0.pin_data[0]/D``
     - +0.942
     - +0.942
     - -0.001
   * - ``u_surface.own_column[1]/Q``
     - ``u_taps.g_bank[2].u_tap_bank.g_lane[4].u_lane.decay_index[5]/D``
     - +0.702
     - +0.703
     - -0.001
   * - ``u_in.ev_ready/Q``
     - ``ev_ready``
     - +1.183
     - +1.322
     - -0.139

.. list-table:: Top, ``top-signoff-3`` (before)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_cfg.cfg_addr[7]/Q``
     - ``u_stripe3/cfg_addr[7]``
     - +1.073
     - +0.464
     - +0.610
   * - ``u_stripe3/cfg_rdata[15]``
     - ``u_cfg.ring_read_data[15]/D``
     - +0.761
     - +0.485
     - +0.275
   * - ``u_stripe3/cfg_rvalid``
     - ``u_bist.signature[16]/D``
     - +0.748
     - +0.487
     - +0.262
   * - ``u_bist.state[3]/Q``
     - ``u_cfg.cfg_valid[0]/D``
     - +0.837
     - +0.504
     - +0.333
   * - ``u_feat_merge.buffer_count[2][0]/Q``
     - ``u_bist.state[1]/D``
     - +0.834
     - +0.514
     - +0.320
   * - ``u_stripe3/scan_out[0]``
     - ``scan_out[9]``
     - +0.416
     - +0.585
     - -0.169

.. list-table:: Top, ``corr-top-3`` (after)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - ``u_ev_fifo.u_ram1.u_macro/B_DOUT[13]``
     - ``u_ev_fifo.capture_data[45]/D``
     - +0.262
     - +0.261
     - +0.000
   * - ``u_cfg.cfg_wdata[15]/Q``
     - ``u_stripe3/cfg_wdata[15]``
     - +0.264
     - +0.262
     - +0.002
   * - ``u_ev_fifo.read_pointer[6]/Q``
     - ``u_ev_fifo.u_ram0.u_gate.u_cell/GATE``
     - +0.318
     - +0.318
     - +0.000
   * - ``u_ev_fifo.u_ram0.u_macro/A_DOUT[27]``
     - ``u_bist.capture[27]/D``
     - +0.318
     - +0.322
     - -0.004
   * - ``u_cfg.cfg_addr[7]/Q``
     - ``u_stripe3/cfg_addr[7]``
     - +0.460
     - +0.458
     - +0.003
   * - ``u_stripe3/scan_out[0]``
     - ``scan_out[9]``
     - +0.210
     - +0.448
     - -0.237

What is still off
-----------------

* Output ports read worse in the flow than at sign-off, by the derate on
  the reference register's latency: 0.20 to 0.24 ns on the top's scan
  outputs, 0.06 to 0.14 ns on the partition's outputs. The flow's worst
  setup at the top, +0.210 ns on ``scan_out[9]``, is such a path, which
  sign-off reads at +0.448 ns. The error is on the safe side and is left
  as it is.
* The flow times the scan enable against the core clock, which sign-off
  holds constant in both modes. At the top these paths stand among the
  flow's worst (+0.397 ns at partition 3) and count in its global-route
  check.
* The repair on routed wires still uses the layout tool's extractor, so it
  reads single paths up to 0.15 ns slower than sign-off and up to 0.05 ns
  faster, and it reads the fast corner with the slow corner's wires. Hold
  is checked at the fast corner's own wires only in the final report.
* Global-route estimates remain optimistic against the extraction: in the
  partition by 0.30 ns (``corr-stripe-2``: +0.292 ns at global route,
  -0.005 ns once extracted), at the top by 0.26 ns (``corr-top-3``) and
  0.53 ns (``corr-top-4``). The repair on routed wires closes that gap.
* Unchecked: the partition's timing views and the clock report still read
  the nominal SPEF at every corner; flat timing of both levels was not run;
  no whole sign-off ran on these layouts.

Final layouts
-------------

On the layouts that signed off, the flow's final report and sign-off's
slack check agree again. The top's figures include the partition's views
written with each corner's wire capacitance (before, every corner read the
nominal wires, which made the top's slow-corner setup about 0.12 ns
optimistic against flat timing) and scan_en left free in the top's flow
constraints, since both modes hold it by case analysis.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns)
   * - tse_stripe, stripe-signoff-6
     - +0.211 / +0.138
     - +0.211 / +0.138
   * - tse_top, top-signoff-5
     - +0.258 / +0.119
     - +0.259 / +0.119
