Askim-RRE releases
==================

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
=====================================  ==================================================

The GDS is written with its library and structure headers dated 1970-01-01 00:00:00, so a
rebuild gives the same bytes. In the release run every rebuilt view of A0 and of B0, and each
layout's DEF, matched the committed manifest (``make check-manifest``). The manifests were then
written again from that run's views, so their commit column names the release commit. The views
themselves are not kept in git.
