D8F at 1.2 GHz (d8f-r5)
=======================

d8f-r5 is the D8F layout that we hand on. It is D8's flow at 833 ps with three changes of
D8F's own: the port nets are held in the tree stage, so that every port keeps its buffer; the
ECO stage repairs setup to a 40 ps margin and pads hold only where that margin stays, port
hold buffers included; and the pins are D8's, from ``flow/d8_pins.txt``. The held port nets
and the margin come from d8f-r2, the pins and the place of the port hold buffers from d8f-r4.
``make gds VARIANT=d8f THREADS=4`` built it
in ``build/d8f`` at commit 644347a, from d8f-r1's synthesis (the RTL is B0's at eight banks, as
in d8-r5). Up to routing it is d8f-r4, since only the ECO stage changed. The stages took 2 s
(floorplan, scan swap and grid), 24 s (placement), 48 s (tree), 35 s (routing), 41 s (ECO)
and 13 s (final).

.. image:: layout_d8f.png
   :alt: Routed layout d8f-r5 of askim_rre D8F, cells coloured by unit

The picture is d8f-r5's final DEF, drawn by ``make layout-picture VARIANT=d8f RUN=d8f-r5``
(the small view) at commit 644347a.

Results
-------

Figures are the flow's own after extraction unless marked as sign-off's.

=====================================  ======================  ======================
Figure                                 d8f-r1                  d8f-r5
=====================================  ======================  ======================
Standard cells, SLVT share             82,957, 17.3%           81,946, 14.4%
Cell area (um2), utilization           13,112.6, 49.7%         13,001.0, 49.5%
Hold buffers, port hold buffers        6,005, 85               6,067, 131
Setup WNS at SS / TT / FF (ps)         +19.0 / +102.3 /        +35.2 / +117.1 /
                                       +146.4                  +161.7
Hold WNS at SS / TT / FF (ps)          +24.0 / +14.8 / +10.0   +26.5 / +15.7 / +10.3
Sign-off setup at SS / TT / FF,        +12.1 / not read /      +3.2 / +89.6 / +136.0
func (ps)                              not read
Sign-off hold at SS / TT / FF (ps)     +19.0 / +14.7 / +9.9    +26.2 / +15.7 / +10.2
Sign-off setup at SS, shift (ps)       +2,597                  +2,563
Insertion, late, min / mean / max      449 / 471 / 492         413 / 442 / 457
at SS (ps)
Insertion, late, mean at TT / FF (ps)  not read                351 / 303
Port registers from their mean,        17.2 / 13.6 / 12.4      18.8 / 14.8 / 13.8
SS / TT / FF (ps)
Sign-off port registers from their     18.2 / 15.1 / 16.5      not read
mean, SS / TT / FF (ps)
Sign-off electrical                    fails at hw_tvalid      not read
Router markers                         0                       0
IR estimate at the specification's     1.50% / 1.52%           1.57% / 1.32%
macro power, VDD / VSS
IR estimate at the Liberty macro       1.50% / 1.68%           1.57% / 1.67%
power, VDD / VSS
LEF against D8's released LEF          806 pins elsewhere      byte for byte the same
=====================================  ======================  ======================

Insertion and port registers of d8f-r5 are ``make clock-insertion VARIANT=d8f``, one session a
corner, with D8F's own constraints. Its SS figures equal those of the final stage's
``clock.txt``, from which d8f-r1's are taken (the baseline record read d8f-r1 with D8's
constraints, at 413 / 442 / 463 ps). The IR figures are ``make ir VARIANT=d8f``. The hold
buffer counts are the ``hold*`` and ``port_hold*`` instances of the final DEF. ``make check-cells VARIANT=d8f``
passes all four items (SLVT 14.4%, spares 3.21% of the cell area, all 112 tiles, 249 spare
flops on ungated leaves), and ``make check-floorplan VARIANT=d8f`` all 12, each with its bad
case failing. ``make check-lef VARIANT=d8f`` passes on the views of d8f-r5, and its LEF has the
SHA-256 of D8's (c8b8f292...).

The ECO stage ran its three rounds::

    round 1: 1420 nets routed again, setup 28.9661865234375 ps, hold 10.255218505859375 ps
    round 2: 92 nets routed again, setup 23.6307373046875 ps, hold 10.2552490234375 ps
    round 3: 65 nets routed again, setup 35.203094482421875 ps, hold 10.2552490234375 ps

It ended short of its 40 ps margin, at +35.2 ps, with hold at +10.3 ps at FF. Timed one
corner at a time, as sign-off times it, input paths keep at least 38.3 ps of hold
(``hw_tdata[155]`` at FF, a scratch session on the final database and SPEF, not kept).

Sign-off
--------

We started ``signoff run signoff/askim_rre_d8f.toml --only slack,electrical,clocks -j 4 --out
build/signoff/d8f_r5`` at 23:50 UTC on commit dec8106 (the flow of 644347a), with 33 GB of
memory available. It ended at 00:00:50 without a verdict, when the machine was cleared for a
release run. Its log holds only its first line, and no new run could be started after that.
By then the timer had written its reports of the functional mode at all three corners and of
scan shift at SS (``timing/MODE/CORNER/sta.tsv`` and ``setup.rpt``), with the parasitics of
its own extraction. Electrical and clocks had not run, nor had shift at TT and FF.

Those reports read, in ns::

    func SS  worst  max  0.003222   u_hw_ingress.slot_onehot_q[1]$_SDFF_PP0_/D  from hw_tuser[9]
    func SS  worst  min  0.026207
    func TT  setup 0.089577, hold 0.015689 (u_alloc.fold_issue_row_q[6]/SI)
    func FF  setup 0.135991, hold 0.010167 (u_tracker.state_q[0]/SI)
    shift SS setup 2.563381, hold 0.026207

Setup meets at every corner, but by 3.2 ps at SS, not by the 20 ps that we aimed at. Hold
meets with 10.2 ps at FF, and the input paths keep 38.7 ps of hold there (``hw_tdata[5]``).
All 47 port endpoints within 40 ps of failing at SS are input paths, on the three ports:
22 from ``hw_``, worst +3.2 ps, 14 from ``mbr_``, worst +16.4 ps, and 11 from ``eg_tready``,
worst +18.4 ps. No internal endpoint is below +37.6 ps (``u_alloc.fold_issue_data_q[33]``).

Why sign-off reads the ports 36 ps lower
----------------------------------------

A port path starts at the clock arrival of the reference register that ``at_mean_arrival``
picks, and that pick depends on the session. Sign-off, one corner at a time, takes
``u_egress.eg_tuser_q[7]`` at SS (414.3 ps midway between early and late), and launches the host
inputs at its late arrival, 444.7 ps. The final stage of the flow, with three corners loaded,
launches them at 414.6 ps. The same path then reads +39.4 ps in the flow and +3.2 ps in
sign-off: 30.1 ps from the reference and about 6 ps from the extraction. In d8f-r1 the two
references lay 3.8 ps apart (441.2 and 445.0 ps), which is why this did not show before.

The ECO stage repairs the ports against the flow's reference, so it sees 30 ps of setup that
sign-off does not, and it also pads hold that sign-off does not need. Its guard for port hold
buffers let two of them stand at the D pin of ``slot_onehot_q[1]`` (sign-off's
``timing/func/SS/setup.rpt``, cut, in ns)::

    0.4447   u_egress.eg_tuser_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)    reference
    0.9147 v input external delay
    0.9563 v rebuffer661/Y (BUFx12f_ASAP7_75t_SL)
    0.9901 v hold29469/Y (BUFx2_ASAP7_75t_L)
    1.0206 v hold29470/Y (BUFx4_ASAP7_75t_L)
                 ... 3 cells
    1.1284 ^ hold30971/Y (BUFx2_ASAP7_75t_L)
    1.1475 ^ port_hold31476/Y (BUFx2_ASAP7_75t_L)
    1.1664 ^ port_hold31615/Y (BUFx2_ASAP7_75t_L)
    1.1664 ^ u_hw_ingress.slot_onehot_q[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    1.2218 ^ u_hw_ingress.slot_onehot_q[1]$_SDFF_PP0_/CLK, capture
    0.0032   slack (MET)

Five hold buffers take 136 ps of this path. The reference is launched late and the capture
register clocked early, with no common path credited between them, which costs the path 56 ps
(444.7 against 388.8 ps).

Next fix
--------

The ECO stage of D8F should time the port paths against the reference that sign-off picks,
one corner a session, both for the setup margin and for the 25 ps of port hold, which sign-off
exceeds by about 14 ps at FF. With the ports judged as sign-off judges them, the hold buffers
on the host decode (136 ps on the worst path) have room to go, and the 40 ps margin reaches
the ports as it reaches the internal paths (+37.6 ps in sign-off). A second lever is a later
clock at the host decode registers, by a delay buffer on their leaves, within the 40 ps that
``make clock-insertion`` allows the port registers (18.8 ps used at SS). Neither was run.

Paths near the limit
--------------------

``make path-classes VARIANT=d8f PATH_WINDOW_PS=60 PATH_CLASSES_DIR=build/d8f/path_classes_60``
finds no failing endpoint at SS and 102 within 60 ps, 98 of them between taps::

    class                      in window  worst ps  end unit       cells  hold buf ps
    port mbr_                  3          55.9      u_mbr_ingress  9      73
    port hw_                   16         47.9      u_hw_ingress   9      114
    port eg_                   3          54.0      u_egress       10     133
    allocator grant            61         40.2      u_alloc        28     96
    ingress decode and window  18         35.2      u_hw_ingress   27     61
    other                      1          44.4      u_mbr_ingress  21     29

The host decode and the allocator grant stay the closest classes, as in d8f-r1. The RTL and
synthesis changes of the record *D8 at 1.2 GHz before any change* were not needed.

The other variants
------------------

Every D8F change is chosen by ``VARIANT=d8f`` in ``flow/flow.mk`` (``LAYOUT_SETTINGS_d8f`` and
``PIN_TABLE_d8f``), and A0, B0 and D8 take the same path through the scripts as before. In the
same build folder, ``make check-manifest VARIANT=d8 THREADS=4`` rebuilt D8 from its sources in
3 min 15 s and ``make check-manifest THREADS=4`` rebuilt A0 in 2 min 41 s, at commits 644347a
and dec8106, whose flow is the same, and all 12 views and the DEF of each match ``runs/views_d8.csv`` and
``runs/views_a0.csv``. ``make d8-pin-table VARIANT=d8`` on that D8 rebuild wrote
``flow/d8_pins.txt`` again without a change.

Not checked
-----------

Sign-off's electrical and clocks checks were not run to a verdict on d8f-r5, nor its slack
check in shift mode at TT and FF, since the run was stopped. The port buffers are there by
construction (every port but the six unread host inputs meets a buffer, or an inverter at six
``scan_out`` pins, in the final DEF), which is what d8f-r1's electrical failure asked for, but
sign-off has not judged them. The other checks (power, ir, drc, lvs, antennas, routing,
logic, function) were not run, nor the Liberty check, scan shift, equivalence and
``make signoff-d8f``. Power at 833 ps was not measured. The RAM timing views are typical only,
so every path through a RAM is an estimate.
