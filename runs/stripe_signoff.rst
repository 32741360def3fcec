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
``--record`` (``stripe-signoff-3``, sources of commit 02227ed and later,
whose RTL is unchanged since commit c18b28b) gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - stripe-signoff-1
     - stripe-signoff-3
   * - setup slack (ns)
     - -0.047
     - +0.240
   * - hold slack (ns)
     - +0.091
     - +0.114
   * - cell area (um2)
     - 607,240
     - 613,616
   * - power at the workload (mW)
     - 20.91
     - 20.65
   * - static IR drop, worst rail
     - 0.050%
     - 0.050%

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
     - 0.507 mV (0.042%)
     - (483, 1565)
     - ``runs/ir/tse_stripe_VDD.png``
   * - VSS
     - 0.560 mV (0.047%)
     - (480, 1561)
     - ``runs/ir/tse_stripe_VSS.png``

The worst place lies in the north part, in one of the timestamp banks'
pin channels, where the tap lanes switch. Sign-off
reports 0.598 mV (0.050%) as the level's figure, which includes points of
the grid that the pin map leaves out.
