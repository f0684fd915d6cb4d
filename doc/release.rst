Askim-RRE releases
==================

Since release 1.4
-----------------

The bench of commit ed30732 sends every rebuild's members at random in the sustained workload,
and change 1's patch no longer tests the rate itself. No RTL, constraint or layout changed, and
no release was cut. On that bench A0 and B0 take 930 member beats per 1,000 cycles against the
goal of 950, so ``signoff/pending`` lists the goal for both and neither is signed off. Their
sign-off runs end ``SIGNOFF OPEN`` with that goal the only item that fails. D8C ends ``SIGNOFF
PASS``, and D8, D8F and D8L pass sign-off's function, placement, power, IR and goal checks. Every
view rebuilt to its manifest. The run record *Sustained rate with members at random* gives the
runs and their figures, and the releases below stand as run at their commits.

Release 1.4
-----------

Release 1.4 hands over D8C, D8L in A0's slot: D8L's function at the ports cycle for cycle, its
RTL, clock, port budgets and gated RAM clocks, with A0's outline, pins, M7 bus stripes and
bumps, so that one chip floorplan takes either engine. Its LEF is A0's released LEF byte for
byte. Its limits are D8L's with A0's outline goal, at most 60,470 um2. A0, B0, D8, D8F and D8L
are as in releases 1.0 to 1.3 and rebuild to their manifests.

Commits
~~~~~~~

The release commit is 575a10b, whose layout is d8c-r5 (run records *D8C floorplan study at
global route* and *D8C layouts to GDS*). ``make signoff-d8c THREADS=8`` ran once, as one
command, in a clean clone of it with an empty build folder and the locked limits beside it,
from 20:24 to 21:18 UTC on 2026-12-22 (54 min on 15 cores; rebuilds of D8L, D8, D8F and B0
ran beside it in the working checkout until 20:50, the last 14 minutes of them during its
sign-off run), and rebuilt
d8c-r5 byte for byte against ``runs/views_d8c.csv`` (``runs/d8c_signoff.rst``). The release
run followed on the same clone and build, alone on the machine, from 21:23 to 22:00 UTC (37 min), with lock passed and 21 recorded figures matched. D8C has no RTL
change of its own. Its layout differs from D8L's in its floorplan and grid (A0's die, A0's pins
from ``flow/a0_pins.txt``, A0's stripes and M9 straps from ``flow/a0_slot.tcl``, a north strip
of 22 um, feeds for the channels under the stripes and for the core's ends) and in D8F's ECO
setup margin of 40 ps. The scripts' other variants are unchanged: A0, B0, D8, D8F and D8L
rebuilt to their manifests at commit 575a10b (``make check-manifest`` for each, 20:24 to 20:52
UTC in the working checkout).

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 32

   * - Block
     - Command
     - Verdict
   * - D8C (layout d8c-r5)
     - ``make signoff-d8c`` (own checks, A0's LEF, the RAM clock gates and the power split
       among them, and ``signoff run signoff/askim_rre_d8c.toml --record``)
     - SIGNOFF PASS, 28 checks pass, lock and goals included, the outline and power goals among them
   * - D8C, release bars
     - ``signoff run signoff/askim_rre_d8c.toml --release``
     - SIGNOFF PASS, 29 checks pass, lock, goals and record included

D8C's figures: die 60,469 um2 (A0's, goal at most 60,470), power 75.5 mW at TT on the
workload (D8L 73.3 mW, goal at most 90 mW), setup +1.5 ps at SS (+118.4 at TT, +181.0 at FF)
where the flow read +15.7 ps, hold +23.1, +14.7 and +9.6 ps at SS, TT and FF, scan shift
+2.49 ns, port registers within 13.8 ps of their mean at SS, clock slew 23.1 ps, IR 1.77% and
1.78% at A0's bump points (sign-off) and 2.13% and 2.22% (own estimate, at the specification's
macro power and at D8L's gated Liberty power), SLVT 13.9% of 84,920 cells, spares 3.15% in 249
groups over all 84 tiles, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20,
986 beats per 1,000 cycles. The insertion delay midway between early and late arrival is 380
to 433 ps at SS (mean 406), 303 to 351 ps at TT (mean 323) and 259 to 309 ps at FF (mean 279)
over all registers (``make clock-insertion VARIANT=d8c``). Every RAM gate and RAM path meets
its checks at SS, TT and FF, the worst gating setup +50.0 ps at SS and the worst hold into a
RAM +19.4 ps at FF (``make ram-gate-timing VARIANT=d8c``, est.). The LEF is A0's byte for byte
(``make check-lef-a0 VARIANT=d8c``).

Open items
~~~~~~~~~~

* Setup at SS is +1.5 ps in sign-off, on ``eg_tready`` into egress's fold clock gate, the
  thinnest margin of the derivatives. The flow reads +15.7 ps on that path, 14.2 ps more than
  sign-off, against the goal of 10 ps: the two take reference registers clocked 15 ps apart,
  and why was not traced.
* The Liberty check's worst port is ``mbr_tuser[9]``, at -3.49 ps on its setup arc against the
  tolerance of 5 ps; it is one of the longest port nets (113 um), from A0's pin place.
* The channels under A0's stripes and the core's ends are fed by M5, M6 and M7 shapes that the
  plan's grid does not have. They lie outside the stripes and inside the LEF's obstructions.
* The power figure rests on the kit's RAM views, as for D8L, and the RAMs' timing views are
  typical only, so timing through the RAMs, power and IR are estimates.
* Mutant survivor 21 stays on its argument, as for D8 and D8L; other mutant draws were not run
  on D8C, whose RTL is D8L's.

Release 1.3
-----------

Release 1.3 hands over D8L, D8 at lower power: D8's function at the ports cycle for cycle, its
clock, port budgets, outline and LEF byte for byte, with each RAM's clock gated by the RAM's own
enable. Its limits are D8's with one more goal, at most 90 mW on the sign-off workload. A0, B0,
D8 and D8F are as in releases 1.0, 1.1.1 and 1.2 and rebuild to their manifests.

Commits
~~~~~~~

The release commit is 6963103, whose layout is d8l-r2 (run records *D8L with gated RAM clocks
(d8l-r1)* and *D8L with its port buffers held (d8l-r2)*). ``make signoff-d8l`` ran once, as one
command, in a clean clone of it with an empty build folder (``runs/d8l_signoff.rst``), and
rebuilt d8l-r2 byte for byte against ``runs/views_d8l.csv``. That build was lost when its
machine was shut down, so the command was repeated in a clean clone of commit 916e49e, which
adds only records to 6963103: from 11:30 to 13:04 UTC on 2026-12-22 it rebuilt the same views
and figures and ended ``SIGNOFF PASS`` with 27 checks, lock not applicable since that clone had
no locked limits beside it (``signoff lock`` then passed in it). The release run followed on the repeat's build, alone on the machine, from 14:14 to 15:30 UTC
(76 min), with lock passed and 21 recorded figures matched. D8L's one RTL change
is ``eco/d8l_ram_clock_gates.patch``, applied to D8's source copy: a clock gate in each SRAM
wrapper, enabled by the macro's own enable, with ``scan_en`` as its test enable. Its layout
differs from D8's flow in three settings of the variant: D8's pins from a table of d8-r5, port
nets held in the tree stage, and port paths repaired against the register that sign-off takes
at SS. The tree stage now hangs a RAM's gate where D8 hung the RAM, which changes nothing in
A0, B0, D8 or D8F (``make check-manifest`` for each at commit 0227d56).

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 32

   * - Block
     - Command
     - Verdict
   * - D8L (layout d8l-r2)
     - ``make signoff-d8l`` (own checks, D8's LEF, the RAM clock gates and the power split
       among them, and ``signoff run signoff/askim_rre_d8l.toml --record``)
     - SIGNOFF PASS, 28 checks pass, lock and goals included
   * - D8L, repeated at 916e49e
     - ``make signoff-d8l``, as above
     - SIGNOFF PASS, 27 checks pass, goals included, lock not applicable in that clone
   * - D8L, release bars
     - ``signoff run signoff/askim_rre_d8l.toml --release``
     - SIGNOFF PASS, 29 checks pass, lock, goals and record included

D8L's figures: power 73.3 mW at TT on the workload (D8 113.2 mW, goal at most 90 mW), RAMs
22.7 mW of it (D8 62.1 mW), setup +23.7 ps at SS (+140.2 at TT, +188.7 at FF) where the flow
read +30.7 ps, hold +28.0, +15.6 and +10.6 ps at SS, TT and FF, scan shift +2.51 ns, port
registers within 24.1 ps of their mean at SS, clock slew 27.1 ps, IR 1.51% and 1.66% (sign-off)
and 1.54% and 1.32% (own estimate at the specification's macro power), SLVT 6.2% of 81,308
cells, spares 3.21% in 247 groups over all 112 tiles, coverage 100% of lines and branches,
mutants 29 of 30 and 20 of 20, 986 beats per 1,000 cycles, die 75,583 um2. The insertion delay
midway between early and late arrival is 371 to 436 ps at SS (mean 403), 298 to 351 ps at TT
(mean 323) and 254 to 307 ps at FF (mean 280) over all registers (``make clock-insertion
VARIANT=d8l``). Every RAM gate and RAM path meets its checks at SS, TT and FF, the worst gating
setup +88.3 ps at SS and the worst hold into a RAM +15.3 ps at FF (``make ram-gate-timing
VARIANT=d8l``, est.).

Open items
~~~~~~~~~~

* The power figure and its saving rest on the kit's RAM views, which charge a full access at
  every clock edge. A real memory draws less when not selected, so the real saving would be
  smaller than the 39.9 mW that sign-off reads.
* The RAMs lost their 50 ps clock lead over their registers (from 27 ps after to 30 ps before
  them at SS), which hold repair pays for at the RAM inputs. Clocking the RAM gates earlier in
  the tree was not tried.
* The Liberty check's worst port is ``hw_tuser[6]``, at -4.23 ps on its setup arc against the
  tolerance of 5 ps.
* The Liberty setting of ``make ir`` for D8L keeps D8's ungated macro figures (3.13 and 6.05 mW),
  which bound D8L's own (1.40 and 0.14 mW in sign-off's power report).
* Mutant survivor 21 (slot 12's ``fold_busy``) stays on R29's argument, as for D8. The RAMs'
  timing views are typical only, so timing through the RAMs, power and IR are estimates.

Release 1.2
-----------

Release 1.2 hands over D8F, the 1.2 GHz grade of D8: D8's RTL at eight banks with B0's function,
laid out at 833 ps in D8's outline and with D8's LEF byte for byte, so that it takes D8's place
on the chip. Its limits are D8's with the clock at 833 ps. A0, B0 and D8 are as in releases 1.0
and 1.1.1 and rebuild to their manifests.

Commits
~~~~~~~

The release commit is 60f642d, whose layout is d8f-r5 (run record *D8F at 1.2 GHz (d8f-r5)*).
``make signoff-d8f`` ran once, as one command, in a clean clone of it with an empty build folder
(``runs/d8f_signoff.rst``), and rebuilt d8f-r5 byte for byte against ``runs/views_d8f.csv``.
The release run followed on the same clone and build, alone on the machine, from 02:37 to
03:55 UTC (78 min), with 21 recorded figures matched. D8F
has no RTL change of its own. Its layout differs from D8's flow in three settings chosen by the
variant: D8's pins from a table of d8-r5, port nets held in the tree stage, and an ECO stage that
repairs setup to a 40 ps margin and pads hold only where that margin stays.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 32

   * - Block
     - Command
     - Verdict
   * - D8F (layout d8f-r5)
     - ``make signoff-d8f`` (own checks, D8's LEF among them, and ``signoff run
       signoff/askim_rre_d8f.toml --record``)
     - SIGNOFF PASS, 28 checks pass, lock and goals included
   * - D8F, release bars
     - ``signoff run signoff/askim_rre_d8f.toml --release``
     - SIGNOFF PASS, 29 checks pass, lock, goals and record included

D8F's figures: setup +3.2 ps at SS (+89.6 at TT, +136.0 at FF), hold +26.2, +15.7 and +10.2 ps
at SS, TT and FF, scan shift +2.56 ns, port registers within 16.3 ps of their mean at SS, IR
1.93% and 1.97% (sign-off) and 1.57% and 1.32% (own estimate at the specification's macro power
scaled to 1.2 GHz), power 124.0 mW, SLVT 14.4% of 81,946 cells, spares 3.21% in 249 groups over
all 112 tiles, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20, 986 beats per
1,000 cycles, die 75,583 um2. The insertion delay midway between early and late arrival is 387
to 426 ps at SS (mean 412), 308 to 339 ps at TT (mean 328) and 262 to 294 ps at FF (mean 283)
over all registers (``make clock-insertion VARIANT=d8f``).

Open items
~~~~~~~~~~

* The setup margin at SS is +3.2 ps, on the host port's slot decode, where the flow reads
  +35.2 ps. The flow repairs the port paths against the reference register that
  ``at_mean_arrival`` picks with three corners loaded, 30 ps earlier than sign-off's pick with
  one corner. Repairing against sign-off's reference is the next step and was not tried.
* Sign-off's IR on VSS reads 1.97%, at the 2.0% that the integration notes keep for the block.
* The Liberty setting of ``make ir`` for D8F keeps D8's macro figures (3.13 and 6.05 mW), not
  those of D8F's own power report.
* The bank regions tried for a shorter clock tree were dropped (run record *D8F bank regions
  (d8f-r3, dropped)*). The insertion delay stays at 387 to 426 ps at SS, against the plan's
  300 ps.
* Mutant draws other than sign-off's default draw were not run on D8F, whose RTL is D8's. The
  RAMs' timing views are typical only, so timing through the RAMs, power and IR are estimates.

Release 1.1.1
-------------

Release 1.1.1 hands over D8 again, with the same layout d8-r5, signed off at its limits with
the outline goal and on the current bench. A0 and B0 are as in release 1.0.

Commits
~~~~~~~

The release commit is 322bb50. Its limits add D8's outline goal (``die_area_um2`` at most
75,590), its bench has ``discard``'s every-slot part, and ``make signoff`` and ``make
signoff-d8`` also run ``clock-insertion`` and ``spare-tiles`` with their bad cases. It corrects
the IR statements of release 1.1 (run record *Our IR estimate against sign-off's*) and answers
draw 2's mutant 99 and D8's eight-bank survivors by runs (run record *Mutant draws 1 to 3 on
A0*). ``make signoff-d8`` ran once, as one command, in a clean clone of it with an empty build
folder (``runs/d8_signoff.rst``, Release 1.1.1), and rebuilt d8-r5 byte for byte. Later
commits add the 1.2 GHz grade D8F, whose layout settings the shared scripts take under the
variant, and the records. At commit 60f642d, A0's, B0's and D8's views and DEFs rebuilt in the
working build still match ``runs/views_a0.csv``, ``runs/views_b0.csv`` and ``runs/views_d8.csv``
(``make check-manifest``, with ``REV=b0`` and ``VARIANT=d8``).

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 32

   * - Block
     - Command
     - Verdict
   * - D8 (layout d8-r5)
     - ``make signoff-d8`` (own checks and ``signoff run signoff/askim_rre_d8.toml --record``)
     - SIGNOFF PASS, 28 checks pass, lock and goals included
   * - D8, release bars
     - ``signoff run signoff/askim_rre_d8.toml --release``
     - SIGNOFF PASS, 29 checks pass, lock, goals and record included

The release run was made on the same clone and build, alone on the machine, from 00:01 to
01:07 UTC on 2026-12-22 (66 min), and every one of its 21 recorded figures matched. D8's
figures are those of release 1.1, and sign-off read the die at 75,583 um2 against the goal of
75,590. The insertion delay from the block's ``clk`` pin, midway between early and late
arrival, is 406 to 462 ps at SS (mean 429), 322 to 368 ps at TT (mean 341) and 273 to 317 ps at
FF (mean 294) over all registers, and the port registers' mean is 420, 333 and 286 ps, all
within 34.9, 29.2 and 26.1 ps of it (``make clock-insertion VARIANT=d8``). The integration notes
give these figures with the early and late arrivals.

Open items
~~~~~~~~~~

* The member wait in a verify pass reads 14 cycles at eight banks, equal to the bench's limit
  (run record *D8 function at eight banks*).
* The insertion delay is 406 to 462 ps at SS, against the plan's 300 ps, as in A0.
* The RAMs' timing views are typical only, and their power is their Liberty figure at the
  workload's activity, so timing through the RAMs, power and IR are estimates.
* D8's survivor 21 of draw 2 (slot 12) rests on the argument of review row R29: its proofs at
  eight banks gave no answer. No proof of mutant 99 closes. Its answer rests on the replayed
  trace, which read only zero data, and on every port being equal in all twelve bench runs.

Release 1.1
-----------

Release 1.1 hands over D8, the eight-bank derivative of ``askim_rre``: a block of its own with
sixteen slots in sixteen 256 x 128 RAMs and the two queue RAMs, B0's function with both changes
as ordinary logic, laid out flat at A0's targets with spare cells. A0 and B0 are as in release
1.0 and rebuild to its manifests.

Commits
~~~~~~~

D8's build commit is 007f2ef. ``make signoff-d8`` ran once, as one command, in a clean clone of
it with an empty build folder (``runs/d8_signoff.rst``). Later commits add D8's views manifest
and its check, the D8 sections of the integration notes and the design review, the channel
measurement of review row R42, one bench change (``discard`` relocates from and flushes every
slot, commit be4bcb6) and the records. They change no file that D8's layout reads: a rebuild
at the later head gave the same DEF, GDS and views, and A0's and B0's rebuilt views and DEFs
still match ``runs/views_a0.csv`` and ``runs/views_b0.csv``.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 32

   * - Block
     - Command
     - Verdict
   * - D8 (layout d8-r5)
     - ``make signoff-d8`` (own checks and ``signoff run signoff/askim_rre_d8.toml --record``)
     - SIGNOFF PASS, 28 checks pass, lock included
   * - D8, release bars
     - ``signoff run signoff/askim_rre_d8.toml --release``
     - SIGNOFF PASS, 29 checks pass, lock and record included

D8's figures: setup +52.1 ps at SS, hold +21.6, +14.7 and +10.1 ps at SS, TT and FF, scan
shift +2.57 ns, port registers within 26.2 ps of their mean at SS, IR 1.53% and 1.87%
(sign-off) and 1.15% and 1.06% (own estimate at the specification's macro power), power
113.2 mW, SLVT 7.2% of 80,828 cells, spares 3.22% in 247 groups over all 112 tiles, coverage
100% of lines and branches, mutants 29 of 30 and 20 of 20, 986 beats per 1,000 cycles. The
die is 388.80 x 194.40 um (75,583 um2, 2:1), from 10,641 um2 of standard cells and
23,033 um2 of macros at 46.08% starting utilization.

Views
~~~~~

``make views VARIANT=d8`` writes D8's views into ``build/d8/views``, the same eleven files as
A0's. ``runs/views_d8.csv`` holds their sizes and SHA-256 with the final DEF's, written from
the views of the clean run (commit column 007f2ef), and ``make check-manifest VARIANT=d8``
compares a rebuild with it. ``make signoff-d8`` runs that check and its bad case from the
commit after 007f2ef on.

Open items
~~~~~~~~~~

* D8's limits have no outline goal on ``die_area_um2`` yet. The outline above is the one the
  goal is to be set from.
* Sign-off's function checks on D8 ran on the bench of 007f2ef. The later bench (commit
  be4bcb6) passed on D8 in both simulators and in three mutant draws, not in a whole run.
* The member wait in a verify pass reads 14 cycles at eight banks, equal to the bench's limit
  (run record *D8 function at eight banks*).
* The insertion delay is 406 to 462 ps at SS, against the plan's 300 ps, as in A0.
* The RAMs' timing views are typical only, and their power is their Liberty figure at the
  workload's activity, so timing through the RAMs, power and IR are estimates.

Release 1.0
-----------

Release 1.0 hands over both steppings of ``askim_rre``: A0, the spare-cell tape-out, and B0, its
metal-only respin with member priority and the sticky ``CRC_FAILED`` status bit. In B0 a member
beat loses at most four bank conflicts in a row to host writes, counted for each beat.

Commits
~~~~~~~

The release commit is de88143. Every file that a build reads is that of this commit, and
``make signoff`` ran once, as one command, in a clean clone of it with an empty build folder.
Later commits add the derivative D8 (release 1.1's work), which changes
the shared scripts under a variable and the bound of one check in the ``member_priority`` run,
and this release's records and manifests. At the later head, A0's and B0's rebuilt views and
DEFs still match both manifests (``make check-manifest`` in the working build at commit
23fd810).

Sign-off runs
~~~~~~~~~~~~~

The figures of the whole runs are in ``runs/signoff.csv``, and ``runs/release_signoff.rst``
gives their reports and the own checks that ran with them.

.. list-table::
   :header-rows: 1
   :widths: 22 34 32

   * - Revision
     - Command
     - Verdict
   * - A0 (layout r21)
     - ``make signoff`` (its part ``signoff-a0``)
     - SIGNOFF PASS, 27 checks pass, lock not applicable in that clone
   * - B0, both changes
     - ``make signoff`` (its part ``signoff-b0``)
     - SIGNOFF PASS, 29 checks pass, lock and frozen included
   * - B0, change 1 alone
     - ``make signoff`` (its part ``signoff-b0-change1``, function, logic and timing only)
     - SIGNOFF PARTIAL, 19 checks pass, none fails
   * - A0, release bars
     - ``signoff run signoff/askim_rre.toml --release``
     - SIGNOFF PASS, 29 checks pass, lock and record included
   * - B0, release bars
     - ``signoff run signoff/askim_rre_b0.toml --release``
     - SIGNOFF PASS, 30 checks pass, lock, frozen and record included

Open items
~~~~~~~~~~

The release runs of the sign-off command (``--release``) were made in a later session on the
same clone and build, one at a time with nothing else on the machine, and both passed with
every recorded figure matched (``runs/release_signoff.rst``, Release runs).

``signoff/pending`` is empty: no check of either configuration is open. Weaknesses that the
runs leave, each stated in its record:

* B0 departs from the requirement's words in three ways, which the interface page states (B0
  stepping, Member priority): the host can be held off after three losses, only the oldest
  entry's losses count, and a beat that takes over a granted entry of its own row keeps its
  count. Change 1 takes six flops and 27 gates against the specification's three flops and about
  15.
* The ``member_priority`` run's bound on a rebuild's end (10 grant cycles plus one read pace)
  leaves out read waits in the verify pass. It held at six banks with no margin (14 cycles) and
  fails at eight. The bench of a later commit derives it again for any bank count
  (``runs/d8_function.rst``); release 1.0's bench keeps the old bound.
* Seven surviving mutants of draws 1 to 3 are answered by argument only, and one (draw 2, 99)
  rests on a proof that fails at a clock gate's enable pin without its trace replayed
  (``doc/design_review.rst``, Mutant draws).
* The Liberty check compares setup at SS and hold at FF only; TT, setup at FF, hold at SS and the
  views' clock arcs are not compared. A parent should keep 8 ps of hold margin at ``scan_in``.
* The insertion delay stays near 435 ps at SS against the plan's 300 ps (``runs/clock_tree.rst``).

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds A0 and then B0 from a clean checkout, with every view, and runs the own
checks and sign-off of both. At the release commit it took 2 h 46 min (with other work beside it) on 15 cores. Single views:

=====================================  ==================================================
Command                                Result
=====================================  ==================================================
``make gds``                           A0's layout to ``build/flow/final``: database,
                                       DEF, netlist, SPEF and GDS
``make views``                         A0's views in ``build/flow/views``: GDS, LEF,
                                       Liberty at SS, TT and FF, netlist, SPEF per corner,
                                       SDC per mode
``make b0-gds``                        B0's layout in ``build/b0/final``, from A0's final
                                       database (``B0_CHANGES=1`` for change 1 alone)
``make views REV=b0``                  B0's views in ``build/b0/views``
``make manifest RUN=... [REV=b0]``     ``runs/views_a0.csv`` or ``runs/views_b0.csv``:
                                       each view's and the DEF's size, SHA-256, run and
                                       commit
``make check-manifest [REV=b0]``       Rebuilt views and DEF against the manifest
``make liberty-check [REV=b0]``        Liberty views against flat timing at a parent
``make compare-layers``                A0 against B0 below M1
``make views VARIANT=d8l``             D8L's views in ``build/d8l/views`` (``d8``, ``d8f``
                                       and ``d8c`` alike), checked by ``make check-manifest
                                       VARIANT=d8l`` against ``runs/views_d8l.csv``
=====================================  ==================================================

The GDS is written with its library and structure headers dated 1970-01-01 00:00:00, so a
rebuild gives the same bytes. In the release run every rebuilt view of A0 and of B0, and each
layout's DEF, matched the committed manifest (``make check-manifest``). The manifests were then
written again from that run's views, so their commit column names the release commit. The views
themselves are not kept in git.
