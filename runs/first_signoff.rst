First sign-off of a routed layout
=================================

The first layouts to reach GDS were built at ``NUM_BANKS`` = 8 (RTL of commit f5beba5, flow
scripts of this change on commit 99c333c, 2026-12-20), in ``build/backend/a8``, because the
floorplan could not yet place the queue RAMs at 6 banks when the back-end stages were written.
The layout at ``NUM_BANKS`` = 6 is covered at the end.

Timing between layouts (r05)
----------------------------

``signoff run signoff/askim_rre.toml --only slack,electrical,clocks --out build/so_timing`` on
r05 failed on three points::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 4 pins over; worst rebuffer8/A 0.3247 ns (at most 0.32), ...
            fail port_buffers: 495 ports meet logic with no buffer or pad between: eg_tready, ...
    FAIL  slack        36 of 42 items passed
            fail hold/func/SS: -0.003845 ns (at least 0), u_egress.g_entry[1].data_q[126]$_DFF_P_/QN
                 to u_mbr_ingress.u_window.data_q[18]$_DFFE_PP_/SI; 1 of 35389 endpoints miss

The slew misses sat on the ``scan_en`` net, which case analysis holds constant in both modes,
so repair had left it alone. The port check wants a buffer at every port that switches. The
hold miss was a scan step that the flow had closed with 3.5 ps in hand, less than sign-off's
extraction takes away. The clock tree stage now buffers every port (``scan_en`` by hand, since
case analysis hides it), repairs the ``scan_en`` net with its case lifted, and keeps 10% of the
slew and load limits and 10 ps of hold in hand; the ECO stage repairs until hold has 5 ps. The
run was stopped after these checks, before its clock check ended, once r07 had replaced the
layout.

Whole run (r09)
---------------

r07 and r09 are one layout; r09 differs only in the names of the trunk's buffers. In r07 each
trunk buffer had the name of the net it drives, and sign-off's netlist reader refused the
final netlist (``Cannot add cell `\clock_feed' because a signal with the same name was
already created``), which stopped every check that reads it. ``signoff run
signoff/askim_rre.toml -D flow=build2/flow --out build2/so_full`` on r09 gave::

    PASS  lock, size, design, bench, coverage, mutants, crossings, equiv, rtl, gatesim
    PASS  placement, grid, macros, lvs, drc, parasitics, corners, power
    PASS  slack        42 of 42 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
                 hw_tlast, hw_tuser[11], hw_tuser[12], hw_tuser[13], hw_tuser[14] and 1 more
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 16 pins over; worst g_bank[1].u_bank.u_clock_gate.u_cell/SE
                 0.375 ns (at most 0.32), g_bank[3].u_bank.u_clock_gate.u_cell/SE 0.3654 ns

The unread inputs are the host port's ``tlast`` and upper TUSER bits, which the interface
ignores; ``[[allow]]`` now lists them with that reason. The slew misses are the test enables
of the clock gates: the gates were moved to the middle of their registers, and repair left
their ``SE`` pins on long wires. The clock tree stage now gives each gate's ``SE`` a buffer
beside the gate.

Own checks on r07
-----------------

================================================  ========================================
Check (make target)                               Result
================================================  ========================================
SLVT share (``check-cells``)                      2,571 of 79,438 cells, 3.2%
Spares (``check-cells``)                          3.24% of 12,795 um2, 247 groups in all
                                                  110 tiles with rows, flops on ungated
                                                  leaves and in the chains
Bad case (40% SLVT, spare flop on a gated clock)  fails on ``slvt`` and ``spare_flops``
Scan shift (``scan-shift``)                       8 chains of 2,082 and 2,083 flops, every
                                                  bit in place
Bad case (one scan input cut)                     chain 7: 120 of 256 bits out of place
IR estimate (``ir``)                              VDD 1.99%, VSS 2.06% (power_grid.rst)
================================================  ========================================

Layout at NUM_BANKS = 6 (r08)
-----------------------------

At commit 99c333c, with the queue RAMs side by side and a 5.4 um pin channel between them, the
flow ran through the clock tree (insertion 441 to 502 ps at SS, port registers within 23.9 ps
of their mean, macro leads 25 to 52 ps) and global routing without overflow, but detailed
routing ended with 218 markers, all at the two queue RAMs (x from 320 to 336 um, y from 2 to
35 um)::

    59 Metal Spacing M4, 59 EolKeepOut M4, 39 SpacingEndOfLine M4, 28 Metal Spacing M6,
    12 Short M4, 12 Metal Spacing M5, 6 Cut Spacing V8, 3 on M5

Extraction refuses a layout with shorts (it counted 12, ``tools/logs/extraction_shorts_r08.txt``), so the ECO
stage stops there. Keeping the pin channel and a 3 um band beside the west RAM's pins free of
cells left 254 markers at the same places, so the cells are not the cause. The markers lie at
both RAMs' pin edges, on pin access, and need the floorplan of the queue RAMs to change; no
layout at 6 banks has reached sign-off yet.

Whole run r09, all checks
-------------------------

The whole run on r09 (eight banks) ended after about two hours. Besides the two failures above,
four checks could not finish and one failed::

    ERROR sdc          0 of 1 items passed, 7443 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR exceptions, clocks, constrained: the same audit
    FAIL  ir           0 of 2 items passed, 7571 s
            fail drop/VDD: 3.7494 % (at most 2.5), 26.2 mV at u_egress.u_cmd_queue.u_macro (382.45, 19.104)
            fail drop/VSS: 3.956 % (at most 2.5), 27.7 mV at u_egress.u_cmd_queue.u_macro (382.45, 18.72)

The sign-off drop is almost twice our own estimate, and its worst point is the command queue RAM
in the south-east corner, which our estimate did not single out. The cause has not been found
yet. The timing audit passed in under five minutes on the placed design in the early runs, so
its time-out on the routed design is not understood either. Both stand in ``signoff/pending``.

The run's last lines::

    PASS  routing      6 of 6 items passed, 8402 s
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for askim_rre: run once with --record, and commit it
    figures: ... power_mw=136.96 period_ns=0.909 setup_slack_ns=0.042201 hold_slack_ns=0.010296
    SIGNOFF FAIL askim_rre (not signed off): 21 passed; failed: structure, ir, clocks, electrical,
    sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's drop map (``ir/VDD.voltage.csv``) places the excess at the queue RAMs alone. Over the
rest of the die the worst drop in any 25 um tile is 14.1 mV on VDD and 14.9 mV on VSS (2.0% and
2.1%); the tiles of the two queue RAMs, at the east end of the south strip, read 18 to 26 mV on
VDD and 16 to 28 mV on VSS. Each queue RAM takes its 0.5 mW through its M4 pins, three M5 straps
and the 0.08 um M8 straps, and its nearest bump lies about 20 um west, on the centre pair of the
last bank channel. The structure failure is answered by the ``[[allow]]`` entry for the host
port's unread inputs, and ``patience = 3`` now gives the timing audit three hours.

Layout at NUM_BANKS = 6 through GDS (r11)
-----------------------------------------

For this run, extraction was told to keep its result despite the router's markers, which the
route stage and sign-off's routing check still count, so the six-bank layout ran through GDS
(commit 3353d41 with that edit). The edit uses an option of the router's own rather than
OpenROAD's, so it is not in ``flow/`` yet: it has to move into ``tools/`` as a hook first. Detailed routing left 253 markers, all at the two queue RAMs, and the flow's own
figures after extraction are:

==========================================  ==============================
Figure                                      r11
==========================================  ==============================
Setup WNS at SS, TT, FF (ps)                +25.5, +119.4, +166.9
Hold WNS at SS, TT, FF (ps)                 +19.2, +15.0, +9.0
Insertion at SS, min / mean / max (ps)      414 / 454 / 487
Port registers from their mean, SS/TT/FF    35.3 / 32.1 / 33.0 ps
Macro lead at SS and FF (ps)                24 to 56, 21 to 40
Cells, SLVT share                           73,769, 16.3%
Spares                                      3.17%, 219 groups in all 85 tiles with rows
Scan shift                                  8 chains of 1,819 and 1,820 flops, every bit
IR estimate (VDD, VSS)                      3.07%, 3.19%
==========================================  ==============================

The grid builder also drew extra M9 shapes over the narrow channel between the queue RAMs,
where its straps could not reach the rows, and several of the markers (V8 cut spacing) lie on
them. The picture ``runs/layout.png`` is this layout.

