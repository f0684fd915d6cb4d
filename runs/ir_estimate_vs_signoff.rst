Our IR estimate against sign-off's
==================================

On the released layouts sign-off's ``ir`` check and our own estimate (``make ir``) read
different drops at almost the same block power. On D8 (d8-r5) sign-off reads 1.53% on VDD and
1.87% on VSS, and our estimate at the macros' Liberty power 1.16% and 1.68%. On A0 (r21) the
two are closer, 1.69% and 1.64% against 1.75% and 1.61%. Earlier records put the difference
down to sign-off adding a locked macro power to the Liberty power. That was wrong. No limits
file or configuration holds ``[power] macro_mw``, and sign-off adds nothing to the macros.

What sign-off feeds the grid
----------------------------

Sign-off's IR script (``ir/VDD.tcl`` of the run) gives every instance its total power from
its own power check, which runs the bench's workload at TT and reads the activity from it.
The RAMs get their Liberty power at that activity, and no other figure::

    power      113.2 mW on the run test=workload, mode func, corner TT   (D8, make signoff-d8)
    macros      62.7 mW: 3.13 mW for each fakeram_256x128, 6.0 mW for each fakeregfile_128x64
    VDD        average drop 2.55 mV, worst 10.7 mV at clkbuf_leaf_42_clock_tap_north (243.0, 183.9)
    VSS        average drop 3.07 mV, worst 13.1 mV at input19370 (148.5, 2.7)

Each bump is fed as the five points of the configuration's ``power.sources``, 4 um apart along
the one M9 strap under the bump's centre. Our estimate differs in both inputs. It spreads the
cell power by one activity of 10% on every net, which gives about the same total (112 mW for D8),
and it feeds each bump as a 16 um square. In D8 the M9 pairs of a channel are 6.2 um apart, so
that square covers the centre strap of its rail and the two straps of the same rail beside it
(7.2 um apart in A0, with the same result).

Each input in turn
------------------

``make ir-methods`` runs our estimate four times on the final database at the Liberty macro
power: as it stands (own), with the bumps as sign-off's points (points), with the power of
every instance taken from sign-off's power report of the workload (power), and with both. The
power report was ``power/instances.tsv`` of the sign-off run in ``make signoff-d8`` at commit
007f2ef for D8, and of the release run at commit de88143 for A0. Both were run on 2026-12-21,
on the working tree over commit 981bbbc with ``flow/ir.tcl`` and the target as this record's
commit holds them, on the final databases that the manifests of both releases match::

    D8, d8-r5        worst VDD  worst VSS  mean VDD  mean VSS  worst spot (VDD / VSS)
    own               1.16%      1.68%     1.33 mV   1.77 mV   clkbuf_3_4__f__018621_ / cpl_queue RAM
    points            1.36%      2.05%     2.59 mV   3.28 mV   clkbuf_3_4__f__018621_ / cpl_queue RAM
    power             1.53%      1.92%     1.32 mV   1.84 mV   input19161 / input19370
    both              1.75%      2.14%     2.58 mV   3.32 mV   clkbuf_leaf_42_clock_tap_north / input19370
    sign-off          1.53%      1.87%     2.55 mV   3.07 mV   clkbuf_leaf_42_clock_tap_north / input19370

    A0, r21          worst VDD  worst VSS  mean VDD  mean VSS  worst spot (VDD / VSS)
    own               1.75%      1.61%     1.62 mV   2.28 mV   FILLER_131_3111 / cpl_queue RAM
    points            2.03%      2.05%     3.28 mV   4.38 mV   FILLER_131_3111 / cpl_queue RAM
    power             1.73%      1.82%     1.53 mV   2.29 mV   clock_spine_88_buffer / clock_root_buffer
    both              2.01%      2.04%     3.18 mV   4.36 mV   clock_spine_88_buffer / cpl_queue RAM
    sign-off          1.69%      1.64%     3.04 mV   3.90 mV   clock_spine_88_buffer / clock_root_buffer

The two inputs explain different parts of the difference:

* The bump model sets the average drop. With one strap a bump in place of three, our average
  doubles and comes within 2% (D8 VDD) to 12% (A0 VSS) of sign-off's. The worst spot does not
  move.
* The spread of the power sets the worst spot. With sign-off's power per instance, our worst
  drop moves to the cells where sign-off finds it: the member port's input buffers on the south
  edge and the clock leaf buffers in D8, the clock spine and root buffers in A0. These cells
  switch every cycle in the workload, where our 10% activity makes them average.

With both inputs our estimate reads 0.2 to 0.35 points more than sign-off on the worst spot,
at the same places. Our sources are squares of 1.2 um in the solver's source list, and sign-off
makes its points pin shapes of the same size on M9. We did not trace this last difference.

Which is nearer a full analysis
-------------------------------

Sign-off's figure is. Its power comes from the workload's own activity, instance by instance,
which finds the hot spots that a single activity figure averages away, and a bump joined to one
strap is the safe assumption for a block whose chip-level bump landing is not known yet. Our
16 um square assumes that the chip's bump and its via stack reach every strap of the rail under
it, which the chip's package design decides. Our estimate stays useful as a quick check of the
grid during layout (under a minute) and as the check at the specification's macro power, which
sign-off does not run. All of these figures rest on the RAMs' Liberty power and are estimates.

On D8 our estimate at the Liberty power reads 0.37 (VDD) and 0.19 (VSS) points under
sign-off's, and on A0 0.06 over and 0.03 under, so a grid that our estimate puts near the limit
can read over it in sign-off. Both rails of every released layout stay within the
specification's 2.5% in sign-off.
