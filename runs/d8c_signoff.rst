D8C sign-off, release 1.4
=========================

D8C was signed off at commit 575a10b, whose layout is d8c-r5 (run records *D8C floorplan
study at global route* and *D8C layouts to GDS*) and whose ``runs/views_d8c.csv`` was written
from d8c-r5's views in the working checkout. ``make signoff-d8c THREADS=8`` ran once, as one
command, in a clean clone of that commit with an empty build folder and the locked limits
beside it, on 2026-12-22 from 20:24 to 21:18 UTC (54 min on 15 cores). Until 20:50,
rebuilds of D8L, D8, D8F and B0 ran beside it in the working checkout, the last 14 minutes of
them during its sign-off run. It made D8C's source copy, laid it out to GDS with its views and
picture, ran the own checks, the whole sign-off run with ``--record`` (20:36 to 21:18) and
then the power split. Its views match ``runs/views_d8c.csv``, all 12 files, so the clone
rebuilt d8c-r5 byte for byte.

.. image:: layout_d8c.png
   :alt: Routed layout d8c-r5 of askim_rre D8C in A0's outline, cells coloured by unit

The picture is the clean run's final DEF, drawn by ``make layout-picture VARIANT=d8c``.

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
``check-floorplan``        12 of 12 items (A0's die, 57.84% at the start of placement, equal
                           channels of 9.416 um, north strip 22.92 um, queue RAMs under A0's
                           bump columns, 8 M5 straps, 304 M6 bridges and 8 M7 straps as
                           feeds, 33.3% of M7 kept, 249 spare groups in all 84 tiles,
                           chains of 2,083 and 2,084 flops); a pin on the wrong side fails
``check-cells``            SLVT 11,802 of 84,920 cells (13.9%), spares 417.5 of 13,267.0 um2
                           (3.15%), 249 groups in all 84 tiles, every spare flop on an
                           ungated leaf and in a chain; the copy with 51.1% SLVT and a gated
                           spare flop fails
``clock-insertion``        port registers within 22.8, 19.2 and 17.3 ps of their mean at SS,
                           TT and FF (at most 40 ps); one port register behind six added
                           buffers fails at 94.6 ps (``runs/clock_insertion_d8c.txt``)
``ram-gate-timing``        20 gates and 18 RAMs with no negative slack at SS, TT and FF
                           (``runs/ram_gate_timing_d8c.txt``); at 600 ps it fails with 34
                           failures
``spare-tiles``            249 groups over all 84 tiles with rows; the emptied tile fails
                           (``runs/spare_tiles_d8c.txt``)
``check-lef``              22 of 22 items; its three bad cases fail
``check-lef-a0``           all 6 items against A0's released LEF, which the target rebuilt
                           from A0's flow in the clone; the file is A0's byte for byte;
                           ``eg_tvalid`` moved and stripe 2 moved each fail
``scan-shift``             eight chains, no bit out of place; the cut chain fails
``ir``                     2.13% VDD and 2.22% VSS at the specification's macro power and at
                           D8L's gated Liberty figures (1.412 and 0.146 mW); four times
                           A0's ungated Liberty figures fails; the configuration holds the
                           210 bump points that the grid gives, A0's
``liberty-check``          every port within tolerance: setup slack -3.98 ps and setup arc
                           -3.49 ps (``mbr_tuser[9]``), hold slack +4.11 ps, clock-to-output
                           +1.45 ps; the driving-cell view and the view without derates fail
``check-manifest``         all 12 files match ``runs/views_d8c.csv``; the changed SDC fails
``power-split``            units and kinds add up to 75.491 mW, sign-off's ``power_mw``
                           (``runs/power_split_d8c.txt``); both faulty reports fail
=========================  ================================================================

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        3 of 3 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  routing      6 of 6 items passed, 1479 s
   PASS  clocks       10 of 10 items passed, 2509 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS askim_rre_d8c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===================================================
Check                                  D8C d8c-r5 (D8L d8l-r2 in its release 1.3 run)
=====================================  ===================================================
``power``                              75.5 mW at TT on the workload (D8L 73.3 mW), goal
                                       at most 90 mW; RAMs 22.7 mW (D8L 22.7)
``slack``, setup at SS, TT, FF         +1.5, +118.4 and +181.0 ps, at SS on ``eg_tready``
                                       into egress's fold clock gate (D8L +23.7 ps at SS)
``slack``, hold at SS, TT, FF          +23.1, +14.7 and +9.6 ps (D8L +28.0, +15.6, +10.6)
``slack``, scan shift at SS            +2.49 ns
``clocks``                             917 port registers within 13.8, 12.3 and 14.0 ps
                                       of their mean of 408, 325 and 281 ps at SS, TT and
                                       FF (at most 45.45 ps); clock slew 23.1 ps at TT
``electrical``                         13 of 13
``ir``                                 1.77% on VDD at ``clock_spine_260_buffer`` and
                                       1.78% on VSS at ``clock_north_0_buffer``, both at
                                       (174.5, 60.1), under stripe 3 just below the RAM
                                       row (D8L 1.51% and 1.66%), fed at A0's 210 points
``goals``                              986 beats per 1,000 cycles, die 60,469 um2 (at most
                                       60,470), 75.5 mW (at most 90)
``coverage``, ``mutants``              100% of 828 lines and 295 branches; 29 of 30 and
                                       20 of 20
``routing``, ``drc``, ``lvs``          pass, 0 router violations
``size``                               59,308 cells after synthesis
=====================================  ===================================================

The flow read +15.7 ps of setup at SS on the same path as sign-off, 14.2 ps more, against the
goal of 10 ps (run record *D8C layouts to GDS*). Sign-off drew mutant 98 of the control set
again by its rule for changes at a RAM's idle pins. The one survivor is A0's (the reset of
``u_alloc.rd_issue_bank_q``). ``runs/signoff.csv`` holds D8C's recorded figures from this run,
``runs/clock_insertion_d8c.txt``, ``runs/spare_tiles_d8c.txt`` and
``runs/ram_gate_timing_d8c.txt`` the tables of its own checks.

Release run
-----------

``signoff run signoff/askim_rre_d8c.toml --release -j 10 --out build/signoff/d8c_release`` ran
on the same clone and build, alone on the machine, from 21:23 to 22:00 UTC on 2026-12-22
(37 min):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 693 s
   PASS  power        3 of 3 items passed, 852 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  routing      6 of 6 items passed, 1293 s
   PASS  clocks       10 of 10 items passed, 2197 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS askim_rre_d8c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's: setup +1.5 ps and hold +9.6 ps, 75.491 mW, die 60,469 um2.

Not checked
-----------

The RAMs' timing views are typical only, and their power is their Liberty figure, which
charges a full access at every clock edge. D8C's power and IR are estimates. Setup at SS has
+1.5 ps, the thinnest of all the blocks, on a port path whose flow timing reads 14.2 ps more
than sign-off's.
