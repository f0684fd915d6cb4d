B0 bench: a member beat's losses in a row
=========================================

B0's change 1 is meant to let a member beat that has lost four conflicts in a row win the next
one. The ``member_priority`` run of the B0 bench checked this only where the member's request
window holds beats for the besieged bank alone. A single beat behind member traffic for other
banks was let through with a wait of about 54 cycles, which the interface page of release 1.0
(Member wait under host writes) described as the expected behaviour. We added a case that counts
that beat's losses, saw it fail on change 1 as released, and ran it again on the new change 1,
which passes.

How a loss shows at the ports
-----------------------------

We count the losses at the host port. While the host's request window and skid buffer are
full, each host transfer comes two cycles after the grant that freed its entry, which is also
the distance from a beat's transfer to its first grant cycle. The host transfers from two
cycles after the member beat's first grant cycle on are therefore the host's grants while the
beat waits. Under a siege the bank takes a new operation in every free cycle, and free cycles
are never more than three apart, so the first gap of four cycles or more between host
transfers is the member's win. Every host transfer before it is a conflict that the beat lost.
The beat is granted in the bank's next free cycle after the host's last grant, which gives its
wait in grant cycles without a grant.

For example, with the last beat transferred at edge 0 on the new change 1, the host transfers
fall at 2, 3, 6, 7, 10, 11 and then 17. Those at 2 and 3 are grants in cycles 0 and 1, which bar
the bank in cycles 2 and 3. The beat loses in 4, 5, 8 and 9, the bank is barred in 10 and 11,
and the beat is granted in 12, ten grant cycles after its first.

The new scenario sends a rebuild's last beat (slot 1, offset 127) for the besieged bank, then
24 member beats for another bank, with the host streaming 80 beats into the besieged bank from
16 to 19 cycles earlier and the other beats 0 to 3 cycles behind the last beat. These 16
trials cover every phase of the other bank's grants against the host's operations. Each trial
also gives the rebuild's end against the same member traffic while the host is idle. The three
earlier timings, where the host starts with the member and its first transfers only fill its
window, keep their trials and are checked on the rebuild's end alone.

The bound is one value, ``MEMBER_LOSS_LIMIT``, and the bench derives its other limits from it.
Each loss costs two cycles, since the bank takes two new operations in four cycles, and the bank
can be barred for two cycles before the first loss.

=============================  ==============================  ===============  ===============
Limit                          Rule                            Release 1.0      New change 1
                                                               page (6)         page (4)
=============================  ==============================  ===============  ===============
losses in a row                ``MEMBER_LOSS_LIMIT``           6                4
last beat's grant wait         2 x limit + 2                   14               10
member port wait under siege   2 x limit + 2                   14               10
the same with a readout/fold   that + 4                        18               14
a last beat's rebuild end      grant wait + one read (4, B=6)  18               14
=============================  ==============================  ===============  ===============

On the release 1.0 page the limit is the fourth loss and the two more that its latency table
allows (the host may still take the bank in t + 1 and t + 2). On the new page the host is held
off from the second grant cycle after the third loss, so the fourth loss is the last, and the
page gives the ten grant cycles itself.

Failing case on change 1 as released
------------------------------------

``make b0-sim-verilator`` at commit 5cc4217 (the case with the limit at 6 and the rebuild's
lateness as its figure), with both patches as in release 1.0, fails ``member_priority``. The
other eleven runs pass, and ``make b0-sim`` gives the same lines in the four-state simulator:

.. code-block:: text

   ERROR: cycle 4598: last beat, timing 0: rebuild 54 cycles later, at most 18 after 6 losses
   ERROR: cycle 12282: last beat, host 16 cycles ahead, gap 0: lost 28 conflicts in a row to the host, at most 6
   ERROR: cycle 13616: last beat, host 17 cycles ahead, gap 0: lost 27 conflicts in a row to the host, at most 6
   ...
   ERROR: cycle 33263: last beat, host 17 cycles ahead, gap 3: lost 29 conflicts in a row to the host, at most 6
   FIGURE member_beat_worst_losses 29
   FIGURE member_beat_worst_wait_cycles 58
   0 model mismatches, 13 bench errors
   BENCH FAIL

Twelve of the 16 trials fail. In those the other bank's grants fall in cycles where the
besieged bank is barred, so they clear the count below four, and the last beat loses until
the other beats are all taken and then four more. In the four that pass, the other grants
meet the beat's losses and the beat wins after four or five.

Run on the new change 1
-----------------------

The patch at commit 6243907 holds the new change 1 RTL and the bench at a limit of 4. Its
``make b0-sim-verilator`` passes all twelve runs, with both changes and with change 1 alone
(``B0_CHANGES=1``), and ``signoff run signoff/askim_rre_b0.toml --only design,bench`` passes
both checks. ``make b0-bench-bad`` still fails ``member_priority`` on the A0 RTL (64 errors),
and ``crc_fail`` and ``backpressure`` as before. The same bench with the RTL hunks of the
released patch in place of the new ones, built and run as ``make b0-sim-verilator`` does,
fails ``member_priority`` with 16 errors.

===================================  ===================  ===================
``member_priority``, bench 6243907   change 1 as          new change 1
                                     released
===================================  ===================  ===================
verdict                              FAIL, 16 errors      pass
member_beat_worst_losses             29                   4
member_beat_worst_wait_cycles        59                   10
rebuild end, worst of 16 trials      58 cycles            14 cycles
rebuild end, timings 0, 1, 2         54, 11, 15 cycles    10, 11, 11 cycles
member_wait_cycles                   10                   10
wait during verify pass, relocation  14, 14 cycles        10, 11 cycles
cycles simulated                     42,567               41,960
===================================  ===================  ===================

Before the case was added the run took 16,312 cycles and 0.26 s. On the new change 1 it takes
0.58 s, and all twelve runs take about 6 s together in Verilator.

What failed or was not checked
------------------------------

In ``make b0-sim`` on the new change 1, ``random-1`` stops with an access through a null handle
in the random test's wind-down. That loop waits on each stripe of the watched queue by index
while the monitor rebuilds the queue at each falling edge, so the index can run past its end.
The new RTL's timing exposes it, and the test belongs to the A0 bench, which this patch does
not change. Waiting until the queue is empty instead passed seeds 1 and 2 in the simulator on a
copy. ``member_priority`` passes there with the figures above.

The worst rebuild end of the 16 trials (14 cycles) equals the rebuild limit, which is checked
only on the three earlier timings. The losses are counted only where the host port is full
before the beat arrives. The page's bound of 43 grant cycles from a beat's entry becoming
valid, and the case in which a beat for the same row takes the entry of a granted one and
keeps its count, are not tested.
