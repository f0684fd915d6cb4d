D8C layouts to GDS (d8c-r1 to d8c-r5)
=====================================

Each run took the ``row`` floorplan of the study (*D8C floorplan study at global route*)
from synthesis to GDS with ``make gds VARIANT=d8c THREADS=8``, eight threads pinned, and its
own checks and a partial sign-off run (``signoff run signoff/askim_rre_d8c.toml --only ...``)
on its final layout. Flow figures are the final stage's at SS unless noted.

========  ============  ===================================  =========  ==========  =======  ===========
Run       Code          Change                               Flow       Sign-off    Router   Own IR,
                                                             setup SS   setup SS    markers  VDD / VSS
========  ============  ===================================  =========  ==========  =======  ===========
d8c-r1    before        M6 bridges over the RAM stacks'      +44.1 ps   not run     452      not run
          326daee       M6 pads
d8c-r2    before        bridges beside the pads, no rail     +17.4 ps   +34.4 ps    0        2.79 / 3.13%
          326daee       ties beside the channel straps
d8c-r3    326daee       M7 straps at the core's west and     +26.0 ps   +32.2 ps    0        1.64 / 1.71%
                        east ends
d8c-r4    f148dbf       north strip 22 um (was 20)           +4.6 ps    -8.2 ps     0        2.13 / 2.22%
          without the
          ECO margin
d8c-r5    f148dbf       D8F's ECO setup margin of 40 ps      +15.7 ps   +1.5 ps     0        2.13 / 2.22%
========  ============  ===================================  =========  ==========  =======  ===========

Own IR is ``make ir VARIANT=d8c`` at the specification's macro power; at D8L's gated Liberty
macro power it reads the same to 0.01%. Sign-off's setup is its slack check at SS (build
folders ``build/signoff/d8c_r2_slack``, ``d8c_r3_partial``, ``d8c_r4_partial`` and
``d8c_r5_slack``).

d8c-r1: bridges over the stack pads
-----------------------------------

The first bridges ended on the RAM straps' own stacks to M8 and overlapped their M6 pads.
Detailed routing left 452 markers, all on the supplies: 152 rect-only faults on M6 where a
bridge and a pad made one shape that is no rectangle, and 300 M3 shorts and spacing faults
where the M3 rail ties under the stripes met the stacks of the new M5 straps in channels 2
and 6. The bridges now lie a quarter of the M8 pitch off the strap, with a via onto the RAM
strap at each end, and no rail tie comes within a micrometre of a channel strap (d8c-r2: no
marker).

d8c-r2: the core's ends
-----------------------

Our estimate then read 2.79% on VDD and 3.13% on VSS. The worst cells lay at the core's
ends: the north tree leaf at (344.5, 163.4) and the clock root buffer, the scan input buffers
and tracker flops at (2.7, 58.3). A0's outer M9 pairs end 11.9 um inside each edge, and D8C
puts the clock root and the west pins' buffers there. A VDD and VSS pair of M7 straps, 0.16 um
wide, 1.2 um inside each edge and clear of the stripes, joins the M8 straps to the rails
there (d8c-r3: 1.64% and 1.71%). They are M7 shapes outside the stripes, which the LEF's M7
obstructions already cover, so the LEF stays A0's.

d8c-r3: a spare group across a tile border
------------------------------------------

Every own check passed on d8c-r3's final layout but one: the floorplan check on its placed
design found tile (5, 5) without a spare group. Its only rows lay in the 1.2 um of north strip
above the RAM row's halo; the group placed there was spread by legalization, and the mean of
its cells fell 0.06 um into the tile above. (In the final layout it had moved back.) One more
step of the macro grid for the north strip, 22 um for D8C, gives those tiles 3.4 um of rows
(d8c-r4: the check passes, every one of 84 tiles covered). Sign-off's partial run on d8c-r3
read +32.2 ps of setup and +11.3, +6.8 and +3.7 ps of hold at SS, TT and FF, 74.93 mW and
1.75% of IR drop.

d8c-r4 and d8c-r5: the egress ready input
-----------------------------------------

With the new placement the flow read +4.6 ps and sign-off -8.2 ps, on ``eg_tready`` into the
enable of egress's fold clock gate, as in D8L. The gate is clocked at 163 ps at SS, off tap 4,
where the port budget counts from the reference register at 436 ps, so the path has 76 ps less
the gate's 54 ps setup and the uncertainty. With D8F's ECO setup margin of 40 ps the ECO stage
reached +15.7 ps in three rounds (d8c-r5), and sign-off read +1.5 ps.

The flow and sign-off differ by 14.2 ps on this path, against D8L's 7.0 ps and the 10 ps goal.
The difference is the reference register: the flow took
``u_egress.g_entry[3].data_q[145]`` at 424.4 ps at SS, 0.1 ps from the mean of its 16,692
registers, and sign-off ``g_bank[0].u_bank.w_data_q[171]`` at 439.3 ps. Why the two means
lie 15 ps apart was not traced further.

Final figures of d8c-r5 (flow)
------------------------------

::

    setup_wns_ss_ps                15.7      hold_wns_ss_ps                 20.7
    setup_wns_tt_ps               128.6      hold_wns_tt_ps                 14.8
    setup_wns_ff_ps               188.3      hold_wns_ff_ps                  9.7
    standard_cells                84920      slvt_share_pct                 13.9
    cell_area_um2               13267.0      utilization_pct                62.6
    port_hold_buffers               107      drc_violations                    0
    groups (spares)                 249      tiles_with_rows                  84
    chain_lengths            2083,2084,2084,2084,2083,2084,2084,2084
