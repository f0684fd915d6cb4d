Power grid: routing markers and IR drop
=======================================

Markers on the grid
-------------------

The first detailed route of the full design (r04, RTL of commit f5beba5, 2026-12-20,
``build/backend/flow/route``) converged on the signals and still ended with 17,464 markers
after five rounds (``tools/logs/route_r04.txt``)::

    11648 Cut Spacing      V8  VSS
     5809 Metal Spacing    M8  VDD VSS
        7 Metal Spacing    M4  backs of neighbouring RAMs

All but seven were on the supply straps. The M8 straps are meant to lie mid-row, between the
rails, where the via stacks down to the rails leave room. ``flow/pdn.tcl`` gave their offset
as the strap's lower edge, but the grid builder reads it as the strap's centre line, so each
M8 strap sat 40 nm low, 15 nm from the M8 pad of the next stack (the rule is 40 nm), and its
M8 to M9 cuts stood 55 nm from the stack's V8 cuts (the rule is 57 nm). The M9 pairs were
offset the same way, 0.8 um off the channel centrelines.

With the offsets given as centre lines the straps keep 55 nm to both neighbouring pads. A
check of the grid alone (``detailed_route -check_only`` on the new grid) found no marker on a
supply net, and the next route (r05) ended with the seven M4 markers only. Those lie where
the backs of neighbouring banks' RAMs stand 20 nm apart, against 24 nm for M4, and belong to
the floorplan.

IR drop
-------

``flow/ir.tcl`` (``make ir``) estimates the static drop at the typical corner with the
router's analyzer: cells switching at a tenth of the clock rate, 1.5 mW per
``fakeram_256x128`` and 0.5 mW per ``fakeregfile_128x64``, and each rail fed by 16 um bumps at
about 50 um pitch over the centre pair of M9 straps of each bank channel. It also writes the
bump points that ``signoff/askim_rre.toml`` gives as ``[power]`` sources.

=======================================================  ========  ========  =========
Grid and bumps (estimate)                                VDD       VSS       Power
=======================================================  ========  ========  =========
First grid, VDD rows at 25 um, VSS rows at 50 um (r04)   1.87%     2.41%     71.2 mW
M8 mid-row, bump rows a quarter pitch in from the edges  1.89%     2.06%     71.2 mW
Same, M8 0.1 um wide and eight via columns               1.76%     1.91%     71.2 mW
Final layout r07 (M8 and M9 on their centre lines)       1.99%     2.06%     73.9 mW
=======================================================  ========  ========  =========

The worst spots lie in the dense south strip (egress, clock leaves) under the M7 bus stripes.
No via stack may pass M7 inside a stripe, so the rails there run about 25 um between stacks,
twice as far as anywhere else, and the clock leaves and egress registers there draw the most.
The feed pattern mattered most for VSS: with three rows of VSS bumps against four of VDD, the
top of the core lay 40 um from the nearest VSS bump. Wider M8 straps and more via columns gave
little and cost vertical tracks, so they were left out.

Six banks and the kit's resistances
-----------------------------------

Sign-off's ``ir`` check on the six-bank layout r11 (``signoff run ... --only power,ir``)
read 6.31% on VDD (44.2 mV at ``u_egress.u_cmd_queue.u_macro``), against our own 3.07%. Two
things made the difference. First, sign-off takes the kit's sheet and via resistances (its log
lists 1.268 ohm a square on M1, 0.832 on M2, 0.401 on M7 to M9, 17.2 ohm a cut on V1 to V3
and 6.3 on V8), where our estimate used the platform's RC figures. Second, it adds
``[power] macro_mw`` to each macro's Liberty power, and the kit's fake macro views carry
internal power of their own::

    u_egress.u_cmd_queue.u_macro   fakeregfile_128x64   internal 5.92 mW   fed 6.55 mW
    g_bank[0].u_bank.u_sram_hi...  fakeram_256x128      internal 2.97 mW   fed 4.63 mW

So sign-off feeds 4.6 mW to each 256 x 128 RAM and 6.5 mW to each queue RAM, where the
specification takes 1.5 and 0.5 mW. ``flow/ir.tcl`` now sets the kit's resistances and keeps
the specification's macro power, with cells at a tenth of the clock rate, which gives about the
cell power of sign-off's workload (44 mW). Run with sign-off's macro figures
(``IR_MACRO_POWER``) on r11 it read 6.59% at the same queue RAM pin, so the two models agree.

At the specification's macro power the worst spots were cells in the south strip under the M7
bus stripes (3.13% on VDD and 3.26% on VSS on r11), where the rails ran 34 um between the
via stacks of the outer M9 pairs. The grid builder had also dropped the 390 vias from one VDD
M5 strap to M8 in each mirrored RAM of banks 1 to 5, whose strap touched a bus stripe. With
those straps moved 0.48 um towards the pins and five M9 pairs a channel (0, 7.2 and 14.4 um
out) in place of three (0 and 11.5 um), the estimate read as below. Each variant was tried on
the layout r16 with its grid built again and its signal wires removed (``build/irx``), which
takes 15 s a try; the last two rows are final layouts as routed.

==================================================  ========  ========
Grid (estimate at the specification's macro power)  VDD       VSS
==================================================  ========  ========
Three pairs at 0 and 11.5 um (390 vias dropped)     3.36%     3.58%
Three pairs, M9 3.2 um wide                         3.32%     3.43%
Three pairs at 0 and 14.4 um                        3.24%     3.46%
Five pairs at 0, 7.2 and 14.4 um, no via dropped    2.41%     2.49%
Five pairs, final layout r15                        2.27%     2.36%
Five pairs, final layout r16 (current RTL)          2.41%     2.49%
Five pairs, r15, sign-off's macro power             3.65%     4.83%
Five pairs, final layout r17 (SLVT clock tree)      2.50%     2.64%
Five pairs and M3 rail ties, on r17                 1.67%     1.35%
==================================================  ========  ========

The SLVT clock tree of r17 drew more current at its buffers, and three of them stood side by
side on one VSS rail under a stripe (18.4 mV at ``clkbuf_2_0__f__016017_``, against 9 to
13 mV on the rails above and below). M3 straps of the grid builder crossed the via stacks of
the M9 pairs (9,116 vias dropped), so ``flow/pdn.tcl`` draws the ties itself, under the
stripes only: an M3 line every 2.7 um, VDD and VSS in turn, with a VIA23 at each rail of its
net.

With sign-off's macro power the queue RAMs stay the worst spots (25.6 mV on VDD). Each draws
9 mA there through its M4 pins, three M5 straps and the thin M8 straps, 10 to 18 um east of the
nearest M9 pair. At the specification's 0.5 mW a queue RAM is not among the worst spots.

Queue RAMs under the bump columns (r20, r21)
--------------------------------------------

The locked limits no longer add the specification's macro power on top of the macros'
Liberty power, so sign-off now feeds each ``fakeram_256x128`` about 3.1 mW and each
``fakeregfile_128x64`` about 6.0 mW, both above the specification's figures. ``make ir`` now
judges both powers (``IR_POWERS``, with the Liberty figures that sign-off's power check read).
At the Liberty power r19's drop sat at the command queue RAM, 22 um east of the last bump
column, which reached M9 only through the thin M8 straps.

The floorplan now centres each queue RAM under the middle of one of the two eastern bank
channels, on the south edge, so that a bump column and its middle pair of M9 straps lie
directly over it. The first try (r20) left 94 router markers along the command queue RAM's pin
edge, where an M5 track ran over the middle of its pins; the RAM now stands up to four sites
off the channel's middle so that its pins sit 12 nm east of an M5 track, as in every clean
placement, and the second try routed clean.

=====================================  ==============  ==============  ==============
Layout                                 Own, spec       Own, Liberty    Sign-off ``ir``
                                       VDD / VSS       VDD / VSS       VDD / VSS
=====================================  ==============  ==============  ==============
r19, queue RAMs at the east end        1.67% / 1.34%   3.37% / 4.47%   5.13% / 4.94%
                                                                       (old limits)
r20, under the bump columns            1.39% / 1.32%   1.40% / 1.60%   1.64% / 2.00%
r21, r20 with the ECO stage's          1.74% / 1.54%   1.75% / 1.61%   see the final
25 ps input hold margin                                                sign-off
=====================================  ==============  ==============  ==============

Sign-off's run on r20 (``signoff run ... --only power,ir``, 94.45 mW on the workload at TT)
passes, with the worst spots now at the trunk's clock buffers: 11.5 mV on VDD at
``clock_spine_260_buffer`` and 14.0 mV on VSS at ``clock_root_buffer`` on the west edge.
The first of three planned attempts was enough, so the other two (a macro grid of M5 straps
and via arrays over each queue RAM, and an M9 pair of its own) were not tried. The bad case of
``make ir``, four times the Liberty power in every macro, reads 2.32% and 5.65% on r21 and
fails as it must.

Not checked
-----------

Our own figures are estimates, with uniform switching. Sign-off's ``ir`` check takes the power
of the workload on the final netlist, and its figure counts. Both rest on the fake macros'
Liberty power, which is itself an estimate.
