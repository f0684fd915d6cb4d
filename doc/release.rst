Askim-RRE release 1.0
=====================

Release 1.0 hands over both steppings of ``askim_rre``: A0, the spare-cell tape-out, and B0, its
metal-only respin with member priority and the sticky ``CRC_FAILED`` status bit.

Commits
-------

Every file that a build reads is that of commit ee488d3. Commits after it add documents and run
records only. A0's sources did not change between commit 717e489, at which its sign-off run was
made, and ee488d3: the commits between them add B0's targets, its configuration and documents,
and a rebuild of A0 at ee488d3 reuses every stage of the A0 flow (the stages are redone only when
their inputs' content changes).

Sign-off runs
-------------

Each run was made by ``make`` in a clean clone with an empty build folder. The figures of the
whole runs are in ``runs/signoff.csv``, and ``runs/release_signoff.rst`` gives their reports.

.. list-table::
   :header-rows: 1
   :widths: 22 12 34 32

   * - Revision
     - Commit
     - Command
     - Verdict
   * - A0 (layout r21)
     - 717e489
     - ``make signoff-a0``
     - SIGNOFF PASS, 28 checks pass
   * - B0, both changes
     - ee488d3
     - ``make signoff-b0``
     - SIGNOFF PASS, 29 checks pass
   * - B0, change 1 alone
     - ee488d3
     - ``make signoff-b0-change1`` (function, logic and timing only)
     - SIGNOFF PARTIAL, 19 checks pass, none fails
   * - B0, release bars
     - ee488d3
     - ``signoff run signoff/askim_rre_b0.toml --release``
     - SIGNOFF PASS with the release bars, 30 checks pass (record included)
   * - A0, release bars
     - ee488d3
     - ``signoff run signoff/askim_rre.toml --release``
     - not run to its end: stopped twice, once when three sign-off runs at once left the machine
       short of memory and once to give the machine to the B0 release run; every check it had
       reached passed

The release runs read the same layouts in the same clone, after the whole runs had written their
figures to ``runs/signoff.csv``, which the release bars compare with.

Open items
----------

``signoff/pending`` is empty: no check of either configuration is open.
B0's release run ends with the verdict above. A0's release run has not been run to its end,
which is the one open item of the release; A0's whole run ends ``SIGNOFF PASS``.

Rebuilding the views
--------------------

``make signoff`` rebuilds A0 and then B0 from a clean checkout, with every view, and runs the own
checks and sign-off of both (about five hours on 15 cores). Single views:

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
                                       each view's size, SHA-256, run and commit
``make compare-layers``                A0 against B0 below M1
=====================================  ==================================================

The manifests of this release were written at commit ee488d3 in the clone that ran the sign-off,
from the views that ``make signoff-a0`` (A0, at 717e489) and ``make signoff-b0`` (B0) had built.
The views themselves are not kept in git.
