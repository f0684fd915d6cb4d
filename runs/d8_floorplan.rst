D8 floorplan to global route
============================

D8 is the A0 RTL at eight banks, laid out by the flow's own scripts with ``VARIANT=d8`` into
``build/d8``. Both runs went from synthesis to global route (``make global-route VARIANT=d8``,
4 threads), which takes about three minutes, and were judged there. No detailed routing was
started. Figures are the flow's own, at SS on global-route parasitics unless noted.

========  ==========  ============================================  ========  =====  ======  ==========  ============
Run       Flow        Change                                        WNS       TNS    Hold    Overflow    IR, VDD and
          commit                                                    (ps)      (ps)   (ps)    (edges)     VSS (%)
========  ==========  ============================================  ========  =====  ======  ==========  ============
d8-r1     c53f6a9     First D8 floorplan, three M9 pairs of         +41.2     0      +10.8   0           3.00, 2.46
                      1.6 um straps a channel
d8-r2     fa4b799     Five M9 pairs of 1.2 um straps a channel      +39.4     0      +10.7   0           1.08, 1.68
========  ==========  ============================================  ========  =====  ======  ==========  ============

Hold is the worst of the three corners. Overflow counts gcell edges short of tracks after the
router's rounds. IR is our own estimate (``flow/ir.tcl`` on the global-route database, typical
corner, kit resistances, bumps at 50 um) with the macros at their Liberty power. d8-r2 is kept
in ``build/d8``, and d8-r1's placement, global route and IR results in ``build/d8_r1``.

d8-r2 was built again from an export of commit 332d283 into an empty build folder, and its
placement and global-route DEFs came out the same (global route sha256 ``f6be2b23bc3b07ef``).

Outline and placement (both runs)
---------------------------------

Synthesis of the RTL at eight banks gives 57,142 cells and 16,418 flops. The floorplan stage
reads::

    cell_area_um2                  10612.13
    macro_area_um2                 23033.47
    die_um                           388.80 x 194.40
    core_um                          384.48 x 190.08
    utilization_pct                   46.04
    bank_pitch_um                    48.060
    channel_um                       14.546
    north_strip_um                    21.84
    south_strip_um                    79.92

Placement gives +62.3 ps (d8-r1) and +66.4 ps (d8-r2) with ideal clocks, 47.8% and 47.7%
utilization after placement, 246 spare groups (3.61% of the cell area) over all 112 tiles with rows, and
eight scan chains of 2,082 and 2,083 flops. The floorplan check passes all 12 items on d8-r2's
placement (``make check-floorplan VARIANT=d8``), pin sides, macro orientation and the 33.3% M7
reservation among them, and its bad case fails as it must. The clock tree of d8-r2 has an
insertion delay of 461 to 516 ps at SS, with the port registers within 13.2 ps of their mean
(37.0 ps in d8-r1, whose tree differs only by placement).

The pictures of the runs at global route, cells coloured by unit, are ``runs/d8_r1.png`` and
``runs/d8_r2.png``, drawn from each run's ``global_route.def`` by ``flow/layout_picture.py`` with
the run and commit in their titles.
The bank datapath spreads around the whole row, into the north strip at both ends, because a
channel's rows (12.39 um wide) hold only part of each bank's 800 or so registers. The allocator
sits in the centre channels and the tracker at the west end of the south strip.

d8-r1: IR beside the completion queue RAM
-----------------------------------------

The first floorplan routed globally without overflow, and met setup at SS with +41.2 ps. Our
IR estimate then read, with the macros at the specification's power and at their Liberty
power::

    spec     VDD: Percentage drop  : 2.87 %    VSS: Percentage drop  : 2.10 %
    liberty  VDD: Percentage drop  : 3.00 %    VSS: Percentage drop  : 2.46 %

The worst cells were the completion queue RAM's clock buffers at its north-west corner
(308.8, 33.8 um), at 0.679 V. With three pairs, the channel's centre pair lies over the queue
RAM, where there are no rows and so no via stacks, and the nearest stacks to the cells west of the
RAM stood about 8 um away at the outer pair. Away from the queue RAMs the drop still reached
2.2% on VSS, in channel rows about 6 um from a stack.

Three pairs were themselves a fallback. Five pairs of 1.6 um straps 6.0 um apart, which would
have kept A0's density of M9, lost most of their VDD straps in the grid builder without a
message: of each channel's five VDD straps only the first remained whole, with via pads left
where two others had been, while all VSS straps were drawn. 1.44 um straps lost them too.

d8-r2: five pairs of 1.2 um straps
----------------------------------

With 1.2 um straps the grid builder drew all ten straps a channel. At 6.0 um out it dropped
62 stacks along the east halo edge of the completion queue RAM, where the VDD strap left only
0.08 um of rows beside the halo. At 6.2 um out nothing was dropped, and the outer pairs keep
0.99 um from the M7 stripes. These grids were tried on D8's scan database with a scratch copy
of ``flow/pdn.tcl``, which is not kept. d8-r2 with the committed grid reads::

    spec     VDD: Percentage drop  : 1.05 %    VSS: Percentage drop  : 1.13 %
    liberty  VDD: Percentage drop  : 1.08 %    VSS: Percentage drop  : 1.68 %

The worst VDD cells are now clock leaf buffers at (285.6, 39.7 um), and the worst VSS ones
are the queue RAMs themselves at the Liberty power.

The extra stacks cost the router a little. Its resource fell by 3%, and the tracks over the
adjusted capacity rose, while no gcell edge ran short of tracks in either run:

========================================  ==============  ==============
Global route                              d8-r1           d8-r2
========================================  ==============  ==============
Edges short of tracks                     0               0
Tracks over the adjusted capacity         2,546 on 2,484  3,584 on 3,512
                                          edges           edges
Tightest area                             105% at         103% at
                                          (158.5, 82.1)   (160.7, 82.1)
Usage M4 / M6                             30.8% / 31.7%   31.2% / 31.0%
Wire length                               1,366,933 um    1,344,987 um
Setup WNS, TNS at SS                      +41.2 ps, 0     +39.4 ps, 0
Hold WNS                                  +10.8 ps        +10.7 ps
Clock tree WNS (flow's report)            +7.5 ps         +14.6 ps
========================================  ==============  ==============

The tightest area lies at the foot of channel 3, beside the pin edge of bank 3's west RAM. The
worst setup path at global route comes from ``eg_tready`` (400 ps budget) into the enable of
egress's fold clock gate, which is clocked 233 ps earlier than the mean of the port registers.

Tracks against the plan
-----------------------

The route stage counts the nets that cross each bank column at the row's middle (north to
south) and each channel's centreline (east to west), from their global-route guides. d8-r2:

=======  ==================  =====================  =====================
Channel  Row middle, used    South strip, used of   Row band, used of
         of free (M3, M5,    free (M4, M6)          free (M4, M6)
         M7)
=======  ==================  =====================  =====================
0        52, 81, 48 of       35 of 1,665, 12 of     171 of 1,840, 70 of
         404, 1,000, 606     1,249                  1,380
1        123, 143, 84 of     452, 242               284, 185
         404, 1,000, 461
2        171, 228, 140       633, 374               428, 289
3        176, 253, 130       627, 349               379, 201
4        159, 190, 126       673, 369               371, 183
5        151, 202, 116       630, 331               371, 189
6        141, 173, 99        238 of 965, 152        284, 140
7        63, 89, 65 of       49 of 965, 19          179, 64
         404, 1,000, 605
=======  ==================  =====================  =====================

North to south the busiest bank column (3) carries 559 nets across the row's middle against
1,866 free tracks, more than the plan's 414 because the allocator and part of the host ingress
sit in the centre channels. East to west the traffic is flatter than the plan assumed: the
busiest centreline (channel 2) is crossed by 1,724 nets on M4 and M6, the plan's centre channels
by 1,556 and 1,596 against its 1,847 and 1,828, and the outer channels by more than it counted,
because the bank logic and the tracker spread along the row. The busiest layer at any
centreline is M4 in the south strip at channel 4, at 40%. A0's route stage at commit 2ff55ce
reads up to 605 of 1,260 M4 tracks (48%) in its lower south strip (60.48 um), so D8's taller
strip leaves it less crowded east to west than A0.

A0 unchanged
------------

A0 was built in the same build folder before the first change (commit 2aad77e) and after the
last (commit 2ff55ce), with every stage forced to run again, and its DEFs compared:

==========================  ================================================================
File                        sha256, the same before and after
==========================  ================================================================
Synthesized netlist         ``92756b5c67167885671f1dfe4d6e3e4e12d150686168b68d048d30bce487d680``
Floorplan DEF               ``7aebd6ffc992ff71fef4553fa0f5e4bef24fd8400e18cf9d37d0842b149fa7e9``
Grid DEF                    ``e3f2466ad8540c7af5df03c6bb1f8cd34ad15270bbb686e1f115485ff2a26381``
Placement DEF               ``a4e2b3a421498355a7d079570db1a7afff323c12c01f1bf4f6f32f61a5d7d7e6``
Clock tree DEF              ``f6d8242df314e3d64c0d925fff02cbff440a16bbb6d096248e2480df57197cbb``
Route DEF                   ``8652e99cd060643036476b1390c0a422fd560c991513a1a6693345553460ad2f``
==========================  ================================================================

The route stage of A0 ran with its detailed routing as before, since that stage's script
changed. Its later stages and its GDS were not rebuilt.

Not checked
-----------

Nothing of D8 was routed in detail, extracted or run through sign-off, so its slack rests on
global-route estimates and the RAM views, which are typical only. The IR figures are our own
estimate, not sign-off's ``ir`` check. The D8 limits have no outline goal yet. From this
floorplan it would be a die area of 75,583 um2 (388.80 x 194.40 um).

Next
----

* Detailed routing of d8-r2, where the channel mouths beside the centre (channel 3, 103% at
  global route) and the queue RAMs' pin edges are the places to look first.
* A fence or region for each bank's datapath beside its channel, which would keep the bank logic
  out of the north strip and shorten the bank clock gates' trees, as the plan's clock budget
  section suggests for A0.
* The grid builder's loss of VDD straps at 6.0 um spacing is unexplained and worth a small case
  of its own before the grid changes again.
