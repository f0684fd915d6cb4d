D8L with gated RAM clocks (d8l-r1)
==================================

D8 spends 62.1 of its 113.2 mW in the RAMs, and 95% of that is the charge that the kit's
RAM views put on the clock pin at every edge, whatever ``ce_in`` says (*Where D8's power goes*).
The bank RAMs are enabled in 42% of the cycles of the workload and the queue RAMs in 0.1 to
0.3%, so most of the charge falls in cycles without an access. d8l-r1 is D8 with that charge
removed at its cause: each RAM's clock passes through a clock gate enabled by the RAM's own
enable.

Changes against D8
------------------

``eco/d8l_ram_clock_gates.patch`` is applied to D8's source copy after both changes' patches
(``make d8l-source VARIANT=d8l``). It touches the two SRAM wrappers and their instances only.

- ``rre_sram_256x128`` clocks its macro through an ``rre_clock_gate`` whose enable is the
  macro's ``ce_in`` net, so the macro sees an edge in exactly the cycles in which it reads or
  writes. Its contents and read port change only at such an edge, so every port behaves as in
  D8, cycle for cycle.
- ``rre_sram_2p_128x64`` has one gate on ``wclk`` enabled by ``wen_in`` and one on ``rclk``
  enabled by ``ren_in``.
- Each gate's test enable is ``scan_en``, so in scan shift the RAMs are clocked every cycle, as
  in D8. The banks and egress pass ``scan_en`` down.

The locked bench passes unchanged on the copy (sign-off's lock, design and bench checks, 15 of
15 bench runs, at commit e9716ff). ``make ram-clock-gates VARIANT=d8l`` counts, in the workload,
the edges at all 20 macro clock pins against their ports' access cycles: every pin rises exactly
in its access cycles (bank RAMs 41.7 to 42.0% busy, command queue 0.11%, completion queue
0.29%). Its bad case holds bank 5's ``u_sram_hi`` gate open and fails on that pin alone with
10,402 edges in cycles without access.

In the flow, D8's tree stage takes each RAM's clock pin off the tree and hangs it on the tap of
its bank channel through a buffer of its own, about 50 ps ahead of the registers that feed it.
``flow/cts.tcl`` now treats a clock gate whose gated clock reaches only macro clock pins the
same way: the gate leaves the tree, stands at its RAM's clock pin, and the RAM's buffer clocks
the gate. A0, B0, D8 and D8F have no such gate, and their rebuilds after the change matched
their manifests (``make check-manifest`` for each, at commit 0227d56).

D8L also takes D8's pins from ``flow/d8_pins.txt`` as D8F does, and its flow repairs the port
paths against the register that sign-off takes at SS (``PORT_REFERENCE_CORNER=ss``,
``flow/port_reference.tcl``). With three corners loaded, ``at_mean_arrival`` picks the register
least far from the mean at all three, which in D8F lay 30 ps early at SS, so D8F's flow read
+35.2 ps where sign-off read +3.2 ps. D8L's constraints ``constraints/func_d8l.sdc`` are
``constraints/func.sdc`` with that choice added. Sign-off never sets the corner, so it reads
them as D8's.

``make gds VARIANT=d8l THREADS=8`` built d8l-r1 in ``build/d8l`` at commit e9716ff. Its first
try stopped in the tree stage, since the RAM gates are held from repair and the database refused
to connect their clock pins; the stage now releases each gate for the connection. The stages
took 8 s (synthesis), 2 s (floorplan, scan swap, grid), 20 s
(placement), 53 s (tree), 40 s (routing), 21 s (ECO) and 10 s (final).

.. image:: d8l_r1.png
   :alt: Routed layout d8l-r1 of askim_rre D8L, cells coloured by unit

The picture is d8l-r1's final DEF, drawn by ``make layout-picture VARIANT=d8l RUN=d8l-r1``.

Results
-------

D8's figures are sign-off's from its release 1.1.1 run. D8L's are sign-off's partial runs on
d8l-r1 (``--only power`` and ``--only slack,clocks,electrical``, each with its own folder)
unless marked as the flow's.

=======================================  ======================  ======================
Figure                                   D8 (d8-r5)              D8L (d8l-r1)
=======================================  ======================  ======================
Power at TT on the workload (mW)         113.2                   73.6
RAM power, with leakage (mW)             62.1                    22.7
Clock network / registers /              12.6 / 20.4 / 18.1      12.5 / 20.4 / 17.9
combinational (mW)
Leakage (mW)                             2.55                    2.57
Setup at SS / TT / FF (ps)               +52.1 / not recorded /  +53.0 / +150.9 / +193.9
                                         not recorded
Flow's setup at SS (ps)                  +64.3                   +55.4
Hold at SS / TT / FF (ps)                +21.6 / +14.7 / +10.1   +26.4 / +15.3 / +9.4
Standard cells, SLVT share               80,828, 7.2%            81,523, 8.5%
Cell area (um2)                          not recorded            12,918.2
Port hold buffers (ECO stage)            223                     249
Spares                                   247 groups, 3.22%       247 groups, 3.21%
RAM clock pins' lead over their          38 (mean)               -28 to +31
registers at SS (ps)
=======================================  ======================  ======================

The power is 39.6 mW below D8's, and 39.4 mW of it is the RAMs, against the 39.35 mW that
D8's split predicted (27.5 mW from the bank RAMs, 11.8 mW from the queue RAMs). The sixteen
new gates and their wires add 0.1 mW to the clock network. The saving rests on the kit's RAM
views, which charge a full access at every clock edge. A real memory draws less when it is
not selected, so its real saving would be smaller, and D8L's 73.6 mW is an estimate like D8's
113.2 mW.

The flow's setup at SS is within 2.4 ps of sign-off's, on the same path (``eg_tready`` into the
enable of egress's output gate, +55.4 ps in the flow and +53.0 ps in sign-off). D8's flow read
12 ps more than its sign-off.

Gated RAM clocks
----------------

The gate adds its delay between the RAM's buffer and its clock pin, and the tree stage only
delays a RAM that comes out early, so the RAMs lose most of their 50 ps lead. Banks 5, 6 and 7
and the completion queue are clocked up to 28 ps after their registers at SS. Hold repair pads
the RAM inputs instead, and every RAM path and every gate meets its checks at all three corners
(``make ram-gate-timing VARIANT=d8l``, one session a corner, ``runs/ram_gate_timing_d8l_r1.txt``):

=========================  ========  ========  ========
Worst slack (ps)           SS        TT        FF
=========================  ========  ========  ========
Gating check, setup        84.8      306.5     427.9
Gating check, hold         281.5     195.4     144.3
Into the RAMs, setup       173.7     350.4     442.0
Into the RAMs, hold        40.4      27.8      19.6
Out of the RAMs, setup     420.7     503.0     545.3
Out of the RAMs, hold      134.1     130.4     125.1
=========================  ========  ========  ========

Sign-off's own timing of the same endpoints reads 102.0, 318.0 and 434.2 ps for the gating
setup and 15.1 ps for the hold into the RAMs at FF, 4.5 ps below the flow's SPEF. The RAMs'
timing views are typical only, so these figures are estimates. The worst gating setup is the
completion queue's write gate, whose enable comes from the member port's payload register.

Open
----

- The lost lead costs hold buffers at the RAM inputs and read time. Clocking the RAM gates
  from earlier in the tree would restore it; d8l-r1 meets every check without it, so it was not
  tried.
- Only sign-off's partial runs judged d8l-r1 here. The whole run is in *D8L sign-off, release
  1.3*.
