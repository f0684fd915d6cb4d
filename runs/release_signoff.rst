Release sign-off runs
=====================

These runs signed off release 1.0 at commit de88143. ``make signoff`` ran once, as one command,
in a clean clone of that commit with an empty build folder, on 2026-12-21 from 13:49 to
16:35 UTC (2 h 46 min on 15 cores, 30.6 GB of memory in use at most on the machine). Other work ran
beside it: layout and sign-off subsets of the derivative D8, two CI dry runs and four mutant
draws, so the time is an upper bound; the largest single process took 18.4 GB. It
built A0 and its views, ran the own checks and A0's whole sign-off, then did the same for B0,
and last ran sign-off's function, logic and timing groups on B0 with change 1 alone. The clone
sat outside the project's folder, so A0's run found no locked limits to compare (``lock`` not
applicable). B0's run, made after a link put the locked limits beside the clone, compared them
(``lock`` passes); ``make lock`` passes in the project's own checkout as well.

A0 (layout r21)
---------------

The flow rebuilt A0 from its sources in about four minutes, and every view and the final DEF
matched ``runs/views_a0.csv`` byte for byte, the GDS included (``make check-manifest``), so the
layout is r21. The own checks all passed, and each bad case failed as it must:

===========================  ==========================================================
Own check                    Result
===========================  ==========================================================
``test-reset-x``             no control output unknown after reset; the ungated member
                             ready copy fails
``check-floorplan``          12 of 12 items; a pin on the wrong side fails
``check-cells``              SLVT 16.9% of 71,699 cells, spares 3.22% in all 86 tiles
``check-lef``                22 items; three faulty copies fail
``scan-shift``               all eight chains; a cut chain fails
``ir``                       1.74% VDD and 1.54% VSS at the specification's macro power,
                             1.75% and 1.61% at the Liberty power; four times that fails
``hook-slack``               288.7 ps through two gates (at least 150)
``check-manifest``           11 views and the DEF match; a changed SDC fails
``liberty-check``            worst 7.94 ps of slack at SS and 6.40 ps at FF, arcs within
                             3.00 ps; the driving-cell and no-derate views fail
===========================  ==========================================================

.. code-block:: text

   SIGNOFF PASS askim_rre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_sustained_beats_per_kcycle=961 bench_rebuild_cycles=3163 synth_cells=52305
     die_area_um2=60469 core_area_um2=58234 cell_area_um2=11398 wire_length_um=9.6047e+05
     power_mw=93.165 period_ns=0.909 setup_slack_ns=0.025494 hold_slack_ns=0.010269
     timed_endpoints=61790 exceptions=6 excepted_endpoints=16 max_delays_ns=5.909

=====================================  ===================================================
Item (sign-off report)                 A0, r21
=====================================  ===================================================
setup/func/SS                          +25.5 ps, head_skid_q[0] to the host window's data
hold/func/SS, TT, FF                   +26.9, +14.8, +10.3 ps
setup/shift/SS                         +2.54 ns
port_skew/func/SS, TT, FF              27.6, 21.4, 19.1 ps (at most 45.45)
ir drop/VDD, VSS                       1.69% at clock_spine_88_buffer, 1.64% at
                                       clock_root_buffer (at most 2.5)
power total                            93.17 mW, workload at TT
coverage lines, branches               100% (812), 99.65% (287 of 288)
mutants all, control                   29 of 30, 20 of 20
rtl registers                          14,346 of 14,398 proved, the rest by 64 random runs
                                       of 20,000 cycles with no difference
equiv registers                        14,399 of 14,399 proved
=====================================  ===================================================

The figures are those of A0's earlier whole run at commit 717e489, as the layout is the same;
the bench is sharper (``runs/mutant_draws.rst``) and still gives the same coverage and mutants.
The surviving mutant is the reset term of ``u_alloc.rd_issue_bank_q``, which no port can tell
apart.

B0 (layout r21 with both changes)
---------------------------------

In the same run, the patches of ``eco/`` were applied to a copy of the sources, which was
synthesized, and the B0 stage ran on A0's final database. It used 44 spare cells (33 with six
flops for change 1, 11 with one flop for change 2), needed no hold buffer, left no router marker
and changed no cell. The new paths have +98.9 ps of setup at SS and +17.6 ps of hold at FF at
worst, and the path from the window's registers through ``member_first`` into ``host_mask_q``
+178.9 ps of setup at SS and +95.5 ps of hold at FF. 3,022 spare cells and 212 spare flops are
left (``runs/b0_spare_tiles.txt``, which is the same as this stage's table). The own checks all
passed: ``check-lef`` on B0's LEF, ``b0-bench-bad`` (``member_priority``, ``crc_fail`` and
``backpressure`` fail on the A0 RTL), ``b0-equiv-synth``, ``eco-check`` (the lists applied to
A0's synthesized netlist equal B0's, and a moved tap fails), ``b0-eco-bad-case``, ``scan-shift``
on B0's netlist, ``compare-layers`` (all 17 layers below M1 equal to A0's; the moved-cell copy
differs in 13), ``check-manifest`` (11 views and the DEF match ``runs/views_b0.csv``) and
``liberty-check`` (as A0, arcs within 2.99 ps, both bad views fail).

.. code-block:: text

   SIGNOFF PASS askim_rre_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_sustained_beats_per_kcycle=961 bench_workload_member_wait_cycles=4
     bench_rebuild_cycles=3163 bench_member_wait_cycles=10 bench_member_beat_worst_losses=4
     bench_member_beat_worst_wait_cycles=10 synth_cells=53060 die_area_um2=60469
     core_area_um2=58234 cell_area_um2=11398 wire_length_um=9.6151e+05 power_mw=93.176
     period_ns=0.909 setup_slack_ns=0.025378 hold_slack_ns=0.010269 timed_endpoints=61818
     exceptions=6 excepted_endpoints=16 max_delays_ns=5.909

=====================================  ===================================================
Item (sign-off report)                 B0
=====================================  ===================================================
setup/func/SS                          +25.4 ps, the same path as A0's
hold/func/SS, TT, FF                   +26.9, +14.8, +10.3 ps
frozen                                 0 changes to placement, base layers, outline, pins,
                                       pin order and clock tree
goals cells_added, removed, resized,   0, 0, 0, 0
moved
equiv registers                        14,405 of 14,405 proved against B0's synthesis
rtl registers                          14,351 of 14,405 proved, the rest by 64 random runs
                                       with no difference
ir drop/VDD, VSS                       1.69%, 1.64%
power total                            93.18 mW
coverage lines, branches               100% (830), 100% (296)
mutants all, control                   29 of 30, 20 of 20 (survivor 0 again)
=====================================  ===================================================

B0 with change 1 alone
----------------------

``make signoff-b0-change1``, the last part of the run, built B0 with change 1 alone in its own
folder and ran sign-off's function, logic and timing groups on it: SIGNOFF PARTIAL (the groups
run are the only ones asked for), 19 checks pass and none fails.

.. code-block:: text

   SIGNOFF PARTIAL askim_rre_b0 (not signed off): 19 passed; not run: lock, placement, macros,
     grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The B0 stage used 33 spare cells (six flops), no hold buffer, and left no marker. Its worst new
path is the ``member_first`` path, with +174.0 ps of setup at SS, and the new paths have +17.7 ps
of hold at FF. Sign-off read setup +25.4 ps at SS and hold +10.3 ps at FF, frozen with 0 changes,
equiv (14,404 registers) and rtl (14,354 of 14,404 proved, the rest by random runs) against the
change-1 RTL, every bench run, coverage 100% of lines and 99.66% of branches, and 29 of 30 and
20 of 20 mutants.

Release runs
------------

The release runs of the sign-off command were made in the next session on the same clone and
build, one at a time with nothing else running on the machine, each with ``-j 10`` and a folder
of its own. The clone's ``runs/signoff.csv`` held the figures that the whole runs had recorded,
and the locked limits stood beside the clone, so both runs compared the lock and the record.

A0, ``signoff run signoff/askim_rre.toml --release -j 10 --out build/signoff/a0_release``,
2026-12-21 from 18:58 to 19:45 UTC (46 min)::

    SIGNOFF PASS askim_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure matched its record within the record check's tolerance (17 of 17 items), both goals
passed (961 beats per 1,000 cycles, at least 950, and a die of 60,469 um2, at most 60,470), and
setup +25.5 ps at SS, hold +10.3 ps at FF and 93.165 mW are those of the whole run.

B0, ``signoff run signoff/askim_rre_b0.toml --release -j 10 --out build/signoff/b0_release``,
from 19:45 to 20:31 UTC (47 min)::

    SIGNOFF PASS askim_rre_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 19 recorded figures matched, the six goals passed (961 beats per 1,000 cycles, a die of
60,469 um2, and no cell added, removed, resized or moved), frozen found 0 changes to placement,
base layers, outline, pins, pin order and clock tree, and setup +25.4 ps at SS, hold +10.3 ps
at FF and 93.176 mW are those of the whole run. Neither release run changed
``runs/signoff.csv``. Release 1.0 therefore rests on ``make signoff`` and both release runs at
commit de88143, all ``SIGNOFF PASS``.

Earlier runs
------------

Release 1.0 was first signed off in parts: ``make signoff-a0`` at commit 717e489 and
``make signoff-b0`` and ``make signoff-b0-change1`` at commit ee488d3, with the first B0 patch
(both SIGNOFF PASS), and B0's ``--release`` run at ee488d3 passed. Those B0 results belong to the
change 1 that cleared its count on any member grant, which this release replaces.
