Power virus: every surface value toggling
=========================================

The specification's virus runs at full event rate over all four stripes,
with every surface value toggling, all weights nonzero and the output busy.
Up to commit ce1541c the workload run wrote each pixel about once, so most
taps of an event's window read pixels never written, whose decayed value
is 0. Sign-off had no power window either, so power and IR drop averaged the
whole run, ring frames and BIST included.

The workload now writes each stripe in passes, a new random order of all
4,096 pixels each pass, with time advancing 2 us every five beats. A pass
lasts 3,277 us, so every pixel is written again within 6,554 us, before
DECAY 5 takes a value to 0 at 8,192 us. The rate window opens 320 beats
after the first pass (the FIFO, queues and entry buffers hold about 290
beats ahead of the taps) and lasts 4,000 beats. Weights are all nonzero,
THRESHOLD is 2, feat_ready stays high, and DECAY, SUM_SHIFT and LEAK are
those of the earlier run. Sign-off's power and IR checks now count the
window that the run prints (``[power] from_ns``, ``to_ns`` in both
configurations). Nothing was turned down: the only zero taps in the window
are the 2% that fall outside the sensor.

Activity comes from the RTL run's signals over all four partitions
(``scripts/virus_activity.py``, which agrees with the reference model's
replay of the same cases); toggles are per bit and event, per clock in
parentheses. Power is sign-off's power check alone at the typical corner,
on the layouts of commit ce1541c (runs virus-before and virus-after).

.. list-table::
   :header-rows: 1

   * - Figure
     - before, whole run
     - before, window
     - after, whole run
     - after, window
   * - events through the taps
     - 16,000
     - 12,999
     - 25,024
     - 8,000
   * - nonzero surface values
     - 35.5%
     - 35.2%
     - 64.7%
     - 98.1%
   * - taps changed from the previous event
     - 54.0%
     - 55.1%
     - 75.6%
     - 99.5%
   * - nonzero products
     - 35.5%
     - 35.2%
     - 64.7%
     - 98.1%
   * - tap-lane output toggles
     - 0.270 (0.032)
     - 0.275 (0.055)
     - 0.381 (0.053)
     - 0.499 (0.100)
   * - adder-tree input toggles
     - 0.270 (0.032)
     - 0.274 (0.055)
     - 0.377 (0.052)
     - 0.499 (0.100)
   * - tse_stripe power_mw
     - 21.45
     - 36.09
     - 25.38
     - 40.24
   * - tse_top power_mw
     - 111.59
     - 174.42
     - 128.08
     - 191.07

The whole-run figures before the change reproduce stripe-signoff-5 and
top-signoff-3 exactly (21.45 and 111.59 mW). Counted over the whole run,
the old power figures under-stated the virus by a third at the top. The
event rate is 125.00 Mevent/s (8,000 events in 10,000 cycles with no
stall), against the goal of 125.0, so the goal holds with no margin. The
workload run grew from 33,447 to 44,916 cycles; the twelve bench runs take
22.5 s together.

Weak points: the window reaches decay shifts 0 to 4 only, and the scrub
collision that the test plan cites to this run was not counted again.
