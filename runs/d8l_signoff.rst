D8L sign-off, release 1.3
=========================

D8L was signed off at commit 6963103, whose layout is d8l-r2 (run records *D8L with gated RAM
clocks (d8l-r1)* and *D8L with its port buffers held (d8l-r2)*) and whose
``runs/views_d8l.csv`` was written from d8l-r2's views. ``make signoff-d8l`` ran once, as one
command, in a clean clone of that commit with an empty build folder and the locked limits
beside it, on 2026-12-22 from 05:40 to 07:10 UTC (1 h 30 min on 15 cores, with the CI dry run
of commit caf3a57 beside it for its first 9 minutes of sign-off). It made D8L's source copy,
laid it out to GDS with its views and picture, ran the own checks, the whole sign-off run with
``--record`` and then the power split.

The machine that held that clone was later shut down, and its build folder was lost. A first
release run on that build is not counted, since its output went with it. ``make signoff-d8l``
was therefore repeated, as one command, in a clean clone of commit 916e49e, which adds only
records to 6963103, with an empty build folder, on 2026-12-22 from 11:30 to 13:04 UTC (1 h
34 min on 15 cores, alone on the machine). It rebuilt the same views (all 12 files match
``runs/views_d8l.csv``), every own check passed with the figures of the table below, and its
sign-off run ended ``SIGNOFF PASS`` with 27 checks. The lock check was not applicable in that
run, since the clone had no locked limits beside it; ``signoff lock`` in the clone passed once
they were, and the release run below includes it. Its ``--record`` wrote the same 19 figures
that ``runs/signoff.csv`` holds, so the clone's copy of that file was unchanged. Stage times
differ between the two runs; the excerpt below is the first run's.

Two earlier tries stopped before sign-off and are not counted. The first, at commit 0227d56,
stopped at the Liberty check on d8l-r1 (run record *D8L with its port buffers held (d8l-r2)*).
The second, at commit 77f8145, rebuilt d8l-r2 and stopped at ``check-manifest``, because
``runs/views_d8l.csv`` was not yet committed. Its views matched the manifest that was then
written from the working build, which shows that the flow rebuilds d8l-r2 byte for byte.

.. image:: layout_d8l.png
   :alt: Routed layout d8l-r2 of askim_rre D8L, cells coloured by unit

The picture is the clean run's final DEF, drawn by ``make layout-picture VARIANT=d8l``.

Own checks
----------

Every own check passed, and each bad case failed as it must:

=========================  ================================================================
Own check                  Result
=========================  ================================================================
``test-ram-clock-gate``    13,624 checks of both wrappers in idle, busy and scan-shift
                           cycles; wrappers without the gates fail
``ram-clock-gates``        all 20 RAM clock pins rise exactly in their access cycles, and
                           every access is needed by its bank or queue; a gate held open
                           fails (bank 5's ``u_sram_hi``, 10,402 edges without access), and
                           so does the bank enable stuck high (10,360 cycles without need)
``check-floorplan``        12 of 12 items (46.09% at the start of placement, 247 spare
                           groups, chains of 2,083 and 2,084 flops); a pin on the wrong side
                           fails
``check-cells``            SLVT 5,008 of 81,308 cells (6.2%), spares 414.3 of 12,905.4 um2
                           (3.21%), 247 groups in all 112 tiles, every spare flop on an
                           ungated leaf and in a chain; the copy with 44.9% SLVT and a gated
                           spare flop fails
``clock-insertion``        port registers within 33.9, 26.3 and 22.4 ps of their mean at SS,
                           TT and FF (at most 40 ps); one port register behind six added
                           buffers fails at 91.2 ps
``ram-gate-timing``        20 gates and 18 RAMs with no negative slack at SS, TT and FF; at
                           600 ps it fails with 33 failures
``spare-tiles``            247 groups over all 112 tiles with rows; the emptied tile fails
``check-lef``              22 of 22 items; its three bad cases fail
``check-lef-d8``           all 6 items against D8's released LEF, which the target rebuilt
                           from D8's flow in the clone; ``eg_tvalid`` moved fails
``scan-shift``             eight chains, no bit out of place; the cut chain fails
``ir``                     1.54% VDD and 1.32% VSS at the specification's macro power, 1.54%
                           and 1.67% at D8's Liberty figures; four times those fails
``liberty-check``          every port within tolerance: setup slack -4.65 ps and setup arc
                           -4.23 ps (``hw_tuser[6]``), hold slack +4.28 ps, clock-to-output
                           +1.54 ps; the driving-cell view and the view without derates fail
``check-manifest``         all 12 files match ``runs/views_d8l.csv``; the changed SDC fails
``power-split``            units and kinds add up to 73.301 mW, sign-off's ``power_mw``
                           (``runs/power_split_d8l.txt``); both faulty reports fail
=========================  ================================================================

Sign-off
--------

.. code-block:: text

   PASS  power        3 of 3 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1383 s
   PASS  slack        42 of 42 items passed, 1725 s
   PASS  clocks       10 of 10 items passed, 4180 s
   PASS  routing      6 of 6 items passed, 4638 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS askim_rre_d8l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The repeat at commit 916e49e (its lock line, which found no locked limits beside the clone,
is left out of the excerpt):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1436 s
   PASS  power        3 of 3 items passed, 1702 s
   PASS  clocks       10 of 10 items passed, 4219 s
   PASS  ir           2 of 2 items passed, 4596 s
   PASS  routing      6 of 6 items passed, 4990 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS askim_rre_d8l: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ===================================================
Check                                  D8L d8l-r2 (D8 d8-r5 in the 1.1.1 run)
=====================================  ===================================================
``power``                              73.3 mW at TT on the workload (D8 113.2 mW), goal
                                       at most 90 mW; RAMs 22.7 mW (D8 62.1)
``slack``, setup at SS, TT, FF         +23.7, +140.2 and +188.7 ps, at SS on ``eg_tready``
                                       into egress's output gate (D8 +52.1 ps at SS)
``slack``, hold at SS, TT, FF          +28.0, +15.6 and +10.6 ps (D8 +21.6, +14.7, +10.1)
``slack``, scan shift at SS            +2.51 ns
``clocks``                             919 port registers within 24.1, 20.4 and 22.7 ps
                                       of their mean of 406, 326 and 283 ps at SS, TT and
                                       FF (at most 45.45 ps); clock slew 27.1 ps at TT
``electrical``                         13 of 13
``ir``                                 1.51% on VDD at ``clock_spine_290_buffer``, 1.66% on
                                       VSS at ``input19464`` (D8 1.53% and 1.87%)
``goals``                              986 beats per 1,000 cycles, die 75,583 um2 (at most
                                       75,590), 73.3 mW (at most 90)
``coverage``, ``mutants``              100% of 828 lines and 295 branches; 29 of 30 and
                                       20 of 20
``routing``, ``drc``, ``lvs``          pass, 0 router violations
``size``                               59,308 cells after synthesis
=====================================  ===================================================

The flow read +30.7 ps of setup at SS on the same path as sign-off, 7.0 ps more. Sign-off
drew mutant 98 of the control set again by its rule for changes at a RAM's idle pins. The one
survivor is A0's (the reset of ``u_alloc.rd_issue_bank_q``). ``runs/signoff.csv`` holds
D8L's recorded figures from this run, ``runs/clock_insertion_d8l.txt``,
``runs/spare_tiles_d8l.txt`` and ``runs/ram_gate_timing_d8l.txt`` the tables of its own checks.

Release run
-----------

``signoff run signoff/askim_rre_d8l.toml --release -j 10`` ran on the repeat's build, alone on
the machine, from 14:14 to 15:30 UTC on 2026-12-22 (76 min):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        3 of 3 items passed, 1221 s
   PASS  slack        42 of 42 items passed, 1527 s
   PASS  clocks       10 of 10 items passed, 4108 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS askim_rre_d8l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The RAMs' timing views are typical only, and their power is their Liberty figure, which
charges a full access at every clock edge. D8L's power, its saving of 39.9 mW against D8 and
its IR are estimates, and a real memory's saving would be smaller. The RAMs are clocked
without D8's 50 ps lead over their registers, and hold repair pays for it at their inputs. The
Liberty setting of ``make ir`` keeps D8's ungated macro figures, which bound D8L's.
