=============
Design review
=============

Before design work started, the plan was reviewed against the requirements
by reviewers who had no part in writing it and were given only the
requirements and the plan. They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. The plan was then fixed, and the *hallway-tse
specification* carries the fixes. Each finding is covered by a testbench
run of the *hallway-tse test plan* or, for the layout, by a run record or a
check script.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The threshold is decided after three slots have started. With a
       feature buffer of one feature and the output stalled, the second and
       third features have nowhere to go, because the state loop does not
       stall.
     - high
     - Feature credits per partition, taken at slot start and returned
       when the feature leaves or the slot ends without one. Four were
       planned; the workload run measured 124.84 Mevent/s with credit
       stalls at the merge, so there are six (specification, Feature
       credits).
     - runs ``backpressure`` and ``workload``
   * - R2
     - Stored timestamps are 15 bits wide. After a clear the first event
       sees cleared neighbours as young, and a pixel idle for 32.778 ms
       reads as 10 us old.
     - high
     - Ages of 2\ :sup:`14` us or more give zero, an expiry scrub keeps
       stored timestamps from wrapping, cleared pixels are expired at the
       first entry, and a beat comes at least every 8 ms (specification,
       Time base and ages, Expiry scrub).
     - runs ``time`` and ``bist``
   * - R3
     - The macros block Metal1 to Metal4 and Metal5 runs east-west, so
       read words sent south over the timestamp banks have no track. Beside
       the stack about 600 vertical tracks remain for 600 to 900 nets.
     - high
     - The tap lanes up to the decayed surface value sit in the banks' pin
       channels, so 45 bits per bank leave them, east-west to a routing
       strip beside the stack. Banks rotated into columns are the fallback.
       The stack did not route (24,669 tracks of overflow at global
       route), so the partition uses the fallback: banks upright in
       columns with north-south pin channels open to the logic below.
     - run record "Partition floorplan: stacked banks against upright
       columns"
   * - R4
     - The outline left out macro halos and the spine. A 3.9 x 1.95 mm die
       leaves a 200 um spine at 82% utilization before halos, while a FIFO
       macro with its halo is 217 um tall.
     - high
     - Halos of at least 20 um and the routing strip are in the outline,
       the spine is about 0.3 mm, and the die is about 4.1 x 2.05 mm,
       fixed from measured area at RTL freeze.
     - floorplan check script
   * - R5
     - A BIST start with 100 beats in the FIFO either hangs, because the
       partitions stop taking entries and the FIFO cannot drain, or lets
       the march patterns come out as events.
     - high
     - The top drops ev_ready, drains the FIFO and queues, waits until the
       partitions are idle, starts all five march controllers in one cycle,
       and afterwards empties the FIFO and clears the memories
       (specification, Memory BIST).
     - run ``bist``
   * - R6
     - A registered feat_ready loses a beat when ready goes 1 then 0 and
       repeats one on 0, 1, 1. The only safe registered form sends a beat
       every second cycle, 78 Mbeat/s against the 125 Mbeat/s that the full
       rate needs.
     - medium
     - feat_ready is the load enable of the output stage, with a two-entry
       skid buffer behind it (specification, Port protocols).
     - runs ``toggle`` and ``backpressure``
   * - R7
     - With nine or ten kernels a record takes three beats, so at threshold
       2 the output needs 1.5 beats per event and limits the rate to
       104 Mevent/s.
     - medium
     - The output-limited rate is specified, and the power virus uses the
       smallest threshold that keeps the full rate (specification,
       Throughput).
     - run ``workload``
   * - R8
     - A ring reset after the request reaches the core clears the held
       frame, which the core then performs, possibly as a BIST start. A
       core reset during a read clears the data that the ring returns.
     - medium
     - The registers that hold a frame and its read data across the
       crossing have no reset, and a frame whose request is raised is
       performed whole or not at all (specification, Resets).
     - runs ``handshake`` and ``resets``
   * - R9
     - A tree sum reaches 51,000 (25 x 255 x 8) against the 12-bit state's
       2,047, so every kernel saturates after one event.
     - medium
     - A programmable arithmetic right shift of each sum before the add
       (specification, Taps and kernels).
     - run ``arithmetic``
   * - R10
     - SRAM input hold is 0.85 ns (address) and 1.0 ns (data, mask) at the
       slow corner. With the SRAM clock 0.4 ns early, about 950 inputs per
       partition need a delay cell, 2.6% of cell area against the 2% limit.
     - medium
     - Each SRAM clock pin is scheduled about 1.0 ns before the flip-flops
       that launch its inputs and capture its outputs.
     - timing after the clock tree, hold-buffer area script
   * - R11
     - The top carries about 0.2 A across 4 mm of TopMetal2 and needs
       nearly all of a 1.0% share of the IR-drop limit, while a
       partition's drop from its pins is a few tenths of a percent.
     - medium
     - The 1.6% at virus current is split into 1.3% for the top and 0.3%
       for a partition.
     - IR-drop runs of both levels

A second review of the plan found five further cases.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A stripe without events never learns the current time, so its old
       pixels look fresh after a timestamp wrap.
     - high
     - Time entries go to all four queues on every time beat and whenever
       timestamp bits 14:10 change (specification, Partition entry).
     - run ``time``
   * - C2
     - The scrub could overwrite a timestamp written between its read and
       its write.
     - medium
     - A write that hits a pixel clears it from the scrub's pending mask
       (specification, Expiry scrub).
     - run ``workload``; the unit testbench of the surface memory
       (``make unit``), whose directed phase lands writes 1 to 4 cycles
       after a scrub read
   * - C3
     - After a long output stall, queued entries are taken faster than
       real time, and the partition's time outruns the scrub.
     - medium
     - An entry 12,288 us or more after the scrub base is held until a
       scrub pass completes (specification, Expiry scrub).
     - run ``time``, long stall with queued time beats
   * - C4
     - When the first timestamp after a clear is just before the wrap,
       cleared pixels look fresh once the timestamps wrap.
     - medium
     - Stored times are relative to a base set to the first entry minus
       2\ :sup:`14` (specification, Time base and ages).
     - run ``time``, first timestamp 32767 then 0
   * - C5
     - No minimum reset length was given. After a short core reset the
       core could see a read's request still raised and perform the read
       again while the ring side was sampling its data.
     - medium
     - Both resets have a minimum length of 150 ns (specification,
       Resets).
     - runs ``handshake`` and ``resets``

Known weaknesses of the coverage:

* C2: the collision is rare, and no directed test at the top's pins forces
  it.

Changes after the RTL freeze
============================

Two faults found after the freeze changed the RTL, each with the smallest
change that removes it.

.. list-table:: Changes after the RTL freeze
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The partition's assertion of the macros' BIST entry rule fired in
       sign-off's gate-level runs of the top, at the first rising edge of
       clk, and was removed. Those runs start every register from a random
       value and hold rst_n low from time zero. The partition's rst_n is
       then low without ever falling, so its reset synchronizer keeps a
       start value of 1, the local reset stays released, and the first edge
       judges the start state (a bist_en of 1 against the first sample).
       The design was not at fault: after every reset its BIST registers
       start from their reset values. The top's register bus and FIFO BIST
       assertions had the same fault in the partition's gate-level runs.
     - medium
     - The partition's port reset disables the assertion as well as the
       synchronized reset, and it is restored. The top's two assertions
       are disabled by the rst_n pin as well as by the core reset.
     - ``make bist-resets``; sign-off's gate-level runs
   * - F2
     - The partition's feature buffer has six entries behind a three-bit
       read index. From a start state with index 6 or 7 the RTL read an
       unknown entry, so the equivalence proof had to take any value of the
       netlist there, and without that allowance it gave no answer within
       500 s. A four-state simulation from such a state reads an unknown.
     - low
     - The spare codes read zero. Of the two defined forms this costs the
       fewest cells: synthesized alone, the buffer takes 933 cells where
       it took 990 with the unknown read and 938 with the spare codes
       reading entries 4 and 5, and its worst path keeps 1.75 ns of
       slack. An assertion that the index stays below 6 would cost no
       cells but would leave the proof, which starts from any state, with
       the unknown.
     - ``make equivalence``; the partition proved equal to its
       synthesized netlist with no allowance for unknowns in 15 s

Release 1.1: hot-pixel mask
===========================

The change that adds the hot-pixel mask at the top (specification, Partition
entry; interface, Hot-pixel mask) had the same review, on the change
request and the release 1.0 database. The mask is added as an ECO on the
released routed top, so the review covered the netlist change and the
layout stage as well as the function.

.. list-table:: Findings on the hot-pixel mask
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The patched read multiplexer and push_valid cones come out of
       synthesis with new instance names, so importing them into the
       released database removes start cells and breaks its frozen
       placement.
     - high
     - The netlist change is additive: the mask registers, their decode
       and compare, one gate ahead of each push_valid register input (the
       old input, not masked, never on a time entry) and one OR per bit
       ahead of the ring read-data register input, since the 1.0
       multiplexer gives 0 at the new addresses. The 1.1 RTL's own
       netlist is the reference of the equivalence proof.
     - sign-off's frozen and equiv checks; ``make
       equivalence-tse_top_pixel_mask``
   * - E2
     - No step clocks the 60 new registers. Left on the clk root net they
       give 61 sinks against a fanout limit of 8, and arrive about 2 ns
       before the spine's registers, so hold misses by about 1 ns.
       Rerunning the tree builder would replace every start clock cell.
     - high
     - Eight new leaf buffers of at most eight registers each, fed from
       spine branches that drive fewer than eight leaves, each sized so
       that its registers' mean arrival lies nearest the middle of the
       spine's arrival window, with the tree's four-site padding.
     - sign-off's clocks, slack and electrical checks; run record
       *Release 1.1 ECO*
   * - E3
     - Repair after routing leaves its new cells unrouted.
     - medium
     - The stage runs place, clock, chain, repair, route, repair on the
       extracted routes, route again and fill, in that order.
     - sign-off's routing check; ``scripts/check_route.sh`` in CI
   * - E4
     - The ECO has no targets of its own.
     - medium
     - Goals of the ECO's sign-off: no start cell moved or removed, and
       at most 700 cells added, from an estimate of about 350 logic
       cells, 100 buffers for their loads and the repairs.
     - sign-off's goals check
   * - E5
     - The boundary at which a mask write takes effect cannot be seen at
       the ports, because beats wait in the FIFO and the dispatcher.
     - medium
     - A write applies to every beat offered after the response word of
       the next frame reports it performed. For a beat taken earlier and
       not yet dispatched each event may see the old or the new entry,
       and the testbench accepts either there (interface, Mask writes and
       beats in flight).
     - testbench run with mask writes in traffic
   * - H1
     - A masked event whose timestamp differs in bits 14:10 from the last
       time entry. If the mask dropped the beat's time entry with the
       event, every partition's time would fall behind, and after 32,768
       us of masked events stored pixels would alias to young ages.
     - high
     - A masked event counts for the time entry rule, and the gate ahead
       of push_valid never drops a push to all four queues, which only a
       time entry makes (specification, Partition entry).
     - run ``mask_time``: 158 masked beats over 36,000 us with no time
       beat, then unmasked events
   * - H2
     - The first beat after a reset or a BIST is masked. If it sent no
       time entry, the partitions' time base would come from a later
       entry, and cleared pixels would no longer be expired at the first
       entry.
     - high
     - The masked first event sends the first time entry, as an unmasked
       one does.
     - runs ``mask_time`` (lane 1 masked after reset) and
       ``mask_resets`` (after a BIST and after a core reset)
   * - H3
     - A beat with lane 0 masked and lane 1 not, or the reverse. The time
       entry rule reads the first valid event, and the lane register
       decides which event the dispatcher reads in each cycle.
     - medium
     - The event word is taken as the dispatcher takes it, lane by lane,
       so only the masked lane is dropped.
     - runs ``mask_time`` and ``mask_resets``
   * - H4
     - A masked event at x mod 32 of 0, 1, 30 or 31 still writes its halo
       into the neighbouring stripe, which then counts it in a cell.
     - medium
     - The gate drops every push of a masked event, own and halo alike.
     - run ``mask_pixels``

Release 1.2: spare cells
========================

The plan that adds spare cells to both levels for later metal-only changes
(specification, Spare cells) had the same review. It changes no function,
so the review covered the clusters, their clocking, the goals of the two
sign-off configurations and the order of the runs.

.. list-table:: Findings on the spare cells
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare registers with CLK tied low are unclocked, and sign-off's
       constrained check allows no unclocked register in either mode, so
       neither 1.2 level could pass, and the top's levels check needs the
       partition's pass.
     - high
     - Spare registers are clocked from the tree: an existing buffered
       leaf with room whose arrival lies in the level's window, or a spare
       leaf buffer of their own on the tree. D, SCD, SCE and RESET_B are
       tied low.
     - sign-off of both 1.2 levels (constrained, clocks, slack,
       electrical); ``make spare-check``
   * - S2
     - Twenty to 25 clusters cannot reach every cell of the spine within
       200 um. The spine is 4,211 um long with cell rows near both of its
       edges, so the two rows alone need at least 22 clusters.
     - high
     - Clusters are laid out from each level's geometry by a cover of its
       placed cells, with one more beside each control unit; the stage
       prints the planned count and the largest distance before it places
       anything, and adds a cluster where legalization leaves a cell out
       of reach.
     - ``make spare-coverage`` in the release run
   * - S3
     - cells_added has no room for tie cells or repair. Thirty-six tied
       inputs per cluster need five tie cells at a fanout of eight, and
       one repair or antenna cell more fails the goal.
     - medium
     - cells_added is at most 40 clusters of 15 spares, 5 tie cells and a
       clock buffer, plus 60 for repair and antenna cells; the stage
       reports spares, tie cells, clock buffers and repair cells apart.
       The partition's spare clocks came to 82 buffers, not 40, so they
       took 42 of the 60, and the goal was not raised after the run.
     - sign-off goals of both 1.2 configurations; the run record
   * - S4
     - The top's levels check would read the 1.0 partition's sign-off run,
       which is not on the GDS that the 1.2 top places, and would fail
       when the top runs before the partition's 1.2 run has ended.
     - medium
     - The top's tse_stripe macro names the report of the 1.2 partition's
       run, and ``make signoff`` runs the 1.2 partition before the 1.2
       top.
     - sign-off of ``tse_top_spares`` (levels) in the release run

These were checked and found to hold: the tie cells' load and slew lie
well inside their limits; spare registers outside every chain disturb
neither scan shift nor test mode; the partition's LEF keeps its pins and
blockages, because its abstract marks the occupied layers in full.

Release 1.3: input-stall flag in metal
======================================

The plan for the first metal-only change, the input-stall flag at the top
(interface, Input stall; specification, Spare cells), had the same review.
It worked ordinary operation, limits and mode changes through the plan
against the release's budgets, and found three faults.

.. list-table:: Findings on the input-stall flag
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The chain check, the hold-buffer share and equivalence of release
       1.2 take every ``spare_`` cell out. Equivalence then loses the flag
       register and the spare gates of REVISION, so bit 1 at 0x05 reads 0
       against the RTL's 1; the chain check breaks at the flag's SCD; and a
       spare used as a hold delay drops out of the 2% count.
     - high
     - The connection table is the one list of used spares. The three
       checks take out only the unused spares, count a used spare as a
       functional cell and one used as a hold delay as a hold buffer, and
       equivalence pairs the flag's spare register with its RTL register
       by the table.
     - equivalence, chain check, hold-buffer share and spare check on the
       1.3 layout (``make stall-checks``); each seen failing on a
       hand-edited netlist (test plan, Release 1.3)
   * - T2
     - A read followed by a write of 1 to clear loses the stalls between
       the two. The clear lands at least 38 ring_clk cycles, about 297 clk
       cycles, after the read captured the flag, so a stall in between sets
       nothing new, the clear erases it and the next read returns 0.
     - high
     - The read that captures the flag clears it in the capture cycle,
       and a stall in that cycle wins, so every stall is reported by
       exactly one read.
     - the stall_flag and stall_window runs: the reporting read clears,
       a stall in the capture cycle goes to the next read, a dropped read
       clears nothing
   * - T3
     - A stall flag in STATUS bit 3 would make STATUS read 0xE for a beat
       offered during the BIST, so the BIST poll of the integration notes
       (until STATUS reads 0x6) never ends, and the timing-free model could
       not predict STATUS after traffic with back-pressure.
     - medium
     - The flag has its own register at 0x06, unused in 1.2, and STATUS
       keeps its 1.2 bits. Its read terms join the top's side of the 1.1
       read OR, so the partitions' read paths, the top's worst paths, keep
       their gates. The testbench checks the flag against its own monitor
       of the pins.
     - the 1.1 and 1.2 STATUS and BIST cases on 1.3 (a fault that puts the
       flag in STATUS bit 3 fails the bist run); the 1.3 sign-off's slack

Release 1.4: 175 MHz speed grade
================================

The plan for the 175 MHz grade (specification, 175 MHz speed grade) had
the same review against the grade's budgets, with the SRAM and cell
Liberty and the technology LEF. It reported three serious faults and one
minor one; two were confirmed and fixed in the plan, and two rest on a
premise that the design does not share.

.. list-table:: Findings on the 175 MHz grade
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 1.3 grid fails its IR shares at 12% more current: sized by the
       first estimate to use the top's whole 1.3% at 0.2 A, it gives
       1.46% at the top and 0.34% in a partition at 0.224 A.
     - high, as reported
     - None needed: the built grid measured 0.355% at the top and 0.061%
       in a partition in 1.3, so about 0.40% and 0.07% were expected. The
       grid stays, and the IR run at the 175 MHz virus decides.
     - the IR check of both levels' sign-off at the 175 MHz virus
       (record *Release 1.4: the 175 MHz speed grade*)
   * - G2
     - If u_cfg's return count rises by two for every read, the read of
       0x06 captures two cycles later, and the case with a stall in the
       capture cycle sees it reported one read early.
     - high
     - Only a partition access gets the two cycles: u_cfg captures reads
       of the top's own registers when the ring request is taken, apart
       from the bus return. During a BIST a ring request waits for the
       sequencer's longer bus access, so there the capture may come up to
       two cycles later; the interface states it.
     - the locked stall_flag and stall_window runs on the grade's RTL and
       its final netlist (sign-off's bench and gate runs); the capture
       window during a BIST in ``make speed-bist-test`` (test plan, BIST
       start and input stall)
   * - G3
     - The feature output deadlocks with a consumer that raises feat_ready
       only after feat_valid: the output stage loads only while feat_ready
       is high, so feat_valid never rises and the credits, queues and FIFO
       fill.
     - high, from release 1.0
     - Not changed in a drop-in grade. The interface states the
       connection rule (raise feat_ready whenever a beat can be taken),
       and the README lists the item as open; a stage that loads while
       empty is a functional change for a later release.
     - the integration notes and README of release 1.4; the testbench's
       output hold check
   * - G4
     - The feat_ready budget gives the buffer tree the whole window:
       5.714 - 3.2 - 0.2 = 2.31 ns from the pin, of which setup, the
       enable's mux, the derate and the repair margin take about 0.8 ns.
     - medium
     - The plan gives the input buffer, wire and enable tree about
       1.5 ns; the output stage stays at the feature pins.
     - the feat_ready path in the trial and in the top's sign-off

Release 1.5: feature output that loads while empty
==================================================

The plan that lets the output stage load while it is empty, at both
speed grades in metal (specification, Release 1.5; interface, Feature
output), had the same review. It read the output stage and skid, the
testbench's output checks, the 1.3 and 1.4 changes, the spare checks'
make rules and the run records of 1.3 and 1.4, and worked ordinary
operation, resets, the BIST and back-pressure through the plan against
the budgets. It reported two serious faults and two minor ones, all
confirmed, and the plan was fixed. The numbers H1 to H4 of this section
are those of release 1.5, not the findings of the same numbers on the
hot-pixel mask above. The change closes finding G3 of release 1.4.

.. list-table:: Findings on the feature output stage
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The 156.25 MHz start already uses 15 spares. With only the 1.5
       rows in the table, the spare check finds the INPUT_STALL
       register's D on a functional net, equivalence drops the flag
       register as an unused spare, chain 12 loses a link, and spare
       coverage counts the 15 as free. With the 1.3 rows repeated in the
       table, the stage stops at the first of them, whose input is not on
       a tie cell.
     - high
     - The stage applies only the 1.5 rows. Every check that reads used
       spares (spare check, chain check, hold-buffer share, equivalence
       with the flag register's pairing, spare coverage, the hand-off's
       spare map) reads the 1.3 and 1.5 tables together.
     - ``make feat-spare-check-alone``: the spare check of
       tse_top_feat_stage is seen failing on the 1.5 table alone; the
       spare, chain, hold-buffer, equivalence and coverage checks of
       ``make checks-tse_top_feat_stage`` and ``make feat-equivalence``
       on both tables
   * - H2
     - Withdrawing the connection rule admits a consumer with feat_ready
       = feat_valid and room, without a register. That closes a loop from
       the feat_valid register through the consumer into the load's
       enable tree, for which the budgets leave 6.4 - 3.0 - 3.0 - 0.2 =
       0.2 ns at 156.25 MHz (0.9 ns at 175 MHz) for two crossings of the
       die and the consumer's logic.
     - medium
     - The rule is replaced, not withdrawn: the consumer may wait for
       feat_valid, but only through a register of its own, and feat_ready
       must not depend on feat_valid in the same cycle. The 1.3 and 1.4
       rule stays for those tops. The interface and the integration notes
       say which consumer the testbench's waiting mode stands for.
     - the waiting consumer (ready_after_valid, with the workload, the
       BIST and a core reset in mid-record) on both grades' RTL, ``make
       feat-g3-test``: the 1.5 RTL passes and the 1.3 and 1.4 RTL
       deadlock; the same consumer on the final netlists, ``make
       feat-gate``: both 1.5 tops pass, and the 1.3 and 1.4 tops deadlock
       at clk cycles 15,891 and 17,138
   * - H3
     - Two more metal stages of about five minutes each, run one after
       another, take CI from 27 to about 37 minutes, past its 30 minute
       aim.
     - low
     - CI runs the two metal stages in a second layout lane on four
       threads: the 156.25 MHz stage beside the 175 MHz layout, the
       175 MHz stage after it.
     - CI on the release commit dca3bf0: 49 passed in 51 minutes 6
       seconds. The layouts in two lanes were done at minute 17, but the
       1.5 testbench added about 20 minutes to the function checks, which
       run one after another, so CI misses its 30-minute aim; this stays
       open (README, Release 1.5)
   * - H4
     - The 175 MHz start named the build before the spare stage. The
       routed 1.4 top is the spare stage's output, and the layout before
       it has no spare cell, so the frozen check would count every spare
       as added.
     - low
     - The start is the routed 1.4 top after its spare stage, and the
       partitions are the tse_stripe_175 views after theirs.
     - sign-off's frozen check of tse_top_175_feat_stage on that start,
       9 of 9 in a partial run and in the whole run feat175-signoff-1,
       with cells added, removed, moved and resized at 0

These were checked and found to hold:

* With load = feat_ready or not feat_valid, and ready_seen taking the
  load, the skid still holds the beat offered in the cycle before. A
  traced case with a beat loaded while the stage is empty and feat_ready
  low for two cycles sends its beats in order, none lost or repeated.
  With feat_ready held high the stage is the 1.4 stage.
* feat_data and feat_last change only on an edge at which a valid beat is
  loaded, so the check that they keep the last beat sent still holds.
* A core reset drives feat_valid low, so the load is high in reset and an
  unknown feat_ready does not spread in the four-state run.
* The BIST's drain waits until the merge is empty, feat_valid included,
  so no beat rises after the march starts.
* The partition's feat_ready path starts at registers and does not
  change.
* feat_ready's setup stays positive after the extra gate and its detour:
  about +0.15 ns at 175 MHz and +0.9 ns at 156.25 MHz by the review's
  estimate. The new path from the feat_valid register through the
  inverter has about 2.4 ns more than the path from the pin.
* Every cluster has an or2_2, two inv_2 and a buf_4, and no register is
  used, so the chains do not change.

Whether the 175 MHz netlist had a ready-made decode of 0x05, the slack of
feat_valid's output and the mutant counts after the narrowed hold check
were not judged. The 175 MHz change forms the read of 0x05 from the two
address terms of REVISION's bit 1 term, joined by a spare and2_2.

Release 1.6: TopMetal1 density, fill and grid current
=====================================================

The plan for release 1.6 (specification, Release 1.6) had a review of the
same kind. It read the grid scripts of both levels, the IR and grid
records, the kit's technology LEF, SRAM views, process specification and
layout rules, and CI's and the release run's timings, and reported three
serious faults and two minor ones, all confirmed; the plan was fixed. The
first draft analysed density and current only, and P1 made the release a
change in metal. The numbers P1 to P5 are those of release 1.6.

.. list-table:: Findings on density, fill and current
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - TopMetal1 straps 2 um wide at a 20 um pitch per rail cover 20% of
       the die against the 25% of TM1.c, and the 8 um gaps cannot take the
       kit's TopMetal1 fill, which needs 5 + 3 + 3 = 11 um (TM1Fil.a,
       TM1Fil.c). The kit's fill script fills only inside a seal ring.
     - high
     - Every TopMetal1 supply strap widened to 3 um in metal alone, at
       both levels of both grades, as four configurations; fill from a
       script of the project's that keeps the kit's fill rules.
     - sign-off's density rules on tse_top_fill and tse_top_175_fill
       (fill156-signoff-1, fill175-signoff-1): TopMetal1 29.31%, every
       layer within its bounds; ``runs/density.txt``
   * - P2
     - Sign-off already measures density, so a density script of the
       project's would copy a sign-off check. A partition alone has no
       TopMetal2 and would fail TM2.c by construction.
     - medium
     - Density is judged by sign-off alone, set in the locked limits of
       the two new tops, over the merged GDS with the filled partitions.
     - the drc check of both new tops, 3 of 3 items each;
       ``make density-table`` only tabulates
   * - P3
     - The list of what CI keeps left out equivalence, the floorplan and
       scan check and the flow's failure conditions, and the steps that
       read the layouts were the critical path.
     - medium
     - CI keeps every step that the requirements name, starts each
       level's equivalence as soon as its layout ends, and runs the
       function checks in lanes; nothing moves to make signoff.
     - CI on the release commit (README, Release 1.6), with
       ``build/check/times.txt``
   * - P4
     - The current along a partition's TopMetal1 pins is judged at
       neither level.
     - low
     - The check of the drop between the levels adds it.
     - ``make ir-between-levels`` on the 1.6 tops: at most 5.16 mA (11.5%)
       at 156.25 MHz and 5.84 mA (13.0%) at 175 MHz
   * - P5
     - The kit's current limits hold at 105 C, while the block is timed
       up to 125 C.
     - low
     - Every shape is held to half its limit, stated as the project's
       margin and not a kit figure.
     - ``make grid-em`` on all fourteen configurations: at most 21.69%
       (the north VDD tap of the 175 MHz tops); ``make signal-em``: at
       most 61.5% at the full rate, 0% at the toggle rate

Notes of the review, and what became of them:

* A planted Via4 fault on an SRAM supply bar would not fail (0.03 mA
  against 0.4 mA a via), so the plant is one TopVia2 cut beside the
  largest tap. With the sound layout's currents the check fails at 58.0%.
  With the solver run again on the faulty layout, the current moves to the
  neighbouring arrays and the one cut carries 13.8%, so the fault passes
  in a real layout; the demo shows only that the check counts cuts.
* The density list left out the 800 um windows of Metal1 to Metal5
  (MFil.h, MFil.k); the kit's rules checked them, and they passed.
* The supply current is taken at the typical corner's 1.2 V, as for IR;
  the half limit covers the 10% more at 1.32 V.

Found in the work, beyond the review:

* The cells' own Activ covers 32.19% of the top, under the 35% of AFil.g,
  which the kit's density rules also check. A partial sign-off before any
  fill failed on it. Each level therefore also fills Activ where no cell
  stands (35.40% and 35.42% at the tops), which changes the Activ mask:
  the 1.6 GDS is not base-layer compatible with 1.5.
* The current along the partition pins is about fifteen times the
  review's estimate of 0.3 mA, since the top's solver joins each
  partition's current to nodes at the centres of its pin shapes; the
  figure is conservative.
* The widened straps take about 0.01 ns of setup at 156.25 MHz (more
  coupling to the Metal5 signals under them) and cut the top's IR drop by
  9 to 10%.

Checked and found to hold: the limit table against the process
specification, the density bounds and rule names, the largest tap (61.1
mA on a 20 um TopMetal2 tap, 19.1%; 21.7% at 175 MHz), the TopVia2
columns (6.3 mA for six cuts against the review's estimate of 7 to 15),
the SRAM Via4 bars (0.02 to 0.03 mA) and a Metal1 rail at a clock leaf
(0.08 mA against 0.44 mA).
