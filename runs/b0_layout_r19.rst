B0 layout trials on r19
=======================

The B0 stage (``eco/b0.tcl``, run by ``make b0-eco b0-gds``) was developed on the final
database of layout r19, the last A0 layout before the B0 lists were written. Each run reads that
database, chooses spares for the lists of ``B0_CHANGES``, reconnects them, routes the touched
nets again and extracts. Every run below kept all 1,018,443 instances (fill and taps included)
with their masters, places and orientations, which the stage checks after the edit and after
routing. A run takes about a minute with 4 threads (detailed routing on 8).

The allocator's ``member_lost_q``
---------------------------------

Change 1 counts losses from ``member_lost_q``. Synthesis removed that register from r19 as
unread (its ``synth/registers.tsv`` lists it as removed, unused), so the list of change 1
stops on r19 as it must::

    FAIL instance pattern u_alloc.member_lost_q$* matches 0 instances:

The synthesis script now keeps the register, and the next A0 layout will have it. To measure
change 1 on r19 all the same, we ran a copy of its list with ``mbr_issue_bank_q[2]`` in place of
``member_lost_q`` (three statements differ). That register sits in the allocator beside the
others that the list reads, so the choice of spares, the routing and the timing come out close
to what the real list will give, but the logic is not B0's. These runs are marked stand-in.

Runs
----

The figures are the stage's own after its extraction, from ``eco/b0.txt`` in each build
folder. A0's own figures did not move in any run (setup +8.5 ps at SS, hold +10.9 ps at FF).
The member_first path runs from the counter's flops through the gates to ``host_mask_q``.

============================  =============  ======  =========  =========  =================  =======
Build folder                  Changes        Spares  New paths  New paths  member_first       Markers
                                                     setup SS   hold FF    setup SS, hold FF
============================  =============  ======  =========  =========  =================  =======
``b0_r19_real``               1 2            none    stopped    stopped    stopped            none
``b0_r19_change2``            2              11      +153.3 ps  +27.0 ps   no change 1        0
``b0_r19_standin2``           1 2, stand-in  35      +154.6 ps  +21.6 ps   +578.5, +80.6 ps   0
``b0_r19_standin_change1``    1, stand-in    24      +535.0 ps  +21.6 ps   +577.4, +81.1 ps   0
============================  =============  ======  =========  =========  =================  =======

No new path came within the 5 ps of hold that the stage keeps, so no spare buffer was used for
hold. A trial with a 40 ps margin (``B0_HOLD_MARGIN=40``, on scratch lists) put ten spare
buffers in front of their endpoints in two rounds, routed without a marker and kept every cell.
The worst new setup path is change 2's clear. It starts at a tracker register, reaches the
completion queue's write data at 930 ps and passes six spare gates into the status flop, with
+154.6 ps left at SS.

Change 1 takes its flops and most gates from the groups at about (265, 89) um, beside
``host_mask_q`` and ``mbr_issue_bank_q``, and four gates from those at about (264, 116) um,
beside ``mbr_issue_bank_q[1]`` and ``[5]``. Change 2 takes its spares from the groups at about
(265, 14) um, beside the egress registers and the completion queue, and the inverter that
drives status bit 15 from a group at (287, 14) um, nearer the queue's pin. Each list reads the
reset as the QN of the synchroniser's second flop. The stage taps that signal where the same
polarity passes nearest, two inverters into the reset tree.

Sign-off of the stand-in layout
-------------------------------

The first stand-in layout (``b0_r19_standin``) went through sign-off's layout checks with A0's
configuration pointed at it and a ``[frozen]`` table against r19's final DEF
(``build/so_b0_try``)::

    PASS  placement    4 of 4 items passed, 198 s
    PASS  frozen       6 of 6 items passed, 668 s
    PASS  lvs          7 of 7 items passed, 814 s
    PASS  routing      6 of 6 items passed, 1424 s
    PASS  drc          3 of 3 items passed, 3341 s

The frozen check counted 75 nets rerouted and no cell added, moved or resized, but two cells
removed: the hooks' tie cells, whose outputs the stage had disconnected, so that the netlist
showed them without a pin. B0's own goals allow no removed cell. The stage now leaves each old
driver on a net of its own with no other pin and no wire. The layout ``b0_r19_standin2`` has
the same DEF as the first but for those two nets (every wire is the same), and went through B0's
own sign-off configuration (``build/so_b0_layout``, with ``-D b0_final`` and ``-D flow``
pointing at the stand-in layout and r19)::

    PASS  placement    4 of 4 items passed, 231 s
    PASS  frozen       6 of 6 items passed, 570 s
    PASS  lvs          7 of 7 items passed, 938 s
    PASS  slack        42 of 42 items passed, 1455 s
    PASS  routing      6 of 6 items passed, 2203 s
    ERROR goals        5 of 6 items passed, 0 s

The goals of no cell added, removed, resized or moved now pass (75 nets rerouted). The one
error is the testbench's throughput goal, which this selection of checks does not measure.
Sign-off's slack in func mode was +20.3 ps of setup at SS and +8.9 ps of hold at FF (+21.1 ps
at SS, +14.5 ps at TT).

The deck check (drc) was not run again on ``b0_r19_standin2``, since its wires are those of
``b0_r19_standin``, on which it passed. The real B0 has not been laid out yet: it waits for an
A0 layout that keeps ``member_lost_q``.
