Release sign-off runs
=====================

These runs signed off release 1.0. Each was made by ``make`` in a clean clone of the repository,
with an empty build folder, on 2026-12-21.

A0 (layout r21)
---------------

``make signoff-a0`` at commit 717e489 built A0 from its sources: synthesis, floorplan, scan, power
grid, placement, clock tree, routing, ECO stage, final database and GDS, its views and picture,
then the own checks and the whole sign-off run. The flow gave the same final DEF byte for byte as
the working run r21, so the layout is r21. The own checks all passed: ``test-reset-x``,
``check-floorplan`` (12 items, and it fails on a pin moved to the wrong side), ``check-cells``
(SLVT 16.9%, spares 3.22% in all 86 tiles), ``check-lef`` (22 items, three bad cases fail),
``scan-shift`` (all eight chains, and a cut chain fails), ``ir`` (1.74% and 1.54% at the
specification's macro power, 1.75% and 1.61% at the Liberty power, four times that power fails)
and ``hook-slack`` (288.7 ps). Sign-off's verdict and figures:

.. code-block:: text

   SIGNOFF PASS askim_rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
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
slew/func/TT at clock pins             24.9 ps (at most 60)
ir drop/VDD, VSS                       1.69% at clock_spine_88_buffer, 1.64% at
                                       clock_root_buffer (at most 2.5)
power total                            93.17 mW, workload at TT
coverage lines, branches               100%, 99.65% (287 of 288)
mutants all, control                   29 of 30, 20 of 20
rtl registers                          14,346 of 14,398 proved, the rest by 64 random runs
                                       of 20,000 cycles with no difference
equiv registers                        14,399 of 14,399 proved
=====================================  ===================================================

Against r19, the last whole run before this one, setup rose from +20.3 to +25.5 ps and hold at
FF from +9.1 to +10.3 ps, and the port registers lie within 27.6 ps of their mean at SS (27.0 on
r19). The IR drop fell from 5.13% to 1.69% on VDD, at the new limits, which no longer add the
specification's macro power to the Liberty power. The surviving mutant is survivor 0 of
``runs/six_bank_closure.rst``, the reset term of ``u_alloc.rd_issue_bank_q``, which no port can
tell apart.

B0 (layout r21 with both changes)
---------------------------------

``make signoff-b0`` at commit ee488d3, in the same clone after A0's run, applied both patches of
``eco/`` to a copy of the sources, synthesized it, ran the B0 stage on A0's final database and
built B0's GDS, views and picture. The stage used 35 spare cells (24 with three flops for change
1, 11 with one flop for change 2), needed no hold buffer, left no router marker, and changed no
cell. The own checks all passed: ``check-lef`` on B0's LEF, ``b0-bench-bad`` (``member_priority``,
``crc_fail`` and ``backpressure`` fail on the A0 RTL), ``b0-equiv-synth``, ``eco-check`` (the
lists applied to A0's synthesized netlist equal B0's, and a moved tap fails), ``b0-eco-bad-case``
(a filler moved by one site stops the stage), ``scan-shift`` on B0's netlist, and
``compare-layers`` (all 17 layers below M1 equal to A0's; the moved-cell copy differs in 13).

.. code-block:: text

   SIGNOFF PASS askim_rre_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_sustained_beats_per_kcycle=961 bench_workload_member_wait_cycles=4
     bench_rebuild_cycles=3163 bench_member_wait_cycles=10 synth_cells=52340 die_area_um2=60469
     core_area_um2=58234 cell_area_um2=11398 wire_length_um=9.6086e+05 power_mw=93.172
     period_ns=0.909 setup_slack_ns=0.025429 hold_slack_ns=0.010269 timed_endpoints=61812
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
equiv registers                        14,403 of 14,403 proved against B0's synthesis
rtl registers                          14,349 of 14,403 proved, the rest by 64 random runs
                                       with no difference
ir drop/VDD, VSS                       1.69%, 1.64%
coverage lines, branches               100% (823), 100% (294)
mutants all, control                   29 of 30, 20 of 20 (survivor 0 again)
=====================================  ===================================================

The B0 stage's own report gives the new paths: +106.1 ps of setup at SS and +18.6 ps of hold at
FF at worst, and +569.6 ps of setup at SS from the loss count through ``member_first`` into
``host_mask_q``.

B0 with change 1 alone
----------------------

``make signoff-b0-change1`` at commit ee488d3 built B0 with change 1 alone in its own folder and
ran sign-off's function, logic and timing groups on it: SIGNOFF PARTIAL (the
groups run are the only ones asked for), 19 checks pass and none fails.

.. code-block:: text

   SIGNOFF PARTIAL askim_rre_b0 (not signed off): 19 passed; not run: lock, placement, macros,
     grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The B0 stage used 24 spare cells (three flops), no hold buffer, and left no marker; the new paths
have +526.3 ps of setup at SS and +18.2 ps of hold at FF, and the ``member_first`` path +570.7 ps.
Sign-off read setup +25.5 ps at SS and hold +10.3 ps at FF, frozen with 0 changes and 0 cells
added, removed, resized or moved (43 nets routed again), equiv (14,402 registers) and rtl against
the change-1 RTL, every bench run (961 beats per kcycle, member wait 10 cycles), coverage 100% of
lines and 99.66% of branches, and 29 of 30 and 20 of 20 mutants.

Release runs
------------

``signoff run ... --release`` was started on both configurations in the same clone after the
whole runs. The first A0 release run was stopped by a watchdog when three sign-off runs at once
left under 3 GB of memory free. The second was stopped by hand after 41 minutes (power, ir, rtl,
gatesim and the checks before them had passed), so that the B0 release run could use the
machine. The B0 release run ended:

.. code-block:: text

   SIGNOFF PASS askim_rre_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The A0 release run's partial result is no release verdict.
