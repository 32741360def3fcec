Top sign-off timing on the spine's long wires
=============================================

The top spans 4.2 mm, and the register bus, the BIST sequencer and the
feature merge reach all four partitions along the spine. With 0.2 ns of
setup margin in repair (run ``top-final-2``) the flow read +0.187 ns of
setup with its nominal extraction, while sign-off's slack and electrical
checks read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1815 ns, u_cfg.select[0]$_DFFE_PP_/Q to
        u_bist.signature[30]$_DFFE_PP0P_/D; 6 of 5805 endpoints miss, by 0.5076 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3198/Y 309.5 fF (at most 300)

Diagnosis
---------

All six failing paths run from the register bus's partition select, or
from partition 3's read data, through the read-data multiplexer to the
BIST signature and the ring's read register. Their nets are long and
driven by the smallest cells: a BUF2 into 358 fF with a 1.14 ns slew, a
NAND2 into 213 fF taking 1.65 ns. On such edges the difference between
the flow's nominal extraction and sign-off's maximum-RC slow corner grows
to 0.37 ns, well past the repair's margin, and loads that sit just under
a cell's 300 fF limit by the flow's rules go over it at sign-off.

Fix
---

Repair keeps 0.4 ns of setup margin at the top, and a fifth of each load
and slew limit in hand (``SETUP_SLACK_MARGIN``, ``CAP_MARGIN``,
``SLEW_MARGIN``). That alone (``top-final-3``) moved the failure to the
register bus's write data, whose broadcast to partition 3 ran through
weak repair buffers (-0.219 ns, a 327 fF load). A repair on the extracted
routes after detailed routing, with the same margin and load and slew
limits in hand, closed the load and most of the setup (``top-final-4``);
with 0.4 ns of margin there too, setup closed (``top-final-5``).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ns)
     - Flow hold (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Electrical
   * - top-final-2
     - +0.187
     - +0.150
     - -0.182
     - +0.128
     - 1 pin over its load limit
   * - top-final-3 (margins 0.4 ns, 20%)
     - +0.429
     - +0.142
     - -0.219
     - +0.126
     - 1 pin over its load limit
   * - top-final-4 (repair on extracted routes, 0.2 ns)
     - +0.288
     - +0.135
     - -0.021
     - +0.132
     - pass
   * - top-final-5 (0.4 ns on extracted routes)
     - +0.410
     - +0.150
     - +0.244
     - +0.142
     - pass
   * - top-final-6 (FIFO pair a channel off the middle)
     - +0.433
     - +0.128
     - +0.145
     - +0.111
     - pass

The paths through the register bus's read multiplexer stay the top's
tightest. Registering each partition's read data in the spine beside its
partition, ahead of the multiplexer, would take them off the long wires at
the cost of a cycle of read latency on the register ring.
