Latency bounds at the ports
===========================

The interface page's Latencies section and its rule for host beat errors in ``COMMAND`` records
are derived from the RTL at commit ed30732, which the later commits leave unchanged, and were
measured on two scratch probe benches in Verilator, A0 and B0 at B = 6, 7 and 8, with
``eg_tready`` held high. Neither bench is kept, and the project's testbench does not time these
events.

* The first probe (commit ed30732, B0 with change 1) drove ``askim_rre`` directly, tracked each
  beat from its transfer to its row's write and checked the wait rule below on every wait of a
  port's oldest window entry. About 100 runs of 200,000 cycles each mixed relocations with
  member and host beats at full rate, from 0 to 100% on one bank, and job runs timed
  relocations, flushes and discards alone and beside traffic.
* The second probe (RTL of commit ed30732 at commit 8dac30c, B0 with both changes) timed host
  beat errors against the ports' last beats and a flush's first beat against the ``FLUSH``'s
  wait at the member port. It took each host beat's check from the host port's decode stage
  and each ``FLUSH``'s arrival there from the decoder's packet input. Its runs are listed under
  the sections below.

How the bounds are counted
--------------------------

A beat with nothing ahead and no contention is transferred in cycle a, written into its window
entry at D in a + 1, granted in a + 2 and lands in a + 6 (W). That is the plan's "within 7
cycles of its port register", and every run of the first probe met it exactly.

A port's oldest entry that waits in a grant cycle has lost its bank to one of four things: an
operation granted two cycles before, the readout, the fold, or the other port. Each new
operation accounts for at most two waiting cycles, its own and the one two cycles later. The
first probe checked this on about a million waits and it never failed, with no slack. With K fold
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

A packet can wait at member D as well: every packet while the completion queue lacks room, and
a ``FLUSH`` until the host beats held at the host port when it reached D have passed host D. The
bounds for member beats leave these waits out, and the interface page says so. Nothing else
holds a packet, so it waits only behind the items ahead of it at its port.

A drained slot's first read follows its last landing by seven cycles (flag clear, push, command
queue write, read, head valid, pass start, request), and the readout outranks both ports, so
its grant waits at most two cycles. A relocation's verify pass then reads 128 rows at the read
pace, and its first relocate read follows 11 cycles after the last verify read, so the first
relocated beat leaves 539, 412 and 285 cycles after the last member beat's transfer at B = 6, 7
and 8. Under traffic each read can wait two cycles for its bank.

A ``FLUSH`` that reaches member D in cycle d takes effect there when no host beat is in flight,
and with no other job its first beat leaves in d + 14 when the readout's first read is granted
at once. The read can wait two cycles for its bank, and the beat one cycle more when a record
reaches the completion queue's head as the beat is ready, since records go first between
chunks; one record takes three cycles from the queue to the port, so a beat waits for at most
one. That gives 15 to 18 cycles after the transfer when d follows the transfer at once. Ahead of
the ``FLUSH`` the port holds at most two items. With no host beat in flight and no other job
there is no fold or readout, so a member beat at D waits only for a window entry, and an entry
waits only for a new operation granted on its bank two cycles before. Two cycles of waiting on
a bank are followed by two in which it takes new operations, so the two entries that the items
ahead need leave within four cycles and d comes at most four cycles late: 15 to 22 cycles. With host beats in
flight a member beat ahead of the ``FLUSH`` can wait in A0 for as long as host beats keep
taking its bank, so the bound of 42 holds only when nothing ahead of the ``FLUSH`` waits.

Figures
-------

The first probe measured the rows that name no probe.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Event (B = 6 / 7 / 8)
     - Bound, A0
     - Bound, B0
     - Largest measured
   * - Beat lands, no contention
     - 6, exact
     - 6, exact
     - 6
   * - Member beat lands, host idle
     - 53 / 53 / 67
     - 53 / 53 / 67
     - 21 / 21 / 23
   * - Member beat lands, host on its bank
     - none
     - 123 / 123 / 151
     - 69 / 87 / 73 (B0)
   * - Host beat lands
     - 53 / 53 / 67
     - none
     - 21 / 21 / 24 (A0)
   * - Drained slot's first read request
     - 7 after last landing
     - as A0
     - 7, granted within 2
   * - Flush's first beat, no host beat in flight, nothing waiting ahead
     - 15 to 18
     - as A0
     - 17 (first probe), 18 (second probe)
   * - Flush's first beat, no host beat in flight, member beats waiting ahead
     - 22
     - as A0
     - 21, after a wait of 3 cycles (second probe)
   * - Flush's first beat, host beats in flight, nothing waiting ahead
     - 42
     - none
     - 27 (A0) and 29 (B0) in the first probe, 33 (A0) and 40 (B0) in the second
   * - Flush's first beat, host beats in flight, member beats waiting ahead
     - none
     - none
     - 80 (A0), 52 (B0) (second probe)
   * - First relocated beat, no contention
     - 539 / 412 / 285
     - as A0
     - exact
   * - First relocated beat, traffic
     - 817 / 690 / 563
     - 873 / 746 / 619
     - 607 / 462 / 336
   * - Host beat error shown, counted from the last host beat (A0) or the later of the last host and member beats (B0)
     - 16 / 16 / 20
     - 33 / 33 / 45
     - 9 (A0), 13 (B0) (second probe)
   * - Host beat error shown in B0, counted from the last host beat alone
     - see the row above
     - none
     - 215 (second probe)

The A0 bound for a relocation under traffic holds only while no host beat takes the bank of one
of the rebuild's beats still in flight. In A0, with every host beat on one member beat's bank, 3
member beats landed in 100,000 cycles. In B0 a run of 200 member beats for one row, one a
cycle, held a host beat for 212 cycles, and the legal run of 16 held one for 27.

Host beat errors and packets
----------------------------

A host beat's error reaches the status register in the cycle after its check at host D, and a
``COMMAND`` record takes the register as it stands when its packet takes effect at member D, at
the earliest in the cycle after the packet's transfer. A bad beat transferred in cycle a reaches host D behind at
most two older beats at its port, each of which needs a host window entry while the window is
full, so it waits for two host grants. A host grant frees an entry whichever entry it takes.

In A0 the host's oldest entry loses its bank only to an operation granted before, to the fold
and to the readout, so it is granted within W = 2 + 2K cycles, and the error shows from at most
a + 4 + 2W: 16 cycles at B = 6 and 7 (K = 2) and 20 at B = 8 (K = 3). Member beats do not
enter into it.

In B0 the host is also held off the bank of the member's oldest entry while that entry's loss
count is three. The count rises only by a loss, which is a host grant, and it survives the grant
of that entry only when a member beat for its row is taken into the same entry in that cycle,
the third case of the interface page's Member priority section. So a run of member beats for
one row can hold host beats back for as long as it lasts, and the order of an error and a packet
is free while member beats keep arriving. The second probe showed it: nine host beats for one
bank, a bad beat after them, and 26 member beats for one row of that bank, one a cycle, hid the
bad beat's ``HW_SLOT`` from the record of a ``STATUS_CLEAR`` transferred 18 cycles after it,
with ``hw_tvalid`` low in the 17 cycles between. In A0 the same record showed the bit.

Counted from u, the later of the bad beat's transfer and the member port's last beat transfer,
at most three member beats are still held at the member port, so a hold can be renewed at most
three more times, for one grant cycle each. A hold that ends leaves the count at zero, and the
two host grants that the bad beat waits for raise it to two at most, so at most one hold falls
into the wait. A hold lasts at most 2 + 2K cycles until the member entry is granted (its bank
busy with earlier operations, fold and readout), two more (the grant cycle and the one after)
and the three renewals. With B0's K of 3 at B = 6 and 7 and 5 at B = 8 the error shows within
2W + (2 + 2K + 2 + 3) + 4 cycles of u: 33 and 45.

Second probe runs (Verilator, A0 and B0 at B = 6, 7 and 8): in each configuration 24 runs of
300,000 cycles, three mixes of how much traffic falls on one bank with eight seeds each, and 8
runs of a stress mix in which host bursts for one bank end in a bad beat and member runs for one
row end in idle gaps. The traffic held three parity slots written by the host, bad host beats
for a free slot, runs of 1 to 120 member beats for one row, member beats for random rows,
``STATUS_CLEAR`` packets, one-member relocations with a good CRC that folded into the parity
slots (16,380 relocated chunks in all), and flushes of a parity slot. Over 834,758 bad host
beats in A0 and 699,363 in B0 the status register held the error at most 9 cycles after the last
host beat in A0 at every bank count. In B0 it held it at most 13 cycles after the later of the last host beat and
the last member beat, and up to 215 cycles after the last host beat alone. Flush runs: 94,635
flushes in 144 runs of 300,000 cycles (the six configurations, member beats ahead of the
``FLUSH`` on the bank of its slot's first row, on random rows, none, or mixed, host beats in
flight or none, three seeds each).

The reference model takes a host beat error as certain once 16 cycles have passed without a host
transfer, in every configuration, which is more than the interface page gives at B = 8 and in B0. The bench
runs named in the run records pass with it: their traffic did not meet a case that those 16
cycles miss (design review row R78).

Not run
-------

The project's testbench was not changed and does not time these events, and neither probe
bench is kept. ``eg_tready`` low, a packet waiting for room in the completion queue, a proof of
the bounds and a bound for B0's host beats while member beats keep arriving were not attempted.
The counts of fold and readout operations (K) in a wait are derived, not measured.
