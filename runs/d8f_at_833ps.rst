D8 at 1.2 GHz before any change
===============================

D8F is D8 closed at 833 ps in D8's outline and pins. Before changing anything we timed D8's final
layout d8-r5 at the new period, to see which paths the 76 ps would take. The layout is the one
that ``make signoff-d8`` rebuilt at commit 007f2ef, byte for byte d8-r5. It was timed by
``make path-classes VARIANT=d8f LAYOUT=FOLDER PATH_CLASSES_DIR=build/d8f_at_833/path_classes``
at commit f930e6f, with ``FOLDER`` the final folder of that rebuild. The session reads the SS
views as ``flow/corners.tcl`` reads them with ``CORNERS=ss``, d8-r5's database and SPEF, and
``constraints/func_d8f.sdc``, which is ``constraints/func.sdc`` with the period at 833 ps and the
scan ports at 40% of it. Clocks are propagated after ``set ::clock_tree_built 1``, as in the
final stage. The run takes 3 seconds.

Result
------

At 909 ps the flow read +64.3 ps on d8-r5. At 833 ps the same session reads::

    setup_wns_ps                  -11.9
    setup_tns_ps                  -20.0
    hold_wns_ps                    22.2
    endpoints_below_0_ps              5
    endpoints_below_30_ps            69

Only five endpoints fail, and the worst is the path that was worst at 909 ps, 76 ps lower.
Hold does not depend on the period and stays at +22.2 ps at SS. Sign-off read d8-r5 about 12 ps
lower than the flow (+52.1 against +64.3 ps), and the flow repairs setup with a 20 ps margin,
so we list every endpoint within 30 ps of failing. Those 69 endpoints fall into six classes.

The table is ``classes.txt`` of that run, written by ``scripts/path_classes.py``. Cells,
wire share, hold buffers, skew, derate and taps are those of the worst path of each class. Skew
is the capture register's clock arrival less the launch register's, as the check times it
(late launch, early capture, after the common-path credit). The derate column is the part of
that skew that the 5% clock derates make, so the two clock paths differ nominally by the sum of
the two. A port path is launched by the reference register that ``at_mean_arrival`` picks
(``u_alloc.mbr_issue_data_q[79]`` here) and gets no common-path credit, so both of its clock
paths are derated in full. Taps are named launch>capture.

=========================  =======  ======  ======  =====  ==============  =====  =====  =======  =====  ======  ====
Class                      Failing  Within  Across  Worst  End unit        Cells  Wire   Hold     Skew   Derate  Taps
                                    30 ps   taps    (ps)                          share  buffers  (ps)   (ps)
                                                                                         (ps)
=========================  =======  ======  ======  =====  ==============  =====  =====  =======  =====  ======  ====
Port ``hw_``               4        16      0       -11.9  u_hw_ingress    9      5%     21       -57.6  41.5    5>5
Port ``eg_``               0        5       3       +8.7   u_egress        10     2%     40       -50.7  41.9    5>6
Allocator grant            1        12      12      -1.2   u_alloc         26     4%     174      -14.5  35.6    4>1
Read data into the CRC     0        16      0       +9.3   u_egress.u_crc  9      1%     0        -21.9  0.6     3>3
CRC control                0        3       2       +14.8  u_egress.u_crc  14     3%     0        -34.1  34.0    5>3
Ingress decode and window  0        17      17      +10.9  u_mbr_ingress   21     2%     0        -33.4  24.7    5>6
=========================  =======  ======  ======  =====  ==============  =====  =====  =======  =====  ======  ====

No endpoint within 30 ps lies on the crossbar to the banks or on a RAM read into the XOR. Wires
take at most 5% of any of these paths, so the limit is logic depth, hold buffers and the clock.
34 of the 69 endpoints have their two registers on different taps, and each of those carries 25
to 36 ps of clock derate.

Worst paths
-----------

Lines from ``worst_paths.txt`` of the same run (``scripts/path_classes.py``), cut. The columns are
increment and arrival in ps. Arrivals past 1 ns are rounded to 1 ps in the timer's report.

The host port. ``hw_tvalid`` decides whether the port fires, and the port buffer then passes
``hw_tuser`` into the decode of the next head's slot in the same cycle. That is eight cells
after the input buffer, within the 333 ps that the 470 ps budget leaves (833 - 30 - 470)::

       0.0    920.2  hw_tvalid (askim_rre)
      20.4    940.8  input19152/Y (BUFx6f_ASAP7_75t_SL)
      26.7    973.5  remap20294/Y (AND2x4_ASAP7_75t_SL)
                     ... 6 cells
      21.0   1183.0  port_hold27333/Y (BUFx2_ASAP7_75t_L)
       0.0   1183.0  u_hw_ingress.slot_onehot_q[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

The allocator grant. The bank of a fold request selects the fold issue data through the grant,
in 26 cells, and seven hold buffers (174 ps) then stand at the register's D pin::

       0.0    505.7  u_egress.fold_bank_q[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      19.2    525.7  rebuffer12289/Y (INVx4_ASAP7_75t_SL)
      31.0    557.1  _077437_/Y (AND3x1_ASAP7_75t_SL)
                     ... 16 cells
      25.0   1052.0  _094159_/Y (XNOR2x1_ASAP7_75t_L)
      23.0   1075.0  hold21941/Y (BUFx3_ASAP7_75t_L)
                     ... 5 hold buffers
      30.0   1226.0  hold27158/Y (BUFx4_ASAP7_75t_L)
       0.0   1226.0  u_alloc.fold_issue_data_q[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The buffers serve the short path from ``u_egress.fold_data_q[48]`` through that XNOR. With them
its hold slack is 47.3 ps at FF, 72.0 at TT and 119.2 at SS (a scratch session on the same
layout with all three corners, not kept), against the 10 ps that hold repair aims at. d8-r5 has
5,653 hold buffers and 223 port hold buffers in all.

The read data into the CRC. A small inverter drives a large fan-out, and four full adders in a
row serve as three-input XORs, 397 ps of the path::

       0.0    560.9  u_egress.rd_data_q[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      58.8    620.2  _069711_/Y (INVx1_ASAP7_75t_SL)
      77.2    698.1  _069967_/Y (AO32x2_ASAP7_75t_L)
      24.9    723.9  _069968_/Y (INVx2_ASAP7_75t_L)
      56.1    780.3  _069969_/Y (AO32x2_ASAP7_75t_L)
     120.1    901.7  _069973_/SN (FAx1_ASAP7_75t_L)
     114.0   1016.0  _088395_/SN (FAx1_ASAP7_75t_L)
      90.0   1106.0  _088892_/SN (FAx1_ASAP7_75t_L)
      73.0   1179.0  _088893_/SN (FAx1_ASAP7_75t_L)
      32.0   1211.0  _095398_/Y (XNOR2x1_ASAP7_75t_L)
       0.0   1211.0  u_egress.u_crc.term_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The other three classes look alike. ``eg_tready`` reaches the completion counters and two clock
gate enables of egress in 10 cells and two hold buffers (40 ps), with 47.0 ps of hold at FF on
its worst endpoint. The member port buffer's head flag reaches the next head's slot and member
decode in 21 cells, because the head's pop at D picks the next head in the same cycle. The
egress return count reaches the CRC terms in 14 cells, again through full adders.

Causes and planned fixes
------------------------

================================  ===============================================  ============
Class                             Fix                                              Expected
                                                                                   gain
================================  ===============================================  ============
Port ``hw_`` and ingress decode   Decode each entry's slot and member as it        80 to 100 ps
                                  enters the port register or the skid buffer,
                                  and keep the one-hot beside it, so that the
                                  next head's one-hot is only a choice among
                                  registered one-hots and the port's own decode
                                  (RTL, in D8F's source copy; 48 flops at the
                                  host port and 96 at the member port)
Allocator grant, port ``eg_``     Hold repair that keeps the setup margin: no      20 to 35 ps
                                  hold buffer at a D pin whose setup path is
                                  near, and buffers beyond the hold margin taken
                                  out after extraction
Read data into the CRC, CRC       Synthesis of D8F without the full adder cell,    about 150 ps
control                           so that XORs map to XOR2 trees, and the read
                                  data inverter sized for its load
Paths across taps                 Registers of each bank's gates kept together     8 to 12 ps a
                                  by fences, so that the tree shortens from        path
                                  about 440 to about 300 ps and the derate on
                                  the unshared branches falls with it
================================  ===============================================  ============

The gains are estimates from the paths above. The first fix removes the decode (three to four
cells of about 25 ps) from both ingress classes. The second is bounded by the hold slack that
the worst endpoints keep at FF. The third replaces each of the four full adders (397 ps together) by
two XOR2 cells of about 30 ps, about 240 ps in all. The tree's figure is 5% on each side of the 140 ps by which a 300 ps tree would
be shorter. ``tools/synth.tcl`` is an input of A0's and D8's synthesis, so the full adder must be
barred by a setting of D8F alone. The run record *D8F baseline layout* shows which of these
classes are still open once the flow itself runs at 833 ps.

Not checked
-----------

The sign-off command was not run on d8-r5 at 833 ps, so these are the flow's figures, which
read d8-r5 about 12 ps higher than sign-off at 909 ps. Only SS setup was classed. The RAM views
are typical only, so every path through a RAM is an estimate.
