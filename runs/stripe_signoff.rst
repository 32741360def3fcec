Partition sign-off
==================

The first whole sign-off of ``tse_stripe`` (run ``stripe-signoff-1``) on the
routed partition of the upright-column floorplan failed four checks:

.. code-block:: text

   FAIL  structure    fail unread_input: ev_data[31]
   FAIL  electrical   fail port_buffers: scan_in[0], scan_out[0], scan_out[1], scan_out[2]
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.046946 ns,
                      u_in.count_q[0]$_DFF_PP0_/Q to u_surface.u_port4.pin_data[15]$_SDFF_PP0_/D
   ERROR record       runs/signoff.csv has no row for tse_stripe

Entry bit 31 is reserved and the top drives it 0, so the partition leaves
it unread; it is listed under ``[[allow]]`` with that reason. The port
buffers and the setup miss were flow faults, described in the record
"Partition sign-off timing and port buffers". With those fixed, the second
run passed every check but the missing record, and a third run with
``--record`` (``stripe-signoff-3``) gave SIGNOFF PASS. After the last RTL
changes (the BIST entry assertion removed, and the clock gates of reset
registers opened during reset, commit 55eba90), the partition was rebuilt
and signed off again (``stripe-signoff-5``): SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - stripe-signoff-1
     - stripe-signoff-3
     - stripe-signoff-5
   * - setup slack (ns)
     - -0.047
     - +0.240
     - +0.012
   * - hold slack (ns)
     - +0.091
     - +0.114
     - +0.095
   * - cell area (um2)
     - 607,240
     - 613,616
     - 611,839
   * - power at the workload (mW)
     - 20.91
     - 20.65
     - 21.45
   * - static IR drop, worst rail
     - 0.050%
     - 0.050%
     - 0.038%

The rebuilt partition met timing by 0.291 ns with the flow's own
extraction and by only 0.012 ns at sign-off, whose slow corner takes the
maximum RC; the same repair margin had left 0.240 ns on the build before,
so the margin at sign-off is not stable from one build to the next.

The excerpt of the passing run is in ``runs/signoff/tse_stripe.txt`` and
``runs/signoff.csv`` holds its figures.

IR drop
-------

The workload run drives the partition at the full event rate with every
weight nonzero (the power virus); the power check read 95% or more of the
pins' activity from it. The drop is fed over the 51 TopMetal1 pin straps of
each rail, so it stays far inside the partition's 0.3% share, and no
hot-spot work was needed at this level. The maps show the worst drop in
each 4.5 um square, from sign-off's voltages at every cell pin
(``scripts/ir_map.py``, supply 1.2 V at the typical corner that sign-off
uses for power):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place (um)
     - Map
   * - VDD
     - 0.451 mV (0.038%)
     - (371, 1036)
     - ``runs/ir/tse_stripe_VDD.png``
   * - VSS
     - 0.436 mV (0.036%)
     - (769, 1448)
     - ``runs/ir/tse_stripe_VSS.png``

The maps are from ``stripe-signoff-5``, whose level figure is 0.451 mV
(0.038%).
