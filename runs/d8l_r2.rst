D8L with its port buffers held (d8l-r2)
=======================================

The first ``make signoff-d8l``, in a clean clone of commit 0227d56 with an empty build folder,
rebuilt d8l-r1 and stopped at the Liberty check, before sign-off::

    worst ss setup_arc               -5.31 ps  hw_tuser[6] rise
    FAIL ss setup_arc hw_tuser[6] rise: Liberty -185.11, flat -179.79, difference -5.31 ps
    LIBERTY CHECK FAIL: tolerance 5 ps on arcs, 10 ps on slack

In d8l-r1 setup repair had replaced the port buffer of ``hw_tuser[6]`` (``input19148`` in D8)
by a buffer placed 91 um into the block. The port net then runs 91 um before its first cell,
and the Liberty view lumps that wire into the pin's capacitance, where flat timing sees it as
a distributed wire: the parent's flop reached the pin 10.8 ps later through the view than flat.
It is the fault that D8F's first layout showed at ``hw_tvalid``, and D8F's fix serves here too:
the tree stage holds every port net (``KEEP_PORT_BUFFERS=1`` in D8L's layout settings), so
that repair may size a port buffer but not move or replace it.

``make gds VARIANT=d8l THREADS=8`` built d8l-r2 in ``build/d8l`` at commit fdd73a0, from
d8l-r1's floorplan. The layout settings count among the inputs of placement and the later
stages, so those ran again (21 s placement, 50 s tree, 45 s routing, 23 s ECO, 14 s final).

=======================================  ======================  ======================
Figure, the flow's unless marked         d8l-r1                  d8l-r2
=======================================  ======================  ======================
Setup at SS / TT / FF (ps)               +55.4 / +161.8 /        +30.7 / +151.6 /
                                         +207.4                  +204.7
Hold at SS / TT / FF (ps)                +27.6 / +15.9 / +9.9    +28.0 / +15.6 / +10.6
Worst setup path at SS                   ``eg_tready`` into      the same, and the
                                         egress's output gate    fold path into the
                                                                 allocator at +35.9
Standard cells, SLVT share               81,523, 8.5%            81,308, 6.2%
Cell area (um2)                          12,918.2                12,905.4
Port hold buffers (ECO stage)            249                     193
Port registers from their mean, SS       29.6                    33.9
(ps)
Liberty check, worst setup arc (ps)      -5.31 (fails)           -4.23 (passes)
Router markers after the ECO stage       0                       0
=======================================  ======================  ======================

Setup at SS falls by 25 ps, because the input paths now keep a buffer at the pin, but it stays
on the same path as in d8l-r1 and stays positive. ``make liberty-check VARIANT=d8l`` on d8l-r2's
views passes, with ``hw_tuser[6]`` still the worst port (-4.23 ps on its setup arc, +4.28 ps
of hold slack at FF, against tolerances of 5 and 10 ps).

.. image:: layout_d8l.png
   :alt: Routed layout d8l-r2 of askim_rre D8L, cells coloured by unit

The picture is d8l-r2 as the clean run of release 1.3 rebuilt it. d8l-r2 is the layout of
release 1.3. Its sign-off figures are in *D8L sign-off, release 1.3*,
from the second ``make signoff-d8l``, which rebuilt it in a clean clone.
