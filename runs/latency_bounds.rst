Latency bounds at the ports
===========================

The interface page ordered events at the ports but bounded none of them, so a reader could not
tell a slow case from a hang. We derived the bounds of its Latencies section from the RTL at
commit ed30732 and measured the same events on a probe bench in Verilator, A0 and B0 (change 1)
at B = 6, 7 and 8, with ``eg_tready`` held high. The probe bench drove ``askim_rre`` directly,
tracked each beat from its transfer to its row's write and checked the wait rule below on every
wait of a port's oldest window entry. It was a scratch bench and is not kept. About 100 runs of
200,000 cycles each mixed relocations with member and host beats at full rate, from 0 to 100%
on one bank, and job runs timed relocations, flushes and discards alone and beside traffic.

How the bounds are counted
--------------------------

A beat with nothing ahead and no contention is transferred in cycle a, written into its window
entry at D in a + 1, granted in a + 2 and lands in a + 6 (W). That is the plan's "within 7
cycles of its port register", and every probe run met it exactly.

A port's oldest entry that waits in a grant cycle has lost its bank to one of four things: an
operation granted two cycles before, the readout, the fold, or the other port. Each new
operation accounts for at most two waiting cycles, its own and the one two cycles later. The
probe checked this on about a million waits and it never failed, with no slack. With K fold
and readout operations on the bank during one wait, the wait W is at most 2 + 2K in A0 with the
host idle, and 10 + 2K for a B0 member entry, which loses at most four conflicts in a row. The
readout reads one bank every B x ``READ_PACE`` cycles and the folds follow it, so K is at most
2 at B = 6 and 7 and 3 at B = 8 in A0, and 3 and 5 in B0, where a job's end can put a last read,
a tail fold and the next job's first read on one bank.

A beat has at most six older beats at its port (four window entries and two in the skid buffer),
and each of them is granted within W + 1 cycles of becoming the oldest. So a beat lands within
a + 7(W + 1) + 4, which gives the figures of the interface page: 53 cycles at B = 6 and 7 and 67
at B = 8 for A0 with the host idle, and 123 and 151 for a B0 member beat.

A0's host wins every conflict, so a member beat under host writes to its bank has no bound. B0
has none for host beats: when the only member entry is granted in the same cycle as a beat for
its row arrives, the loss count stays at three and the host stays off that bank while such
beats keep coming, as the interface page's Member priority section says.

A drained slot's first read follows its last landing by seven cycles (flag clear, push, command
queue write, read, head valid, pass start, request), and the readout outranks both ports, so
its grant waits at most two cycles. A relocation's verify pass then reads 128 rows at the read
pace, and its first relocate read follows 11 cycles after the last verify read, so the first
relocated beat leaves 539, 412 and 285 cycles after the last member beat's transfer at B = 6, 7
and 8. Under traffic each read can wait two cycles for its bank.

Figures
-------

=====================================  ====================  ====================  ======================
Event (B = 6 / 7 / 8)                  Bound, A0             Bound, B0             Largest measured
=====================================  ====================  ====================  ======================
Beat lands, no contention              6, exact              6, exact              6
Member beat lands, host idle           53 / 53 / 67          53 / 53 / 67          21 / 21 / 23
Member beat lands, host on its bank    none                  123 / 123 / 151       69 / 87 / 73 (B0)
Host beat lands                        53 / 53 / 67          none                  21 / 21 / 24 (A0)
Drained slot's first read request      7 after last landing  as A0                 7, granted within 2
Flush's first beat, host idle          15 to 18              as A0                 17
Flush's first beat, host busy          42                    none                  27 (A0), 29 (B0)
First relocated beat, no contention    539 / 412 / 285       as A0                 exact
First relocated beat, traffic          817 / 690 / 563       873 / 746 / 619       607 / 462 / 336
=====================================  ====================  ====================  ======================

The A0 bound for a relocation under traffic holds only while no host beat takes the bank of one
of the rebuild's beats still in flight. In A0, with every host beat on one member beat's bank, 3
member beats landed in 100,000 cycles. In B0 a run of 200 member beats for one row, one a
cycle, held a host beat for 212 cycles, and the legal run of 16 held one for 27.

Host beat errors and packets
----------------------------

A host beat's error reaches the status register in the cycle after its D, so a packet
transferred one cycle after the host beat shows it, and the probe saw that exactly. Under
contention host D can wait for two older beats to find window entries, at most 4 + 2W cycles
after the transfer. For A0 this is 16 cycles at B = 6 and 7, which is the interface page's
figure, and 20 at B = 8, where the probe measured at most 10. In B0 a run of 17 member beats for
one row delayed a host beat's D by 18 cycles. The reference model waits 16 cycles, and every
bench run passes with it, but the figure is derived for A0 at six and seven banks only.

Not run
-------

The project's testbench was not changed and does not time these events. ``eg_tready`` low, a
proof of the bounds and a closed bound for B0's host beats were not attempted.
