Askim-RRE integration notes
===========================

Askim-RRE is delivered as one hard block, ``askim_rre``, placed beside the flash channel fabric. It
is built with ``NUM_BANKS`` = 6, so it holds 12 slots in 12 ``fakeram_256x128`` macros, plus two
``fakeregfile_128x64`` queues. The outline is a 2:1 rectangle of 347.76 x 173.88 um with its long
edges north and south, and the block has one clock at 1.1 GHz. Signals use M1 to M7, a third of M7
is kept free for a chip-level bus, and M8 and M9 carry the block's power. What the ports carry is
specified in the Askim-RRE interface page, and how the block is built in the Askim-RRE plan.

Ports and sides
---------------

Pins on the north and south edges are on M5, and pins on the west edge on M4. The floorplan
places each group inside the span below, measured from the die's south-west corner.

==================  =================================================  =====  ===================
Group               Ports                                              Side   Span (um)
==================  =================================================  =====  ===================
Member (inbound)    ``mbr_tvalid``, ``mbr_tready``, ``mbr_tdata``,     South  x = 4.00 to 169.88
                    ``mbr_tuser``, ``mbr_tlast``
Egress (outbound)   ``eg_tvalid``, ``eg_tready``, ``eg_tdata``,        South  x = 177.88 to 343.76
                    ``eg_tuser``, ``eg_tlast``
Host-write          ``hw_tvalid``, ``hw_tready``, ``hw_tdata``,        North  x = 86.94 to 260.82
(inbound)           ``hw_tuser``, ``hw_tlast``
Clock and reset     ``clk``, ``rst_n``                                 West   y = 6.16 to 58.64
Scan                ``scan_en``, ``scan_in[7:0]``,                     West   y = 6.16 to 58.64
                    ``scan_out[7:0]``
==================  =================================================  =====  ===================

The member port faces the fabric and the host-write port comes from across the die, which is why
they sit on opposite edges. The west pins lie beside the south strip, below the macro row. Every
output is driven from a register. The LEF gives each pin's exact place.

Clock and reset
---------------

``clk`` is the only clock, in both modes of the plan's Clocks and modes section. ``rst_n`` is
active low and may be asserted at any time, with no timing against ``clk``. Its assertion drops
``mbr_tready``, ``hw_tready`` and ``eg_tvalid`` at once through gates, so no transfer completes in
that cycle. Its release is synchronised inside the block by two flops, so ``clk`` must run while
``rst_n`` is low and for two edges after it rises. The inbound readies rise once the banks have
been cleared, as the interface page's Reset section states. A chunk cut short on egress by a
reset is never resent, and the receiver must drop it.

Port timing
-----------

The port budgets and what they leave inside the block are given in the plan's Port budgets
section. They count from the mean clock arrival at the block's port registers, not from its
``clk`` pin. Inputs are timed as driven by ``BUFx4_ASAP7_75t_L`` and outputs into 5 fF, and a
weaker driver or a larger load at the chip takes time out of the outside budget. The minimum delay
is 0 on every port.

The budgets hold under one condition on the chip's clock tree. The tree must deliver ``clk`` to
the block's pin earlier than to the neighbouring registers by the block's own insertion delay, so
that the block's port registers and the neighbours' registers are clocked together within the
chip's skew budget. A tree that reaches the block's pin at the same time as the neighbours'
registers clocks the port registers one insertion delay late. Outputs then lose that time from
their budget, and inputs lose it from their hold margin.

=========================================  ==================================================
Clock figure                               Value
=========================================  ==================================================
Insertion delay, pin to port registers     391 ps at SS, 309 ps at TT, 265 ps at FF (mean)
Port registers around their mean arrival   within 29.6 ps at SS, 26.4 at TT, 25.3 at FF
=========================================  ==================================================

The figures are those of the final layout r18 (``runs/clock_tree.rst``). Over all registers the
insertion delay at SS runs from 392 to 459 ps, with a mean of 429 ps. The chip's tree should
plan for the port registers' mean.

Routing over the block
----------------------

A third of the M7 tracks is kept for a chip-level bus. They are reserved as five vertical stripes
over the five inner bank boundaries, each 23.17 to 23.23 um wide and the die's full height,
measured from the die's south-west corner:

======  ==========================
Stripe  x (um)
======  ==========================
1       47.792 to 71.024
2       105.072 to 128.240
3       162.288 to 185.456
4       219.504 to 242.736
5       276.784 to 299.952
======  ==========================

Together they hold 1,812 of the block's 5,434 M7 tracks (33.3%, ``make check-floorplan``). In
the LEF the stripes are left open on M7, and the block's own M7 routing between them is one
obstruction. The chip may route north to south through those stripes on M7 and nowhere else below
M8. M8 and M9 over the block carry its power mesh. B0 keeps the stripes as they are.

Power
-----

VDD and VSS reach the block as its M8 and M9 mesh, with M9 straps running north to south in
five VDD and VSS pairs over each bank channel. The LEF gives the supply pins. The
block's static IR drop is analysed with each rail fed at flip-chip bumps about 50 um apart, so the
chip's bump plan must give each rail at least that density over the block. Because M9 is thin,
a sparser pattern raises the drop inside the block.

The specification's 2.5% per rail is the block's own share, from its supply pins to its cells.
The chip's grid from the bumps to those pins drops a further amount, and since the two add, the
chip's IR budget must hold its own drop within what remains after the block's share.

The macro power taken for the analysis is given in the plan's Power grid section.

=====================================  ===================================================
Power figure                           Value
=====================================  ===================================================
Block power at the sign-off workload   113.0 mW at TT (sign-off ``power``, r19)
Static IR drop per rail                1.67% on VDD, 1.34% on VSS (own estimate, r19)
=====================================  ===================================================

The block power is sign-off's: the cells' 94.0 mW from the workload's activity and the fake
macros' Liberty views, plus the specification's 19 mW for the macros, which sign-off adds on top.
The IR figures are our own estimate at the specification's macro power (``runs/power_grid.rst``);
sign-off's own ``ir`` check counts the macros' Liberty power as well and reads 5.13% at a queue
RAM, which ``signoff/pending`` lists. With the macros at the specification's power it read 1.70%
on VDD and 1.88% on VSS (``runs/six_bank_closure.rst``).

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. They hold every flop but
the four of the two reset synchronisers, spare flops included, and are stitched by location after
placement and put in clock tree order after the tree is built. In the final A0 layout (r21)
chain 0 holds 1,816 flops and the other seven 1,817 each, 14,535 in all, and B0 keeps them
unchanged. ``scan_en`` high shifts them in shift mode and also opens every clock gate, so all
chains shift together. Shift is timed at 200 MHz as its own mode (``constraints/shift.sdc``). In
functional mode ``scan_en`` must be held low. ASAP7's scan flops have only an inverted output, so
each flop inverts: a chain of an even length passes its input through, one of an odd length
inverts it. ``make scan-shift`` shifts patterns through every chain of the final netlist with the
kit's cell models and checks what comes out. The RTL ties ``scan_out`` low until the chains are
stitched.

Firmware rules
--------------

The block orders packets against member beats but not against host beats, so firmware must keep
these rules:

* Member beats for a rebuild slot may follow its ``OPEN_REBUILD`` at once, because packets and
  member beats take effect in member-port order.
* Host beats for a parity slot are sent only after the ``COMMAND`` record of its ``OPEN_PARITY``
  has been received.
* A ``FLUSH`` is sent only after every host write that it covers has been accepted and every
  relocation that it covers has returned its ``RELOCATED`` record.
* A rebuild slot whose members cannot all arrive is closed with ``DISCARD``. Its ``ABANDONED``
  record frees it.
* A slot is opened again only after the record of its last job. An open of a busy slot is refused
  with ``OPEN_BUSY``.
* Every ``COMMAND`` record's refused bit is checked, since a refused packet has no other effect.
* In A0, host beats win every bank conflict with member beats, so firmware throttles host writes
  while rebuilds run. B0 bounds the member's losses in hardware (see B0 below), and firmware may
  relax that throttling on B0 parts.

Views handed over
-----------------

``make views`` writes the views of one routed layout into a ``views`` folder beside the layout
folder: A0's final layout by default (``build/flow/views``), B0's with ``REV=b0``
(``build/b0/views``), or any other folder that holds ``askim_rre.odb``, ``.def``, ``.v``,
``.spef`` and ``.gds`` with ``LAYOUT=FOLDER``. The views are not kept in git. ``make manifest
REV=a0 RUN=r19`` lists every file with its size, SHA-256, the layout's run and the commit that
wrote it in ``runs/views_a0.csv``, which is committed in their place.

=================================  ==========================================================
File                               Content
=================================  ==========================================================
``askim_rre.gds``                  Full layout, the final DEF with the kit's cell layouts. The
                                   SRAM macros are empty, because the kit has no layout for them.
``askim_rre.lef``                  Outline, signal pins, VDD and VSS pins on M9, obstructions
                                   over M1 to M8 with the M7 stripes left open
``askim_rre_ss.lib``,              Timing model at each corner
``askim_rre_tt.lib``,
``askim_rre_ff.lib``
``askim_rre.v``                    Final netlist without fill and tap cells, scan chains
                                   stitched, spares included
``askim_rre_ss.spef``,             Parasitics of the final layout, the same in all three files
``askim_rre_tt.spef``,
``askim_rre_ff.spef``
``askim_rre_func.sdc``,            The block's constraints for each mode, as read on the final
``askim_rre_shift.sdc``            layout
=================================  ==========================================================

Each timing model is written in a session of its own, with only its corner loaded. With several
corners loaded, the fast model took the slow corner's clock-to-output, which would hide hold
misses at the parent. The models are also written from the functional SDC without its
``set_driving_cell`` lines, because the parent gives its own drivers and a driving cell at the
block's ports would be counted into every arc (about 25 ps on the clock input).

ASAP7 has one set of extraction rules, so the SPEF files of the three corners hold the same
parasitics. They are named by corner so that a parent's flow finds one for each.

The SDC files in ``constraints/`` take the port budgets from the mean clock arrival through the
sign-off command's helper. The views hold the same budgets as plain ``set_input_delay`` and
``set_output_delay`` lines, with the port register nearest the mean arrival at SS as their
``-reference_pin``, so they can be read without the helper.

``make check-lef`` holds the LEF to its layout: every signal pin on the side and layer of the
table in Ports and sides, VDD and VSS on M9 only, M1 to M8 obstructed, and M7 obstructed but for
the layout's reserved stripes, which must take a third of the width at least. It is seen to fail
on three copies of the LEF with one fault each: a host-write pin on the east edge, M7 obstructed
over the stripes, and VDD on M8.

The A0 views were built from layout r19 (``runs/views_a0.csv``), and its LEF passes
``make check-lef``. B0's views have not been built yet. The timing models have not been compared
with flat timing of the block at a parent.

Layer comparison of A0 and B0
-----------------------------

B0 changes metal only, so ``make compare-layers`` compares the two GDS files (``A0_GDS`` and
``B0_GDS``, the final layouts by default) by XOR on every layer below M1 and fails on any
difference. Below M1 counts every GDS layer but M1 to M9 and the vias V1 to V9, with all their
datatypes: wells, fins, gate and gate cut, active, selects, threshold implants, LIG, LISD, V0,
SDT, cell boundaries and the die area. On the r19 GDS against a copy of itself all 17 such layers
are the same. ``make compare-layers-moved-cell`` moves one cell of A0 by one site and must see the
comparison fail: with an ``INVx1`` moved 0.054 um east, 13 of the 17 layers differ. The
comparison takes about four minutes on four threads. It has not yet run on B0.

The sign-off results of both revisions are handed over with the views.
