B0 change 1 counted per member beat
===================================

Cause
-----

The first B0 patch cleared the loss count below four on any member grant. In the bench's
``member_priority`` run a rebuild's last beat, for a bank under host writes and followed by 24
member beats for another bank, lost its bank to the host while those beats took the other bank,
and its rebuild ended 54 cycles later than with the host idle (design review R24). Once the count
reached four, the registered count, ``member_lost_q`` and ``host_mask_q`` still let the host take
the bank twice more, so a beat could lose six conflicts in a row.

Fix
---

The count now clears only when the entry that was the member's oldest in the cycle before has
left the window. Four spare flops hold the allocator's oldest-entry pick (``oldest_q``), and the
list builds that pick again from the window's ``valid_q`` and ``older_q`` registers.
``member_first`` comes from the count's next state and rises when that state is three, so the
host is held off from the second grant cycle after the third loss and a beat loses at most four
conflicts in a row. Holding off at the fourth loss seen would have allowed five. The interface
page gives the rule, its cycle table and the bounds, and the plan gives the list.

The patch's bench hunks were left as they were. On the new RTL, ``make b0-sim-verilator`` at
commit 357274a passes every run but ``member_priority``, which fails exactly on the two
expectations of the old count::

   ERROR: cycle 1414: member one cycle behind: transfer 7 at cycle 13 of the siege, expected 17
   FIGURE member_wait_cycles 10
   member_priority: last beat, timing 0: its rebuild ends 10 cycles later than with the host idle, other beats taken within 37 cycles
   ERROR: cycle 4554: last beat with grants between its losses: rebuild 10 cycles later, expected 29 to 61
   member_priority: last beat, timing 1: its rebuild ends 11 cycles later than with the host idle, other beats taken within 38 cycles
   member_priority: last beat, timing 2: its rebuild ends 11 cycles later than with the host idle, other beats taken within 41 cycles

The member one cycle behind the host now wins at h + 8 after three losses, as the interface page
says, instead of at h + 12. ``make b0-sim`` gives the same lines in the simulator, and there
``random-1`` also fails: the simulator stops in ``wait_stripe`` on a null handle. The likely
cause is a race in the testbench. The wind-down of ``test_random`` waits on each entry of the ``watched`` queue while
``watch_rebuilds`` replaces that queue at every falling edge, so the index can run past its end.
The old patch passes that run, and the new grant timing only exposes the race in the testbench.

Logic checks
------------

``make b0-synth b0-equiv-synth eco-check`` at commit ea37c6f, and the same with
``B0_CHANGES=1 B0_BUILD=build/b0_c1`` for change 1 alone:

======================  =====================================  =====================================
Check                   Both changes                           Change 1 alone
======================  =====================================  =====================================
B0 synthesis            53,060 cells, 14,327 flops             54,200 cells, 14,326 flops
``b0-equiv-synth``      equivalent, 15 s                       equivalent, 18 s
``eco-check``           equivalent, 44 spares, 9 s             equivalent, 33 spares, 10 s
its bad case            not equivalent (exit 1), 4 s           not equivalent (exit 1), 3 s
======================  =====================================  =====================================

Layout
------

A0's final database (r21, rebuilt from main) was copied into the build folder, and
``make b0-gds`` ran only the B0 stage and the GDS (``make -n`` with the A0 stamps held showed no
A0 stage). The stage chose 33 spares for change 1, all within (238 to 267, 61 to 116) um, routed
the touched nets in one round with no marker and kept all 1,015,727 instances. It needed no hold buffer. The stage's report
(``build/b0/eco/b0.txt``) against the B0 of commit ee488d3 on the same layout:

==================================================  ====================  ====================
Figure (B0 stage, both changes)                     ee488d3               ea37c6f
==================================================  ====================  ====================
spares used, change 1 and both                      24 and 35             33 and 44
spare cells and flops left                          3,031 and 215         3,022 and 212
new paths, worst setup at SS                        +106.1 ps             +98.9 ps
new paths, worst hold at FF                         +18.6 ps              +17.6 ps
``member_first`` into ``host_mask_q``, setup at SS  +569.6 ps             +178.9 ps
``member_first`` into ``host_mask_q``, hold at FF   not recorded          +95.5 ps
all paths, setup at SS and hold at FF               +17.0 and +10.3 ps    +17.0 and +10.3 ps
==================================================  ====================  ====================

The worst new setup path is still change 2's, from ``head_skid_q[1]`` into the status flop. The
``member_first`` path now starts at a window valid bit and runs through six spare gates, from
``spare_126_inv_0`` at (242, 62) um up to ``spare_207_nor2_0`` at (266, 90) um, and then through
the mask logic of A0, which adds four gates::

   163.3  603.4 ^ u_mbr_ingress.u_window.valid_q[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    54.5  657.9 v spare_126_inv_0/Y (INVx1_ASAP7_75t_L)
    88.1  746.0 ^ spare_033_oai22/Y (OAI22x1_ASAP7_75t_L)
    68.8  814.9 v spare_110_nor2_1/Y (NOR2x1_ASAP7_75t_L)
    37.4  852.2 ^ spare_104_oai22/Y (OAI22x1_ASAP7_75t_L)
    64.7  916.9 ^ spare_103_ao22/Y (AO22x1_ASAP7_75t_L)
    44.6  961.5 v spare_207_nor2_0/Y (NOR2x1_ASAP7_75t_L)
   ...
  1118.2   data arrival time
   178.9   slack (MET)

That keeps the 150 ps that A0's hook check asks for. ``make hook-slack`` itself does not apply to
B0, since the hook's tie now drives a net of its own (it stops with ``FAIL member_first: the tie
drives no gate``). With change 1 alone (``make b0-gds B0_CHANGES=1 B0_DIR=build/b0_change1``) the
stage used 33 spares, and the worst new path is the ``member_first`` path at +174.0 ps of setup at
SS, with +17.7 ps of hold at FF.

``runs/b0_spare_tiles.txt`` is the stage's ``spare_tiles.txt`` of this run. Change 1 takes all
four spare flops of tile (10, 4), which still holds four groups of gates.

``make compare-layers compare-layers-moved-cell b0-eco-bad-case`` passed: all 17 layers below M1
are equal to A0's, the copy with one cell moved by a site differs on 13 of them, and the stage
stops on a moved filler cell.

Sign-off
--------

``signoff run signoff/askim_rre_b0.toml --only lock,design,frozen,timing -D b0=build/b0
-D b0_final=build/b0/final -D flow=build/flow -j 4 --out build/signoff_b0_chk`` on this layout took
44 minutes, most of it in the timing audit at SS. Lock was not applicable there, since that
checkout had no locked limits beside it::

   PASS  design       14 of 14 items passed, 64 s
   PASS  frozen       6 of 6 items passed, 294 s
   PASS  electrical   13 of 13 items passed, 743 s
   PASS  parasitics   3 of 3 items passed, 747 s
   PASS  slack        42 of 42 items passed, 751 s
   PASS  corners      11 of 11 items passed, 751 s
   PASS  exceptions   3 of 3 items passed, 2649 s
   PASS  constrained  19 of 19 items passed, 2650 s
   PASS  clocks       10 of 10 items passed, 2650 s
   PASS  sdc          20 of 20 items passed, 2651 s
   figures: period_ns=0.909 setup_slack_ns=0.025378 hold_slack_ns=0.010269 timed_endpoints=61818 ...
   SIGNOFF PARTIAL askim_rre_b0 (not signed off): 10 passed; not applicable: lock; ...

Setup keeps +25.4 ps and hold +10.3 ps over all paths and corners, as in the B0 of commit
ee488d3. 61,818 endpoints are timed, against 61,790 in A0's release run.

Bench and logic afterwards
--------------------------

The bench's expectations of the old count were then written again from the interface page, with
a check that a member beat loses at most four conflicts in a row
(``runs/b0_member_beat_bench.rst``), and the race in the A0 testbench's ``random`` run that
stopped ``random-1`` in the simulator was mended in the testbench (commit 7b824a2). At commit
75c8780 every B0 run passes in Verilator and in the simulator (``make b0-sim-verilator``,
``make b0-sim``), and sign-off's logic checks of this B0 pass
(``signoff run signoff/askim_rre_b0.toml --only gatesim,rtl,equiv,crossings,structure -j 4``):
gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6, crossings 3 of 3, structure 7 of 7. The whole B0
sign-off run belongs to the release runs (``runs/release_signoff.rst``).
