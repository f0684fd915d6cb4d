D8F baseline layout
===================

The first D8F layout, d8f-r1, is D8's flow at 833 ps with no other change. ``make gds
VARIANT=d8f THREADS=4`` built it in ``build/d8f`` in 2 min 56 s (detailed routing on 8
threads), from a source copy made as D8's, so the RTL is B0's at eight banks as in d8-r5.
Synthesis, placement, the tree stage and every repair read ``constraints/func_d8f.sdc``. The
working tree held the flow of commit 182161a, and every stage's inputs hash the same at that
commit. Figures are the flow's own after extraction unless marked as sign-off's.

.. image:: layout_d8f_base.png
   :alt: Routed layout d8f-r1 of askim_rre D8F, cells coloured by unit

The picture is d8f-r1's final DEF, drawn by ``make layout-picture VARIANT=d8f RUN=d8f-r1``
(``flow/layout_picture.py``, the small view) at commit 3984314.

Floorplan
---------

The flow derives the outline from the synthesized area. At 833 ps synthesis gave 59,121 cells
(58,853 for D8) and 10,697 um2 of standard cells at scan size, which rounds to D8's die of
388.80 x 194.40 um with 46.15% at the start of placement (D8 46.08%). Bank pitch, channels,
strips, macro places and pins are D8's, and ``make check-floorplan VARIANT=d8f`` passes all
12 items. ``make ir VARIANT=d8f`` finds the same 320 bump points as D8, so
``signoff/askim_rre_d8f.toml`` takes D8's power sources. The outline is not fixed by the flow,
only derived, so a larger netlist could move it. The limits' outline goal (75,590 um2) would
then catch it.

Results
-------

=====================================  ======================  ======================
Figure                                 D8 (d8-r5, 909 ps)      D8F (d8f-r1, 833 ps)
=====================================  ======================  ======================
Cells after synthesis, SLVT share      58,853, 4.4%            59,121, 9.1%
Standard cells in the final layout     80,828                  82,957
Cell area (um2)                        12,873.4                13,112.6
SLVT share (``make check-cells``)      7.2%                    17.3%
Hold buffers, port hold buffers        5,653, 223              6,005, 85
Setup WNS at SS / TT / FF (ps)         +64.3 / +157.6 /        +19.0 / +102.3 /
                                       +206.4                  +146.4
Hold WNS at SS / TT / FF (ps)          +22.2 / +14.9 / +10.1   +24.0 / +14.8 / +10.0
Sign-off setup at SS, func (ps)        +52.1                   +12.1
Sign-off hold at SS / TT / FF (ps)     +21.6 / +14.7 / +10.1   +19.0 / +14.7 / +9.9
Sign-off setup at SS, shift (ps)       +2,569                  +2,597
Insertion at SS, late, min / mean /    435 / 459 / 492         413 / 442 / 463
max (ps)
Port registers from their mean,        34.9 / 29.2 / 26.1      23.4 / 17.2 / 17.7
SS / TT / FF (ps)
Sign-off port registers from their     26.2 / 21.1 / 18.0      18.2 / 15.1 / 16.5
mean, SS / TT / FF (ps)                (at most 45.5)          (at most 41.65)
Sign-off clock pin slew at TT (ps)     23.1                    24.8
Router markers                         0                       0
Utilization after fill                 49.4%                   49.7%
IR estimate at the specification's     1.15% / 1.06%           1.50% / 1.52%
macro power, VDD / VSS
IR estimate at the Liberty macro       1.16% / 1.68%           1.50% / 1.68%
power, VDD / VSS
=====================================  ======================  ======================

The D8 column is from the run records *D8 from global route to GDS* and *D8 sign-off, release
1.1*, the D8F column from this run. Sign-off's figures are from ``signoff run
signoff/askim_rre_d8f.toml --only slack,electrical,clocks -j 4 --out build/signoff/d8f_base``
on the layout, with the configuration of commit 3984314 and 36 GB of memory free. The IR
estimate (``make ir VARIANT=d8f``) draws more at 833 ps and with the SLVT cells, and stays
within the 2.5% per rail.

Setup held through the stages. It read +26.0 ps after placement, -4.7 ps after the tree's
repair on estimated wires, +23.8 ps at global route and +35.1 ps once routed and extracted.
There hold missed by 6.9 ps at 12 endpoints, and the ECO stage's first round inserted 651 hold
buffers and its second 21. That took setup from +35.1 to +19.0 ps::

    round 1: 1329 nets routed again, setup 19.010009765625 ps, hold 9.981842041015625 ps
    round 2: 42 nets routed again, setup 19.010009765625 ps, hold 9.981842041015625 ps

Sign-off
--------

::

    FAIL  electrical   12 of 13 items passed, 917 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hw_tvalid
    PASS  slack        42 of 42 items passed, 918 s
    PASS  clocks       10 of 10 items passed, 3288 s
    figures: period_ns=0.833 setup_slack_ns=0.012086 hold_slack_ns=0.009893

The run took 55 minutes. Slack passes in both modes and at every corner, and so does the clock
check, whose port registers lie closer to their mean than D8's. The worst setup path at SS is a host port
decode, ``hw_tuser[8]`` into ``u_hw_ingress.slot_onehot_q[9]``, and three hold buffers take
73 ps of it (sign-off's ``timing/func/SS/setup.rpt``, cut, in ns)::

    0.0275    0.9441 v input20455/Y (BUFx3_ASAP7_75t_SL)
    0.0396    0.9837 v rebuffer21162/Y (BUFx3_ASAP7_75t_SL)
    0.0421    1.0259 v remap18587/Y (AO22x1_ASAP7_75t_SL)
    0.0262    1.0521 v hold33722/Y (BUFx2_ASAP7_75t_L)
    0.0310    1.0830 v _099559_/Y (OR3x1_ASAP7_75t_SL)
    0.0297    1.1128 v _105780_/Y (OA21x2_ASAP7_75t_SL)
    0.0265    1.1393 v hold32853/Y (BUFx2_ASAP7_75t_L)
    0.0094    1.1487 ^ _105787_/Y (NOR2x1_ASAP7_75t_SL)
    0.0204    1.1691 ^ port_hold34169/Y (BUFx2_ASAP7_75t_L)
              1.1813   data required time
              0.0121   slack (MET)

Its hold at FF is 29.9 ps in the flow, against the 25 ps that the ECO stage keeps on input
paths.

Electrical fails at ``hw_tvalid``. The tree stage puts a buffer at every port, but in d8f-r1
the pin drives an ``AND2x6`` that repair's remapping made (``remap22621``), and the buffer is
gone. d8-r5 still has it (``input19152``). The tree
stage must keep the port buffers from repair, as it already keeps the ``scan_in`` buffers.

Reference register of the port budgets
--------------------------------------

A port path starts from the register that ``at_mean_arrival`` picks as its reference, and that
pick differs between sessions. The final stage, with all three corners loaded, takes
``u_alloc.hw_issue_data_q[104]`` at 441.2 ps, and its worst path is ``hw_tvalid`` into
``slot_onehot_q[2]`` at +19.0 ps. ``make path-classes``, with SS alone, takes a RAM clock pin at
407.8 ps, where the same path has +52.4 ps. Sign-off, one corner at a time, takes
``u_egress.rd_data_q[32]`` at 445.0 ps. Port paths therefore move by up to about 37 ps with the
session, and only sign-off's figure counts.

Paths near the limit
--------------------

``make path-classes VARIANT=d8f PATH_WINDOW_PS=60 PATH_CLASSES_DIR=build/d8f/path_classes_60``
lists every endpoint within 60 ps at SS (``classes.txt`` of that run, written by
``scripts/path_classes.py``). None fails, 66 lie within 60 ps and 52 of those have their
registers on two taps. Of the six classes that d8-r5 showed at 833 ps, the egress port and
both CRC classes no longer come within 60 ps. These remain:

=========================  ======  ======  =====  =============  =====  =======  =====  ======  =======
Class                      Within  Across  Worst  End unit       Cells  Hold     Skew   Derate  Taps
                           60 ps   taps    (ps)                         buffers  (ps)   (ps)
                                                                        (ps)
=========================  ======  ======  =====  =============  =====  =======  =====  ======  =======
Port ``hw_``               2       1       +23.4  hw_tready      2      0        n/a    n/a     5>n/a
Allocator grant            43      43      +34.8  u_alloc        27     108      -57.7  33.5    5>2
Ingress decode and window  14      1       +35.7  u_mbr_ingress  23     40       -36.9  24.7    6>5
Fold grant to host window  7       7       +57.3  u_hw_ingress   20     0        -79.0  32.4    5>north
=========================  ======  ======  =====  =============  =====  =======  =====  ======  =======

The last class is the one the script calls other. It runs from ``u_egress.fold_valid_q``
through the grant into the beat registers of the host window (``u_hw_ingress.u_window.data_q``),
across the macro row to the north tap. ``hw_tready`` is driven by the host reset synchroniser
through a NOR gate, launched on tap 5 in the south strip. The worst grant path runs from
``u_egress.fold_valid_q`` through the grant into ``u_alloc.fold_issue_data_q``. Repair's buffering
of one select net on it (seven inverters and two buffers) takes 184 ps with its wires, and four
hold buffers take 108 ps more.

Next attempts
-------------

The baseline passes sign-off's slack with +12.1 ps, so the first work is the electrical
failure and margin. Three attempts follow from the paths above, none run yet:

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Attempt
     - Change
     - Expected
   * - 1. Repair settings
     - Keep the port buffers from repair, and let hold repair keep a setup margin, so that it
       puts no buffer on a path whose setup would fall under 20 ps. The ECO stage's hold round
       took setup from +35.1 to +19.0 ps.
     - Electrical passes; +10 to +20 ps at SS
   * - 2. Clock tree regions
     - Keep each bank's gated registers together by a region per bank, so that the gate trees
       and the padding of every tap to the slowest shrink from about 440 ps toward the 300 ps
       of the plan. The derate on the branches that two taps do not share falls by 2 x 5% of
       that.
     - About +14 ps on paths across taps and on port paths, and fewer hold buffers
   * - 3. Allocator issue registers at the allocator
     - A region for ``u_alloc``'s issue registers and the fold requester at the foot of the
       centre channels, so that the grant's select reaches the issue data registers over a
       shorter spread and on one or two taps.
     - 30 to 50 ps on the grant class

The gains are estimates from this layout's paths. Attempt 1 is bounded by the 16 ps that the
ECO stage's hold round cost and by the hold buffers on the worst paths (73 ps on sign-off's
worst, whose endpoint keeps about 5 ps of hold beyond the 25 ps held on input paths). Attempt
2 is 5% on each side of the 140 ps by which a 300 ps tree is shorter. Attempt 3 takes a
quarter of the select's 184 ps of buffering, with the issue registers' spread along the
crossbar halved.

The RTL and synthesis changes proposed for d8-r5 at 833 ps (decoding each entry's slot as it
enters the port buffer, and XOR2 trees in the CRC) are not needed at this baseline. No CRC path
lies within 60 ps, and the decode paths have 35 ps or more, with one full adder (45 ps) on the
host decode paths from +40.9 ps. The decode change stays the fix for the ingress classes if
attempt 1 leaves them short. Attempts 1 and 2 change ``flow/cts.tcl`` and
``flow/eco.tcl``, which are inputs of D8's and A0's stages too. They must either select D8F by
``VARIANT`` in a way that leaves the other variants' layouts byte for byte as they are, which
the stage hashes will not show, or go into scripts of D8F's own.

Not checked
-----------

Sign-off's other checks (power, ir, drc, lvs, antennas, routing, logic, function) were not run
on d8f-r1, and neither were the Liberty check, scan shift, equivalence and the views. Power at
833 ps was not measured. The RAM timing views are typical only, so every path through a RAM is
an estimate.
