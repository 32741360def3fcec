Release 1.5: feature output that loads while empty, in metal at both grades
===========================================================================

Release 1.5 lets the output stage at the feature pins load while it is
empty (load = feat_ready or not feat_valid) and sets REVISION to 0x0003
(interface, Feature output; design review G3 and H1 to H4 of release 1.5),
in metal alone on the spare cells of each grade's routed top:
``tse_top_feat_stage`` on the routed 1.3 top (``tse_top_stall_flag``, with
its 15 used spares) and ``tse_top_175_feat_stage`` on the routed 1.4 top
after its spare stage (``tse_top_175_spares``, no spare used). The
partitions do not change. ``make feat-stage`` builds both
(``mk/feat_stage.mk``); each stage copies its start's routed database and
runs ``flow/common/metal_change.tcl`` on it with the grade's connection
table, and the flow's last steps report, extract and stream it out. Each
grade's ``files.synth`` is its 1.5 RTL's own netlist (the patches of
``eco/feat_stage`` after the 1.1 and 1.3 patches, and after the speed patch
at 175 MHz), so that equivalence proves the result.

The connection tables
---------------------

``scripts/feat_stage_table.py`` derives each table from its start's routed
netlist and DEF, and the stage fails when the committed table
(``flow/<level>/connections.csv``) differs from a fresh derivation. It
finds feat_ready's port driver, the net that it drives and every sink of
that net; the feat_valid register of u_feat_merge; and, for REVISION bit
0, the named pin on the top's side of the read OR, whose read of 0x05 it
checks by evaluating the cells' functions from the Liberty file over the
ring frame's address field (4,000 draws from random state: high at 0x05
only). Each group of cells comes from the nearest cluster with them free:
no row of an earlier table, every input on a tie cell, every output open.
A wrong pair of read terms (``_08631_`` with ``_08625_``, the read of
0x06) was seen to stop the derivation ("high at 8 other addresses").

The stage applies the table as 1.3's did, and with ``CUT_PORT =
feat_ready`` it also checks that the net of feat_ready's port driver keeps
only loads of the table's spares, so that no sink of feat_ready stays on
the port side ("cut: net7400 of feat_ready's buffer rebuffer7422 keeps
only spare_28_and2_0/A").

.. list-table:: The 1.5 rows at each grade
   :header-rows: 1
   :widths: 14 43 43

   * -
     - 156.25 MHz (on the 1.3 top)
     - 175 MHz (on the 1.4 top)
   * - port driver
     - ``rebuffer7422``, an inv_8, so its net ``net7400`` carries feat_ready
       low; its one sink is the second inverter ``rebuffer7423``, which
       drives the enable tree (six sinks)
     - ``input3408``, a buf_8, whose net ``net3404`` runs about 1,000 um
       east to four sinks beside u_feat_merge
   * - load
     - the complement of the load, one and2_2 (``spare_28_and2_0``, 140 um
       from the port driver): net7400 and feat_valid (``net3343``, Q of
       the feat_valid register); the cut moves ``rebuffer7423/A``
     - or2_2 ``spare_15_or2_0`` of net3404 and feat_valid inverted, with
       the inv_2 ``spare_15_inv_0`` on feat_valid's register (``net3488``);
       cluster 15 is 111 um from the sinks' centre and 125 um from the
       register; the cut moves all four sinks
   * - REVISION bit 0
     - or2_2 ``spare_15_or2_0``: the 1.3 flag's read term
       (``stall_read_data``) or the 1.1 change's read of 0x05
       (``eco_net_read_revision``), into ``eco_mask_value_0/B1``
     - and2_2 ``spare_25_and2_0`` of the two address terms of REVISION's
       bit-1 term (``_08631_``, ``_08639_``), and or2_2 ``spare_25_or2_0``
       of that and the top's side of bit 0 (``_08646_``), into
       ``_17893_/A1``, the a22oi whose other pair takes the partitions'
       read data
   * - spares used
     - 2 (17 with the 1.3 ones)
     - 4
   * - nets routed anew
     - 8: 2 new, 4 of the start (net7400, net3343,
       ``eco_net_read_revision``, ``stall_read_data``), 2 spare tie nets
     - 12: 4 new, 5 of the start (net3404, net3488, ``_08631_``,
       ``_08639_``, ``_08646_``), 3 spare tie nets

The plan put an or2_2 and an inv_2 by the port buffer at both grades and
expected 4 to 10 spares a grade. At 156.25 MHz the port driver inverts, so
an or2_2 on its net would form the wrong function; its complement, one
and2_2, forms the load on that net without an inverter. At 175 MHz the
port buffer's net is long, so the load stands by its sinks (run
feat175-2). Either way every sink of the enable tree moves to the load
together, and the port side keeps only the load's input.

At 156.25 MHz every check that reads used spares reads the 1.3 and the
1.5 table together (H1): ``scripts/combined_table.py`` writes
``build/tse_top_feat_stage/used_spares.csv``, the 1.3 rows, less the one
that a 1.5 row replaces (``eco_mask_value_0/B1``), and the 1.5 rows. With
the 1.5 table alone the spare check fails (``make feat-spare-check-alone``:
"spare_01_and2_0/X drives stall_read_data, which the table does not list"
and 13 more), as it must.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - feat156-1
     - the table as derived, 8 threads
     - 2 spares, 8 pins, no cell changed, router violations 0; the stage's
       slow-corner extraction: setup 0.237 to 0.239 ns, hold 0.148 ns;
       ``feat_load_n`` at rebuffer7423/A +0.574 ns. Final report setup
       +0.253, hold +0.143 ns.
   * - feat175-1
     - or2_2 and inv_2 from cluster 02, 151 um from the port buffer, as
       planned, 8 threads
     - setup -0.063 ns on the feat_valid output: the inverter's wire from
       the register (sdfrbpq_1) to cluster 02, about 1,000 um, loaded Q
       with 0.145 pF (slew 0.919 ns), 0.970 ns clock to Q. feat_ready to
       feat_data[18] +0.025 ns: the or2_2 now drove the long wire itself.
   * - feat175-2
     - the load by the sinks and the inverter by the register (cluster
       15): ``--load-near sinks --inverter-near register``
     - stage extraction setup 0.243, hold 0.136 ns (the start's); feat_load
       at its sinks +0.247 to +0.776 ns, net3488's slew 0.245 ns. Final
       report setup +0.274, hold +0.139 ns.
   * - feat175-2, sign-off (partial)
     - ``--only`` all but the function, drc and lvs groups
     - parasitics failed on ``spare_net_02_tie_2``: 2 of its 9 pins not
       joined to the driver. The 1.4 spare stage had put that tie net's
       DEF paths in an order that the reader joins; the stage writes the
       DEF anew from the database and lost it.
   * - feat156-3, feat175-3
     - the route-open step of the spare stages after each DEF (extraction,
       path order of an open net, extraction again); 4 threads
       (``FEAT_THREADS``) so that both grades run side by side
     - 175 MHz: the tie net reordered, 0 opens after; 156.25 MHz: no open.
       Slacks and routes as in feat156-1 and feat175-2. DEFs 9e156e762b39
       (156.25 MHz) and 2fe6ae58b521 (175 MHz).
   * - feat156-signoff-1
     - whole sign-off, ``--record``
     - SIGNOFF PASS, 31 passed
   * - feat175-signoff-1
     - whole sign-off, ``--record``
     - SIGNOFF PASS, 31 passed

The paths that failed and after
-------------------------------

feat175-1, func slow, sign-off's capacitance scaling on the stage's
extraction (``build/tse_top_175_feat_stage/final_timing.rpt`` of that run):

* feat_valid output, -0.063 ns: ``feat_valid$_DFFE_PP0P_/Q`` 0.970 ns
  (0.145 pF, slew 0.919), ``_10043_`` inv_1 0.297, ``rebuffer6557`` inv_2
  0.616, ``output3492`` buf_1 0.425; arrival 5.445 ns against 5.382.
* feat_ready to ``feat_data[18]``, +0.025 ns (the worst of 64 data
  enables within 0.06 ns).

feat175-2 and after: the feat_valid output +0.622 ns and feat_ready +0.275
ns at sign-off's slow corner (below).

The feature pins before and after
---------------------------------

Worst setup slack of each feature pin, func, on each run's sign-off
netlist and parasitics at the grade's period (``make feat-ports``, the
boundary lines of ``scripts/trial_timing.tcl``; starts from runs
stall-flag-signoff-1 and top175-signoff-8, as recorded in
``build/signoff``):

.. list-table::
   :header-rows: 1

   * - Pin, corner
     - 1.3 top
     - 1.5, 156.25 MHz
     - 1.4 top
     - 1.5, 175 MHz
   * - feat_ready, slow
     - +0.888
     - +0.612
     - +0.467
     - +0.275
   * - feat_ready, fast
     - +2.151
     - +2.048
     - +1.568
     - +1.497
   * - feat_valid, slow
     - +1.363
     - +0.822
     - +0.757
     - +0.622
   * - feat_valid, fast
     - +2.400
     - +2.237
     - +1.741
     - +1.691
   * - feat_last, feat_data[0], slow
     - +1.499, +2.136
     - +1.499, +2.117
     - +1.300, +0.895
     - +1.300, +0.895

The load costs feat_ready 0.28 ns at 156.25 MHz (the and2_2 and the 140
um detour) and 0.19 ns at 175 MHz (the or2_2 by the sinks), within the
plan's 0.2 to 0.35 ns. At 156.25 MHz feat_valid loses 0.54 ns, since its
register (at x 3020 um) now also drives the and2_2 by the port driver, 520
um west of it (x 2503 um, the cluster nearest the port driver, as
planned); the plan expected the pin path unchanged. At 175 MHz the inverter by the register costs it
0.14 ns. feat_ready now sets the worst func setup at 175 MHz (+0.273 ns,
feat_ready to feat_data[53]) and at the typical and fast corners at
156.25 MHz.

Masks
-----

``make checks-<level>`` lists the mask changes between each start's merged
GDS and the 1.5 one (shapes changed by layer): base layers none at both
grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - Metal1 to Metal4, Via1 to Via3
     - Metal5, Via4
   * - 156.25 MHz
     - Metal2 27, Via1 8, Via2 19, Metal3 23, Via3 24, Metal4 21
     - Metal5 9, Via4 18
   * - 175 MHz
     - Metal2 53, Via1 14, Via2 38, Metal3 40, Via3 21, Metal4 21
     - Metal5 7, Via4 16

The aim was Metal1 to Metal4 and Via1 to Via3. Metal5 and Via4 change at
both grades because the stage destroys and routes again every net that the
change touches, and the nets that the cut must touch were routed on Metal5
in the start: at 156.25 MHz ``net7400`` (the port driver's net) and
``stall_read_data`` (the 1.3 change's read term), at 175 MHz ``net3404``
(the port buffer's 1,000 um net); ``scripts/net_layers.py`` gives each
rerouted net's layers before and after (``net_layers.txt`` of the checks).
The new routes of ``feat_load_n``, ``net3343`` and ``revision_bit_0``
(156.25 MHz) and of ``feat_load``, ``net3488``, ``_08631_``, ``_08639_``
and ``revision_bit_0`` (175 MHz) use Metal5 too. Holding them to Metal4
would leave the removed Metal5 shapes, so the Metal5 and Via4 masks would
change all the same; the router's choice was kept.

Figures
-------

From runs feat156-signoff-1 and feat175-signoff-1 (``runs/signoff/``) and
``make checks-tse_top_feat_stage checks-tse_top_175_feat_stage`` on the
same layouts; 1.3 and 1.4 figures from the records of those releases.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 19 19

   * - Figure
     - 1.3
     - 1.5, 156.25 MHz
     - 1.4
     - 1.5, 175 MHz
   * - setup / hold, func slow (ns)
     - +0.252 / +0.314
     - +0.254 / +0.312
     - +0.284 / +0.299
     - +0.273 / +0.299
   * - setup / hold, func typ
     - not recorded
     - +1.546 / +0.234
     - +1.172 / +0.210
     - +1.058 / +0.210
   * - setup / hold, func fast
     - +2.107 / +0.143
     - +2.048 / +0.143
     - +1.567 / +0.139
     - +1.496 / +0.139
   * - setup / hold, shift slow
     - over 17 / +0.314
     - +17.497 / +0.312
     - +17.427 / +0.299
     - +17.427 / +0.299
   * - setup / hold, shift fast
     - over 17 / +0.143
     - +18.907 / +0.143
     - +18.865 / +0.139
     - +18.865 / +0.139
   * - flat timing, func slow / fast
     - setup +0.197, hold +0.310 / +2.109, +0.136
     - setup +0.197, hold +0.308 / +2.049, +0.136
     - setup +0.248, hold +0.294 / +1.569, +0.139
     - setup +0.248, hold +0.294 / +1.499, +0.139
   * - IR at the virus, top VSS / VDD
     - 4.255 / 3.660 mV
     - 4.25 mV (0.355%) / 3.66 mV (0.305%)
     - 4.875 / 4.315 mV
     - 4.88 mV (0.406%) / 4.31 mV (0.360%)
   * - IR in all (top, partition, between)
     - 0.417%
     - 0.417%
     - 0.457%
     - 0.457%
   * - power at the virus, top
     - 197.69 mW
     - 197.70 mW
     - 225.22 mW
     - 225.2 mW
   * - hold buffers, top / partition
     - 0.84% / 0.46%
     - 0.84% / 0.46%
     - 0.74% / 0.54%
     - 0.74% / 0.54%
   * - BIST signature, final netlist
     - 0x6116D551
     - 0x6116D551
     - 0x6116D551
     - 0x6116D551
   * - event rate, feat_ready high
     - 125.00
     - 125.00
     - 140.01
     - 140.01
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - coverage, lines / branches
     - not recorded
     - 99.78% / 99.21%
     - 99.78% / 99.22%
     - 99.78% / 99.22%
   * - spare coverage
     - 740 unused within 195.9 um
     - 738 unused (523 logic) in 36 clusters, within 195.9 um
     - 34 clusters, within 195.7 um
     - 691 unused (506 logic) in 34 clusters, within 195.7 um
   * - scan chains 12 to 14
     - 860, 859, 859
     - 860, 919, 858; 18,586 on 16 chains
     - 895, 894, 894
     - 895, 894, 894; 18,632 on 16 chains
   * - frozen (ports, base layers, pins, order, outline, grid layers)
     - 0 changes
     - 0 changes, cells added, removed, moved, resized 0
     - (laid out anew)
     - 0 changes, cells added, removed, moved, resized 0

Mutants: the draw is the 1.3 and 1.4 draw. At 156.25 MHz the survivors are
3, 9, 24 and 30, as in 1.3, so the narrowed hold check lost no catch; the
u_feat_merge mutant (7, ``take_next && next_valid`` inverted) is caught,
and mutants 16, 22 and 100, which hung the 1.3 runs, now end with a failed
check in the merged runs (``backpressure,resets`` and ``toggle,bist``). At 175 MHz the survivors are 3, 9, 25 and 10. Mutant 10
(``!pin_write_q`` stuck at 1 in a partition's ``u_cfg.read_q``) was
proved equivalent in the 1.4 run top175-signoff-8 (the first prover
step, 0.32 s) and in feat156-signoff-1, on the same partition RTL, which
1.5 does not change. On the 175 MHz 1.5 top both of sign-off's prover
steps ran out of their CPU limits (20 and 30 s: ``proof10.log`` is empty
and ``spread10.log`` ends at 25.9 s without a verdict), in
feat175-signoff-1 and again in the release run, so it counts as a
survivor and the top reads 26 of 30 against 1.4's 27 of 30, still above
the bar of 85%. The limits are sign-off's own; the mutant changes no
function, so no test can catch it.

Equivalence: each grade's 1.5 RTL against its synthesized netlist, and that
netlist against the routed one with the used spares kept and the 1.3 flag
register paired (``make feat-equivalence``), proved; each start's routed
netlist against its grade's 1.5 RTL was found to differ (``make
feat-equivalence-start``), as it must. Sign-off's equiv and rtl checks
passed at both grades (2,744 registers).

The waiting consumer on the final netlists (``make feat-gate``, H2):
``ready_after_valid`` passes on both 1.5 tops (24,510 beats at 175 MHz,
91.63 Mevent/s) and deadlocks the 1.3 and 1.4 tops, detected at clk cycles
15,891 and 17,138, as at RTL.

The testbench
-------------

``make feat-g3-test`` runs the waiting consumer (``ready_after_valid``:
feat_ready from a register that holds feat_valid and not feat_ready, so
it never depends on feat_valid in the same cycle) with the workload, the
BIST and a core reset in mid-record on the 1.3, 1.4 and 1.5 RTL. The
deadlock monitor fails a run after 5,000 clk cycles in which a beat waits
at the event pins with ev_ready low and no feature beat is taken; the
longest legal gaps are shorter (a pause of up to 599 cycles and its
refill, the clear after a core reset within 1,000 cycles, a BIST with its
drain and clear about 3,100 cycles). The run passes only when the
deadlock is its first and only error.

.. list-table:: The waiting consumer at RTL (clk cycle of the deadlock's detection)
   :header-rows: 1

   * - RTL
     - workload
     - BIST
     - mid-record reset
   * - 1.3, 6.4 ns
     - 15,891 (no beat since 10,891)
     - 12,537
     - 5,976
   * - 1.4, 5.714 ns
     - 17,138
     - 13,272
     - 6,058
   * - 1.5, both grades
     - passes
     - passes
     - passes

With the waiting consumer the 1.5 tops carry 81.81 Mevent/s at 156.25 MHz
and 91.63 at 175 MHz (a beat every two cycles); with feat_ready held high
the workload run measures 125.00 and 140.01 Mevent/s, as in 1.3 and 1.4
(``make feat-bench``, which fails below the grade's goal). ``make
feat-broken`` plays four broken copies of the 1.5 output stage, each
failed by the narrowed hold check or the model's compare (test plan,
Release 1.5).

Not checked or left open
------------------------

* Metal5 and Via4 change at both grades (above).
* Mutant 10 at 175 MHz counts as a survivor: sign-off's prover ran out of
  its CPU limits on it, where it proved the same mutant equivalent in 1.4.
* feat_valid's output lost 0.54 ns at 156.25 MHz (+0.822 ns left).
* The waiting consumer's mid-record reset lands in one place only, and the
  BIST variants of the other two modes did not catch a stage that
  withdraws feat_valid (test plan, Release 1.5).
* Grid current density, metal density and fill stay unchecked, as in
  earlier releases.
