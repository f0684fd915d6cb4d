Clock tree
==========

These runs built the clock tree of the placed design at ``NUM_BANKS`` = 8 (RTL of commit
f5beba5, flow scripts of this change, 2026-12-20). Figures are at SS from placement
estimates unless a run says otherwise.

Tree builder alone
------------------

Run r01 gave the whole clock net to the tree builder, with clock wires estimated on M5,
``BUFx4`` to ``BUFx12`` cells and ``-max_skew 30``. It balanced every register, the clock
gates' registers included, and paid for it in depth: 1,270 clock buffers in 14 levels, a
latency of 546.9 to 559.0 ps with 12.1 ps of skew, and ``clk`` reaching a clock gate 324.8 ps
before its last register (the tree builder's report, ``tools/logs/tree_builder_r01.txt``).

Its shape followed no part of the floorplan, so we built the trunk ourselves.

Trunk and taps
--------------

``flow/cts.tcl`` places a root buffer at the west clock pin and a spine along the top of the
south strip, which splits in halves down to a tap at the foot of every bank channel, plus a
branch up the channel nearest the host pins to a tap in the north strip. Every tap is five
buffers from the pin. Each register and clock gate hangs on the tap nearest it, and the tree
builder builds the trees below the taps.

In r02 one call built the trees of the taps and of the clock gates together. The builder
then balanced neither against the other: the bank 0 gate sat in the north strip near its
enable logic, 200 um from most of its registers, and the registers spread from 200 to 779 ps.

In r03 the gates first move to the middle of their registers, the trees behind the gates are
built first, and the tap trees are built after them, so that they see how late each gate's
registers lie and clock the gate that much earlier. The taps are then brought in step by
buffers at their inputs, against the latest tap.

====================================  =========  =========  =========
Figure (SS)                           r01        r02        r03
====================================  =========  =========  =========
Register latency, min to max (ps)     311 - 587  200 - 779  472 - 519
Port registers from their mean (ps)   not read   not read   25.4
Hold buffers after repair             not run    not run    8,637
====================================  =========  =========  =========

Macros ahead of their registers
-------------------------------

The RAM clock pins lie at the top of the RAMs, next to the north strip, where only late leaves
of the north tap run. Picking the tree net nearest in time gave leads from -64 to +59 ps (r05),
because the nearest suitable net lay far away and its wire was slow. From r06 on each macro
takes its clock from the tap of its own bank channel through a buffer at its pin, and delay
buffers are added in front of that buffer until the pin is about 50 ps ahead of the registers
that feed the macro. Hold buffers fell from 9,466 to 4,635, since hold into the macros no
longer needs them.

Port registers
--------------

Repair of setup changed the tree where it met near misses, which moved the port registers
apart (55.9 ps at SS in r05). Setup repair now runs with ``-skip_last_gasp``, the tap and gate
trees take ``-max_skew 10``, and from r07 every port has a buffer, which also evens the port
registers' own loads.

=========================================  =============  =============  =============
Figure after routing and extraction        r05            r06            r07
=========================================  =============  =============  =============
Insertion at SS, min / mean / max (ps)     414/447/507    481/511/544    447/479/501
Port registers from their mean, SS/TT/FF   56.0/33.7/22   31.0/19.3/16   28.0/18.7/15
Macro lead at SS (ps)                      -64 to +59     21 to 57       25 to 52
Macro lead at FF (ps)                      -35 to +44     15 to 51       16 to 35
=========================================  =============  =============  =============

The r06 column is from the tree stage, the others from the final layout.

Six banks (r16 to r18)
----------------------

At ``NUM_BANKS`` = 6 the same stages built the tree on the layouts r16 to r18 (RTL of commit
1ba69fd). The biggest tap tree is bank 2's, with about 4,200 registers, and the others are
padded to it. With LVT buffers (r16) the port registers lay 37.0 ps from their mean at SS after
routing, over the 30 ps we aim at. The same stages with SLVT trunk, tap, tree and macro clock
buffers (r17, built first in ``build/exp1`` from r16's placement, then by the flow, which gave
the same DEF) brought them within 27.4 ps and the mean insertion down by 31 ps. r18 differs
from r17 in its power grid only.

=========================================  ===============  ===============  ===============
Figure after routing and extraction        r16 (LVT)        r17 (SLVT)       r18 (SLVT)
=========================================  ===============  ===============  ===============
Insertion at SS, min / mean / max (ps)     421/454/491      396/423/454      392/429/459
Port registers from their mean, SS/TT/FF   37.0/32.8/30.6   27.4/25.9/25.8   29.6/26.4/25.3
Macro lead at SS (ps)                      28 to 51         20 to 48         29 to 45
Macro lead at FF (ps)                      22 to 40         19 to 34         21 to 34
=========================================  ===============  ===============  ===============

Open
----

Insertion at SS stays near 430 ps, against the plan's estimate of about 300 ps (at TT the
port registers see about 310 ps, r18). The trunk alone takes about 250 ps at SS to reach the taps,
and the slowest tree sets the pace that every other tap is padded to: at B = 8 the gate tree
of bank 0, whose registers placement spread over 260 um, and at B = 6 the tap tree of bank 2.
The macro lead stays under 50 ps at SS for most macros; it is 21 to 34 ps at FF (r18), which
still leaves hold into the RAMs met without delay cells on the data.
