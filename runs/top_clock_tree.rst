Top clock tree: trunk, partition latency and the FIFO clocks
============================================================

The top's tree is built by the same rules as the partition's: leaves of at
most eight sinks, the FIFO macros' clock pins 1.0 ns early as latency built
into the tree, and the partitions' clock pins as sinks whose Liberty views
give the tree inside them (``max_clock_tree_path`` of the routed partition,
1.62 to 2.13 ns at the slow corner over the range of input slews). The
builder therefore drives each partition's clk pin early by that latency,
so that the partition's registers and the spine's fall together.

A first tree, built against the views of the placed partition (clock pin
1.93 pF, no tree inside), left a slew of 829 ps at a register pin and
clocked the partition pins 0.55 to 0.70 ns before the spine's registers,
although those views gave no latency inside; with the routed partition's
views both went away.

Trunk
-----

The root stands at the clk pin in the middle of the south edge. Two
inverters carry the clock north to (2420, 276) um, just below the
partitions, and from there buffers on the north side of the spine
(y = 284 um) feed the west pair and the east pair of partitions, each
partition's pin from a driver of its own on that row:

.. code-block:: text

   u_stripe0: port > inv_8 (2103,11) > inv_16 (2359,87) > inv_16 (2420,276) > buf_16 (1835,284) > inv_16 (1042,284)
   u_stripe1: port > inv_8 (2103,11) > inv_16 (2359,87) > inv_16 (2420,276) > buf_16 (1835,284) > inv_8 (1639,268)
   u_stripe2: port > inv_8 (2103,11) > inv_16 (2359,87) > inv_16 (2420,276) > buf_16 (3298,284) > inv_16 (3096,280)
   u_stripe3: port > inv_8 (2103,11) > inv_16 (2359,87) > inv_16 (2420,276) > buf_16 (3298,284) > inv_16 (3638,284)

The 522 clock cells spread evenly over the spine's height, 64 to 107 in
each 50 um band from the pin edge to the partitions, so that none crowd the
pin-edge routing.

Figures
-------

Run ``top-final-6``, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Spine registers (ns)
     - FIFO clock pins (ns)
     - FIFO early (ns)
     - Partition clock pins (ns)
     - Partition pin plus its tree (ns)
   * - slow
     - 2.176 to 2.346
     - 1.212 to 1.221
     - 0.99 to 1.03
     - 0.507 to 0.538
     - about 2.13 to 2.22
   * - fast
     - 0.958 to 1.040
     - 0.535
     - 0.45 to 0.46
     - 0.237 to 0.266
     - about 0.96 to 0.99

The ring_clk tree has 105 registers at 0.394 to 0.398 ns. Hold repair left
265 hold buffers, 2,727 um2 or 0.98% of the top's cell area. The repair
at global route named the event input registers and scan paths among its
ends; the input ports' hold budget of 0.1 ns counts from the registers'
mean clock arrival. Flat timing of both levels together was
not run here; the top's slack rests on the partition's Liberty views.
