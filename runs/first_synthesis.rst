First synthesis and the bank count
==================================

The first synthesis of the full RTL (commit 6e7a6a6, ``tools/synth.tcl``, SS corner, LVT and
SLVT, every register kept) was run at each accepted bank count on build copies of the
package. The sustained workload (``+test=workload``) then ran at each count for six seeds in
the simulator, and the address map test passed at all three.

==========  ========  ======  ============  ===========  ================  ==============
NUM_BANKS   Cells     Flops   Cell area     Macro area   Workload figure   Rebuild cycles
                              (um2)         (um2)        (6 seeds)         (seed 1)
==========  ========  ======  ============  ===========  ================  ==============
6           52,613    14,325  8,367         17,062       960 to 964        3,163
7           56,870    15,371  9,153         19,814       977 to 979        2,841
8           58,272    16,417  9,421         22,565       986 to 987        2,566
==========  ========  ======  ============  ===========  ================  ==============

All three counts reach the goal of 950 beats per 1,000 cycles on the lower port, so the
plan's rule (the count that comes nearest 50,000 cells among those that reach the goal) sets
``NUM_BANKS`` to 6: twelve slots in 12 ``fakeram_256x128`` macros, plus the two queue macros.
The workload at 7 and 8 stays in make (``make sim-banks``).

Two things were seen that the rule does not weigh. The worst single window of 1,000 cycles in
the workload is 879 beats at 6 banks against 947 at 8, while a relocation and a flush pass run
together, so the interface now states the goal as an average over the workload. Each inbound
port holds about 2,000 registers (port register, skid buffer and four 256-bit window entries),
about twice the plan's estimate, which is most of the gap between the plan's 53,000 cells at 8
banks and the 58,272 measured.

At 6 banks the floorplan first failed: the south strip (60.48 um) is lower than the two queue
macros stacked (67.2 um), so ``flow/floorplan.tcl`` now stands them side by side with a pin
channel. Placement then gave these figures (commit e62f57d):

=============================  =====================
Item                           Value
=============================  =====================
Die                            347.76 x 173.88 um
Core                           343.44 x 169.56 um
Start utilization              46.07%
Bank channel                   23.78 um
North and south strips         20.76 and 60.48 um
Scan chains                    8, of 1,817 to 1,818 flops
Spare groups                   217 (3.61% of cell area), 85 tiles covered
Placed WNS, TNS at SS (func)   +21.9 ps, 0 (ideal clocks)
Utilization after placement    48.18%
=============================  =====================

The workload of commit 6e7a6a6 sent the first half of its rebuilds round robin, beat by beat,
whose 15 beats of a row merge into one operation. With every rebuild's members at random the
figures are lower, and six banks miss the goal (run record *Sustained rate with members at
random*).
