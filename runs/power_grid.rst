Power grid: routing markers and IR drop
=======================================

Markers on the grid
-------------------

The first detailed route of the full design (r04, RTL of commit f5beba5, 2026-12-20,
``build/backend/flow/route``) converged on the signals and still ended with 17,464 markers::

    [INFO DRT-0199]   Number of violations = 17464.
    [WARNING DRT-9910] 17464 violations are left after 5 rounds; this layout does not close.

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

======================================================  ========  ========  =========
Grid and bumps (estimate)                               VDD       VSS       Power
======================================================  ========  ========  =========
First grid, VDD rows at 25 um, VSS rows at 50 um (r04)  1.87%     2.41%     71.2 mW
M8 mid-row, bump rows a quarter pitch in from the edges 1.89%     2.06%     71.2 mW
Same, M8 0.1 um wide and eight via columns              1.76%     1.91%     71.2 mW
Final layout r07 (M8 and M9 on their centre lines)      1.99%     2.06%     73.9 mW
======================================================  ========  ========  =========

The worst spots lie in the dense south strip (egress, clock leaves) under the M7 bus stripes.
No via stack may pass M7 inside a stripe, so the rails there run about 25 um between stacks,
twice as far as anywhere else, and the clock leaves and egress registers there draw the most.
The feed pattern mattered most for VSS: with three rows of VSS bumps against four of VDD, the
top of the core lay 40 um from the nearest VSS bump. Wider M8 straps and more via columns gave
little and cost vertical tracks, so they were left out.

Not checked
-----------

These are estimates of our own, with uniform switching. Sign-off's ``ir`` check takes the power
of the workload on the final netlist and the kit's resistances, and its figure is the one that
counts. No layout at ``NUM_BANKS`` = 6 has reached this stage yet.
