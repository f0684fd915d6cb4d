Where D8's power goes
=====================

D8 signs off at 113.2 mW at TT on the bench's workload (release 1.1.1 run), and D8L must come
down to at most 90 mW. To see where the 23 mW can come from, we split sign-off's own power of
that run by unit and by kind with ``make power-split``::

    make power-split VARIANT=d8 POWER_RUN=/var/cache/askim-rre/d8r111_build/signoff/d8_release \
        POWER_SPLIT_TABLE=runs/power_split_d8.txt

It ran at commit 7d33e91 and wrote ``runs/power_split_d8.txt``. The script reads the run's
per-instance power (``power/instances.tsv``), its groups of clock and sequential cells, the
workload's activity, the RAM views that the power check used and the final netlist that it
read. Both splits add up to sign-off's ``power_mw`` of 113.172 mW, and the kinds match
sign-off's own macro, clock, sequential and combinational figures to the third decimal.

Most cells carry their unit in their hierarchical name. The 58,960 cells that do not
(synthesized gates, the flow's repair and hold buffers) are given one by the final netlist.
Such a cell takes the unit that most of its loads have, level by level back from the named
registers, RAMs and clock cells, and a tie splits it evenly. A cell that feeds no named cell,
such as an output buffer, takes the unit of its drivers in the same way. Every one of them
found a unit in both runs below.

By unit
-------

===========================  ======  =========  =========  =============  =======  =======
Unit                         RAM     Clock      Registers  Combinational  Leakage  Total
                             (mW)    net (mW)   (mW)       (mW)           (mW)     (mW)
===========================  ======  =========  =========  =============  =======  =======
Host ingress                 0       0          3.34       3.40           0.03     6.76
Member ingress               0       0          3.31       2.93           0.02     6.25
Configuration decoder        0       0          0.02       0.02           0.00     0.04
Stripe tracker               0       0          2.33       0.35           0.02     2.69
Allocator and crossbar       0       0          2.10       1.06           0.02     3.17
Eight banks together         47.92   0.02       8.05       8.48           2.11     66.57
CRC                          0       0.00       0.05       0.25           0.01     0.31
Egress                       11.84   0.01       0.83       1.52           0.28     14.47
Clock tree                   0       12.47      0          0              0.07     12.54
Spares, resets, scan         0       0          0.35       0.01           0.00     0.36
Sum                          59.76   12.50      20.36      18.01          2.55     113.17
===========================  ======  =========  =========  =============  =======  =======

The banks are even, 8.21 to 8.51 mW each, and three quarters of each is its two RAMs. The
RAMs alone take 62.1 mW with their leakage (55%), the clock tree 12.5 mW and every register
of the block 20.4 mW. Logic between registers takes 18.0 mW, of which the eight banks hold
8.5 mW and the two ingress stages 6.3 mW.

The RAMs
--------

The kit's RAM views charge 1.345 pJ at every rise and every fall of a clock pin, whatever
``ce_in`` is, and at 1.1 GHz that is 2.959 mW per clock pin. Each bank RAM reads 3.12 to
3.13 mW, so 95% of it is clock-pin charge. The queue RAMs have two clock pins each and read
6.05 mW, 98% of it clock-pin charge. The bank RAMs are busy in 41.7 to 42.0% of the cycles
(static probability of ``ce_in``), and the queue RAMs almost never (``wen_in`` and ``ren_in``
at 0.001 for the command queue and 0.003 for the completion queue). From the table:

==================================  ===========  ======  ==============================
RAMs                                Clock-pin    Busy    Charge at edges without access
                                    charge (mW)          (mW)
==================================  ===========  ======  ==============================
16 bank RAMs (``clk``)              47.34        0.42    27.54
2 queue RAMs (``wclk``, ``rclk``)   11.84        0.002   11.81
==================================  ===========  ======  ==============================

Levers and their expected gains
-------------------------------

=====================================  ========  ============  ==========================
Lever                                  Part now  Expected      Basis
                                       (mW)      gain (mW)
=====================================  ========  ============  ==========================
Gate each bank RAM's clock by its      47.34     27.5 (est.)   (1 - busy) x 2.96 mW per
``ce_in``                                                      RAM
Gate each queue RAM port's clock by    11.84     11.8 (est.)   (1 - busy) x 2.96 mW per
its ``wen_in`` or ``ren_in``                                   port
Gate the banks' wide data registers    8.05      at most 8.0   the banks' registers
in idle cycles
Gate the ingress windows and port      6.64      at most 6.6   both ingress stages'
buffers in idle cycles                                         registers
Hold the crossbar and XOR inputs when  9.54      at most 9.5   the banks' and allocator's
no beat moves                                                  logic between registers
Clock network                          12.50     not computed  see below
Leakage by threshold voltage           2.55      below 0.13    SLVT cells leak 0.13 mW
=====================================  ========  ============  ==========================

The two RAM gates together are worth 39.4 mW, which would take D8 from 113.2 mW to about
74 mW before the gates' own power. That is the lever D8L takes. Note that both gains rest
on the kit's RAM views, which charge the full clock-pin energy at every edge, so they are
estimates. A real memory draws much less when it is deselected, so on silicon the saving
would be smaller, and the other levers would weigh more.

The register and logic rows are upper bounds, not estimates. A clock gate on a register
saves only its clock-pin charge in the cycles it holds, and holding a mux or XOR input saves
only the switching that the held value would have caused. The split does not separate a
register's clock-pin charge from the rest of its power, so neither share was computed. The
clock tree's 12.5 mW is mostly in its leaf buffers (8.6 mW in the ``clkbuf_leaf`` cells of
the same report), so it falls only where whole branches are gated. D8L hangs each RAM's gate
where D8 hung the RAM, so the RAM clock buffers above the gate keep toggling. Leakage is 2.32 mW in the RAM views, which nothing in the
layout changes, and 0.23 mW in the standard cells (0.10 mW LVT, 0.13 mW SLVT, no RVT), so
trading threshold voltage gives at most about 0.1 mW.

D8L first layout (d8l-r1)
-------------------------

D8L's first layout was run through sign-off's power check alone (``--only power``, so its
report reads PARTIAL), and we split it the same way at commit 9764e3b::

    make power-split VARIANT=d8l POWER_RUN=/work/main/build/signoff/d8l_r1_power \
        POWER_SPLIT_TABLE=runs/power_split_d8l_r1.txt

Both splits add up to its ``power_mw`` of 73.555 mW. Beside D8:

===========================  ==========  ==============  ==========
Unit or kind                 D8 (mW)     D8L first       Change
                                         layout (mW)     (mW)
===========================  ==========  ==============  ==========
Host ingress                 6.76        6.68            -0.08
Member ingress               6.25        5.97            -0.29
Configuration decoder        0.04        0.03            -0.01
Stripe tracker               2.69        2.66            -0.03
Allocator and crossbar       3.17        3.33            +0.16
Eight banks together         66.57       39.23           -27.35
CRC                          0.31        0.31            0.00
Egress                       14.47       2.61            -11.86
Clock tree                   12.54       12.38           -0.17
Spares, resets, scan         0.36        0.36            0.00
RAM (kind)                   59.76       20.39           -39.37
Clock network (kind)         12.50       12.44           -0.06
Registers (kind)             20.36       20.37           +0.02
Combinational (kind)         18.01       17.79           -0.22
Leakage (kind)               2.55        2.57            +0.02
Total                        113.17      73.56           -39.62
===========================  ==========  ==============  ==========

The gates gave what the split predicted. Each bank RAM's clock pin now toggles in 41.7 to
42.0% of the cycles, exactly as often as its ``ce_in`` is high, and the RAM reads 1.39 to
1.41 mW, of which 1.23 to 1.24 mW is clock-pin charge. The queue RAMs read 0.14 and 0.15 mW.
The RAMs fell by 39.37 mW against the 39.35 mW of idle charge that D8's split gave, and with
the sixteen bank gates the banks' clock network grew from 0.02 to 0.13 mW. The rest of the block moved by
less than 0.3 mW per unit, which is the change of layout. D8L's 73.6 mW meets the goal of
at most 90 mW, but as an estimate on the kit's RAM views, for the reason given above.

What was not checked
--------------------

The split rests on sign-off's per-instance power, which leaves out glitch power, and on the
RAMs' typical-only views. The gains above were computed from the D8 report. Only the two RAM gates
were measured on a changed design, in D8L's first layout, and that layout's other sign-off
checks were not part of this run.
