D8 from global route to GDS
===========================

D8 was taken from its floorplan run d8-r2 to a routed, extracted layout with its GDS and
views in three runs. d8-r3 is d8-r2 itself (A0 RTL at eight banks) routed in detail. d8-r4 is
the same flow on B0's RTL at eight banks, which D8 now carries, and d8-r5 puts a buffer back at
every ``scan_in`` pin. Each ran ``make gds VARIANT=d8`` with 4 threads (detailed routing on 8)
in about four minutes. Figures are the flow's own after extraction unless marked as sign-off's.

==================  ============  ============  ============
Figure              d8-r3         d8-r4         d8-r5
==================  ============  ============  ============
RTL                 A0, 8 banks   B0, 8 banks   B0, 8 banks
Flow commit         3799f21       9528cf3 and   ad77ce0
                                  ad77ce0's
                                  sources
Cells (standard)    78,029        80,871        80,828
Cell area (um2)     12,730.8      12,874.9      12,873.4
SLVT share          3.9%          4.0%          7.2%
Setup WNS, SS (ps)  +46.2         +53.7         +64.3
Hold WNS, FF (ps)   +11.6         +10.8         +10.1
Sign-off setup, SS  +58.2         +40.7         +52.1
Sign-off hold, FF   +11.5         +10.5         +10.1
Router markers      0             0             0
Port registers      13.0 / 12.2   38.2 / 31.8   34.9 / 29.2
from their mean,    / 11.8        / 28.4        / 26.1
SS/TT/FF (ps)
IR estimate, VDD    1.08 / 1.68   1.16 / 1.68   1.16 / 1.68
/ VSS (%)
Liberty check,      -9.55         -14.84        -1.52
worst slack (ps)    (scan_in[4])  (scan_in[5])  (eg_tvalid)
==================  ============  ============  ============

The IR figures are our estimate (``make ir VARIANT=d8``) at the macros' Liberty power. At the
specification's macro power d8-r5 reads 1.15% on VDD and 1.06% on VSS. Sign-off's figures are
from ``signoff run signoff/askim_rre_d8.toml --only slack,electrical,clocks -j 4`` with its own
``--out`` under ``build/signoff``, worst over both modes. On d8-r3 and d8-r4 that run was stopped
after slack and electrical had passed, once the next layout was built. The pictures by unit are
``runs/d8_r3.png`` and ``runs/d8_r5.png``, drawn by ``flow/layout_picture.py`` from each run's
final DEF. d8-r5 is kept in ``build/d8``, the other two in ``build/d8_r3`` and
``build/d8_r4``, where ``build/d8_r3`` also holds d8-r2's stages up to global route.

Detailed route and ECO (d8-r3)
------------------------------

The global route of d8-r2 left no gcell edge short of tracks, and detailed routing of the same
database cleared its markers in its own rounds, from 7,028 after the first to none after the
seventh, in 24 s::

    [INFO DRT-0199]   Number of violations = 7028.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 931926.

Setup at SS rose from +39.4 ps at global route to +46.2 ps after extraction. Hold at FF fell to
-0.5 ps (``sweep_row_q`` into the address pins of bank 3's RAMs, against their 50 ps hold), and
the ECO stage's first round mended it with 563 hold buffers and 160 buffers that keep 25 ps of
hold on the input paths. Its second round gained nothing and stopped. No class of violation
reached the final layout, so nothing in the floorplan was changed.

B0's function (d8-r4)
---------------------

D8's RTL is now B0's at eight banks: ``make d8-source VARIANT=d8`` copies the sources, applies
both change patches with no fuzz and sets ``NUM_BANKS``. Synthesis gives 58,853 cells and
16,425 flops (seven more, the loss count and oldest-entry registers of change 1 and the status
bit of change 2), and the floorplan keeps the outline at 46.08%. The member priority path is
ordinary logic here, from ``u_alloc.loss_count_q`` and ``oldest_q`` into ``host_mask_q``, with
+497.4 ps of setup at SS on d8-r4's final layout and +505.6 ps on d8-r5's. There is no ``member_first`` tie, so
``make hook-slack`` fails on D8 as it must (``FAIL member_first: the tie cell
u_member_first.u_cell is missing``), and ``signoff-d8`` leaves it out.

The port registers moved apart in the flow's report, from 13.0 to 38.2 ps at SS. The tap trees
came out differently on the new placement, and the latest port registers are the member port
buffer's on the leaves of tap 1 (+37.9 ps against the mean), the earliest egress's data
registers on a gate tree (-14.1 ps). Sign-off's clock check reads less on d8-r5 (below), with
the same register latest.

Scan input buffers (d8-r5)
--------------------------

The Liberty check failed on d8-r4 at ``scan_in[5]``::

    FAIL ss setup_slack scan_in[5] fall: Liberty 929.55, flat 944.39, difference -14.84 ps
    FAIL ff hold_slack scan_in[5] fall: Liberty -143.49, flat -154.51, difference +11.02 ps

Its Liberty pin read 23.5 fF, where a port with a buffer reads under 1 fF. The first cell on the
port's net stood 110 um from the pin. The tree stage puts a buffer at every input port, but its
walk along each chain, which reorders the flops leaf by leaf, takes the ``scan_in`` buffer for a
repeater and removes it, so the port net runs to the chain's new first flop and repair buffers it
there. The Liberty view lumps that wire's capacitance at the pin, which flat timing does not.
A0's worst ports in the same check are scan inputs too (-7.94 ps at ``scan_in[7]``).

Starting each chain behind its port buffer kept only two of the eight, because repair later
replaced the others by buffers far from the pin. In d8-r5 the tree stage puts a buffer back at
every ``scan_in`` pin after the reorder and keeps it from repair (commit c3def07). A0 keeps its
released layout, so the change applies to D8 alone. Every scan input now meets a buffer at the
core edge, and the check passes with 1.52 ps at worst on slack and 0.39 ps on arcs.

Sign-off subsets on d8-r5
-------------------------

``signoff run signoff/askim_rre_d8.toml --only slack,electrical,clocks -j 4 --out
build/signoff/d8_r5_timing`` took 80 minutes, most of it in the clock check's port audit::

    PASS  electrical   13 of 13 items passed, 1373 s
    PASS  slack        42 of 42 items passed, 1375 s
    PASS  clocks       10 of 10 items passed, 4820 s
    figures: period_ns=0.909 setup_slack_ns=0.052122 hold_slack_ns=0.010056

=====================================  ====================================================
Item                                   d8-r5
=====================================  ====================================================
Setup, SS (func)                       +52.1 ps at ``u_hw_ingress.slot_onehot_q[2]``
Hold, SS / TT / FF (both modes)        +21.6 / +14.7 / +10.1 ps
Setup, SS (shift)                      +2,569 ps
Port registers from their mean         26.2 / 21.1 / 18.0 ps at SS / TT / FF (at most
                                       45.5), latest ``port_payload_q[65]`` of the member
                                       port buffer
Clock pin slew, TT                     23.1 ps (at most 60)
=====================================  ====================================================

``--only placement,macros,grid,routing`` (``build/signoff/d8_r5_layout``, 15 minutes) then
passed all four::

    PASS  placement    4 of 4 items passed, 125 s
    PASS  grid         7 of 7 items passed, 261 s
    PASS  macros       11 of 11 items passed, 762 s
    PASS  routing      6 of 6 items passed, 901 s
    figures: die_area_um2=75583 core_area_um2=73082 cell_area_um2=12873 wire_length_um=1.1902e+06

Own checks on d8-r5
-------------------

===============================  ===========================================================
Check (``VARIANT=d8``)           Result
===============================  ===========================================================
``check-floorplan``              all 12 items pass, bad case fails as it must
``check-cells``                  SLVT 7.2%, spares 3.22% in 247 groups over all 112 tiles,
                                 every spare flop on an ungated leaf and in a chain; bad case
                                 fails
``check-lef``                    all 22 items pass, three bad cases fail
``scan-shift``                   8 chains of 2,083 and 2,084 flops, every bit in place; the
                                 cut chain fails
``ir``                           1.16% VDD, 1.68% VSS (Liberty power); four times that power
                                 fails; bump points equal ``signoff/askim_rre_d8.toml``'s
``liberty-check``                pass, and both bad cases (driving cell, no derate) fail
``hook-slack``                   fails, no tie in D8 (see above)
``views``, ``layout-picture``    written to ``build/d8/views`` and ``build/d8/picture``
===============================  ===========================================================

Insertion delay per corner, midway between early and late arrival at every register (a scratch
``report_arrival`` script on d8-r5's final database, not kept), is 406 / 429 / 462 ps at SS,
322 / 341 / 368 ps at TT and 273 / 294 / 317 ps at FF (min / mean / max). The flow's own
figure, the late arrival at SS, is 435 / 459 / 492 ps.

``make equiv-synth VARIANT=d8`` proves the synthesized netlist equal to B0's RTL at eight banks
(20 s), and ``make equiv-place VARIANT=d8`` the placed netlist, scan stitched, equal to the
synthesized one with ``scan_en`` held at 0 (18 s). Both exit 0.

A0 unchanged
------------

After the last flow change (commit c3def07) ``make check-manifest`` in an A0 build ran the tree
stage again, which wrote the same database, so no later stage ran, and all 12 views and the
final DEF match ``runs/views_a0.csv``.

Function at eight banks
-----------------------

Sign-off's function checks on D8's sources (``signoff run signoff/askim_rre_d8.toml --only
lock,design,bench``) pass ``design`` and every bench run but ``member_priority``, which fails on
two of its three timings::

    ERROR: cycle 3538: last beat, timing 0: rebuild 14 cycles later, at most 12 after 4 losses
    ERROR: cycle 5067: last beat, timing 1: rebuild 15 cycles later, at most 12 after 4 losses

The bench allows the 10 grant cycles of the per-beat rule plus one read pace, which is 2 at
eight banks against 4 at six. The beat itself keeps to the rule (at most 4 losses in a row,
granted after at most 10 grant cycles). Whether the bound or the RTL is wrong at eight banks is
not settled here, and the run stood in ``signoff/pending``. The sustained workload reads 986
beats per 1,000 cycles, and the rebuild takes 2,566 cycles. The bound turned out to be the
fault, and the record D8 function at eight banks gives the fix.

Not checked
-----------

Sign-off's antenna, power, ir, drc and lvs checks, its logic group, its other timing checks
and its coverage and mutants were not run on D8, and neither was its whole run (``make
signoff-d8``). The final netlist was not proved against the
placed one, and the reset test in four states was not run on D8. The RAM timing views are
typical only, so every path through a RAM is an estimate.
