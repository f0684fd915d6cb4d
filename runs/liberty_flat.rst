Liberty views against flat timing, A0 r21
=========================================

We timed a small parent of ``askim_rre`` twice at each corner: once with the block as its
Liberty cell, and once flat with the block's netlist and SPEF (``read_spef -path u_block``).
The parent has one ``DFFHQNx2_ASAP7_75t_L`` at each of the 843 port bits, on the block's clock
and ideal, and its constraints are those of ``constraints/liberty_parent.sdc``. Setup is
compared at SS and hold at FF, each timing in a router session of its own. The views are those
of layout r21, the same files as ``runs/views_a0.csv`` lists (equal SHA-256), and the scripts
are those of commit 103cce3.

Command::

    make -f Makefile -f flow/liberty_check.mk liberty-check LAYOUT=LAYOUT_FOLDER VIEWS_DIR=VIEWS_FOLDER

with the two folders holding the final A0 layout r21 and its views. Four sessions and the
comparison took 12 s.

Port wires lost in the first flat timing
----------------------------------------

The first flat timing read the block's SPEF alone. Its port nets end at port nodes, and the
parent's flops were not joined to them, so the router timed every port net as a lumped load
and gave no wire delay from the port to the first cell inside::

    [WARNING STA-3192] askim_rre_ss.spef: 1681 loads of 838 nets are not joined to their drivers by resistors.

The scan ports have long nets from the west edge (``scan_in[7]`` holds 14.5 fF), so they
showed the largest differences. The Liberty view was right and the flat timing was not.
We now write a second SPEF for the parent (``scripts/liberty_port_spef.py``) that holds the
843 port nets again, each with its port node moved onto the pin of its parent flop, and read
it after the block's. The router then replaces those nets whole::

    [WARNING STA-3387] ports_ss.spef: 843 nets, as scan_out[6], are given whole; their parts of earlier files go.

======================  ===============================  ================================
Worst at SS (ps)        Block SPEF alone                 With the parent's port nets
======================  ===============================  ================================
Clock-to-output         +63.77 (``scan_out[1]`` rise)    +1.57 (``scan_out[7]`` rise)
Setup arc               +27.86 (``scan_in[7]`` fall)     -3.00 (``scan_in[6]`` rise)
Setup slack             -72.67 (``scan_out[1]`` fall)    -7.94 (``scan_in[7]`` fall)
======================  ===============================  ================================

Result
------

The difference is the Liberty timing less the flat one. Every one of 6,682 figures is within
the tolerance (5 ps on an arc, 10 ps on a slack), and the check passes.

======  ======================  ===========  ========================
Corner  Kind                    Worst (ps)   Port
======  ======================  ===========  ========================
SS      Setup slack             -7.94        ``scan_in[7]`` fall
SS      Setup arc               -3.00        ``scan_in[6]`` rise
SS      Clock-to-output (max)   +1.57        ``scan_out[7]`` rise
FF      Hold slack              +6.40        ``scan_in[7]`` fall
FF      Hold arc                +2.43        ``scan_in[6]`` rise
FF      Clock-to-output (min)   +0.29        ``scan_out[3]`` fall
======  ======================  ===========  ========================

The slack of ``scan_in[7]`` differs more than its arcs (-0.77 and +0.12 ps at SS) because of
the parent's flop. The view gives the pin as one capacitance of 15.6 fF, which delays that flop
by 8 ps more at both corners than the wire's resistance lets it see flat (109.3 against
101.3 ps at SS). Liberty timing is pessimistic here for setup and optimistic for hold, so a
parent's hold at the scan inputs should keep that much margin. Six slack figures in each corner
differ by more than 3 ps, those of ``scan_in[2]``, ``scan_in[6]`` and ``scan_in[7]``.

Seven inputs are untimed on both sides: ``hw_tlast`` and ``hw_tuser[15:11]``, which reach no
register, and ``scan_en``, held at 0 in functional mode. ``rst_n`` has no hold check on either
side, because its hold exception is kept in the parent.

Bad cases
---------

``make liberty-check-bad`` writes views of the same layout from another SDC and runs the
check on them. It passes only when the check fails on arcs.

``LIBERTY_BAD_CASE=driving_cell`` (the default) keeps the functional SDC's ``set_driving_cell``
lines. Views written by the router from that SDC came out the same as the released ones byte
for byte at SS and FF: in such a session the router does time the drivers (the ``mbr_tdata[0]``
port path has 6.96 ps less slack), but its ``write_timing_model`` leaves them out of the arcs.
The bad view is therefore written by OpenROAD's timer from the layout's DEF and SPEF
(``scripts/liberty_bad_view.tcl``), which counts the drivers, the clock port's included, into
every arc: its SS view differs by up to 25.8 ps from one that it writes without those lines.
On layout r21 the check fails as it must (make liberty-check-bad, commit 1ac3454)::

    worst ff clock_to_output_min    +98.43 ps  eg_tvalid fall
    worst ff hold_arc               -16.86 ps  scan_in[5] rise
    worst ss setup_arc              -46.92 ps  hw_tuser[7] fall

``LIBERTY_BAD_CASE=no_derate`` leaves out the OCV derates and is written by the router. The
check fails as it must, with 4,410 figures out of tolerance, the worst a setup arc of -35.81 ps
(``rst_n`` rise) and a hold arc of -18.70 ps (``mbr_tdata[49]`` fall). The clock-to-output
arcs do not change, since the view leaves their derate to the parent.

Not checked
-----------

The setup at FF and hold at SS, the TT view, the minimum period and pulse width of ``clk``, and
the clock tree latency arcs of the views are not compared. B0's views have not been checked yet.
