D8F own checks on d8f-r1
========================

``make signoff-d8f`` runs D8's own checks on D8F, one more that holds D8F's LEF to D8's, and
then D8F's whole sign-off. We ran each own check alone with ``VARIANT=d8f THREADS=4`` at commit
e879917 on the baseline layout d8f-r1 (run record *D8F baseline layout*), copied with its
stage stamps into our build folder, so no stage ran again. ``make views VARIANT=d8f`` wrote its
views in 31 s. The whole ``make signoff-d8f`` and its sign-off run were not run.

Results
-------

=====================================  =======  ==================================================
Check (``make ... VARIANT=d8f``)       Result   Figures on d8f-r1
=====================================  =======  ==================================================
``check-floorplan``                    pass     12 of 12 items, bad case fails on ``hw_tdata[0]``
``check-cells``                        pass     SLVT 17.3%, spares 3.19% of the cell area, 249
                                                groups in all 112 tiles with rows
``clock-insertion``                    pass     port registers within 23.4 / 17.2 / 17.7 ps of
                                                their mean at SS / TT / FF (at most 40)
``clock-insertion-bad``                pass     fails at 118.3 ps, on the delayed register
``spare-tiles``, ``spare-tiles-bad``   pass     249 groups, every tile covered; the emptied
                                                tile (column 0 row 0) fails
``check-lef``                          pass     22 of 22 items, each of the three bad copies fails
``check-lef-d8``                       fail     806 of 846 pins differ from D8's
``scan-shift``                         pass     8 chains, 16,670 flops, no bit out of place; the
                                                cut chain 7 has 136 of 256 bits out of place
``ir``                                 pass     1.50% / 1.52% (VDD / VSS) at 1.64 and 0.55 mW,
                                                1.50% / 1.68% at the Liberty power; four times
                                                that fails at 6.30% on VSS
``liberty-check``                      pass     worst -1.89 ps on an arc (setup, ``hw_tuser[9]``),
                                                -1.58 ps on slack (``eg_tvalid``)
``liberty-check-bad`` (both)           pass     fail by up to 48.24 ps (port drivers) and
                                                36.26 ps (no derates) on an arc
``check-manifest``                     fail     no ``runs/views_d8f.csv`` yet
``check-manifest`` with a manifest of  pass     12 files match; the changed SDC fails
d8f-r1 in the build folder
=====================================  =======  ==================================================

Clock insertion is timed with ``constraints/func_d8f.sdc`` and the Liberty parent at 833 ps.
The Liberty check passes on all 6,682 figures, as D8's does. The IR estimate's specification
setting is the specification's 1.5 and 0.5 mW scaled to 1.2 GHz. Sign-off has no power report
of D8F yet, so the Liberty setting stays at D8's 3.13 and 6.05 mW. Internal power grows with
the clock, so the Liberty figure for D8F will be somewhat higher.

Pins against D8
---------------

``check-lef-d8`` compares D8F's LEF with the LEF of D8's release (``runs/views_d8.csv``, run
d8-r5). Outline, pin names, pin order in the file, supply pins and the eight M7 obstructions
are the same, but 806 of the 842 signal pins sit elsewhere::

    PASS reference: build/d8/views/askim_rre.lef: 134967 bytes, sha256 c8b8f2927d181eb2; runs/views_d8.csv: 134967 bytes, sha256 c8b8f2927d181eb2 (run d8-r5, commit 007f2efd9861)
    FAIL pin clk: shapes M4 (0 38.784 0.084 38.808), reference M4 (0 50.016 0.084 50.04)
    FAIL pin eg_tdata[0]: shapes M5 (259.776 0 259.8 0.084), reference M5 (214.848 0 214.872 0.084)
    FAIL pin shapes: 806 of 846 pins differ, the first 20 listed

Every group stays on its side and in its region, which is why ``check-lef`` and
``check-floorplan`` pass. The floorplan gives ``place_pins`` each group's region and lets it
choose the slots from the netlist, and D8F's netlist differs from D8's. D8F's floorplan must
therefore place each pin where D8's LEF has it, and not call the pin placer for D8F. Until it
does, ``make signoff-d8f`` stops at this check, since ``signoff/pending`` does not list it.

The bad case moves ``eg_tvalid`` by 0.288 um along the south edge. Because the check already
fails on d8f-r1, the target never reaches it there. With D8's own LEF in place of D8F's the
check passed all 6 items, and the bad copy then failed on that pin alone::

    FAIL pin eg_tvalid: shapes M5 (258.432 0 258.456 0.084), reference M5 (258.144 0 258.168 0.084)
    FAIL pin shapes: 1 of 846 pins differ

We compare against D8's LEF itself, as D8's flow writes it (built when it is missing, a whole
D8 layout in a clean checkout), and hold that file to its size and SHA-256 in
``runs/views_d8.csv``. The fingerprint alone can only tell whether two files are the same
bytes, and it cannot say which pin moved. Reading both LEFs names every difference. The
fingerprint check ensures that the reference is the released D8 and not some other build.

Not checked
-----------

Sign-off was not run (29 GB of memory were available, under the 32 GB that a partial run needs
here), so D8F still has no power report. ``runs/views_d8f.csv`` is to be written from D8F's
final layout with ``make manifest VARIANT=d8f RUN=...``. The manifest of d8f-r1 was written
into the build folder only, to test the target.
