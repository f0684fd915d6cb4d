D8F bank regions (d8f-r3, dropped)
==================================

d8f-r3 tried the second attempt of the run record *D8F baseline layout*: keeping each bank's
gated registers together, so that the bank clock gates' trees and the tree as a whole get
shorter. It is d8f-r2's flow with a region per bank (commit 7a27c9e, where the ECO margin was
still 30 ps, which the run did not reach). ``make global-route VARIANT=d8f THREADS=4`` built
it in ``build/d8f`` and it was judged at the tree stage and at global route. Commit cdb4c6a
took the regions out again.

Why the tree is long
--------------------

Each bank's clock gate drives 801 registers. 768 of them are the beat registers of the
bank's three stages (``bi_beat_q``, ``rm_beat_q``, ``w_data_q``), which placement already puts
along the bank's own column. The other 33 are the row, valid, write, keep and output
registers of those stages, and placement puts them beside the allocator, at x = 200 to 270 um
for banks 0 to 4. They feed the allocator's hazard compare. In d8f-r1's placement::

    bank 0  bi_beat  256 registers, x from 24.1 to 69.1 um (10% and 90%)
    bank 0  bi_row     8 registers, x from 266.5 to 267.1 um
    bank 0  w_row      8 registers, x from 264.7 to 267.1 um

The gates of banks 0, 1 and 2 therefore reach 150 to 240 um, and their trees take 198 to
227 ps, against 133 to 169 ps for banks 3 to 7 (the tree builder's report in d8f-r2's tree
stage). Tap 0, which holds bank 0's gate, is the latest tap, and every other tap is padded to
it.

The trial
---------

Each bank's gated registers went into a region of the channel between its two RAMs
(``odb::dbRegion_create``, a box from the RAMs' lower to upper edge, ``odb::dbGroup_create``
with the registers behind the gate). A region over the whole bank column could not be used,
since the router closes a region to every cell outside its group::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type:
    cells of no region, buffers of ports and clock trees among them, need rows outside.
    [ERROR GPL-0301] Utilization 13817.865 % exceeds 100% in region top-level.

The channel regions placed, at 28% inside each region.

================================  ====================  ====================
Figure                            d8f-r2                d8f-r3 (regions)
================================  ====================  ====================
Setup WNS at SS, placement (ps)   +26.0                 +19.4
Insertion at SS after the tree,   449 / 471 / 492       414 / 453 / 507
min / mean / max (ps)
Port registers from their mean    17.2 / 13.4 / 12.7    22.1 / 17.6 / 16.1
after the tree, SS / TT / FF
Bank gate trees (ps)              133 to 227            109 to 208
Bank gate tree skew (ps)          1.0 to 7.9            40 to 51
Largest slew at a register (ps)   32.1                  87.1
Hold buffers after the tree       4,299                 2,966
Setup WNS at SS, tree stage       +17.7                 +7.5
Setup WNS at SS, global route     +34.0                 -149.1
Tracks over adjusted capacity     4,120                 45,026
Global route usage                25.3%                 39.9%
================================  ====================  ====================

The tree figures are the tree stage's ``clock.txt`` and the tree builder's report
(``CTS-0901``) in its log, on estimated wires. The mean insertion fell by 18 ps, but the gate
trees came out with 40 to 51 ps of skew and slews up to 87 ps, because their own buffers are
kept out of the regions and drive into them from outside. Global route still found a free
track at every gcell edge, but 27,402 edges went over the capacity that the router adjusts
for detailed routing, against 4,044 in d8f-r2, worst at the lower mouth of bank 3's channel::

    [INFO GRT-9011] Tightest area (176.7, 84.4) (179.0, 86.6) um: 141% of what detailed
    routing can fill; 6.7% of the die is above 100%.

The beat registers, which had stood in the strips above and below each channel as much as in
it, now all sit between the RAMs, and every wire to and from them passes the two mouths. Its
worst path at global route runs from ``u_alloc.mbr_issue_bank_q[2]`` through the crossbar into
``g_bank[2].u_bank.w_data_q[49]``, with 14 hold buffers (about 300 ps) that the skew of the
gate trees called for.

What it decided
---------------

The regions were dropped. A region that keeps out the tree's own buffers and the logic around
the registers cannot shorten the tree here, and the 33 registers that make the gate trees long
belong next to the allocator, whose hazard compare reads them in its one-cycle grant. The
tree figures suggest what a tree-only change could still gain: with the trees of banks 0 to
2 as short as the others' (about 165 ps), the latest tap would be tap 4 at about 207 ps
instead of tap 0 at 236 ps, about 30 ps less insertion, or about 3 ps of derate on a path
between taps. That would take a copy of the clock gate beside the 33 registers of each of
those banks, a netlist change which we did not make for so small a gain.

Not checked
-----------

d8f-r3 was not routed in detail, nor timed by sign-off, since it was stopped at global route.
The tree figures are from placement estimates.
