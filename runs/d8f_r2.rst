D8F repair settings (d8f-r2)
============================

d8f-r2 is the first of the three attempts that the run record *D8F baseline layout* proposed.
It changes two repair settings of D8F and nothing else, and A0 and D8 keep their own path
through the scripts. It was built by ``make gds VARIANT=d8f THREADS=4`` in ``build/d8f``
from d8f-r1's synthesis, floorplan and power grid, with the flow of commit 7d10e0a. Figures
are the flow's own after extraction.

Cause
-----

Sign-off failed d8f-r1 at ``hw_tvalid``, whose port buffer the tree stage's setup repair had
folded into the gate behind it (``remap22621``, an ``AND2x6``). The ECO stage then mended 12
hold misses of up to 6.9 ps with 672 hold buffers, which took setup from +35.1 to +19.0 ps,
and sign-off read +12.1 ps.

Fix
---

The tree stage now holds the net of every port but the clock and the scan ports as soon as
the port buffers are in (``KEEP_PORT_BUFFERS``). Repair can still size a port buffer but can
no longer take it out or merge it. The scan ports are left free because the chain reorder
rewires them.

In the ECO stage, setup repair aims at ``ECO_SETUP_MARGIN_PS`` and hold repair keeps that much
setup slack wherever it pads a path. The rounds also go on while setup is under the margin.
Both settings are D8F's alone (``LAYOUT_SETTINGS_d8f`` in ``flow/flow.mk``) and count among the
inputs of every stage from placement on. We tried three margins on the same routed database:

==========================  =========  =========  =========
Figure                      30 ps      40 ps      60 ps
==========================  =========  =========  =========
ECO rounds                  2          3          3
Setup WNS at SS (ps)        +31.6      +40.6      +40.4
Hold WNS at FF (ps)         +10.3      +10.1      +10.3
Port hold buffers           112        112        123
Standard cells              82,913     82,909     83,118
==========================  =========  =========  =========

Beyond 40 ps the repair gains nothing, so the flow keeps 40 ps. d8f-r2 is the 40 ps run.

Results
-------

==================================  ===================  ===================
Figure                              d8f-r1               d8f-r2
==================================  ===================  ===================
Setup WNS at SS, tree stage (ps)    -4.7                 +17.7
Setup WNS at SS, global route       +23.8                +34.0
Setup WNS at SS, routed             +35.1                +39.8
Hold WNS at FF, routed              -6.9                 +3.1
Setup WNS at SS / TT / FF, final    +19.0 / +102.3 /     +40.6 / +111.5 /
                                    +146.4               +151.5
Hold WNS at SS / TT / FF, final     +24.0 / +14.8 /      +25.1 / +15.7 /
                                    +10.0                +10.1
Hold buffers, port hold buffers     6,005, 85            5,927, 112
Standard cells, SLVT share          82,957, 17.3%        82,909, 14.6%
Insertion at SS, min / mean / max   449 / 471 / 492      409 / 440 / 461
Port registers from their mean,     17.2 / 13.6 / 12.4   22.4 / 17.2 / 18.0
SS / TT / FF (ps)
Router markers                      0                    0
==================================  ===================  ===================

Every port but the six unread host inputs (``hw_tlast`` and ``hw_tuser[15:11]``) meets a
buffer, or an inverter at five ``scan_out`` pins, as in d8f-r1. ``hw_tvalid`` drives ``rebuffer13182``
(``BUFx6f``). The ECO stage's log shows the rounds::

    round 1: 1592 nets routed again, setup 22.9794921875 ps, hold 10.300994873046875 ps
    round 2: 108 nets routed again, setup 35.16943359375 ps, hold 10.0777587890625 ps
    round 3: 2 nets routed again, setup 40.6307373046875 ps, hold 10.0777587890625 ps

The port registers were measured by ``make clock-insertion VARIANT=d8f``, which now reads
D8F's own constraints.

What it decided
---------------

Both settings stay. The views of d8f-r2 showed that its LEF is not D8's, though: the
placement of the pins follows the netlist, and 806 of the 844 pins sit elsewhere than in D8's
LEF, on the same edges. d8f-r1 has the same fault, which ``make check-floorplan`` does not see
since it checks sides only. The record *D8F with D8's pins (d8f-r4)* follows that up.

Not checked
-----------

Sign-off was not run on d8f-r2, since its pins disqualify it. Its margin runs at 30 and 60
ps are kept as figures only.
