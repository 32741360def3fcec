Trial synthesis and the kernel count
====================================

Both kernel counts were synthesized from the same RTL (commit 43b4d94, with
only ``tse_pkg::KERNELS`` changed) with the project's synthesis script, the
slow corner Liberty of the cells and the SRAMs, and the partition's func
constraints. Counts are of the synthesized netlist, before scan, tree and
repair; buffers inserted by the mapper are counted apart.

.. list-table:: tse_stripe
   :header-rows: 1

   * - KERNELS
     - Cells
     - Mapper buffers
     - Logic cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
   * - 4
     - 34,803
     - 719
     - 34,084
     - 3,783
     - 486,405
     - 652,264
   * - 8
     - 55,021
     - 986
     - 54,035
     - 4,859
     - 727,710
     - 652,264

Each kernel costs about 5,000 cells: 25 signed products and their share of
an adder tree, built from XOR and AOI cells since the library has no full
adder. The lanes, memories and control cost about 14,600 cells whatever the
count. KERNELS = 4 is the value in the accepted range nearest 27,000 cells
and is set in the package; even so the partition is 29% over the estimate.

The top without its partitions synthesized to 11,146 cells (879 mapper
buffers, 2,666 registers) and 397,375 um2, of which 192,533 um2 are the two
FIFO macros.

The first partition netlist missed its period by 5.3 ns before repair on
the BIST data bus, which was decoded from the march state and fanned out
unregistered to all seven macros. The bus now leaves ``u_bist`` from
registers, one cycle later, with the capture and signature steps unchanged
relative to it.
