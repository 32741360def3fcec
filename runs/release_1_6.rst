Release 1.6
===========

Commit 85bc34c was cloned afresh beside the working checkout, with
``build/`` a new, empty link, and ``make signoff RELEASE=1`` ran: every
level from the committed sources to GDS, the release 1.1 to 1.5 stages,
the release 1.6 straps and fill at both grades, the hand-off views of all
fourteen configurations, the sign-off command on each with ``--release``,
two at a time, and every project check. The run was still going when this
record was written; the sign-off verdicts that it had given:

.. code-block:: text

   SIGNOFF PASS tse_stripe_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_top_fill: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tse_stripe_175_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tse_top_175_fill: 32 passed; not applicable: rebuilt, faults

A first release run, of commit 153b7cb, stopped at the 1.6 stage: under
``make -j 2 fill-stage`` the views of ``tse_stripe_fill`` started before
the partition's final database existed, since no rule named it as a
target. Commit 85bc34c makes the database and its parasitics targets of
the stage's final report, and writes each stamp through a temporary file
of its own make call.

CI (``.ci/run``, empty HOME) on 85bc34c from a fresh clone passed 64 of
64 steps in 16.8 minutes, beside the release run at the lowest priority,
with all fourteen routed DEFs equal to the working build's
(``runs/ci_times.txt``).
