Askim-RRE release 1.0
=====================

Release 1.0 hands over both steppings of ``askim_rre``: A0, the spare-cell tape-out, and B0, its
metal-only respin with member priority and the sticky ``CRC_FAILED`` status bit. In B0 a member
beat loses at most four bank conflicts in a row to host writes, counted for each beat.

Commits
-------

The release commit is de88143. Every file that a build reads is that of this commit, and
``make signoff`` ran once, as one command, in a clean clone of it with an empty build folder.
Later commits add the derivative D8 (release 1.1's work), which changes
the shared scripts under a variable and the bound of one check in the ``member_priority`` run,
and this release's records and manifests. At the later head, A0's and B0's rebuilt views and
DEFs still match both manifests (``make check-manifest`` in the working build at commit
23fd810).

Sign-off runs
-------------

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
     - not yet run at this commit
   * - B0, release bars
     - ``signoff run signoff/askim_rre_b0.toml --release``
     - not yet run at this commit

Open items
----------

The release runs of the sign-off command (``--release``) have not been made at the release
commit. They must run one at a time with nothing else on the machine, about an hour each, and
did not fit into the session that made the whole runs; they are to run on the same build. The
earlier B0 release run, at commit ee488d3, passed with the first B0 patch, and A0's earlier
release run was stopped before its end.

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
--------------------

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
