D8F with D8's pins (d8f-r4)
===========================

D8F must take D8's place on the chip, so its LEF must be D8's. d8f-r1 and d8f-r2 kept D8's
outline, macros and M7 stripes, but their pins were placed by ``place_pins``, which follows
the netlist. Against D8's released LEF (d8-r5, as ``runs/views_d8.csv`` lists it) the
LEF of d8f-r2 had the same size, pins and pin order, but 806 of its 844 signal pins lay
elsewhere on the same edges, for example::

    clk           D8 at (0.042, 50.028) um   d8f-r2 at (0.042, 38.796) um
    eg_tdata[0]   D8 at (214.860, 0.042)     d8f-r2 at (259.788, 0.042)

Fix
---

``make d8-pin-table VARIANT=d8`` writes the signal pins of D8's final DEF into
``flow/d8_pins.txt`` (``scripts/pin_table.py``), and only after checking that the DEF is the one
that ``runs/views_d8.csv`` lists. The table was written from that DEF (SHA-256 f68ebc13...).
With ``PIN_TABLE`` set, which only D8F does, the floorplan places each pin from the table by
``place_pin`` instead of ``place_pins``. D8F's floorplan DEF then holds all 844 pins as D8's
does, status included.

d8f-r4 is d8f-r2's flow with D8's pins, built by ``make gds VARIANT=d8f THREADS=4`` from the
working tree that commit 6c1ebc9 recorded.

Result
------

The new pins changed the placement, and the ECO stage ended at +5.7 ps::

    round 1: 1416 nets routed again, setup 3.9603271484375004 ps, hold 10.2552490234375 ps
    round 2: 124 nets routed again, setup 20.0950927734375 ps, hold 10.2552490234375 ps
    round 3: 1224 nets routed again, setup 5.6766357421875 ps, hold 10.255218505859375 ps

Its worst path is the host port's slot decode, and the last two cells before the register are
buffers that the ECO stage puts in to keep 25 ps of hold on every input path
(``final/paths_setup.txt``, cut)::

      13.40   898.30 v hw_tuser[9] (in)
      29.10   927.40 v rebuffer661/Y (BUFx12f_ASAP7_75t_SL)
                       ... 7 cells
      10.09  1128.94 v _105793_/Y (NOR2x1_ASAP7_75t_SL)
      22.55  1151.49 v port_hold31469/Y (BUFx2_ASAP7_75t_L)
      21.09  1172.58 v port_hold31851/Y (BUFx2_ASAP7_75t_L)
       0.04  1172.62 v u_hw_ingress.slot_onehot_q[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
               5.68   slack (MET)

Those buffers go in at the D pin of each input path's register, with no regard to setup. Hold
repair keeps the ECO margin since d8f-r2, but this port hold repair of our own did not. In
d8f-r2 they happened to miss the worst paths.

What it decided
---------------

With an ECO setup margin, a port hold buffer now goes on the pin nearest the register, along
the input's shortest path, through which setup keeps the margin after the buffer's 25 ps
(commit 644347a). Where no such pin exists it still goes at the D pin. That layout is d8f-r5.

Not checked
-----------

Sign-off was not run on d8f-r4.
