B0 bench: a member beat's losses in a row
=========================================

B0's change 1 is meant to let a member beat that has lost four conflicts in a row win the next
one. The ``member_priority`` run of the B0 bench checked this only where the member's request
window holds beats for the besieged bank alone. A single beat behind member traffic for other
banks was let through with a wait of about 54 cycles, which the interface page (Member wait
under host writes) describes as the expected behaviour.

How a loss shows at the ports
-----------------------------

We count the losses at the host port. While the host's request window and skid buffer are
full, each host transfer comes two cycles after the grant that freed its entry, which is also
the distance from a beat's transfer to its first grant cycle. The host transfers from two
cycles after the member beat's first grant cycle on are therefore the host's grants while the
beat waits. Under a siege the bank takes a new operation in every free cycle, and free cycles
are never more than three apart, so the first gap of four cycles or more between host
transfers is the member's win. Every host transfer before it is a conflict that the beat lost.

The bound is ``MEMBER_LOSS_LIMIT`` = 6, the fourth loss and the two more that the latency
table of the Member priority section allows (the host may still take the bank in t + 1 and
t + 2). Each loss costs two cycles, since the bank takes two new operations in four cycles.
The bench derives its other limits from this value:

=============================  ===============================  ==============
Limit                          Rule                             At 6 losses
=============================  ===============================  ==============
member port wait under siege   2 x 6 + 2                        14 cycles
the same with a readout/fold   that + 4                         18 cycles
a last beat's rebuild end      2 x 6 + 2 + one read (4 at B=6)  18 cycles
=============================  ===============================  ==============

The new scenario sends a rebuild's last beat (slot 1, offset 127) for the besieged bank, then
24 member beats for another bank, with the host streaming 80 beats into the besieged bank from
16 to 19 cycles earlier and the other beats 0 to 3 cycles behind the last beat. These 16
trials cover every phase of the other bank's grants against the host's operations. Each
rebuild end is also compared with the same member traffic while the host is idle, which gives
the figure ``member_beat_worst_wait_cycles``, the most cycles by which host writes delay a
rebuild whose last beat needs the besieged bank. ``member_beat_worst_losses`` is the longest
run of losses. The three earlier timings keep their trials, now checked against the rebuild
limit in the table, where the first of them had expected the long wait.

Run on the current change 1
---------------------------

``make b0-sim-verilator`` at commit 5cc4217, with both patches as in release 1.0, fails
``member_priority`` (the other eleven runs pass). ``make b0-sim`` gives the same lines in the
four-state simulator. From the log:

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
meet the beat's losses and the beat wins after four or five. The run takes 0.64 s in
Verilator, against 0.26 s before, and 42,567 cycles.

=====================================  ==================  ==================
``member_priority`` on change 1 as of  Bench before        This bench
release 1.0
=====================================  ==================  ==================
verdict                                pass                FAIL, 13 errors
member_wait_cycles                     10                  10
member_beat_worst_losses               not measured        29
member_beat_worst_wait_cycles          54 (timing 0)       58
=====================================  ==================  ==================

The losses are counted only where the host port is full before the beat arrives. In the three
earlier timings the host starts with the member, its first transfers fill its window, and only
the rebuild's lateness is checked there.
