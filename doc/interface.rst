Askim-RRE interface
===================

Askim-RRE takes the surviving members of a failed 4 KiB chunk on the member port, XORs them
together in one of its slots, checks the recovered chunk's CRC-32C, regenerates the CRC for the
new location and sends the chunk out on the egress port. Each relocated chunk is also XORed into
the parity slot of its destination stripe, which the host-write port feeds as well, and a flushed
parity slot leaves on the egress port too. This page gives everything that can be seen at the
ports, enough to verify the block without reading its RTL.

Sizes
-----

The block is built with ``NUM_BANKS`` = B accumulator banks, from 6 to 8. It holds 2B slots of
one chunk each.

=============================  ======================================
Item                           Value
=============================  ======================================
Beat                           256 bits (32 bytes)
Chunk                          128 beats (4,096 bytes), offsets 0 to 127
Slots                          2B (16 at B = 8, numbered 0 to 2B - 1)
Members of a stripe            up to 16, numbered 0 to 15
Egress output buffer           8 beats
Completion queue               128 records
=============================  ======================================

Ports
-----

All three data ports are AXI4-Stream. A transfer takes place at a rising edge of ``clk`` where
``tvalid`` and ``tready`` are both high. ``tvalid`` is never withdrawn and ``tdata``, ``tuser`` and
``tlast`` never change while ``tvalid`` waits for ``tready``, on the egress port as on the
inbound ports (the block expects the same of its senders).

================  =====  =======  ====================================================
Port              Dir    Width    Use
================  =====  =======  ====================================================
``clk``           in     1        Clock, 1.1 GHz
``rst_n``         in     1        Reset, active low, asynchronous assertion
``mbr_tvalid``    in     1        Member port: beat or configuration packet valid
``mbr_tready``    out    1        Member port ready
``mbr_tdata``     in     256      Beat data or packet
``mbr_tuser``     in     16       Offset, slot, member, configuration flag
``mbr_tlast``     in     1        Last beat of this member's chunk
``hw_tvalid``     in     1        Host-write port: beat valid
``hw_tready``     out    1        Host-write port ready
``hw_tdata``      in     256      Beat data
``hw_tuser``      in     16       Offset and slot
``hw_tlast``      in     1        Ignored
``eg_tvalid``     out    1        Egress: beat or completion record valid
``eg_tready``     in     1        Egress ready
``eg_tdata``      out    256      Beat data or completion record
``eg_tuser``      out    16       Offset, slot, parity and record flags
``eg_tlast``      out    1        Last beat of a chunk, and every record
``scan_en``       in     1        Scan shift enable, low in functional mode
``scan_in``       in     8        Scan chain inputs
``scan_out``      out    8        Scan chain outputs
================  =====  =======  ====================================================

``tdata`` carries byte k of a beat in bits ``8k+7`` to ``8k``. Byte 32n + k of a chunk travels in
byte k of the beat at offset n.

TUSER
~~~~~

=========  ==================  ==================  ==============================
Bits       Member port         Host-write port     Egress port
=========  ==================  ==================  ==============================
[6:0]      offset              offset              offset (0 on records)
[10:7]     slot                slot                slot
[14:11]    member number       ignored             [11] parity chunk, others 0
[15]       configuration       ignored             completion record
=========  ==================  ==================  ==============================

On the member port, a beat with ``tuser[15]`` high is a configuration packet and the offset,
member and ``tlast`` fields are ignored. On egress a relocated chunk carries its rebuild slot and
a flushed chunk its parity slot. A slot field of 2B or more on any port is treated as a
slot that is not open, so the beat is dropped with the port's slot error.

Address map
-----------

Beat (slot s, offset o) is stored in bank ``(o + s) mod B`` at row
``base(s, bank) + floor(o / B)``, where ``base(s, b)`` counts the beats of slots 0 to s - 1 that
fall in bank b. A slot therefore has ``floor(128 / B)`` rows in each bank, plus one more in the
``128 mod B`` banks that follow ``s mod B``. At B = 8 this reduces to bank ``(o + s) mod 8`` and
row ``16s + o / 8``. The map is a bijection onto the 256 rows of each bank for B = 6, 7 and 8. A
stream in offset order visits the banks in turn, the 128 beats of a chunk spread evenly over
the banks, and the same offset of B consecutive slots falls in B different banks. The map is
internal. It is given here because it decides which requests meet on one bank or row.

Slots
-----

A slot is free, receiving, draining or in its passes. A free slot holds zeros.

============  =====================================================================
State         Meaning
============  =====================================================================
free          May be opened. Its rows are all zero.
receiving     Open. A rebuild slot takes member beats, a parity slot host beats and folds.
draining      Takes nothing more. Waits until every beat it accepted has landed.
passes        Its job is queued or running on egress. Returns to free at the job's end.
============  =====================================================================

A rebuild slot is opened with its expected member mask, old seed, new seed and destination
parity slot. Each accepted member beat is XORed into the slot at its offset. The member's beat
with ``tlast`` marks that member as complete, and when every expected member is complete the
slot drains. Once drained, its job verifies the CRC. On a match the chunk is relocated: it is
sent on egress with the new CRC in place of the old one, each sent beat is XORed into the
destination parity slot (the fold), the rows are cleared, and a ``RELOCATED`` record follows
the chunk. On a mismatch the rows are cleared without output and a ``CRC_FAILED`` record is sent.

A parity slot is opened empty. Host beats and folds are XORed into it. A flush command drains
it, and its job then sends the parity chunk on egress as stored (``tuser[11]`` high), clears the
rows and sends a ``FLUSHED`` record.

A discard command abandons a receiving rebuild slot whose members will not all arrive. The slot
drains, its rows are cleared without output and an ``ABANDONED`` record is sent.

Jobs run one at a time, in the order in which their slots finished draining.

CRC-32C
~~~~~~~

The CRC is CRC-32C (Castagnoli, polynomial 0x1EDC6F41, bits taken least significant first, as in
iSCSI) over the first 4,092 bytes of the chunk, with the register preset to the seed in place of
0xFFFFFFFF and the result inverted. With the seed 0xFFFFFFFF it is the standard CRC-32C, so the
nine bytes "123456789" give 0xE3069283. The CRC is stored in bytes 4,092 to 4,095, least
significant byte first, which is ``tdata[255:224]`` of the beat at offset 127.

The check takes the old seed, and the chunk passes when the CRC computed over bytes 0 to 4,091
equals the stored value. The relocated chunk carries the CRC computed with the new seed over the
same 4,092 bytes.

Configuration packets
---------------------

A configuration packet is one member-port beat with ``tuser[15]`` high. It names its slot in
``tuser[10:7]`` and its command in ``tdata[3:0]``. Packets take effect in member-port order with
member beats: a beat sent after a packet sees that packet's effect, and a beat sent before does
not.

======  ================  ==========================================================
Code    Command           Fields of ``tdata``
======  ================  ==========================================================
1       ``OPEN_REBUILD``  [31:16] expected member mask, [63:32] old seed,
                          [95:64] new seed, [99:96] destination parity slot
2       ``OPEN_PARITY``   none
3       ``FLUSH``         none
4       ``DISCARD``       none
5       ``STATUS_CLEAR``  [31:16] bits of the status register to clear
======  ================  ==========================================================

Other bits of ``tdata`` are ignored.

Every packet returns exactly one ``COMMAND`` record when it takes effect or is refused. A packet
is refused, with no other effect, in these cases:

=================  ===================================================  =============
Command            Refused when                                         Status bit
=================  ===================================================  =============
``OPEN_REBUILD``   the slot is not free                                 ``OPEN_BUSY``
``OPEN_REBUILD``   the mask is zero, the destination equals the slot,   ``CMD_BAD``
                   or the destination is not a receiving parity slot
``OPEN_PARITY``    the slot is not free                                 ``OPEN_BUSY``
``FLUSH``          the slot is not a receiving parity slot              ``CMD_BAD``
``DISCARD``        the slot is not a receiving rebuild slot             ``CMD_BAD``
any other code                                                          ``CMD_BAD``
=================  ===================================================  =============

When the slot is not free, an ``OPEN_REBUILD`` is refused with ``OPEN_BUSY`` alone, whatever
its mask and destination. A slot field of 2B or more counts as a slot that is not free and not
receiving.

Status register
---------------

The 16-bit status register collects errors. A bit is set by its event and cleared by a
``STATUS_CLEAR`` packet with a one in that bit. When an event and a clear meet in one cycle, the
bit stays set. The dropped beat or refused packet has no other effect.

====  ===================  ==============================================================
Bit   Name                 Set when
====  ===================  ==============================================================
0     ``MBR_SLOT``         a member beat names a slot that is not a receiving rebuild slot
1     ``MBR_MEMBER``       a member beat comes from a member not in the expected mask
2     ``MBR_AFTER_LAST``   a member beat without ``tlast`` comes from a complete member
3     ``MBR_SECOND_LAST``  a member beat with ``tlast`` comes from a complete member
4     ``HW_SLOT``          a host beat names a slot that is not a receiving parity slot
5     ``OPEN_BUSY``        an open names a slot that is not free
6     ``CMD_BAD``          another command is refused, as in the table above
7     ``FOLD_SLOT``        a fold finds its destination not a receiving parity slot, or
                           flushed since the rebuild was opened
8-14  reserved             read zero
15    reserved             reads zero
====  ===================  ==============================================================

Member beat errors are checked in this order, and only the first that applies is flagged:
``MBR_SLOT``, ``MBR_MEMBER``, then ``MBR_AFTER_LAST`` or ``MBR_SECOND_LAST``. A fold that
fails is dropped from the parity, while the relocated chunk is still sent and its record is
still ``RELOCATED``.

Egress
------

The egress port carries relocated chunks, flushed parity chunks and completion records. A chunk
is sent as its 128 beats in offset order, with ``tlast`` on offset 127, and no record comes between
them. ``eg_tvalid`` may fall between beats of a chunk. Records leave in the order in which they
were made. A job's record follows its chunk's last beat. Between chunks, records and chunks may
come in any order.

Completion records
~~~~~~~~~~~~~~~~~~

A record is one beat with ``tuser[15]`` and ``tlast`` high, its slot in ``tuser[10:7]`` and zero
offset.

============  ==========================================================================
Bits          Field
============  ==========================================================================
[3:0]         kind: 1 ``COMMAND``, 2 ``RELOCATED``, 3 ``CRC_FAILED``, 4 ``FLUSHED``,
              5 ``ABANDONED``
[7:4]         command code (``COMMAND`` records)
[8]           refused (``COMMAND`` records)
[15:12]       slot
[47:32]       status register, as described below
[95:64]       CRC computed with the old seed (``RELOCATED`` and ``CRC_FAILED``)
others        zero
============  ==========================================================================

Fields that a record's kind does not use are zero, and so is ``tuser[14:11]`` of a record.

A ``COMMAND`` record carries the status register as its packet found it, before the packet's own
clear. It therefore holds the errors of every member beat sent ahead of the packet and none of
those sent after it. Host beats and folds are not ordered against packets: an error of a host
beat or fold still in flight may or may not appear. Every fold error of a relocation whose record
has left appears. A host beat's error is certain to appear in the record of a packet when the
host beat was transferred before a quiet stretch of the ports that lasts at least the cycles
below and ends with the packet's transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 52 17 17

   * - Stepping
     - Quiet means
     - B = 6 and 7
     - B = 8
   * - A0
     - ``hw_tvalid`` low
     - 16 cycles
     - 20 cycles
   * - B0
     - ``hw_tvalid`` low, and no member beat transferred (packets may be)
     - 33 cycles
     - 45 cycles

In B0 a run of member beats for one row can keep host beats off that row's bank for as long as the
run lasts (Member priority), so while member beats keep arriving the order of a host beat error
and a packet is free.

A job record carries the status register as it stood when the job ended. Whether it shows the
errors of member beats still in flight at that time is free.

Records wait in the completion queue while ``eg_tready`` is low. A packet is held, and with it
the member port, while the queue lacks room for its own record and for the records of every
slot that is not free.

Where requests meet
-------------------

============================================  ================================================
Case                                          Outcome
============================================  ================================================
Beats for one row from any ports, any order   Every accepted beat is XORed in exactly once.
                                              The order in which they land is free.
Member and host beats for one bank in one     The host beat wins (strict priority in A0). A
cycle                                         member beat waits for as long as host beats
                                              keep taking its bank, which firmware avoids by
                                              throttling host writes during a rebuild.
Member beats and packets                      Taken in member-port order.
Host beat and ``OPEN_PARITY`` of its slot     A host beat accepted after the open's
                                              ``COMMAND`` record has left is taken. One
                                              accepted earlier is taken or dropped with
                                              ``HW_SLOT``: the order is free.
Host beat and ``FLUSH`` of its slot           A host beat accepted in a cycle before the flush
                                              was accepted is in the flushed parity. One
                                              accepted in the same cycle or later is in it or
                                              dropped with ``HW_SLOT``: the order is free.
Fold and ``FLUSH`` of its parity slot         A relocation whose ``RELOCATED`` record left
                                              before the flush was accepted is in the parity.
                                              An earlier one's folds may be in it or be
                                              dropped with ``FOLD_SLOT``, each fold on its
                                              own: the order is free.
                                              Folds made after the flush took effect are
                                              dropped with ``FOLD_SLOT``, even when the slot
                                              has been opened again for another stripe.
Two jobs                                      Run in the order their slots finished draining.
Records and chunks                            As under Egress above.
Event and clear of one status bit             The bit stays set.
Beat for a draining slot or a slot in its     Dropped with ``MBR_SLOT`` or ``HW_SLOT``.
passes
============================================  ================================================

Latencies
---------

With ``eg_tready`` held high the block keeps the bounds below. Cycles count from the transfer,
the cycle in which ``tvalid`` and ``tready`` are both high, and a beat lands in the cycle in which
its row is written. The exact figures hold whenever nothing contends. The others are upper
bounds derived from the RTL. They are loose, and the largest figures measured on a probe bench
stay well under them (run record *Latency bounds at the ports*).

A packet on the member port can wait before it takes effect, and the port's later beats and
packets wait behind it. Every packet waits while the completion queue lacks room for its record
and for the records of every slot that is not free (Completion records), and the bounds below
hold only while no packet waits for that room. A ``FLUSH`` also waits until every host beat that
the host port had accepted when the ``FLUSH`` became the oldest item held at the member port has
been checked against its slot. The member beat rows leave out that wait behind a ``FLUSH`` ahead
of the beat, and the flush row counts the ``FLUSH``'s own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Event
     - A0
     - B0
   * - Beat lands, nothing ahead of it and no contention
     - 6 cycles after its transfer, exact, so within the 7 cycles that the plan counts from the
       port register
     - as A0
   * - Member beat lands, host port idle
     - within 53 cycles (B = 6 and 7) or 67 (B = 8)
     - as A0
   * - Member beat lands, host beats for its bank
     - no bound, because the host wins every conflict
     - within 123 cycles (B = 6 and 7) or 151 (B = 8)
   * - Host beat lands
     - within 53 cycles (B = 6 and 7) or 67 (B = 8)
     - no bound, because a run of member beats for one row can keep the host off that row's
       bank for as long as it lasts (Member priority below)
   * - Drained slot's job, no other job queued or running
     - first row requested 7 cycles after the slot's last beat lands, and granted within 2 more
     - as A0
   * - First beat of a flushed chunk on egress, no other job
     - With no host beat in flight from the ``FLUSH`` transfer until its ``COMMAND`` record
       leaves: 15 to 22 cycles after the transfer, and 15 to 18 when nothing ahead of the
       ``FLUSH`` on the member port waits. With host beats in flight: within 42 when nothing
       ahead of it waits, and no bound behind a member beat that waits, because host beats can
       keep taking that beat's bank
     - as A0 without host beats in flight, no bound with them
   * - First relocated beat on egress, no other job
     - 539, 412 or 285 cycles (B = 6, 7 or 8) after the last member beat's transfer, exact,
       within 817, 690 or 563 while no host beat takes the bank of a beat of the rebuild in
       flight, and no bound otherwise
     - exact as A0, within 873, 746 or 619 with any traffic on other slots

A relocation's time is mostly its verify pass, 128 reads at the read pace below.

Throughput
----------

Both inbound ports are offered one beat a cycle each. The goal is that the slower of the two
accepts at least 950 beats per 1,000 cycles on average over this workload:

* 15-member rebuilds, one at a time, into three rebuild slots in turn. Each member sends its 128
  beats in offset order, and the member of each beat is picked at random.
* Host writes of whole chunks in offset order at one beat a cycle into three parity slots, which
  are flushed and opened again throughout.
* Relocations and flushes in progress, with ``eg_tready`` held high.

The member port is the slower one. Over seeds 1 to 6 (``make workload-seeds`` at commit
b460945, the same figures for A0's and B0's sources):

===  ===============================  ===============================  ============
B    Member beats per 1,000 cycles    Fewest member beats in any       Goal of 950
                                      1,000 cycles
===  ===============================  ===============================  ============
6    927 to 934                       859 to 871                       missed
7    957 to 963                       909 to 930                       met
8    974 to 978                       920 to 950                       met
===  ===============================  ===============================  ============

The host port takes 991 to 997 beats per 1,000 cycles at every bank count. At B = 6 the goal is
missed: the ports and the paced readout ask for about 2.5 new operations a cycle of banks that
take at most 3, and member beats that fall on their banks at random lose conflicts to fold,
readout and host often enough to hold the member port about 3% under the goal.

A relocation or flush reads one row every second cycle at B = 8, every third at B = 7 and
every fourth at B = 6, so a chunk leaves in 512 cycles at B = 6 when ``eg_tready`` stays high
and no bank conflict delays a read. The verify pass before a relocation takes as long again.

Reset
-----

The block has one clock and one reset. Asserting ``rst_n`` drops ``mbr_tready``, ``hw_tready``
and ``eg_tvalid`` without waiting for a clock edge, because each is its register ANDed with the
reset synchroniser's output, which ``rst_n`` clears asynchronously. The fall can come at any
point of the cycle, also inside the setup window of the flops that sample these signals outside
the block, so ``rst_n`` must reset the neighbours' side of the three ports as well, as
AXI4-Stream's ARESETn resets both ends of an interface. Reset discards every beat in flight, every queued job and
record, frees every slot and clears the status register. After ``rst_n`` rises, the block clears
every row of every bank, which takes 256 cycles, and only then raises ``mbr_tready`` and
``hw_tready``. Both rise together at the 259th rising edge of ``clk`` after ``rst_n`` rises (two
edges for the synchroniser, one to apply the reset and 256 for the sweep), or one edge later when
``rst_n`` rises within a setup time of an edge. A transfer in the first cycle of ready is taken
like any other. ``eg_tvalid`` stays low until a record or chunk is ready.

``clk`` must run while ``rst_n`` is low for the synchroniser to pass the release, which takes
two edges.

Scan
----

``scan_en`` high shifts the eight scan chains from ``scan_in`` to ``scan_out``. In functional mode
``scan_en`` must be low, and ``scan_out`` carries no function.

B0 stepping
-----------

B0 is a metal-only respin of A0 with two changes. Everything else on this page holds for B0 as
written. The second change may be left out, and a B0 without it shows status bit 15 as A0 does.
Cycle numbers below count grant cycles (G), the third cycle of a beat that is not delayed, as in
the plan's pipeline table.

Member priority
~~~~~~~~~~~~~~~

In A0 a host beat wins every conflict with a member beat for one bank. In B0 the block counts the
conflicts that the member port's oldest request-window entry loses to the host. From the second
grant cycle after its third loss, the host is kept off that entry's bank until the entry is
granted. A member beat therefore loses at most four conflicts in a row to the host, and after a
fourth loss it wins the next conflict.

A loss is a grant cycle in which the member's oldest entry could have won its bank and a host
entry was granted that bank instead. The entry could have won when no fold or readout took the
bank and either the bank was free or the entry's row merges into an operation in X or R. Only the
oldest entry's losses count. An entry leaves the window only when it is granted, and the count
clears when the entry that was the oldest in the grant cycle before has left. Grants of other
member entries leave the count as it is. The count starts at zero after reset and moves as
follows, where the outcome of grant cycle g changes the count from its value in cycle g + 1 to its
value in cycle g + 2.

=========  ==============================================================  ===============
Count      Grant cycle g                                                   Count after
=========  ==============================================================  ===============
0 to 3     the member's oldest entry is granted                            0
0 to 2     a loss                                                          count + 1
3          a loss                                                          3
0 to 3     neither                                                         unchanged
=========  ==============================================================  ===============

A loss and a grant of the oldest entry never come in the same grant cycle. In grant cycle c, when
the count is three in c, the host offers no candidate for the bank that the member's oldest entry
needed in cycle c - 1. Fold and readout keep their places ahead of the member. When one of them
holds the bank of the member's oldest entry, the member waits for it, the count stays at three and
the host stays held off that bank.

The latencies are exact. For a third loss in grant cycle t and a grant of the oldest entry in
grant cycle w:

=====  ===========================================================================
Cycle  Effect
=====  ===========================================================================
t      Third loss. The count is two in t + 1.
t + 1  The host may still take the bank, which is the entry's fourth loss.
t + 2  The count is three. First grant cycle in which the host is held off the
       bank of the member's oldest entry.
w      The oldest entry is granted.
w + 1  The count is still three, and the host is still held off the bank of the
       entry granted in w.
w + 2  The count is zero, and the host is free on every bank.
=====  ===========================================================================

For example, member and host beats for one bank meet while the member's window is full. A new
operation keeps other new operations off its bank two cycles later, so the bank is free for a
new operation in two cycles out of four. The member's oldest entry loses at h and h + 1, the bank
is busy at h + 2 and h + 3, the entry loses at h + 4 and h + 5 and the host is held off from
h + 6. The bank is busy at h + 6 and h + 7 with the host's operations, and the entry is granted
at h + 8. At h + 9 the host is still held off, and the next entry for that bank is granted as
well. The bank is busy at h + 10 and h + 11 with these two operations, and from h + 12 the
pattern repeats, so the member gets two beats through every 12 cycles and the host four. When the member port starts one cycle behind the host, its oldest entry loses
at h + 1, h + 4 and h + 5, the host is held off from h + 7, and the entry is granted at h + 8
after three losses.

Once a member beat's entry is the oldest, and while no fold or readout takes its bank, it is
granted within 11 grant cycles, that is after at most 10 grant cycles without a grant. In the
worst case the bank is busy for two cycles with operations granted before the entry became the
oldest, the entry loses two conflicts, the bank is busy for two cycles with those operations,
the entry loses its third and fourth conflicts in t and t + 1, and the bank is busy in t + 2 and
t + 3, where the host is already held off. A beat waits behind at most three older entries, and
each of them becomes the oldest in the cycle after the one ahead of it is granted. So a member
beat is granted after at most 43 grant cycles without a grant from the first in which its entry
is valid, again with no fold or readout on the banks involved. Each fold or readout operation on a bank adds to these bounds. Firmware may
therefore relax its throttling of host writes during a rebuild in B0.

B0 departs from the requirement that a member beat which has lost four conflicts in a row wins
the next one in three ways:

* The host is held off from the second grant cycle after the third loss. When no conflict comes
  in the cycle after the third loss, the entry wins its next conflict after three losses, not
  four. The loss and the mask are registers of A0 (``member_lost_q`` and ``host_mask_q``), which
  B0 can only reach through the ``member_first`` hook, so the host is held off two grant cycles
  after the loss that decides it at the earliest. Deciding on the fourth loss in t would hold
  the host off from t + 2, and the host could take the bank in t + 1, a fifth loss in a row.
* Only the oldest entry counts. A beat that waits behind older entries can lose conflicts to the
  host before it becomes the oldest, and these do not count. The bound of 43 grant cycles
  covers that time.
* When the only valid entry is granted in the same cycle in which a beat for its row arrives, that
  beat takes the same entry, which still looks oldest, so the count is not cleared. The new beat
  starts with the count of the one before it, and at three the host stays held off that bank for
  as long as beats for the row keep arriving this way. The count is kept in spare cells that see
  only the window's valid and age registers, and these are the same before and after such a
  grant.

Member wait under host writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's ``+test=member_priority`` run measures how long host writes can hold up the
member port. Member beats for one bank meet host-write beats for the same bank, which the host
port presents at one a cycle, and the run takes the longest stretch in which ``mbr_tvalid`` is
high and ``mbr_tready`` low (``FIGURE member_wait_cycles``).

========  ============  ==================================================================
Stepping  Longest wait  Behaviour
========  ============  ==================================================================
A0        477 cycles    The member waits until the host's beats for its bank run out, here
                        240 of them, so the wait has no bound.
B0        10 cycles     Once the request window is full, the member gets two beats through
                        every 12 cycles and the host four.
========  ============  ==================================================================

The B0 figures come from that run on B0 with both changes, in Verilator and in the simulator
(``make b0-sim-verilator`` and ``make b0-sim``), and the A0 figure from the same testbench on the
A0 RTL. While a verify pass or a relocation reads or folds into the same bank, the B0 wait reaches
11 cycles at six banks and 14 at eight (run record *D8 function at eight banks*; seven banks were not run).
In the sustained workload, where host writes at one beat a cycle spread over every
bank, the longest member wait in B0 is 3 cycles (``FIGURE workload_member_wait_cycles`` in
sign-off at commit ed30732). In the ``member_priority`` run a rebuild's last beat, for the bank
under host writes and followed by 24 member beats for another bank, loses at most four conflicts in a row
and is granted after at most 10 grant cycles without a grant (``FIGURE member_beat_worst_losses`` and
``member_beat_worst_wait_cycles``, over 64 trials that cover every phase of the host's writes and put the beat in each window entry).
The rebuild ends later by that wait and by the waits of its verify pass's reads on the banks that
the ports keep writing, which the Throughput section leaves free.

CRC failure status bit
~~~~~~~~~~~~~~~~~~~~~~

Status bit 15 is ``CRC_FAILED`` in B0. It is set when a relocation job's verify pass ends in a CRC
mismatch, the case that A0 reports with a ``CRC_FAILED`` record, and it is cleared like bits 0 to
7 by a ``STATUS_CLEAR`` packet with a one in ``tdata[31]``. When a set and a clear meet in one
cycle, the bit stays set. Reset clears it.

====  ===================  ==============================================================
Bit   Name                 Set when
====  ===================  ==============================================================
15    ``CRC_FAILED``       a relocation's CRC check failed (B0; reads zero in A0 and in B0
                           without this change)
====  ===================  ==============================================================

The bit is set at the end of the cycle after the one in which the ``CRC_FAILED`` record is
written into the completion queue. The ``CRC_FAILED`` record itself carries bit 15 as it stood
before, and so does a ``COMMAND`` record written in the next cycle. Every record written two or
more cycles after the ``CRC_FAILED`` record shows the bit set until a clear. A ``STATUS_CLEAR``
packet's own record shows the bit as the packet found it, as for the other bits.
