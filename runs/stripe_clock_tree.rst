Partition clock tree and the early SRAM clocks
==============================================

Every SRAM clock pin has to run about 1.0 ns ahead of the flip-flops that
launch its inputs and capture its outputs, for the macros' input hold at
the slow corner. Before the tree the constraints stand for that offset as
a latency of -1.0 ns on the SRAM clock pins. The tree builder is given
that latency to build as skew, with its leaves at eight sinks, IHP's fanout
limit; the hook after the tree then drops the latency, reads the
constraints again with the tree built and repairs setup and hold at both
corners. Each run below started from the same placement of the stacked
floorplan (see *Partition floorplan: stacked banks against upright
columns*), with the clock report's offsets at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree options
     - Clock cells
     - Register latency (ns)
     - SRAM clock early by (ns)
     - Hold buffers
   * - cts-ideal-sram
     - leaves of 8, buffers 160 um apart, SRAM latency left ideal
     - 936
     - 0.95 to 1.72
     - none built
     - 142
   * - cts-skew-distance
     - leaves of 8, buffers 160 um apart, latency built as skew
     - 1,093
     - 2.67 to 2.75
     - 0.96 to 1.02
     - 213
   * - cts-skew
     - leaves of 8, latency built as skew
     - 991
     - 1.83 to 1.91
     - 0.91 to 1.00
     - 89

Without the latency built, the tree clocks the SRAMs with the registers
and the offset exists only in the constraints. A buffer distance of 160 um
was not kept (CTS-0945) and lengthened the tree by 0.85 ns, which costs
5% derate on that much more clock path, so the distance is left to the
builder. The tree of run ``cts-skew`` is the flow's.

On the upright floorplan the final partition (run ``stripe-final-3``)
reads, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register latency (ns)
     - SRAM clock pins (ns)
     - SRAM early against launch and capture (ns)
   * - slow
     - 1.516 to 1.677
     - 0.691 to 0.731
     - 0.87 to 0.90
   * - fast
     - 0.683 to 0.739
     - 0.312 to 0.334
     - 0.38 to 0.40

The offset is built of cell delays, so it shrinks to about 0.4 ns at the
fast corner, where the macros' hold times shrink with it. The repair on the
extracted routes trims the register branches a little, which leaves the
SRAMs 0.87 to 0.90 ns early at the slow corner. Hold repair with a 0.1 ns
margin at both corners, in all three repairs, left 414 hold buffers,
3,043 um2 or 0.50% of the cell area. A register latency of 1.5 to 1.7 ns
follows from the SRAM branch: the banks' clock pins lie up to 1.4 mm from
the clk pin, and their branch takes about 0.7 ns before the registers'
tree begins.
