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

Losses from every window entry
------------------------------

Sign-off's mutant draw with seed 1 on B0 left three mutants of the loss detection alive. Each
one drops the losses of one pair of host and member window entries from the count, and 108
also keeps that member entry from a grant whenever the host entry is granted.

======  ==============================================================  ================
Mutant  Change, as sign-off gives it                                    Entries (host,
                                                                        member)
======  ==============================================================  ================
91      ``mbr_could[3]`` stuck at 0 in the loss term                    2, 3
105     the loss term stuck at 0                                        2, 1
108     ``same_bank[3]`` stuck at 1                                     0, 3
======  ==============================================================  ================

The pairs were read from the mutated netlist of that draw. They survived for two reasons. The
last beat always reached an empty member window, so it sat in entry 0. And in most phases a
loss missing from the count makes no difference at the ports. Under the siege the bank is free
in pairs, the third and fourth losses fill one pair and the two cycles after it are barred, so
a count that reaches three one loss late still holds the host off before the next free cycle.
A missing loss shows only where the beat loses three times, which happens when its first loss
falls on the second cycle of a free pair (the host 17 or 21 cycles ahead). Then the host
would take the first free cycle after the barred pair, where it must be held off.

We now send one to six beats for the other bank just before the last beat. One, four and five
such beats put the last beat into entries 1, 2 and 3, and a probe of the allocator on a scratch
copy (not part of the bench) confirmed that its losses as the oldest entry met every host
entry from every member entry. With three or more, the last beat waits behind older entries.
The bench works out their grants from the bank rule, since nothing else uses the other bank,
and counts the beat's losses from the cycle after the last of them is granted. The 48 new
trials take each count of beats ahead at eight host leads, and the 16 earlier trials stay.

Every trial is now checked cycle by cycle. From the cycle in which the beat becomes the oldest,
the bench takes the count as zero, treats the bank as free when no new operation started two
cycles before, and expects the host to take every free cycle while the count is below three.
The count moves two cycles after each outcome, as the page's table gives. The beat must win the
first free cycle with the count at three, and the host must take no grant in that cycle or the
next. Any host grant that differs from this fails the trial.

We built the bench at commit 26b0666 against the mutated netlist of the draw, as sign-off
builds it, and ran ``+test=member_priority`` with each mutant selected. The unmutated design
passes. Each mutant fails with lines such as these:

.. code-block:: text

   91:  ERROR: cycle 85621: last beat, host 17 cycles ahead, gap 0, 5 beats before it: host took the bank in grant cycle 7 of the beat as oldest, where it is held off
   105: ERROR: cycle 44334: last beat, host 21 cycles ahead, gap 0, 1 beats before it: host took the bank in grant cycle 7 of the beat as oldest, where it is held off
   108: ERROR: cycle 97253: last beat, host 17 cycles ahead, gap 0, 6 beats before it: host took the bank in grant cycle 7 of the beat as oldest, where it is held off

Mutant 105 also fails the trial with three beats ahead and the host 19 cycles ahead.

==============================  ===================  ===================
``member_priority``             bench 75c8780        bench 26b0666
==============================  ===================  ===================
mutants 91, 105, 108            survive              caught
member_beat_worst_losses        4                    4
member_beat_worst_wait_cycles   10                   10
member_wait_cycles              10                   10
cycles simulated                41,960               111,670
run time in Verilator           0.41 s               1.40 s
==============================  ===================  ===================

Both columns come from ``make b0-sim-verilator`` on B0 with both changes, which passes all
twelve runs in about 7 s together at 26b0666. ``member_priority`` also passes in the four-state
simulator, with both changes and with change 1 alone. ``make b0-bench-bad`` still fails
``member_priority`` on the A0 RTL, now with 81 errors.

Sign-off's mutant job then ran at commit 63e207b, one draw at a time, each as ``signoff run
signoff/askim_rre_b0.toml --only mutants -j 4`` with the seed given below. In the seed-1 draw
``member_priority`` catches 91, 105 and 108. The one survivor left there (92, the
read-and-clear decode of bank 2) is not part of change 1. The other draws give the same
verdicts as with the earlier bench, and none of their survivors is in change 1's logic. The
earlier verdicts were read from the same job's results in the main checkout's build folder,
made with the bench of 75c8780 before this change.

=======  ==================================  ==================================
Seed     bench 75c8780                       bench 26b0666
=======  ==================================  ==================================
1        46 caught, 1 equivalent,            49 caught, 1 equivalent,
         4 survived (91, 92, 105, 108)       1 survived (92)
none     49 caught, 2 set aside, 1 survived  49 caught, 2 set aside, 1 survived
2        47 caught, 1 set aside, 3 survived  47 caught, 1 set aside, 3 survived
3        47 caught, 2 set aside, 3 survived  47 caught, 2 set aside, 3 survived
=======  ==================================  ==================================

What failed or was not checked
------------------------------

In ``make b0-sim`` on the new change 1, ``random-1`` stopped with an access through a null
handle in the random test's wind-down, which waited on each stripe of the watched queue by index
while the monitor rebuilt the queue at each falling edge. The A0 testbench now waits on a copy of
the queue (commit 7b824a2), and every B0 run passes in the simulator.

The worst rebuild end of the 16 trials (14 cycles) equals the rebuild limit, which is checked
only on the three earlier timings. The new trials report their rebuild ends (up to 18 cycles,
since the beat first waits behind the other bank's beats) without a limit. The host is free
again at w + 2 by the page, but the beat's own operation bars the bank in that cycle, so the
host's return is not checked. Which window entry a beat takes is not visible at the ports, so
the bench relies on the probe above for it. The losses are counted only where the host port is full
before the beat arrives. The page's bound of 43 grant cycles from a beat's entry becoming
valid, and the case in which a beat for the same row takes the entry of a granted one and
keeps its count, are not tested.
