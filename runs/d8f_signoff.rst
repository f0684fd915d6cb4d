D8F sign-off, release 1.2
=========================

D8F was signed off at commit 60f642d, whose layout is d8f-r5 (run record *D8F at 1.2 GHz
(d8f-r5)*) and whose ``runs/views_d8f.csv`` was written from d8f-r5's views at commit 43caed4.
``make signoff-d8f`` ran once, as one command, in a clean clone of that commit with an empty
build folder and the locked limits beside it, on 2026-12-22 from 01:14 to 02:37 UTC
(1 h 24 min on 15 cores, with the CI dry run and A0's, B0's and D8's rebuilds beside it in its
first part). It made D8F's source copy, laid it out to GDS with its views and picture, ran the
own checks and then the whole sign-off run with ``--record``.

Layout and views
----------------

The flow rebuilt d8f-r5: ``make check-manifest VARIANT=d8f`` found all 12 files of
``runs/views_d8f.csv`` byte for byte, the final DEF included. The flow's own figures after
extraction are those of the run record: setup +35.2 ps at SS, hold +26.5, +15.7 and +10.3 ps at
SS, TT and FF, 81,946 standard cells of which 14.4% SLVT, 0 router markers.

Own checks
----------

Every own check passed, and each bad case failed as it must:

=======================  ================================================================
Own check                Result
=======================  ================================================================
``check-floorplan``      12 of 12 items (46.15% at the start of placement, 249 spare
                         groups, chains of 2,083 and 2,084 flops); a pin on the wrong side
                         fails
``check-cells``          SLVT 11,820 of 81,946 cells (14.4%), spares 417.5 of 13,001.0
                         um2 (3.21%), 249 groups in all 112 tiles, every spare flop on an
                         ungated leaf and in a chain; the copy with 51.2% SLVT and a gated
                         spare flop fails
``clock-insertion``      port registers within 18.8, 14.8 and 13.8 ps of their mean at SS,
                         TT and FF (at most 40 ps), timed with ``constraints/func_d8f.sdc``;
                         one port register behind six added buffers fails at 114.7 ps
``spare-tiles``          249 groups over all 112 tiles with rows; the copy with the group
                         of tile (0, 0) deleted fails on that tile
``check-lef``            22 of 22 items; its three bad cases fail
``check-lef-d8``         all 6 items against D8's released LEF, which the target rebuilt
                         from D8's flow in the clone and found equal to
                         ``runs/views_d8.csv``; ``eg_tvalid`` moved by 0.288 um fails
``scan-shift``           eight chains, no bit out of place; the cut chain fails
``ir``                   1.57% VDD and 1.32% VSS at the specification's macro power scaled
                         to 1.2 GHz (1.64 and 0.55 mW), 1.57% and 1.67% at D8's Liberty
                         figures; four times those reads 2.21% and 6.30% and fails
``liberty-check``        every port within tolerance at 833 ps: setup slack -1.51 ps
                         (``eg_tdata[62]``), hold slack +0.47 ps (``hw_tuser[9]``), setup
                         arc -1.41 ps, clock-to-output +1.50 ps; the driving-cell view and
                         the view without derates fail
``check-manifest``       all 12 files match ``runs/views_d8f.csv``; the changed SDC fails
=======================  ================================================================

The Liberty setting of ``make ir`` for D8F keeps D8's figures (3.13 and 6.05 mW a RAM), since
no sign-off power report of D8F existed when it was set. This run's power report is the one to
take them from.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1436 s
   PASS  clocks       10 of 10 items passed, 4027 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS askim_rre_d8f: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===================================================
Check                                  D8F d8f-r5 (D8 d8-r5 in the 1.1.1 run)
=====================================  ===================================================
``slack``, setup at SS, TT, FF         +3.2, +89.6 and +136.0 ps, all on ``hw_tuser[9]``
                                       into ``u_hw_ingress.slot_onehot_q[1]`` (D8 +52.1 ps
                                       at SS)
``slack``, hold at SS, TT, FF          +26.2, +15.7 and +10.2 ps (D8 +21.6, +14.7, +10.1)
``slack``, scan shift at SS            +2.56 ns
``clocks``                             918 port registers within 16.3, 14.8 and 15.4 ps
                                       of their mean of 414, 330 and 285 ps at SS, TT and
                                       FF (at most 41.65 ps); clock slew 25.6 ps at TT
``electrical``                         13 of 13, every port meets a buffer
``power``                              124.0 mW at TT on the workload at 0.833 ns (D8
                                       113.2 mW)
``ir``                                 1.93% on VDD at ``clock_spine_290_buffer``, 1.97% on
                                       VSS at ``input21674`` (D8 1.53% and 1.87%)
``goals``                              986 beats per 1,000 cycles, die 75,583 um2 (at most
                                       75,590)
``coverage``, ``mutants``              100% of 828 lines and 295 branches; 29 of 30 and
                                       20 of 20
``routing``, ``drc``, ``lvs``          pass, 0 violations, 0 shorts, 0 opens
``size``                               59,121 cells after synthesis
=====================================  ===================================================

Every check of D8 passes on D8F as well. The margins that the faster clock took are setup at SS,
from +52.1 to +3.2 ps, and the IR drop, whose VSS figure of 1.97% now stands at the 2.0% that
the integration notes keep for the block out of the specification's 2.5%. ``runs/signoff.csv``
holds D8F's recorded figures from this run.

Release run
-----------

``signoff run signoff/askim_rre_d8f.toml --release -j 10 --out build/signoff/d8f_release`` ran
on the same clone and build, alone on the machine, from 02:37 to 03:55 UTC (78 min)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS askim_rre_d8f: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure matched the one that the whole run recorded.

Not checked
-----------

Mutant draws other than sign-off's default draw were not run on D8F, whose RTL is D8's. The RAMs'
timing views are typical only and their power is their Liberty figure, so timing through the
RAMs, power and IR are estimates. The setup margin at SS is +3.2 ps, on the host port's slot
decode, where the flow read +35.2 ps: the flow repairs the port paths against the reference
register that ``at_mean_arrival`` picks with three corners loaded, which launches the host
inputs 30 ps earlier than sign-off's pick with one corner (run record *D8F at 1.2 GHz (d8f-r5)*).
Repairing them against sign-off's reference was not tried.
