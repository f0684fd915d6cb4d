Askim-RRE integration notes
===========================

Askim-RRE is delivered as one hard block, ``askim_rre``, placed beside the flash channel fabric, in
two steppings: A0 and its metal-only respin B0. It is built with ``NUM_BANKS`` = 6, so it holds 12 slots in 12 ``fakeram_256x128`` macros, plus two
``fakeregfile_128x64`` queues. The outline is a 2:1 rectangle of 347.76 x 173.88 um with its long
edges north and south, and the block has one clock at 1.1 GHz. Signals use M1 to M7, a third of M7
is kept free for a chip-level bus, and M8 and M9 carry the block's power. What the ports carry is
specified in the Askim-RRE interface page, and how the block is built in the Askim-RRE plan.

Release 1.1 adds D8, a block of its own with eight banks and B0's function. The D8 section at
the end gives what differs for it, and the sections before it cover A0 and B0. Release 1.2 adds
D8F, D8's 1.2 GHz grade, and release 1.3 adds D8L, D8 with its RAM clocks gated for lower power.
Both have D8's LEF and sections of their own after D8's. Release 1.4 adds D8C, D8L in A0's slot,
with A0's LEF byte for byte; its section is the last.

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
active low and is asserted asynchronously. Its assertion drops ``mbr_tready``, ``hw_tready`` and
``eg_tvalid`` through gates at any point of the cycle, since the constraints bound ``rst_n`` only
by a maximum delay of one period. The neighbours' flops that sample these outputs can therefore
see the fall inside their setup window, so the chip must reset the neighbours' side of the three
ports with the same ``rst_n``, as AXI4-Stream's ARESETn resets both ends of an interface. Its release is synchronised inside the block by two flops, so ``clk`` must run while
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

The table gives the rising edge's arrival at the clock pins from the block's ``clk`` pin, as the
lowest to the highest with the mean in parentheses. Early and late carry the 5% OCV derates of
the constraints, and midway is the middle of the two, which is how the port budgets see a
register. ``make clock-insertion`` reads it from the final database and SPEF, one corner a
session (``runs/clock_insertion_a0.txt``, on r21 at commit 50ae580, and the same figures on B0
in ``runs/clock_insertion_b0.txt``). It covers the 14,539 registers, the 910 port registers
(every register that an input port reaches or that reaches an output port through logic) and
the 16 clock pins of the RAMs.

==================================  ==================  ==================  ==================
Clock arrival (ps), A0 and B0       SS                  TT                  FF
==================================  ==================  ==================  ==================
All registers, early                348 to 403 (377)    276 to 319 (299)    237 to 274 (257)
All registers, late                 397 to 460 (434)    315 to 364 (344)    270 to 316 (296)
Port registers, early               349 to 396 (377)    277 to 312 (296)    238 to 270 (252)
Port registers, late                399 to 454 (433)    317 to 358 (340)    271 to 311 (289)
Port registers, midway              374 to 425 (405)    297 to 335 (318)    254 to 290 (270)
Macro clock pins, early             320 to 364 (343)    254 to 290 (272)    217 to 248 (231)
Macro clock pins, late              366 to 416 (392)    291 to 331 (310)    248 to 283 (264)
Port registers around their mean    within 30.7         within 21.0         within 20.0
==================================  ==================  ==================  ==================

Sign-off's ``clocks`` check on r21 takes a somewhat different set of port registers and reads
their mean at 409, 325 and 280 ps with all of them within 27.6, 21.4 and 19.1 ps. B0 keeps
A0's clock tree cell for cell, which its sign-off holds (``[frozen]`` ``clock_tree``), so the
figures stand for both steppings. The chip's tree should plan for the port registers' mean at
each corner.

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

Our analysis feeds each rail at points on the block's M9 under each bump and covers everything
from there to the cells. The package, the bumps and any redistribution above M9 belong to the
chip, and their drop adds to the block's. We share the specification's 2.5% per rail as 2.0%
for the block and 0.5% for the chip above the block's M9, so the chip's IR budget must hold its
own part over the block within 0.5%.

The macros are taken at their Liberty power, about 3.1 mW for each ``fakeram_256x128`` and
6.0 mW for each ``fakeregfile_128x64``, which is more than the specification's 1.5 mW and 0.5 mW.

=====================================  ======================================================
Power figure                           Value
=====================================  ======================================================
Block power at the sign-off workload   95.02 mW at TT for A0 r21, 95.04 mW for B0 (sign-off
                                       ``power`` on the bench of commit ed30732)
Static IR drop per rail, sign-off      1.73% on VDD, 1.66% on VSS (A0 r21 and B0, same run)
Static IR drop per rail, own estimate  1.75% on VDD, 1.61% on VSS at the Liberty power,
                                       1.74% and 1.54% at the specification's (A0 r21)
=====================================  ======================================================

The worst spots are 12.1 mV on VDD at the trunk's ``clock_spine_88_buffer`` and 11.6 mV on VSS
at an input buffer of the south edge (sign-off, r21, on the bench of commit ed30732). Until r19 the queue
RAMs stood east of the last bump column and dropped 5.1%; they now stand under the bump columns
of the two eastern bank channels (``runs/power_grid.rst``).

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

B0
--

B0 is the metal-only respin of A0 (the plan's B0 stepping and the interface page's B0 stepping
section). Every cell of A0 stays where it is, with the same pins, outline, clock tree and power
grid, so the notes above hold for both steppings unless they say otherwise. What firmware sees:

* Member priority: a member beat loses at most four conflicts in a row to the host. From the
  second grant cycle after the third loss of the member port's oldest entry, the host is held off
  that entry's bank until the entry is granted. Under host writes at one beat a cycle the member
  port waits at most 10 cycles in the bench's ``member_priority`` run, against 477 cycles and no
  bound in A0, so firmware may relax its throttling of host writes during a rebuild. The
  interface page gives the bound for a single beat, which covers member traffic for other banks
  too.
* Status bit 15, ``CRC_FAILED``: set when a relocation's CRC check fails, cleared by a
  ``STATUS_CLEAR`` packet with ``tdata[31]`` set; a set wins over a clear in the same cycle, and
  reset clears it. It reads zero in A0. The customer has not approved this change yet, and a B0
  with change 1 alone (``make b0-gds B0_CHANGES=1``) is also built and checked.

The ECO uses 44 spare cells: 33 for change 1 (six flops) and 11 for change 2 (one flop), in
six 25 um tiles. After B0, 3,022 spare cells are left, with 212 spare flops, and every tile with
rows still holds at least one group. ``runs/b0_spare_tiles.txt`` gives the cells used and left in
each tile. ``make spare-tiles`` maps the groups of a final database per tile with their cells by
kind and the reconnected ones, and fails on a tile with rows and no group: A0's 219 groups cover
all 86 tiles with rows, and B0 keeps them with 44 reconnected cells in six tiles
(``runs/spare_tiles_a0.txt`` and ``runs/spare_tiles_b0.txt``, at commit 50ae580). It puts a group
in the tile of its cells' mean place, as ``check-cells`` does, so one group that the B0 stage's
table counts in tile (2, 6) stands in tile (2, 5) there. The new paths meet timing with no hold buffer: the worst new path has +98.9 ps of
setup at SS and +17.6 ps of hold at FF, and the path through ``member_first`` into
``host_mask_q`` has +178.9 ps of setup at SS (the B0 stage's own report on r21 in the release run at
commit de88143, ``runs/release_signoff.rst``; the same figures as the stage at commit ea37c6f).

Views handed over
-----------------

``make views`` writes the views of one routed layout into a ``views`` folder beside the layout
folder: A0's final layout by default (``build/flow/views``), B0's with ``REV=b0``
(``build/b0/views``), or any other folder that holds ``askim_rre.odb``, ``.def``, ``.v``,
``.spef`` and ``.gds`` with ``LAYOUT=FOLDER``. The views are not kept in git. ``make manifest
REV=a0 RUN=r21`` lists every file with its size, SHA-256, the layout's run and the commit that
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
``set_driving_cell`` lines, because the parent gives its own drivers. With the router used here
those lines make no difference: views written with them are the same files byte for byte
(``runs/liberty_flat.rst``).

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

The views of release 1.0 were built by ``make signoff`` in a clean checkout: A0's from layout r21
(``runs/views_a0.csv``) and B0's from the same layout after the B0 stage (``runs/views_b0.csv``).
Both LEF files pass ``make check-lef``. A0's timing models have been compared with flat timing,
as the next section describes, and B0's have not.

Timing views against flat timing
--------------------------------

``make liberty-check`` holds the Liberty views to the layout. It builds a small parent with one
``DFFHQNx2_ASAP7_75t_L`` at every port bit, a launch flop at each input and a capture flop at
each output, all on ``clk`` with an ideal clock, and the block's ``clk`` on the same clock. The
parent is timed once with ``askim_rre`` as its Liberty cell and once flat, with the block's
netlist and SPEF. Setup is timed at SS and hold at FF, each in a session of its own, under the
functional mode's period, uncertainty and derates. The block's port nets are read a second
time at the parent's level with each port node on its parent flop's pin, because the block's
SPEF ends them at the port and the flat timing would otherwise lose their wires.

Each port bit is compared for both edges. The slack of its port path is compared, and so is
its arc. For an input the arc is the setup or hold time at the pin that the slack implies, and
for an output it is the clock-to-output time at the capture flop.

=========================  ==========  =====================================================
Figure                     Tolerance   Worst difference, A0 r21 (Liberty less flat)
=========================  ==========  =====================================================
Setup arc, SS              5 ps        -3.00 ps (``scan_in[6]``)
Hold arc, FF               5 ps        +2.43 ps (``scan_in[6]``)
Clock-to-output, SS        5 ps        +1.57 ps (``scan_out[7]``)
Clock-to-output, FF        5 ps        +0.29 ps (``scan_out[3]``)
Setup slack, SS            10 ps       -7.94 ps (``scan_in[7]``)
Hold slack, FF             10 ps       +6.40 ps (``scan_in[7]``)
=========================  ==========  =====================================================

The check fails on any figure outside its tolerance, on a port that one timing lacks and on any
line that it cannot read. The slack has the wider tolerance because it also holds the
parent's driver, and a Liberty pin is a single capacitance. A long port net loads its driver
less flat, where its resistance shields part of the wire, so on the scan inputs the Liberty
timing is up to 8 ps slower in the parent's flop. A parent should keep that much hold margin
at ``scan_in``. Seven inputs are untimed in both timings: ``hw_tlast`` and ``hw_tuser[15:11]``,
which drive no logic, and ``scan_en``, held at 0. The figures come from the views of layout r21
(``runs/liberty_flat.rst``).

``make liberty-check-bad`` must see the check fail on a bad view. The first is written from the
functional SDC with its ``set_driving_cell`` lines, which put the port drivers' delay, the clock
port's included, into every arc. The router leaves those lines out of the views it writes, so
this view is written by OpenROAD's timer from the layout's DEF. The check fails on it by up to
98.4 ps (clock-to-output at FF). The second leaves out the OCV derates, which the views carry in
their setup and hold arcs, and the check fails by up to 35.81 ps on a setup arc. We write the
released views without the drivers all the same.

Layer comparison of A0 and B0
-----------------------------

B0 changes metal only, so ``make compare-layers`` compares the two GDS files (``A0_GDS`` and
``B0_GDS``, the final layouts by default) by XOR on every layer below M1 and fails on any
difference. Below M1 counts every GDS layer but M1 to M9 and the vias V1 to V9, with all their
datatypes: wells, fins, gate and gate cut, active, selects, threshold implants, LIG, LISD, V0,
SDT, cell boundaries and the die area. On the r19 GDS against a copy of itself all 17 such layers
are the same. ``make compare-layers-moved-cell`` moves one cell of A0 by one site and must see the
comparison fail: with an ``INVx1`` moved 0.054 um east, 13 of the 17 layers differ. The
comparison takes about four minutes on four threads. Between the final A0 (r21) and B0 GDS all 17
layers below M1 are the same (``make signoff``, clean checkout of the release commit de88143).

The sign-off results of both revisions are handed over with the views.

D8
--

D8 is the eight-bank derivative, a block of its own that release 1.1 hands over. It keeps the
cell name ``askim_rre`` and is built with ``NUM_BANKS`` = 8, so it holds 16 slots (0 to 15) in
16 ``fakeram_256x128`` macros, two for each bank, plus the two ``fakeregfile_128x64`` queues.
Its function is B0's, with both changes built in as ordinary logic. Member priority and status
bit 15 (``CRC_FAILED``) behave as the B0 section describes, and firmware keeps the rules given
for B0 parts. All 12 bench runs pass on D8's sources in Verilator and in the simulator. In
``member_priority`` the member port waits at most 10 cycles, as in B0 (run record *D8 function
at eight banks*), and the sustained workload with members at random reads 978 beats per 1,000
cycles in sign-off's bench at commit ed30732 (run record *Sustained rate with members at
random*).

The clock, the reset, the two modes, the port budgets, the M7 share and the split of the IR
limit are A0's, so the sections on clock and reset and on port timing hold for D8 with the
figures given here. ``make gds VARIANT=d8`` lays D8 out with the same scripts into
``build/d8``. The figures below are those of the routed layout d8-r5 (flow commit ad77ce0, run
record *D8 from global route to GDS*), and each names the command that gave it. Every make
target named for D8 runs with ``VARIANT=d8``.

D8 ends ``SIGNOFF PASS`` with 28 checks in ``make signoff-d8``, run in a clean clone of commit
322bb50 for release 1.1.1 with the outline goal in its limits, which rebuilt d8-r5 byte for byte
(run record *D8 sign-off, release 1.1*, section Release 1.1.1). On the bench of commit ed30732,
whose workload sends every rebuild's members at random, sign-off's function, placement, power,
IR and goal checks pass on D8 (run record *Sustained rate with members at random*), and its
power and IR below are from that run. The RAM timing views are typical only, so timing through a
RAM is an estimate.

Outline and pins
~~~~~~~~~~~~~~~~

The die is a 2:1 rectangle of 388.80 x 194.40 um (75,583 um2) with its long edges north and
south. The core is 384.48 x 190.08 um and lies 2.16 um inside the die on every side. The
sixteen bank RAMs stand in one row from y = 84.24 um, and the two queue RAMs on the core's south
edge under the two eastern bank channels. The plan's section Derivative D8 derives these sizes.

Pins are on M5 on the north and south edges and on M4 on the west edge, as in A0. The floorplan
confines each group to the region in the table, and the pins of d8-r5's LEF fill the span
beside it, both measured from the die's south-west corner.

==================  ============================  =====  ====================  ====================
Group               Ports                         Side   Region (um)           Pins in the LEF (um)
==================  ============================  =====  ====================  ====================
Member (inbound)    ``mbr_*`` (275 pins)          South  x = 4.00 to 190.40    x = 142.66 to 190.39
Egress (outbound)   ``eg_*`` (275 pins)           South  x = 198.40 to 384.80  x = 198.43 to 258.46
Host-write          ``hw_*`` (275 pins)           North  x = 97.20 to 291.60   x = 97.25 to 291.58
(inbound)
Clock and reset     ``clk``, ``rst_n``            West   y = 6.16 to 78.08     y = 40.51 to 50.04
Scan                ``scan_en``,                  West   y = 6.16 to 78.08     y = 6.34 to 78.07
                    ``scan_in[7:0]``,
                    ``scan_out[7:0]``
==================  ============================  =====  ====================  ====================

The pins are not in bit order. The floorplan gives each group its region and the pin placer
chooses the order within it, so the chip's wiring must take each pin's place from the LEF. The
member port's controls (``mbr_tvalid``, ``mbr_tuser``, ``mbr_tready`` and ``mbr_tlast``) lie
together at x = 180.68 to 182.89 um with five data pins among them, and 78 data pins lie east of
them. Egress has its controls among its last data pins at x = 256.33 to 258.44 um, except five
``eg_tuser`` bits that lie among the data between 232.0 and 252.4 um. Host-write has its
controls among its last data pins at x = 268.14 to 271.02 um, and its unread inputs at the ends
of its region: ``hw_tuser[15:12]`` at x = 97.3 um, ``hw_tuser[11]`` and ``hw_tlast`` at
291.5 um. On the west edge, from south to north, come ``scan_in[7:6]`` at y = 6.3 um, the eight
``scan_out`` pins at 18.7 to 19.7 um, ``rst_n`` at 40.52 um, ``scan_en`` and ``clk`` at 49.84
and 50.03 um, and ``scan_in[5:0]`` at 77.2 to 78.1 um, all beside the south strip.

``make check-lef`` passes all 22 items on d8-r5's LEF and fails on each of its three bad copies.

Routing over D8
~~~~~~~~~~~~~~~

A third of the M7 tracks is kept for the chip's bus, as in A0. In D8 that is seven vertical
stripes, one over each inner bank boundary and so over the backs of two RAMs, each the die's
full height. Their x ranges are those of the final DEF's M7 blockages, measured from the die's
south-west corner:

======  ==========================
Stripe  x (um)
======  ==========================
1       40.944 to 59.504
2       89.008 to 107.568
3       137.072 to 155.568
4       185.136 to 203.632
5       233.200 to 251.696
6       281.264 to 299.760
7       329.328 to 347.824
======  ==========================

Each edge lies halfway between two M7 tracks, so two stripes are 18.560 um wide and five
18.496 um. Together they hold 2,025 of the block's 6,075 M7 tracks (33.3%, ``make
check-floorplan`` on d8-r5's placement). In the LEF the stripes are left open on M7 and the rest
of M1 to M8 is obstructed. The chip may route north to south through the stripes on M7 and
nowhere else below M8.

M8 and M9 carry the block's power. Thin M8 straps run along the rows over the whole block. Over
each bank channel M9 has five VDD and VSS pairs of 1.2 um straps, on the channel's centreline
and 6.2 and 12.0 um out, with the outer pairs 0.99 um clear of the stripes. The LEF gives VDD
and VSS as 40 M9 shapes each.

Power and bumps
~~~~~~~~~~~~~~~

Our IR estimate for D8 feeds each rail at 16 um flip-chip bumps in one column over each bank
channel, eight columns 48.06 um apart, with the rows 50 um apart north to south. The chip's bump
plan must give each rail at least this density over the block. The bump points are those of
D8's sign-off configuration, and ``make ir`` fails while the two differ.

=====================  ======================================================================
Bump item              Value
=====================  ======================================================================
Columns                Over the channel centres at x = 26.15 + 48.06 k um (k = 0 to 7), from
                       26.15 to 362.57 um
VDD bumps              y = 14.66, 64.66, 114.66 and 164.66 um, on the channel's VDD strap
                       1.2 um west of its centre
VSS bumps              y = 39.66, 89.66, 139.66 and 189.66 um, on the VSS strap 1.2 um east
                       of the centre
Bumps per rail         32
=====================  ======================================================================

Each bank's two RAMs stand on either side of its column, with their pin edges 7.27 um from its
centre and their backs 24 um away, half the column pitch. Four bump rows (y = 89.66 to
164.66 um) fall in the channels between them. The completion queue RAM (x = 310.39 to 318.75 um)
lies under column 6 and the command queue RAM (x = 358.34 to 366.70 um) under column 7, both
from the core's south edge to y = 35.76 um, so each has its column's lowest VDD bump over it.
Without a bump column over them the queue RAMs dropped 5.1% in A0's r19, so a chip that moves
the columns should keep one over each queue RAM.

``make ir`` on d8-r5's final database gives our estimate at the typical corner, with the kit's
resistances and the cells at a tenth of the clock rate. It takes the macros once at their
Liberty power, as sign-off would, and once at the specification's 1.5 and 0.5 mW:

=====================================  ======================================================
IR figure, d8-r5                       Value
=====================================  ======================================================
Static IR drop per rail, own estimate  1.16% on VDD, 1.68% on VSS at the Liberty power,
                                       1.15% and 1.06% at the specification's
Block power in the estimate            112 mW at the Liberty power, 74.6 mW at the
                                       specification's
Sign-off ``power`` and ``ir``          115.4 mW at TT; 1.54% on VDD and 1.88% on VSS, with
                                       each instance's power from the workload run and the
                                       bumps at one strap (sign-off at commit ed30732)
=====================================  ======================================================

At the Liberty power the worst VDD spot is the clock buffer ``clkbuf_3_4__f__018621_`` at
(242.3, 45.1 um), 8.1 mV down, and the worst VSS spots are the queue RAMs themselves, 11.7 mV
at the completion queue and 11.3 mV at the command queue. At the specification's power the VSS
figure falls to 7.4 mV, at clock leaf buffers on the south edge. Both rails stay within the
2.0% that we keep for the block out of the specification's 2.5%, so the chip's 0.5% above the
block's M9 holds for D8 as for A0. With four times the Liberty power in every macro the
estimate reads 2.20% and 6.31%, and ``make ir`` fails on it as it must.

Clock
~~~~~

D8 puts the same condition on the chip's clock tree as A0. The tree must deliver ``clk`` to the
block's pin earlier than to the neighbouring registers by the block's insertion delay to its
port registers, and the chip's tree should plan for their mean at each corner.

==================================  ==================  ==================  ==================
Clock arrival (ps), D8 d8-r5        SS                  TT                  FF
==================================  ==================  ==================  ==================
All registers, early                376 to 431 (398)    300 to 344 (317)    256 to 297 (273)
All registers, late                 435 to 492 (459)    343 to 392 (365)    291 to 340 (314)
Port registers, early               376 to 424 (391)    300 to 338 (310)    257 to 291 (267)
Port registers, late                436 to 486 (450)    345 to 387 (356)    293 to 334 (306)
Port registers, midway              406 to 455 (420)    324 to 363 (333)    275 to 312 (286)
Macro clock pins, early             342 to 380 (365)    274 to 302 (290)    235 to 258 (248)
Macro clock pins, late              392 to 434 (417)    313 to 345 (331)    269 to 296 (283)
Port registers around their mean    within 34.9         within 29.2         within 26.1
==================================  ==================  ==================  ==================

The figures are read as A0's (``make clock-insertion VARIANT=d8`` on d8-r5 at commit 50ae580,
``runs/clock_insertion_d8.txt``), over the 16,672 registers, 921 port registers and the 20 RAM
clock pins. The port register farthest from the mean is ``port_payload_q[15]`` of the member port
buffer. Sign-off's ``clocks`` check on d8-r5 takes 919 port registers and reads their mean at
431, 344 and 297 ps, all within 26.2, 21.1 and 18.0 ps, against its limit of 45.5 ps.

Scan chains
~~~~~~~~~~~

D8 has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. They shift as A0's do, with
``scan_en`` high in shift mode, which also opens every clock gate, at 200 MHz. They hold all
16,668 scan flops, which is every flop but the four of the reset synchronisers, with the 247
spare flops among them.
Chains 0, 2, 4 and 6 hold 2,083 flops and chains 1, 3, 5 and 7 hold 2,084. Because each flop
inverts, the even-numbered chains, of odd length, invert their input and the others pass it
through. ``make scan-shift`` shifts patterns through every chain of d8-r5's final netlist with no
bit out of place, and fails on its cut chain (120 of 256 bits of chain 7 out of place).

Unlike A0's released layout, D8 has a ``BUFx4_ASAP7_75t_L`` at each ``scan_in`` pin
(``scan_in_buffer_*``), placed at the core's west edge beside its pin and kept from repair. In
A0 each ``scan_in`` net runs from its pin to the start of its chain, which loads the pin with up
to 15.6 fF in the Liberty view. In D8 the ``scan_in`` pins read 0.70 to 0.80 fF at SS, and the
Liberty and flat hold slack agree within 0.4 ps at every timed port. So the extra hold margin
that A0 asks of a parent at ``scan_in`` is not needed for D8.

Spare cells
~~~~~~~~~~~

D8 carries spare groups for a later metal-only change, placed by the same rules as A0's. Every
25 x 25 um tile with rows gets one group, and further groups go to the tiles in proportion to
their cells, with the cells of the allocator and of the status register counted ten times. A
group holds a scan flop, thirteen gates and a tie-low cell for their inputs. AO22 serves as the
multiplexer, since ASAP7 has no MUX2. The flops hang on the clock root, so each ends on an
ungated clock leaf, and they are stitched into the scan chains like any other flop.

``make check-cells`` on d8-r5 reads 247 groups over all 112 tiles with rows, 414.3 of
12,873.4 um2 of standard cells in spares (3.22%), and each of the 247 spare flops on an ungated
leaf and in a chain. ``make spare-tiles VARIANT=d8`` counts the groups and their cells by kind
in every 25 um tile of the final database and fails on a tile with rows and no group
(``runs/spare_tiles_d8.txt``, on d8-r5 at commit 50ae580). The cells by kind:

=========================  ===========  ======
Spare cell                 Per group    In D8
=========================  ===========  ======
Scan flop (``SDFHx1``)     1            247
``NAND2x1``                2            494
``NOR2x1``                 2            494
``INVx1``                  2            494
``BUFx2``                  2            494
``AND2x2``                 1            247
``AOI22x1``                1            247
``OAI22x1``                1            247
``AO22x1``                 1            247
``XOR2x1``                 1            247
``TIELOx1``                1            247
Total                      15           3,705
=========================  ===========  ======

Repair has resized 11 of the 247 spare flops to ``SDFHx2``. The map below is the one that
``make spare-tiles`` writes, with each group in the tile of its cells' mean place, as
``check-cells`` counts them. Columns run west to east and rows south to
north from the core's south-west corner, and a dot marks a tile over the RAMs with no rows::

    row 7    1  1  1  2  2  3  2  2  2  2  2  2  2  1  1  1
    row 6    1  1  2  2  3  2  3  2  3  2  3  2  3  2  2  1
    row 5    1  .  1  .  2  .  2  .  2  .  2  .  2  .  1  .
    row 4    1  .  2  .  2  .  2  .  2  .  2  .  2  .  1  .
    row 3    2  2  2  2  2  2  3  2  3  2  3  2  2  1  2  1
    row 2    1  2  3  4  4  4  3  3  4  4  4  4  3  2  1  1
    row 1    1  1  3  4  3  3  3  3  3  3  4  4  3  1  1  1
    row 0    1  1  3  3  3  3  3  3  3  3  4  3  2  1  1  1
    column   0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15

29 tiles hold one group, 42 two, 30 three and 11 four. The tiles with a single group are all in
the three westmost and three eastmost columns, and those with four lie in rows 0 to 2 of the
south strip, between columns 3 and 11.

Liberty views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-check`` compares D8's Liberty views with flat timing in the same small parent as
A0's and passes on d8-r5's views, with all 6,682 figures within their tolerance:

=========================  ==========  =====================================================
Figure                     Tolerance   Worst difference, d8-r5 (Liberty less flat)
=========================  ==========  =====================================================
Setup arc, SS              5 ps        -0.17 ps (``hw_tdata[247]``)
Hold arc, FF               5 ps        +0.39 ps (``hw_tuser[8]``)
Clock-to-output, SS        5 ps        +1.58 ps (``scan_out[4]``)
Clock-to-output, FF        5 ps        +0.28 ps (``scan_out[1]``)
Setup slack, SS            10 ps       -1.52 ps (``eg_tvalid``)
Hold slack, FF             10 ps       -0.38 ps (``hw_tdata[178]``)
=========================  ==========  =====================================================

The inputs untimed in both timings are A0's seven, and ``rst_n`` is timed for setup on its
rising edge only and has no hold check. Both bad views fail as they must. The view written with
the port drivers misses by up to 100.57 ps on an arc (clock-to-output at FF, ``eg_tvalid``), and
the view without the OCV derates by up to 36.35 ps (setup arc at SS, ``mbr_tdata[83]``).

D8 views
~~~~~~~~

``make views VARIANT=d8`` writes D8's views of its final layout into ``build/d8/views``: the
eleven files of A0's table, with the same names and written the same way, so a parent reads
them as it reads A0's. D8's views of d8-r5 pass ``make check-lef`` and ``make liberty-check`` as
given above. The manifest of D8's released views is ``runs/views_d8.csv``, written from the views
of the clean run at 007f2ef in the same form as A0's. ``make check-manifest VARIANT=d8``
compares a rebuild with it.

D8F
---

D8F is D8's faster grade, for parts whose core clock runs at 1.2 GHz (833 ps). It is D8 in
every way that a parent sees but its timing: the same cell name ``askim_rre``, the same RTL at
eight banks with B0's function, the same outline of 388.80 x 194.40 um and the same LEF, byte
for byte, so a D8F part takes D8's place on the chip with no change to the floorplan or the
routing above it. The port budgets are D8's in picoseconds (380 ps on the member port, 470 ps on
the host-write port and 400 ps on egress), since they come from the chip's wires and the
neighbours' clock-to-output, which the faster core does not shorten. Everything that follows
the clock is D8F's own: its constraints, its timing views, its insertion delay and its power.

``make gds VARIANT=d8f`` lays it out into ``build/d8f`` with D8's scripts and three settings of
its own (run record *D8F at 1.2 GHz (d8f-r5)*): the pins are placed from a table of D8's released
layout (``flow/d8_pins.txt``, written by ``make d8-pin-table VARIANT=d8``), the port nets are held
in the tree stage so that every port keeps its buffer, and the ECO stage repairs setup to a 40 ps
margin and pads hold only where that margin stays. The released layout is d8f-r5. Its functional
constraints are ``constraints/func_d8f.sdc``, which ``make check-sdc-d8f`` holds to
``constraints/func.sdc`` in everything but the period and the two figures that follow it, the
scan ports' 40% of the period and the bound on ``rst_n``. Scan shift is D8's, at 200 MHz.

``make check-lef-d8 VARIANT=d8f`` compares D8F's LEF with D8's released one (size, pins with their
order, direction, layers and shapes, and the M7 stripes) and passes all six items, and it fails
on a copy with ``eg_tvalid`` moved by 0.288 um along its edge.

=====================================  ======================================================
Figure, D8F d8f-r5                     Value
=====================================  ======================================================
Clock                                  833 ps in func, 5,000 ps in shift
Setup at SS, func                      +3.2 ps (sign-off), on the host port's slot decode;
                                       +89.6 ps at TT and +136.0 ps at FF
Hold at SS, TT and FF                  +26.2, +15.7 and +10.2 ps (sign-off)
Block power at the sign-off workload   126.4 mW at TT, against 115.4 mW for D8 (sign-off)
Static IR drop per rail, sign-off      1.95% on VDD and 1.99% on VSS, against 1.54% and 1.88%
                                       for D8
Static IR drop per rail, own estimate  1.57% on VDD and 1.32% on VSS at the specification's
                                       macro power scaled to 1.2 GHz (1.64 and 0.55 mW)
Standard cells, SLVT share             81,946 cells, 14.4% SLVT (``make check-cells``)
Spares                                 249 groups over all 112 tiles with rows, 3.21% of the
                                       cell area (``make check-cells``, ``make spare-tiles``)
=====================================  ======================================================

The figures are those of ``make signoff-d8f`` in a clean clone of commit 60f642d (run record
*D8F sign-off, release 1.2*), which rebuilt d8f-r5 byte for byte. Power and sign-off IR are from
sign-off's function, placement, power, IR and goal checks on the bench of commit ed30732 (run
record *Sustained rate with members at random*). The RAMs' timing views are
typical only, and their power is their Liberty figure, so timing through the RAMs, power and IR
are estimates.

The chip's clock tree must meet the same condition as for D8: it delivers ``clk`` to the
block's pin earlier than to the neighbouring registers by the block's insertion delay to its
port registers. D8F's tree is 11 to 17 ps shorter than D8's on average at each corner, so a chip
that carries both grades must plan each grade's own mean. The table is ``make clock-insertion
VARIANT=d8f`` on d8f-r5, read with D8F's constraints:

==================================  ==================  ==================  ==================
Clock arrival (ps), D8F d8f-r5      SS                  TT                  FF
==================================  ==================  ==================  ==================
All registers, early                360 to 396 (382)    288 to 316 (305)    246 to 273 (263)
All registers, late                 413 to 457 (442)    327 to 364 (351)    279 to 316 (303)
Port registers, early               365 to 396 (381)    289 to 315 (302)    247 to 272 (259)
Port registers, late                417 to 455 (438)    330 to 362 (347)    282 to 311 (298)
Port registers, midway              391 to 425 (410)    310 to 338 (325)    265 to 291 (278)
Macro clock pins, early             332 to 361 (352)    265 to 287 (280)    228 to 245 (240)
Macro clock pins, late              380 to 413 (404)    304 to 328 (321)    261 to 280 (274)
Port registers around their mean    within 18.8         within 14.8         within 13.8
==================================  ==================  ==================  ==================

The port registers' mean at 410, 325 and 278 ps lies 10, 9 and 8 ps before D8's. Sign-off's
``clocks`` check takes 918 port registers and reads their mean at 414, 330 and 285 ps, all
within 16.3, 14.8 and 15.4 ps of it, against its limit of 41.65 ps at 833 ps. D8F's views
are the eleven files of D8's, written the same way, and ``runs/views_d8f.csv`` is their
manifest, which ``make check-manifest VARIANT=d8f`` compares with a rebuild. The LEF in it has
the SHA-256 of D8's. The Liberty views give D8F's own arcs at 833 ps, and ``make liberty-check
VARIANT=d8f`` passes on them in the small parent, run at 833 ps, with the worst difference in
slack 1.51 ps (setup at SS, ``eg_tdata[62]``).

D8L
---

D8L is D8 at lower power, for parts whose thermal budget does not allow D8's 115.4 mW. It is D8
in every way that a parent sees but its power and its timing views: the same cell name
``askim_rre``, the same function at the ports cycle for cycle, the same clock of 1.1 GHz and the
same port budgets, the same outline of 388.80 x 194.40 um and the same LEF, byte for byte, so a
D8L part drops into D8's place on the chip. The difference is inside: each RAM's clock passes
through a clock gate enabled by the RAM's own enable, so a RAM is clocked only in the cycles in
which it reads or writes. The bank RAMs are busy in 42% of the cycles of the sign-off workload,
and the queue RAMs in 0.1 to 0.3%.

``make gds VARIANT=d8l`` lays it out into ``build/d8l`` from D8's source copy with one more
patch, ``eco/d8l_ram_clock_gates.patch`` (run records *D8L with gated RAM clocks (d8l-r1)* and
*D8L with its port buffers held (d8l-r2)*). The floorplan, pins (from ``flow/d8_pins.txt``),
grid and clock trunk are D8's. The released layout is d8l-r2. Its functional constraints are
``constraints/func_d8l.sdc``, which sign-off reads exactly as D8's ``constraints/func.sdc``.

RAM clock gates in test
~~~~~~~~~~~~~~~~~~~~~~~

There are 20 new gates, all ``ICGx1_ASAP7_75t_L`` behind ``rre_clock_gate``:

==============================================  ==========  ============================
Gate                                            Clocks      Enable
==============================================  ==========  ============================
``g_bank[i].u_bank.u_sram_lo.u_clock_gate``     ``clk``     the macro's ``ce_in``
``g_bank[i].u_bank.u_sram_hi.u_clock_gate``     ``clk``     the macro's ``ce_in``
``u_egress.u_cmd_queue.u_write_clock_gate``     ``wclk``    the macro's ``wen_in``
``u_egress.u_cmd_queue.u_read_clock_gate``      ``rclk``    the macro's ``ren_in``
``u_egress.u_cpl_queue.u_write_clock_gate``     ``wclk``    the macro's ``wen_in``
``u_egress.u_cpl_queue.u_read_clock_gate``      ``rclk``    the macro's ``ren_in``
==============================================  ==========  ============================

Each gate's test enable is ``scan_en``. In scan shift every RAM is clocked in every cycle, as
in D8, with its enables driven by logic whose flops are shifting, so a RAM's contents are
undefined after a scan test, as in D8. In capture (``scan_en`` low) the RAM gates follow their
enables like the block's other clock gates, so an ATPG model must take the ICG cells as clock
gates with ``SE`` as their test enable. The chip needs no new pin or mode for them. The scan
chains are D8's in number and length (eight chains of 2,083 or 2,084 flops).

Timing and power
~~~~~~~~~~~~~~~~

The gates sit at the RAMs' clock pins and take their clock from each RAM's own buffer, where
D8 hung the RAM itself, so the block's clock structure is D8's. The gate's delay now lies ahead
of the pin, and the RAMs are clocked about when their registers are, not 50 ps ahead as in D8:
from 27 ps after to 30 ps before them at SS (``make ram-gate-timing VARIANT=d8l``). Hold
repair pads the RAM inputs for it, so nothing changes at the ports.

=====================================  ======================================================
Figure, D8L d8l-r2                     Value
=====================================  ======================================================
Clock                                  909 ps in func, 5,000 ps in shift
Setup at SS, func                      +23.7 ps (sign-off), on ``eg_tready`` into egress's output gate;
                                       +140.2 ps at TT and +188.7 ps at FF; the flow read
                                       +30.7 ps at SS
Hold at SS, TT and FF                  +28.0, +15.6 and +10.6 ps (sign-off)
Gates and RAM paths, worst slack       gating setup +88.3 ps and hold +151.1 ps, into the
                                       RAMs +182.9 ps setup at SS and +15.3 ps hold at FF
                                       (``make ram-gate-timing``, est.)
Block power at the sign-off workload   78.6 mW at TT (sign-off, est.), against 115.4 mW for D8;
                                       the goal is at most 90 mW
Static IR drop per rail, sign-off      1.54% on VDD and 1.68% on VSS, against 1.54% and 1.88%
                                       for D8
Static IR drop per rail, own estimate  1.54% on VDD and 1.32% on VSS at the specification's
                                       macro power (1.5 and 0.5 mW), which the estimate
                                       keeps whatever the gates save
Standard cells, SLVT share             81,308 cells, 6.2% SLVT (``make check-cells``)
Spares                                 247 groups over all 112 tiles with rows, 3.21% of the
                                       cell area, every spare flop on an ungated clock leaf
                                       and in a chain (``make check-cells``)
=====================================  ======================================================

The figures are those of ``make signoff-d8l`` in a clean clone of commit 6963103 (run record
*D8L sign-off, release 1.3*), which rebuilt d8l-r2 byte for byte, and its repeat in a clean
clone of commit 916e49e gave the same views and figures. Power and sign-off IR are from
sign-off's function, placement, power, IR and goal checks on the bench of commit ed30732, whose
workload sends every rebuild's members at random (run record *Sustained rate with members at
random*). The power saving rests on the
kit's RAM views, which charge a full access at every clock edge: a real memory draws less when
it is not selected, so its real saving would be smaller. Timing through the RAMs, power and IR
are estimates, as for D8.

Power by unit
~~~~~~~~~~~~~

Sign-off's power of the workload at TT, split by ``make power-split`` (``runs/power_split_d8.txt``
and ``runs/power_split_d8l.txt``, both from the sign-off checks at commit ed30732). Each bank RAM
is busy in 48% of the cycles and draws 1.58 mW in place of D8's 3.13 mW, and each queue RAM
0.14 mW in place of 6.05 mW.

==========================  =========  =========
Unit or kind (mW)           D8         D8L
==========================  =========  =========
Host ingress                6.78       6.53
Member ingress              6.52       6.27
Stripe tracker              2.71       2.67
Allocator and crossbar      3.27       3.42
Eight banks together        67.94      43.49
CRC                         0.30       0.30
Egress, queue RAMs in it    14.51      2.65
Clock tree                  13.01      12.83
Others                      0.40       0.39
RAMs, with leakage          62.14      25.63
Clock network               13.04      12.99
Registers                   21.23      21.21
Combinational               19.03      18.73
Total                       115.44     78.56
==========================  =========  =========

Clock insertion
~~~~~~~~~~~~~~~

The chip's clock tree must meet the same condition as for D8. D8L's tree is 25 ps shorter than
D8's on average at SS, so a chip that carries both must plan each one's own mean. The table is
``make clock-insertion VARIANT=d8l`` on d8l-r2, one session a corner:

==================================  ==================  ==================  ==================
Clock arrival (ps), D8L d8l-r2      SS                  TT                  FF
==================================  ==================  ==================  ==================
All registers, early                343 to 404 (374)    278 to 325 (300)    237 to 285 (260)
All registers, late                 399 to 469 (433)    318 to 377 (346)    270 to 330 (300)
All registers, midway               371 to 436 (403)    298 to 351 (323)    254 to 307 (280)
Port registers, midway              379 to 429 (395)    300 to 341 (314)    255 to 293 (270)
Macro clock pins, midway            363 to 434 (397)    281 to 331 (304)    237 to 275 (254)
Port registers around their mean    within 33.9         within 26.3         within 22.4
==================================  ==================  ==================  ==================

Sign-off's ``clocks`` check takes 919 port registers and reads their mean at 406, 326 and
283 ps, all within 24.1, 20.4 and 22.7 ps of it, against its limit of 45.45 ps. D8L's views are the eleven files of D8's, written the same way, and
``runs/views_d8l.csv`` is their manifest, which ``make check-manifest VARIANT=d8l`` compares
with a rebuild. The LEF in it has the SHA-256 of D8's, and ``make check-lef-d8 VARIANT=d8l``
passes all six items against D8's released LEF. The Liberty views give D8L's own arcs, and
``make liberty-check VARIANT=d8l`` passes on them in the small parent, with the worst port
``hw_tuser[6]`` (setup arc -4.23 ps and setup slack -4.65 ps at SS, against tolerances of 5
and 10 ps).

D8C
---

D8C is D8L in A0's slot, for a chip floorplan that takes either engine without change. It is
D8L in every way that a parent sees but its place: the same cell name ``askim_rre``, the same
function at the ports cycle for cycle, eight banks and sixteen slots, so firmware sees D8's
slot count, the same clock of 1.1 GHz, the same port budgets and D8L's gated RAM clocks.
Its outline, pins, M7 bus stripes and supply straps are A0's: the LEF is A0's released LEF byte
for byte (``make check-lef-a0 VARIANT=d8c``), so the die is 347.76 x 173.88 um, every pin
keeps A0's name, direction, layer, shape and place, the chip's bus crosses the slot on the same
M7 tracks, and the bumps over A0's channel centrelines feed the same M9 straps. A parent that
holds A0 or B0 takes D8C in the same slot; it must take D8C's own Liberty views, netlist and
SPEF, and plan for its clock insertion below.

``make gds VARIANT=d8c`` lays it out into ``build/d8c`` from a source copy made as D8L's (run
records *D8C floorplan study at global route* and *D8C layouts to GDS*). The released layout is
d8c-r5. Its functional constraints are D8L's, ``constraints/func_d8l.sdc``.

Inside the slot
~~~~~~~~~~~~~~~

The sixteen RAMs stand in one row across A0's core, eight banks back to back with channels of
9.42 um where D8 had 14.5 um. Half the channels lie under A0's M7 stripes, where no stack may
pass M7: each of those gets a VDD and a VSS strap on M5 inside the stripe, joined to its rails,
and M6 bridges from them to the nearest RAM straps clear of the stripe. M7 straps just inside
the core's west and east edges join M8 to the rails beyond A0's outer M9 pairs. None of these
shapes lies in a stripe, and all of them lie inside the LEF's obstructions, so the chip sees
A0's block. The queue RAMs stand under A0's two eastern bump columns.

=====================================  ======================================================
Figure, D8C d8c-r5                     Value
=====================================  ======================================================
Clock                                  909 ps in func, 5,000 ps in shift
Setup at SS, func                      +1.5 ps (sign-off), on ``eg_tready`` into egress's fold
                                       clock gate; +118.4 ps at TT and +181.0 ps at FF; the
                                       flow read +15.7 ps at SS
Hold at SS, TT and FF                  +23.1, +14.7 and +9.6 ps (sign-off)
Gates and RAM paths, worst slack       gating setup +50.0 ps and hold +151.4 ps, into the RAMs
                                       +126.3 ps setup at SS and +19.4 ps hold at FF
                                       (``make ram-gate-timing``, est.)
Block power at the sign-off workload   81.1 mW at TT (sign-off, est.), against 78.6 mW for D8L;
                                       the goal is at most 90 mW
Static IR drop per rail, sign-off      1.83% on VDD and 1.84% on VSS, at A0's bump points
Static IR drop per rail, own estimate  2.13% on VDD and 2.22% on VSS, both at the
                                       specification's macro power (1.5 and 0.5 mW) and at
                                       D8L's gated Liberty power (1.412 and 0.146 mW)
Standard cells, SLVT share             84,920 cells, 13.9% SLVT (``make check-cells``)
Spares                                 249 groups over all 84 tiles with rows, 3.15% of the
                                       cell area, every spare flop on an ungated clock leaf
                                       and in a chain (``make check-cells``)
Longest port nets                      ``mbr_tuser[10]``, ``[9]`` and ``[7]``, 113 to 115 um
                                       from A0's pins at x = 160 um to the tracker and the
                                       member ingress (A0: 76 um at most), by
                                       ``scripts/port_routes.py`` on d8c-r5's DEF
=====================================  ======================================================

The figures are those of ``make signoff-d8c`` in a clean clone of commit ed30732, whose bench
sends every rebuild's members at random (run record *Sustained rate with members at random*).
It rebuilt d8c-r5 byte for byte and ended ``SIGNOFF PASS``. Timing through the RAMs,
power and IR are estimates, as for D8L.

Power by unit
~~~~~~~~~~~~~

Sign-off's power of the workload at TT, split by ``make power-split`` (``runs/power_split_d8l.txt``
and ``runs/power_split_d8c.txt``, both on the bench of commit ed30732).

==========================  =========  =========
Unit or kind (mW)           D8L        D8C
==========================  =========  =========
Host ingress                6.53       6.71
Member ingress              6.27       7.24
Stripe tracker              2.67       2.70
Allocator and crossbar      3.42       4.05
Eight banks together        43.49      43.22
CRC                         0.30       0.32
Egress, queue RAMs in it    2.65       2.71
Clock tree                  12.83      13.72
Others                      0.39       0.42
RAMs, with leakage          25.63      25.66
Clock network               12.99      13.87
Registers                   21.21      21.62
Combinational               18.73      19.93
Total                       78.56      81.09
==========================  =========  =========

Clock insertion
~~~~~~~~~~~~~~~

D8C's tree is its own: a chip that holds A0 in this slot and takes D8C must plan D8C's mean.
The table is ``make clock-insertion VARIANT=d8c`` on d8c-r5, one session a corner:

==================================  ==================  ==================  ==================
Clock arrival (ps), D8C d8c-r5      SS                  TT                  FF
==================================  ==================  ==================  ==================
All registers, early                352 to 400 (377)    281 to 325 (300)    242 to 286 (259)
All registers, late                 407 to 465 (436)    324 to 377 (346)    276 to 332 (298)
All registers, midway               380 to 433 (406)    303 to 351 (323)    259 to 309 (279)
Port registers, midway              387 to 423 (401)    306 to 336 (317)    260 to 289 (271)
Macro clock pins, midway            368 to 421 (388)    280 to 319 (293)    232 to 263 (242)
Port registers around their mean    within 22.8         within 19.2         within 17.3
==================================  ==================  ==================  ==================

Sign-off's ``clocks`` check takes 917 port registers and reads their mean at 408, 325 and 281 ps, all within 13.8, 12.3 and 14.0 ps of it, against its limit of 45.45 ps. D8C's views are the eleven files of A0's, written the same way, and
``runs/views_d8c.csv`` is their manifest, which ``make check-manifest VARIANT=d8c`` compares
with a rebuild. The LEF in it is A0's byte for byte. The Liberty views give D8C's own arcs, and
``make liberty-check VARIANT=d8c`` passes on them in the small parent, with the worst port
``mbr_tuser[9]`` (setup arc -3.49 ps and setup slack -3.98 ps at SS, against tolerances of 5
and 10 ps).
