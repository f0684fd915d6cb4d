D8 sign-off, release 1.1
========================

D8 was signed off at commit 007f2ef. ``make signoff-d8`` ran once, as one command, in a clean
clone of that commit with an empty build folder and the locked limits beside it, on 2026-12-21
from 17:06 to 18:58 UTC (1 h 52 min on 15 cores). It made D8's source copy (B0's sources with
both patches, ``NUM_BANKS`` = 8), laid it out to GDS with its views and picture, ran the
project's own checks on it and then the whole sign-off run with ``--record``. Beside it ran a
second rebuild of D8 in the working build, A0's and B0's manifest checks and three mutant draws
of D8 with four threads each, so the time is an upper bound.

Layout and views
----------------

The flow took about ten minutes from synthesis to the views. The final DEF, the GDS and every
view are byte for byte those of d8-r5 (run record *D8 from global route to GDS*), and a second
rebuild in the working build at commit b627766 gave the same bytes again. ``runs/views_d8.csv``
was written from this run's views (commit column 007f2ef), and ``make check-manifest
VARIANT=d8`` matches it at the later head, with its bad case failing. ``runs/layout_d8.png``
is this run's picture by unit.

The flow's own figures after extraction::

    setup_wns_ss_ps                64.3
    hold_wns_ss_ps                 22.2
    hold_wns_tt_ps                 14.9
    hold_wns_ff_ps                 10.1
    standard_cells                80828
    slvt_share_pct                  7.2
    cell_area_um2               12873.4
    insertion_ps_slow_min_mean_max        435.1    459.3    492.1

Own checks
----------

Every own check passed, and each bad case failed as it must:

=====================  ================================================================
Own check              Result
=====================  ================================================================
``check-floorplan``    12 of 12 items; a pin on the wrong side fails
``check-cells``        SLVT 5,788 of 80,828 cells (7.2%), spares 414.3 of 12,873.4 um2
                       (3.22%), 247 groups in all 112 tiles, every spare flop on an
                       ungated leaf and in a chain; the copy with 45.4% SLVT and a gated
                       spare flop fails
``check-lef``          22 of 22 items; a pin on the east edge, closed M7 stripes and
                       supply on M8 each fail
``scan-shift``         eight chains of 2,083 and 2,084 flops, no bit out of place; the
                       cut chain fails with 120 of 256 bits out of place
``ir``                 1.15% VDD and 1.06% VSS at the specification's macro power, 1.16%
                       and 1.68% at the Liberty power; four times that reads 2.20% and
                       6.31% and fails
``liberty-check``      every port within tolerance: setup slack -1.52 ps (``eg_tvalid``),
                       hold slack -0.38 ps (``hw_tdata[178]``), clock-to-output +1.58 ps
                       (``scan_out[4]``), setup arc -0.17 ps; the driving-cell view fails
                       (up to 100.57 ps) and the view without derates fails (36.35 ps)
=====================  ================================================================

The views' manifest check was added after this commit, so it did not run here. ``hook-slack``
is left out for D8, which carries change 1 as ordinary logic and has no tie to probe.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS askim_rre_d8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_sustained_beats_per_kcycle=986 bench_workload_member_wait_cycles=2
     bench_rebuild_cycles=2566 bench_member_wait_cycles=10 bench_member_beat_worst_losses=4
     bench_member_beat_worst_wait_cycles=10 synth_cells=58853 die_area_um2=75583
     core_area_um2=73082 cell_area_um2=12873 wire_length_um=1.1902e+06 power_mw=113.17
     period_ns=0.909 setup_slack_ns=0.052122 hold_slack_ns=0.010056 timed_endpoints=71388
     exceptions=6 excepted_endpoints=16 max_delays_ns=5.909

The locked limits were compared (``lock`` passes), and the one goal of D8's limits, 950 sustained
beats per 1,000 cycles, reads 986. The limits have no outline goal yet. The clock check's port
audit took most of the time (``clocks`` ended at 5,256 s, ``routing`` at 5,952 s).

=====================================  ===================================================
Item (sign-off report)                 D8, d8-r5
=====================================  ===================================================
setup/func/SS                          +52.1 ps, ``hw_tvalid`` to
                                       ``u_hw_ingress.slot_onehot_q[2]``
hold/func/SS, TT, FF                   +21.6, +14.7, +10.1 ps
setup/shift/SS                         +2.57 ns
port_skew/func/SS, TT, FF              26.2, 21.1, 18.0 ps (at most 45.45), mean arrival
                                       431, 344 and 297 ps
slew/func/TT                           23.1 ps (at most 60)
ir drop/VDD, VSS                       1.53% at a clock leaf buffer in the north strip,
                                       1.87% at an input buffer on the south edge (at
                                       most 2.5)
power total                            113.2 mW, workload at TT
coverage lines, branches               100% (828), 100% (295)
mutants all, control                   29 of 30, 20 of 20 (survivor 0, the lost reset of
                                       ``u_alloc.rd_issue_bank_q``, as in A0 and B0)
equiv registers                        16,521 of 16,521 proved against D8's synthesis
rtl registers                          16,453 of 16,521 proved, the rest by 64 random runs
                                       of 20,000 cycles with no difference
routing                                0 opens of 83,340 nets, 0 shorts, 0 violations
drc, lvs                               pass (the deck on 156 of 780 windows; no LVS deck
                                       for the kit, metal traced to the pins)
size                                   58,658 cells after synthesis, buffers and ties
                                       aside (at most 150,000)
=====================================  ===================================================

Sign-off's IR figures are higher than our estimate, because it takes each instance's power from
the workload run and feeds each bump at one strap, where our estimate spreads the cell power
by one activity and joins a bump to the three straps of its rail under it (run record *Our IR
estimate against sign-off's*). Both stay within 2.5%. Timing through the RAMs rests on their
typical-only views, and power and IR on their Liberty power, so those are estimates.

Release run
-----------

``signoff run signoff/askim_rre_d8.toml --release -j 10 --out build/signoff/d8_release`` ran on
the same clone and build after A0's and B0's release runs, alone on the machine, from 20:31 to
21:39 UTC (68 min)::

    SIGNOFF PASS askim_rre_d8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure matched the one that the whole run recorded, and the goal of 950 beats read 986.
The figures are those of the whole run above.

Not checked
-----------

The bench of this commit is the one before ``discard`` got its every-slot part (commit
be4bcb6), so sign-off's function checks on D8 ran without it. The later bench was run on D8
in the mutant draws and in both simulators (run record *Mutant draws 1 to 3 on A0*, section D8
draws), not in a whole sign-off run.

Release 1.1.1
-------------

D8 was signed off again at commit 322bb50, whose limits add the outline goal (``die_area_um2``
at most 75,590) and whose bench is the one with ``discard``'s every-slot part. ``make
signoff-d8`` ran once, as one command, in a clean clone of that commit with an empty build
folder, on 2026-12-21 from 22:48 to 00:00 UTC (1 h 11 min on 15 cores, with D8F layouts and a
partial sign-off of one of them beside it, so the time is an upper bound). The flow rebuilt
d8-r5: ``make check-manifest VARIANT=d8`` found all 12 files of ``runs/views_d8.csv``, the
final DEF included, byte for byte.

The own checks gave the figures of the 1.1 run above, and two new ones ran with them:

=======================  ================================================================
Own check                Result
=======================  ================================================================
``clock-insertion``      port registers within 34.9, 29.2 and 26.1 ps of their mean at SS,
                         TT and FF (at most 40 ps); one port register behind six added
                         buffers fails at 107.9 ps
``spare-tiles``          247 groups over all 112 tiles with rows; the copy with the group
                         of tile (0, 0) deleted fails on that tile
``check-manifest``       all 12 files match; the changed SDC fails
=======================  ================================================================

Every other own check passed as in 1.1 and each bad case failed. Sign-off with ``--record``:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS askim_rre_d8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read 986 beats per 1,000 cycles (at least 950) and a die of 75,583 um2 (at most
75,590). Every recorded figure came out as in the 1.1 run, so ``runs/signoff.csv`` did not
change. The function checks ran on the bench of this commit: 12 bench runs, 100% of 828
lines and 295 branches, mutants 29 of 30 and 20 of 20.

``signoff run signoff/askim_rre_d8.toml --release -j 10 --out build/signoff/d8_release`` then
ran on the same clone and build, alone on the machine, from 00:01 to 01:07 UTC (66 min)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS askim_rre_d8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
