D8C floorplan study at global route
===================================

D8C is D8L's RTL (D8's source copy with ``eco/d8l_ram_clock_gates.patch``) laid out in A0's
slot: A0's die of 347.76 x 173.88 um, A0's 844 signal pins (``flow/a0_pins.txt``, written by
``make a0-pin-table`` from A0's released layout r21), A0's five M7 bus stripes and A0's M9
straps, which carry A0's bumps (``flow/a0_slot.tcl``). The flow lays it out with
``VARIANT=d8c``; ``D8C_FLOORPLAN`` names the floorplan style and ``D8C_DIR`` a build folder of
its own for a study run. Each floorplan went from synthesis to global route (``make
global-route VARIANT=d8c``) with scan flops, clock gates, the tree, OCV derates and clock
uncertainty in, and was judged there. Figures are the flow's own at SS on global-route
parasitics unless noted.

Synthesis gives 59,308 cells and 16,425 flops; the floorplan stage reads 10,649 um2 of
scan-inserted cells and 23,033 um2 of macros, 57.84% of A0's core of 343.44 x 169.56 um at
the start of placement (D8 and D8L: 46%).

The problem
-----------

The sixteen RAMs take 268.7 um of the 343.4 um core, so eight channels share 74.7 um, about
9.4 um each where D8 had 14.5. A0's stripes lie on A0's six-bank boundaries, 57.24 um apart,
and cover 116 um of the core. Eight channels at D8C's bank pitch of 42.9 um cannot all miss
them: a search over every channel width from 7.0 to 9.3 um and every spacing of the banks
(a script in the session, not kept) found no arrangement that leaves each channel even
3.6 um of rows outside a stripe, since two neighbouring channels would have to share one
34 um gap between stripes. Four channels therefore lie under a stripe whatever the order.
There, no via stack may run from M8 down to the rails, since it would pass M7, and the
channel's rows are islands between two RAMs that rails alone cannot reach.

Both floorplans feed those channels the same way (``flow/pdn.tcl``): a VDD and a VSS strap on
M5, 0.12 um wide, over the core's height inside the stripe, joined to every rail beneath, and
M6 bridges, 0.16 um wide on every second M8 strap of the net, from these straps to the
nearest RAM strap of the same net clear of the stripe, whose stack reaches M8. Each RAM has a
grid of its own, with its M5 straps as near its pin edge as the stripes allow. The M9 straps
are A0's exactly: five pairs of 1.6 um straps around each of A0's six channel centrelines,
all clear of the stripes, so that the LEF's supply pins and the bump points are A0's. Where
those straps lie over RAMs they have no stacks, and M8 carries their current sideways.

The two floorplans
------------------

``row``
  D8's arrangement in A0's core: one row of eight banks back to back, each a mirrored and a
  plain RAM facing a channel of 173 sites (9.42 um), bank pitch 42.93 um, no end margin.
  Channels 1, 2, 5 and 6 lie under stripes 1, 2, 4 and 5; channels 0, 3, 4 and 7 each hold a
  whole M9 pair.

``wide_under_stripes``
  The same row with the channels under the stripes, which lose M7, widened to 198 sites
  (10.76 um) and the other four narrowed to 148 (8.07 um), so that the channels that route
  without M7 get a third more M3 and M5.

Each bank's datapath beyond the registers at its RAM pins spreads into the strips north and
south of its RAMs in both; the placer was given no region.

Results
-------

Round 1 ran at the code of commit 326daee with the M6 bridges then overlapping the RAM
stacks' M6 pads; round 2 with the bridges as committed, before the M7 straps at the core's
ends (see the layout runs in ``runs/d8c_closure.rst``). The IR drop is our own estimate
(``flow/ir.tcl`` on the global-route database, TT, kit resistances, A0's bumps) at the
specification's macro power and at D8L's gated Liberty macro power (1.412 and 0.146 mW).

==============================================  ======================  ======================
Global route                                    row                     wide_under_stripes
==============================================  ======================  ======================
Setup WNS, TNS at SS, round 1                   +29.7 ps, 0             +4.2 ps, 0
Setup WNS, TNS at SS, round 2                   +3.7 ps, 0              -17.2 ps, -17.4 ps
Hold WNS, worst corner, round 2                 +10.1 ps                +10.1 ps
Edges short of tracks                           0                       0
Tracks over the adjusted capacity, round 1      3,375 on 3,334 edges    3,446 on 3,404 edges
Tracks over the adjusted capacity, round 2      1,786 on 1,759 edges    1,752 on 1,722 edges
Tightest area, round 2                          102% at (110.6, 62.7)   102% at (112.9, 102.6)
Usage M2 / M3 / M4, round 2                     31.7 / 34.0 / 45.9%     32.0 / 34.3 / 45.7%
Usage M5 / M6 / M7, round 2                     24.8 / 40.3 / 22.1%     24.8 / 40.4 / 22.3%
Over adjusted capacity M4 / M6, round 2         445 / 905 tracks        402 / 936 tracks
Own IR, spec, VDD / VSS, round 1                2.03 / 2.21%            2.10 / 2.46%
Own IR, gated Liberty, VDD / VSS, round 1       2.02 / 2.21%            2.10 / 2.46%
Spare groups, tiles with rows                   247, 84                 247, 78
==============================================  ======================  ======================

No gcell edge ran short of tracks in either. M6 takes most of the tracks over the adjusted
capacity in both: it carries the east-west moves of the three buses over the RAM row, and the
bridges. The tightest areas lie at the feet of channels 2 and 3. The worst setup paths at
global route came from the ports (``eg_tready`` into egress's fold clock gate) and the host
window into the allocator, in both.

Nets across each channel's centreline (east to west) against its free tracks, and across
each bank column north to south, from the route stage's count of the guides, round 2:

====  ========  ===============  ===============  =============  =============
Ch.   x (um)    South M4         South M6         Row M4         Row M6
====  ========  ===============  ===============  =============  =============
0     23.6      264 / 1260       142 / 945        214 / 1840     108 / 1380
1     66.5      369 / 1260       321 / 945        332 / 1840     170 / 1380
2     109.5     550 / 1260       434 / 945        319 / 1840     182 / 1380
3     152.4     659 / 1260       349 / 945        325 / 1840     225 / 1380
4     195.3     649 / 1260       365 / 945        324 / 1840     186 / 1380
5     238.2     496 / 1260       395 / 945        346 / 1840     189 / 1380
6     281.2     363 / 1260       291 / 945        273 / 1840     149 / 1380
7     324.1     246 / 1260       143 / 945        202 / 1840     75 / 1380
====  ========  ===============  ===============  =============  =============

The ``row`` figures are given; ``wide_under_stripes`` differs by at most 40 nets a column.
Across the bank columns, north to south (used / free tracks), ``row``: M7 46 to 53 of
306 to 307 in the four columns under the stripes against 108 to 123 of 489 to 670 elsewhere;
M5 at most 274 of 893; M3 at most 175 of 261. ``wide_under_stripes`` gives the columns under
the stripes 299 M3 and 921 M5 tracks, of which they used at most 196 and 273.

Pictures at global route, cells coloured by unit, round 2: ``runs/d8c_fp_row.png`` and
``runs/d8c_fp_wide.png`` (``flow/layout_picture.py`` on each run's ``global_route.def``).

Choice
------

``row`` is taken. Neither floorplan overflows, and their congestion is the same to within a
few per cent on every layer; the wider channels under the stripes found no demand, since
those columns use at most a fifth of their M5 and two thirds of their M3 even at 9.4 um. At
the same time ``row`` read 21 to 25 ps more setup at SS in both rounds, and its own IR
estimate was lower (2.21% against 2.46% on VSS), because the narrow channels of the other
hold only part of an M9 pair. ``row`` also keeps D8's equal channels, which the floorplan
check asks for. A third floorplan was not drawn, since the first met the rule to start
detailed routing (no overflow, setup at SS within 5% of the period).
