Sustained rate with members at random
=====================================

The sustained workload used to send its first four rebuilds round robin, beat by beat, and only
the last four with members at random, and it reported the average of the eight. Round robin is
the easiest order for the banks, because the 15 beats of one row arrive back to back and merge
into one operation, so the average hid the rate in the order the fabric really uses. The
figures of 961 for A0 and B0 and 960 to 964 at the first synthesis rest on that mix. The bench
now sends every rebuild's members at random, each member in offset order, and no longer fails
on the figure itself: sign-off's goal of 950 judges it. Change 1's patch carried its own test
of 950 in the workload run, and that test was taken out, so the goal judges B0 as it judges A0
(commit ed30732).

With members at random, six banks miss the goal and seven and eight meet it.

Over seeds
----------

``make workload-seeds`` in a clean clone of commit b460945 ran the workload in Verilator for
seeds 1 to 6, on A0's sources at B = 6, 7 and 8 and on B0's source copy at B = 6 and 8:

=============  =============================  ==========================  ==================
Sources, B     Member beats per 1,000 cycles  Fewest member beats in any  Host beats per
               (seeds 1 to 6)                 1,000 cycles                1,000 cycles
=============  =============================  ==========================  ==================
A0, 6          930, 929, 930, 928, 927, 934   859 to 871                  994 to 996
A0, 7          957, 963, 960, 957, 962, 959   909 to 930                  995 to 997
A0, 8          978, 976, 974, 975, 974, 977   920 to 950                  991 to 992
B0, 6          as A0 at 6, seed for seed      859 to 871                  994 to 996
B0, 8          as A0 at 8, seed for seed      920 to 950                  991 to 992
=============  =============================  ==========================  ==================

The member port is always the slower one, and B0's figures equal A0's seed for seed. ``make sim-banks`` in the four-state simulator gives 957 at B = 7 and 978 at B = 8 for
seed 1, the same as Verilator. The target fails on a run that does not pass: on a copy with
``tests/faults/record_opcode_zero.patch`` applied, A0 at B = 6 seed 1 failed and the target
ended with an error.

Why six banks fall short
------------------------

At full rate the two ports start up to two new operations a cycle, and with members at random
they rarely merge. The paced readout adds half an operation a cycle at B = 6 (a read every
fourth cycle and its fold), so the banks are asked for about 2.5 new operations a cycle of the
3 that six banks can take. Member beats fall on their banks at random, and the member port is
last in the order fold, readout, host, member, so it loses enough conflicts to stay about 3%
under the goal. At eight banks the same demand meets a capacity of 4.

Two changes were tried on scratch copies of A0's sources at B = 6, seeds 1 to 3, and neither
was kept:

=====================================  ===============================  ====================
Scratch change at B = 6                Member beats per 1,000 cycles    Fewest in 1,000
=====================================  ===============================  ====================
None                                   930, 929, 930                    859 to 869
Read pace of 5 in place of 4           932, 928, 927                    854 to 881
Request windows of six entries         991, 990, 990                    969 to 970
Request windows of eight entries       999, 998, 999                    993 to 998
=====================================  ===============================  ====================

A slower readout does not help: the conflicts that hold the member port back come from the
ports themselves. Deeper request windows do, because each port then has more entries whose bank
is free to offer. Six entries would add two entries of about 280 bits to each port, some 1,100 flops by our
count, and deepen the grant's oldest-entry pick. That is a change of A0's RTL, which takes a new A0 layout, B0's ECO on it
again with change 1's list derived anew for six entries, and the sign-off of both. It was not
made, and the goal stands open for A0 and B0 in ``signoff/pending``.

Sign-off on the new workload
----------------------------

Every configuration's figures were taken again on the bench of commit ed30732, each in a clean
clone of that commit with an empty build folder, on 2026-12-23. The layouts did not change, and
each rebuilt to its manifest byte for byte (``make check-manifest``).

``make signoff-a0``, ``make signoff-b0`` and ``make signoff-d8c`` ran whole, with their own
checks, every one of which passed and whose bad cases failed as they must. A first attempt ran
A0 and B0, D8C, D8L and D8 side by side with D8F's layout. The sign-off runs then needed more
memory than the machine's 47 GB, and the kernel stopped A0's, D8's and later D8L's sign-off
runs and one of D8F's router runs, so those were run again with fewer beside them. For D8, D8F
and D8L there was then no time for the whole run, and sign-off ran the checks that the workload
moves: lock, function (design, bench, coverage, mutants, gatesim), placement for the die area,
power, IR and goals, with ``--record``. That run ends ``SIGNOFF PARTIAL`` and signs nothing off.
Their timing, routing, DRC and LVS checks were not run again. They depend on the layout and its
constraints only, and these are the same bytes as at their releases.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 10 14 22

   * - Configuration
     - Run (UTC)
     - Verdict
     - Beats
     - Power at TT
     - IR, VDD and VSS
   * - A0 (r21)
     - 07:16 to 09:15
     - OPEN, 27 pass
     - 930
     - 95.02 mW
     - 1.73% and 1.66%
   * - B0 (r21, ECO)
     - 07:16 to 09:32
     - OPEN, 28 pass
     - 930
     - 95.04 mW
     - 1.73% and 1.66%
   * - D8 (d8-r5)
     - 08:05 to 08:47
     - PARTIAL, 10 pass
     - 978
     - 115.44 mW
     - 1.54% and 1.88%
   * - D8F (d8f-r5)
     - 08:47 to 09:27
     - PARTIAL, 10 pass
     - 978
     - 126.44 mW
     - 1.95% and 1.99%
   * - D8L (d8l-r2)
     - 08:05 to 08:47
     - PARTIAL, 10 pass
     - 978
     - 78.56 mW
     - 1.54% and 1.68%
   * - D8C (d8c-r5)
     - 05:15 to 07:47
     - PASS, 28 pass
     - 978
     - 81.09 mW
     - 1.83% and 1.84%

The A0, B0 and D8C times include the layout rebuild and the own checks. B0's open run lists its
goals as 5 of 6 passed: the sustained rate fails, and the die area and the four metal-only
counts (no cell added, removed, resized or moved) pass. B0's longest member wait in the
workload is 3 cycles (4 before). D8F's bench runs at its own 833 ps period.

The figures before, from each release's run, were 961 beats for A0 and B0 and 986 for the
others, and 93.17 (A0), 93.18 (B0), 113.2 (D8), 124.0 (D8F), 73.3 (D8L) and 75.5 mW (D8C). With
members at random fewer beats merge, so the banks start more operations: each of D8L's bank
RAMs is now enabled in 48% of the cycles, against 42% before (``make ram-clock-gates
VARIANT=d8l``, every RAM clock pin still rising exactly in its access cycles), and the gated
derivatives gain most. D8L and D8C stay under their power goal of 90 mW. Rebuild cycles, the
mean time from a rebuild's open to its record, rose from 3,163 to 3,246 at six banks and from
2,566 to 2,594 at eight. Lines, branches and mutants read as before: lines 100% everywhere,
branches 99.65% for A0 and 100% for the others, and 29 of 30 and 20 of 20 mutants caught in
every configuration. Goals other than the sustained rate pass everywhere: the die areas and
D8L's and D8C's power.

The A0 run's last lines::

    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN askim_rre (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

with the goal's item ``bench_sustained_beats_per_kcycle fail 930 (at least 950)``.

``make power-split`` split D8's, D8L's and D8C's power by unit and kind from these runs
(``runs/power_split_d8.txt``, ``runs/power_split_d8l.txt`` and ``runs/power_split_d8c.txt``),
and the integration notes give the tables. The B0 change 1 alone run (``make
signoff-b0-change1``) and every release run (``--release``) were not repeated on this bench.
