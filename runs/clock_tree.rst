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

Attempt at the plan's insertion delay
-------------------------------------

The plan estimated about 300 ps of insertion at SS, and r19 has 383 to 449 ps. Traced on
r19's final layout at SS, the clock reaches the taps at 195 to 255 ps: five trunk buffers of
about 25 ps each, wires of 10 to 38 ps between them, and one to four pad buffers that bring
each tap in step with the latest. Below the taps the trees take 150 to 200 ps. The longest
are behind the six bank clock gates, 801 registers each: placement spreads them along the
crossbar, bank 0's from x = 20 to 279 um, and their trees take 141 to 250 ps (the tree
builder's own report). Every other tap is padded to the tap that holds the slowest of them.

We tried, each from r19's placement with only the tree stage changed, and judged at the
tree stage against r19's own tree stage:

=====================================================  ===============  ==========  ===========
Tree stage at SS                                       Insertion min/   Port regs   Setup,
                                                       mean/max (ps)    from mean   hold (ps)
=====================================================  ===============  ==========  ===========
r19 as built                                           408/437/466      28.5        +12.5/+10.3
E1: BUFx16f added to the tree cells, sink clusters     417/442/475      29.8        +3.7/+10.2
of at most 40 within 50 um
E2: sink clusters of at most 64 within 70 um           not finished     not read    2,142 setup
                                                                                    misses
E3: the tree builder may copy clock gates              408/437/466      28.5        +12.5/+10.3
=====================================================  ===============  ==========  ===========

E1 built no shallower trees and came out 6 ps later. E2's wider clusters left setup repair
after the tree with 2,142 failing endpoints and -33 ns in all, and the run was stopped. With
E3 the tree builder copied no gate, and the result is the r19 tree to the picosecond. The
clock wires were already estimated and routed on M5 to M7 (``set_wire_rc -clock -layer M5``,
``set_routing_layers -clock M5-M7``), with a double-width rule on the trunk, so the layer and
its RC were not a lever left. None of these was kept.

What makes the tree long is the spread of the gated bank registers and the trunk's depth, and
neither moves without a placement change: fences for each bank's gated registers, or a gate per
bank and region in the RTL. We did not try either at this stage of A0. The cost is in the 5%
derate on the part of a clock path that two registers do not share. Registers on two taps share
the trunk up to the first split (about 60 ps), so each side of such a check carries about
0.05 x 370 ps, or 18 ps, where a 300 ps tree would carry about 12 ps. That is about 12 ps of
setup and of hold on every path between taps, which the margins of the final layout absorb.
These trial runs were made outside the flow with copies of ``flow/cts.tcl``, and are not kept.

Open
----

Insertion at SS stays near 430 ps, against the plan's estimate of about 300 ps (at TT the
port registers see about 310 ps, r18). The trunk alone takes about 250 ps at SS to reach the taps,
and the slowest tree sets the pace that every other tap is padded to: at B = 8 the gate tree
of bank 0, whose registers placement spread over 260 um, and at B = 6 the tap tree of bank 2.
The macro lead stays under 50 ps at SS for most macros; it is 21 to 34 ps at FF (r18), which
still leaves hold into the RAMs met without delay cells on the data.
