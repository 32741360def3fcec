Top mutants: 25 to 26 of 30
===========================

At top-signoff-3 the top's benches caught 25 of the 30 drawn mutants, one
short of the bar, with survivors 3, 9, 10, 11 and 24 (numbers as in
sign-off's mutants.csv). Each got a better test; the design was not
changed.

Mutant 11 (bit 7 of the time base stuck at 0) is caught by the new run
``timebase``. Its first entry comes at 32,767, so that every base bit but
bit 14 is set, then an event 12,287 us later, one short of the scrub's
hold, with the slowest decay (DECAY 15). With the mutant every relative
time runs 128 us ahead, so the event is held until the second scrub pass
ends, and its feature arrives about 2,400 cycles late against a limit of
41 (the specification's 26 + 8 cycles of latency, plus one for each
further beat owed). Without it the features arrive after 31 cycles, and
26 in the run's part after a BIST, where a base of 0 meets never-written
neighbours, which must give zero.

The bench also checks two holds that the specification states: feat_data
and feat_last hold while feat_ready is low, whether or not feat_valid is
high, and keep the last beat sent while feat_valid is low (0 after a core
reset). Both were seen to fail on broken copies of the output stage.

The other four survive, each for a reason that no functional input
sequence can change (the test plan's mutant section gives the argument in
full):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports never show it
   * - 3
     - a partition's entry-buffer clock gate clocked on the falling edge
     - the entry loads half a cycle early from a pin register that changes
       only at rising edges, and an entry is never read in the cycle it is
       written; it shows only with test_mode high, where function is not
       specified
   * - 9
     - the march's write_step toggles in elements 0 and 5
     - only elements 1 to 4 read it; element 0 runs 256 steps and hands on
       0, and the next march clears it
   * - 10
     - a write to partition 2 also returns cfg_rvalid
     - the top takes read data only in a read's return cycle; the stray
       response falls in the write's own, which the ring takes as 0 (the
       partition's register-bus assertion catches it at that level)
   * - 24
     - an adder-tree stage's valid bit stuck at 1
     - the stages reload every cycle from row sums that change only when a
       slot loads them, and the state update samples them one cycle after
       the shift stage loads, so it sees the same value

Sign-off's proof did not settle 9, 10 and 24 within its time limit; it
found 3 different, which the test-mode case explains.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Run
   * - tse_top, before
     - 25 of 30
     - 20 of 20
     - top-signoff-3
   * - tse_top, after
     - 26 of 30
     - 20 of 20
     - mutants-top-1
   * - tse_stripe
     - 28 of 30 (unchanged)
     - 16 of 20 (unchanged)
     - mutants-stripe-1

The top's mutant row left signoff/pending, since sign-off allows no row
over a check that passes; the survivors' argument stands in the test plan.
Weak points: in ``timebase`` two other mutants hang until sign-off's
time-out rather than failing quickly, and the post-BIST part was seen to
fail on a bad input only by hanging.
