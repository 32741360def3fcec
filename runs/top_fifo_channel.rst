Top: a channel between the FIFO macros
======================================

In the first routed top (run ``top-grt-1``) the two FIFO macros stood 20 um
apart in the spine, pins facing south toward the input register, so that
together they closed 1.43 mm of the spine to north-south wiring between
y = 71 and 208 um. Global routing ended with true shortage and the setup
gate stopped the flow before detailed routing:

.. code-block:: text

   Metal3   204847  72398  35.34%   8 /  0 / 3274
   Metal5   369478 107004  28.96%   3 /  0 /  755
   Total    971657 234189  24.10%  11 / 13 / 4920
   GRT-9038 Overflow: 4113 tracks on 2525 gcell edges, 643 edges short of tracks.
   GRT-9011 Tightest area (1353.6, 172.8) (1382.4, 201.6) um: 123% ...
   setup wns -0.439 ns: u_ev_fifo.u_ram0.u_macro/B_DOUT[7] to
            u_ev_fifo.capture_data[7]$_DFFE_PP_/D, 0.241 pF behind one buffer

Diagnosis
---------

The read data, the BIST bus and everything that joins the input band to
the dispatcher had only the 20 um gap and the macros' far ends to pass
north. The gap was the tightest area, and the placer drew the capture
registers away from the macro pins toward their loads, which put a
1.4 mm wire into the SRAM read path.

Fix
---

The macros stand 120 um apart (``FIFO_CHANNEL``), and the event pins spread
at the pitch that lays one lane under each macro across the wider pair. A
soft placement blockage 20 um deep beyond the halo along each macro's top
edge (``FIFO_TOP_BAND``) leaves room where the nets turn north. With new
partition views the placement changed, and in run ``top-final-4`` the
crowding moved to the pair's east end, 40 um from the clk pin, where the
nets to the feature output pass (150 edges short of tracks). The pair now
stops a channel's width short of the middle too.

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO gap (um)
     - Overflow (tracks)
     - Edges short of tracks
     - Setup at global route (ns)
     - Detailed route violations
   * - top-grt-1
     - 20
     - 4,920
     - 643
     - -0.439
     - not run
   * - top-final-1
     - 120
     - 267
     - 8
     - +0.636
     - 0
   * - top-final-2
     - 120, with the top band
     - 147
     - 8
     - +0.360
     - 0
   * - top-final-6
     - 120, with the top band, the pair 120 um off the middle
     - 104
     - 8
     - +0.382
     - 0

Eight gcell edges stay one or two tracks short at the ends of the pair and
beside the clk pin; the detailed router closed them without a violation.
