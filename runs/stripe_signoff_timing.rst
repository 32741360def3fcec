Partition sign-off timing and port buffers
==========================================

The first routed partition (run ``stripe-final-1``) met timing by the
flow's own extraction, +0.190 ns setup and +0.087 ns hold, with no router
violation. Sign-off's slack and electrical checks, which extract the slow
corner with maximum RC, failed twice:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.046946 ns (at least 0),
        u_in.count_q[0]$_DFF_PP0_/Q to u_surface.u_port4.pin_data[15]$_SDFF_PP0_/D
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_in[0], scan_out[0], scan_out[1], scan_out[2]

Diagnosis
---------

The setup path ends in a NOR2 of the smallest drive that carries the write
data to bank 4's port register across the logic band, 89 fF with a
1.15 ns slew and 0.93 ns of delay. The flow's nominal extraction put the
path 0.24 ns better than sign-off did, so repair had stopped short of it.
The scan ports are joined only when the chains are stitched, after global
placement, by which time the placer's port buffers are in: a scan input
that fed no logic before, and the scan outputs that were tied low, had
none.

Fix
---

Repair after the tree and at global route keeps 0.2 ns of setup margin
(``SETUP_SLACK_MARGIN``), and a repair on the extracted routes follows
detailed routing with the same margin and a fifth of each load and slew
limit in hand. The chain stitching puts a buffer at every scan input and
output.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ns)
     - Flow hold (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Port buffers
   * - stripe-final-1
     - +0.190
     - +0.087
     - -0.047
     - +0.091
     - 4 ports without
   * - stripe-final-2 (margin, scan port buffers)
     - +0.294
     - +0.110
     - +0.125
     - +0.104
     - pass
   * - stripe-final-3 (repair on extracted routes)
     - +0.538
     - +0.137
     - +0.240
     - +0.114
     - pass

Sign-off ran only its slack and electrical checks on these layouts, in
both modes at the slow and fast corners.
