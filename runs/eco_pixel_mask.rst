Release 1.1 ECO: the hot-pixel mask on the released top
========================================================

Release 1.1 adds the hot-pixel mask (interface, Hot-pixel mask) to the top
as an ECO on the routed database of release 1.0. The partitions are not
changed, and their 1.0 GDS, LEF and Liberty are used as built. The 1.1 RTL,
model, testbench and cases are patches in ``eco/`` that ``make eco-src``
applies to a copy; ``make eco`` runs the stage
``flow/tse_top_pixel_mask/eco.tcl`` on the top's ``6_final.odb`` and the
flow's last steps on its result; sign-off reads
``signoff/tse_top_pixel_mask.toml``, whose ``[frozen]`` table starts from
the released ``build/tse_top/final.def``.

The stage
---------

The netlist change is additive (design review, E1). The released netlist
names only registers, so the event word that the dispatcher compares is
formed again from the FIFO's capture and skid registers and the lane
register: 29 multiplexer pairs and 14 lane multiplexers. The 60 mask
registers are named as synthesis of the 1.1 RTL names them, so that the
equivalence proofs pair them with that netlist's. They sit by the
dispatcher, since the compare reads all 60 bits; the ring side sends four
write enables and 15 data bits east and takes 15 read bits back, about
1.8 mm each way. A time entry is the only push to all four queues, so the
gate ahead of each push_valid register is a NOR with one inverted input
(the old input, and not a masked event unless all four old inputs are
set).

The steps run as the design review's E3 orders them: the new cells are
placed with every start cell locked and fill taken out, clocked, spliced
into a chain, repaired, routed incrementally, repaired on the extracted
routes and routed again, and fill goes back last, under its own name
wherever no new cell lies. The tree's drivers keep their four-site padding
while the new cells are placed.

Eight leaf buffers clock the 60 registers (E2), each from the nearest
spine branch that drives fewer than eight leaves:

.. code-block:: text

   spine registers' clock arrival on placement estimates: 5% 2.567 ns, 95% 2.587 ns
   leaf eco_mask_clock_0: 8 registers, from clknet_14_19__f_clk, 55 um away
   ...
   leaf eco_mask_clock_7: 4 registers, from clknet_14_25__f_clk, 78 um away
   leaf eco_mask_clock_0: sg13g2_buf_4, mean arrival 2.592 ns
   leaf eco_mask_clock_5: sg13g2_buf_8, mean arrival 2.550 ns
   chain: after u_dispatch.push_valid\[2\]$_DFF_PP0_ (9 um from the new registers),
          before u_queue0.storage\[6\]\[27\]$_DFFE_PP_/SCD

Each leaf takes the size, of buf_2 to buf_16, whose registers' mean
arrival lies nearest the middle of the spine's window; four took buf_4 and
four buf_8. The registers joined clk chain 13, which grew from 859 to 919
registers.

Runs
----

eco-1
   The registers took the core reset from u_cfg.busy's branch of the reset
   tree, by the ring block 1.6 mm west, which the repair then carried east
   through six buffers (recovery +0.363 ns). The final report's worst
   setup was +0.026 ns on the 1.0 bus read path from u_stripe3's
   cfg_rdata[8] to u_cfg.ring_read_data[8], which now passes the new OR
   (0.262 ns) behind two weak 1.0 gates with 1.0 to 1.3 ns slews.
eco-2
   The reset comes from the dispatcher's own branch, and the repair on the
   extracted routes aims at 0.2 ns, since its own estimate had read the
   read-data paths 0.08 ns better than the final extraction. Setup
   +0.043 ns. Sign-off's power check stopped here: the new registers'
   names carried plain brackets where the 1.0 names are escaped, and its
   parasitics did not fit the layout (``net u_cfg.mask_x\[4\]$_DFFE_PP0P_
   not found``).
eco-3
   The names are escaped. The log showed that the repair on the extracted
   routes had undone its only round::

      [WARNING DPL-0011] Padding check failed (72).
      [WARNING RCX-0913] Round 1 failed: DPL-0033
      [INFO RCX-0912] Round 1 undone: DPL-0033.

   The stage had set the four-site padding on every tree driver, and 72
   start cells lie within it, where the 1.0 flow's repairs after the tree
   placed them. Only the new leaf buffers keep their padding from the
   placement check on. The round then kept 88 setup buffers, one sizing
   and 43 hold buffers, and the final report gave setup +0.260 ns and hold
   +0.145 ns. This is the layout of the sign-off run mask-signoff-1.

Before and after
----------------

1.0 is run top-signoff-5 on the released layout; 1.1 is run
mask-signoff-1 on the layout of eco-3. Slacks in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     - (start)
     - 579, 0, 0, 0
   * - nets rerouted
     - (start)
     - 1,083
   * - setup func slow / typ / fast
     - +0.259 / +1.635 / +2.121
     - +0.260 / +1.595 / +2.108
   * - setup shift slow / typ / fast
     - +17.521 / +18.435 / +18.921
     - +17.495 / +18.395 / +18.908
   * - hold func slow / typ / fast
     - +0.224 / +0.182 / +0.119
     - +0.322 / +0.244 / +0.145
   * - hold shift slow / typ / fast
     - +0.224 / +0.182 / +0.119
     - +0.322 / +0.244 / +0.145
   * - flat timing, func slow: setup / hold
     - +0.211 / +0.219 (flat-1.0-corners)
     - +0.211 / +0.313 (flat-eco-3)
   * - flat timing, func fast: setup / hold
     - +2.119 / +0.119 (flat-1.0-corners)
     - +2.109 / +0.138 (flat-eco-3)
   * - flat timing, shift slow and fast: hold
     - +0.219 / +0.119 (flat-1.0-corners)
     - +0.313 / +0.138 (flat-eco-3)
   * - IR drop at the virus, VDD / VSS
     - 3.48 mV (0.29%) / 4.11 mV (0.343%)
     - 3.555 mV (0.296%) / 4.132 mV (0.344%)
   * - power at the virus
     - 190.36 mW
     - 191.26 mW
   * - placed cells, cell area
     - 15,915, 284,153 um2
     - 16,494, 294,976 um2
   * - wire length
     - 1,591,106 um
     - 1,709,106 um

The flat runs use ``make flat-timing`` with each corner's wires (record
*Flat timing with each corner's wires*); flat-eco-3 is the run of ``make
eco-checks`` on the layout of eco-3, with the 1.0 partition. Its worst paths
inside a level agree with mask-signoff-1 within 0.005 ns (inside the top at
the slow corner, hold +0.317 ns flat against +0.322 ns). Hold at the slow
corner rose from +0.224 to +0.322 ns because the 43 hold buffers of eco-3
padded the top's narrowest scan paths, and the worst flat setup stays the
partition's own path (+0.211 ns).

The worst VDD point moved to the new cells by the dispatcher (u_dispatch's
push_valid registers), 0.075 mV above the 1.0 top's worst, and sits just
over the top of the 1.0 'after' scale (3.5 mV) on its map
(``runs/ir/tse_top_pixel_mask_VDD_eco.png``). The VSS worst point is
where it was. With the partition's 0.061% and 0.0010% between the levels
the sum is 0.407% against 1.6% (``make eco-checks``). Mutants on the 1.1
design: 26 of 30 and 20 of 20, the four survivors those of 1.0; every mutant
drawn in the new mask logic was caught.

Targets
-------

The ECO's goals were set from the estimate before the stage ran: about 344
cells of logic and registers, eight leaf buffers and about 100 buffers for
the new loads (the reset and scan enable of 60 registers, and about 40 nets
that cross the spine), with the repairs, under 700 cells; no start cell
moved or removed. Fill cells are not counted by sign-off's frozen check, so
the 1,036 fill cells under new cells needed no exception.

Not checked
-----------

The ring-side decode sits 1.8 mm from the mask
registers, which costs wire (the layout grew by 118 mm of wire, 7.4%) but
no timing at 6.4 ns.

Sign-off
--------

Run mask-signoff-1 (``signoff run signoff/tse_top_pixel_mask.toml -j 8
--record``, excerpt in ``runs/signoff/tse_top_pixel_mask.txt``) ended::

   PASS  frozen       5 of 5 items passed, 136 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tse_top_pixel_mask: 31 passed; not applicable: rebuilt, faults, record

Its frozen check compared the layout with the released DEF: cells_added
579, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted
1,083. Nets rerouted count the 1.0 nets whose wires the router moved to
make way as well as those whose pins changed.
