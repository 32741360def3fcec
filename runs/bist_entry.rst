BIST entry check and spare feature-buffer entries
=================================================

Commit bf60b7a removed the partition's assertion of the SRAMs' BIST entry
rule (memory disabled and clock running in the cycle before and after
BIST_EN changes), because it fired in sign-off's gate-level runs of the
top, which simulate the partitions as RTL from random start states.

The assertion was at fault, not the design. The top's netlist holds each
partition's rst_n low from time zero, so the pin never falls in
simulation, and the partition's reset synchronizer resets on a falling
rst_n only. It kept a random start value of 1, the partition's own reset
stayed released, and at the first rising edge (3.2 ns) the assertion
compared a random bist_en of 1 with a first sampled 0. The synchronizer
takes the reset at that same edge; in silicon the reset acts on its level,
so that state does not occur. Every BIST register has an asynchronous
reset, and after any reset the controller runs ENTER, START and RUN by the
rule.

The assertion is back in tse_stripe, disabled by the port reset as well as
by the synchronized one. The top's register-bus and FIFO entry assertions
had the same hazard in the partition's gate-level runs (7 of 60 seeds at
3.2 ns) and were moved into tse_top with the same condition.

.. list-table::
   :header-rows: 1

   * - Gate-level bench of the top, partitions as RTL (netlist of ce1541c)
     - Seeds that fired
   * - old condition
     - 37 of 200, all at the first edge
   * - corrected condition
     - 0 of 200; the 44 runs of sign-off's set pass

The new bench ``tests/bist/stripe_bist_reset_tb.sv`` (``make bist-resets``,
in CI) starts the partition from random registers (seeds 1 to 3) or all
ones, with rst_n low from time zero and the synchronizer released, in each
of the seven BIST phases; then resets it in the same phase of the clearing
and of a BIST (a random cycle of DRAIN or RUN), each at a random point of
the cycle for 24 cycles; then runs a whole BIST and checks STATUS and the
signature 0x30665F65. All 28 runs pass in about 20 s. With bist_en raised
one state early, all 28 fail on the assertion; with the old condition, the
12 runs that start in RUN, STOP or LEAVE fail at 3.2 ns, as sign-off's did.

A reset in mid-BIST drops A_BIST_EN, MEN and the clock enable together,
against the datasheet's rule, since the reset is asynchronous; the
specification states this, and that the clearing after it enters BIST by
the rule.

The feature buffer's spare entries (codes 6 and 7 of its three-bit index)
now read zero. Synthesized alone the buffer takes 933 cells (990 with the
unknown read); the RTL against a fresh synthesis now proves equal in 15 s
with no allowance for unknowns, where the old RTL gave no answer in 501 s.
The partition's equivalence no longer takes RTL unknowns as don't-cares.

Not covered: a bench that lets the partition run from a random state with
rst_n high would have its first cycles judged; every bench here holds
reset from time zero.
