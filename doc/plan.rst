Askim-RRE plan
==============

Askim-RRE rebuilds a 4 KiB chunk that failed LDPC decode and relocates it. The flash channel fabric
returns the surviving members of the chunk's stripe on the member port, in any order and with beats
interleaved, and we XOR each beat into one of 2B slots held in SRAM (B is the bank count,
``NUM_BANKS``, which may be 6 to 8 and is set to 6, so there are 12 slots). Once every expected
member has landed, the slot's chunk is read back, its CRC-32C is checked with the old location's
seed, the CRC is regenerated with the new location's seed, and the chunk leaves on the egress port.
Each beat that leaves is also XORed into the parity slot of the destination open stripe, which the
host-write port feeds as well. A flushed parity slot leaves on the egress port too.

The block is one level, ``askim_rre``, closed flat in ASAP7 at 1.1 GHz. A0 carries spare cells
and two kept hooks, and B0 is a metal-only respin that uses them. What is seen at the ports and
registers is specified in the Askim-RRE interface page. This page says how the block is built,
where it sits and how its sizes were derived. Figures marked "estimate" have not been measured,
and measured figures name the run record in ``runs/`` that gives them.

Data and slots
--------------

A chunk is 128 beats of 256 bits, and a slot holds one chunk. A rebuild slot accumulates the
members of one failed chunk. A parity slot accumulates the parity of one destination open stripe
from host beats and from relocated chunks (the fold). Firmware assigns the slots and tags every
beat with its slot and offset.

A free slot reads as zero, and we keep it that way without a separate clearing step. Every pass
that empties a slot reads each row and writes zero behind it (read-and-clear), and after reset
the banks write zero to every row before the inbound ports open.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Unit
     - Module
     - Job
   * - Member ingress
     - ``rre_mbr_ingress``, ``rre_cfg_decoder``
     - Port register and skid buffer, TUSER decode, address map, four-entry request window,
       configuration packets and the status register
   * - Host ingress
     - ``rre_hw_ingress``
     - Port register and skid buffer, decode, address map, four-entry request window
   * - Stripe tracker
     - ``rre_stripe_tracker``
     - Slot table, slot checks at D, drain detection, job pushes
   * - Bank allocator
     - ``rre_bank_alloc``
     - One-cycle grant with the in-flight compare, merges, in-flight table, 256-bit crossbar
   * - Accumulator banks
     - ``rre_acc_bank`` (B copies)
     - Two ``rre_sram_256x128`` each, bank input, read and write registers, merge XOR, clear
       sweep
   * - CRC unit
     - ``rre_crc``
     - CRC-32C over 256 bits a cycle, check value and new CRC from one pass
   * - Egress
     - ``rre_egress``
     - Command and completion queues, pass sequencer, paced readout, eight-beat output buffer,
       CRC substitution, fold requester
   * - Common modules
     - ``rre_pkg``, ``rre_addr_map``, ``rre_sram_256x128``, ``rre_sram_2p_128x64``,
       ``rre_clock_gate``, ``rre_reset_sync``, ``rre_tie_hook``
     - Sizes and codes, the address map, wrappers around ``fakeram_256x128``,
       ``fakeregfile_128x64``, ``ICGx1`` and ``TIELOx1``, and the reset synchroniser

The bank count was chosen at the first synthesis, which was run at each bank count from 6 to 8,
as the count nearest the planned 50,000 cells, which gave ``NUM_BANKS`` = 6. Cells and flops
below are that synthesis's (``runs/first_synthesis.rst``). The workload column is the sustained
workload of the interface page's Throughput section on the current sources, seeds 1 to 6
(``make workload-seeds`` at commit b460945). It misses its goal of 950 beats per 1,000
cycles at B = 6 and meets it at 7 and 8, so the goal stands open for A0 and B0.

===  ======  ======  ===========================  ======
B    Cells   Flops   Workload, beats per 1,000    Macros
                     cycles (six seeds)
===  ======  ======  ===========================  ======
6    52,613  14,325  927 to 934                   12 + 2
7    56,870  15,371  957 to 963                   14 + 2
8    58,272  16,417  974 to 978                   16 + 2
===  ======  ======  ===========================  ======

At B = 6 the block therefore holds 14 macros, twelve ``fakeram_256x128`` and the two
``fakeregfile_128x64`` queues. We had estimated 53,000 cells at B = 8. Most of the gap is in
the two inbound ports, whose port register, skid buffer and four 256-bit window entries come to
about 2,000 registers each, twice what we had allowed. No count per unit has been taken.

Pipeline
--------

Every beat, whether from a port or from the fold, becomes a read-modify-write (RMW) of one bank
row. Cycle numbers count from the port register. For a beat that wins its bank at once, with the
grant in cycle t = 2:

=====  =====  ============================================================  ==============
Cycle  Stage  Action                                                        Unit
=====  =====  ============================================================  ==============
0      I      Port register, skid buffer behind a registered ``tready``     Ingress
1      D      TUSER decode, slot check, bank and row, request window entry  Ingress, tracker
2      G      Grant per bank, compare against the in-flight table, merge    Allocator
3      X      Crossbar drives the bank input, registered at the bank        Bank
4      R      SRAM read                                                     Bank
5      M      Read data XORed with the beat, result registered              Bank
6      W      Row written                                                   Bank
=====  =====  ============================================================  ==============

So an RMW granted in cycle t has its bank input registered at t + 1, reads at t + 2, XORs at
t + 3 and writes at t + 4, and a beat that is not delayed lands within 7 cycles of its port
register. A bank's SRAM port is busy at R and W of every new operation, two cycles apart, so a
new operation granted at t bars new operations at t - 2 and t + 2 on that bank. The allocator
treats a bank as free in cycle t when it granted no new operation to it in cycle t - 2. A bank
therefore takes at most one new operation every second cycle on average, and B banks take at
most B/2 a cycle.

A run of beats to one row still goes at one beat a cycle, because the second and third beats
join the first operation instead of starting their own. Six member beats A to F for one row,
arriving one a cycle, go as follows:

=====  ===============================  ===============================================
Cycle  Grant                            Bank
=====  ===============================  ===============================================
2      A, new operation
3      B, merged (A is in X)            A's input registered
4      C, merged (A is in R)            A reads the row
5      D, new operation (A is in M)     Row XOR A XOR B XOR C registered
6      E, merged (D is in X)            A writes the row, D's input registered
7      F, merged (D is in R)            D reads the row that A wrote
=====  ===============================  ===============================================

There is no forwarding path. A candidate for a row whose operation is in M or W starts a new
operation, and its read falls after that write.

Address map
-----------

Slots are spread across the banks by offset and skewed by slot, as the Address map section of
the interface page defines (bank ``(o + s) mod B``, row ``base(s, bank) + floor(o / B)``). A
stream in offset order visits the banks in turn, a chunk's 128 beats spread evenly, and the same
offset of B consecutive slots falls in B different banks. Where 128 is not a multiple of B, each
slot takes one extra row in the ``128 mod B`` banks starting at bank ``s mod B``:

===  =====  ========================  ==============  =====================
B    Slots  Rows a slot has per bank  Banks with one  Rows used per bank
                                      extra row
===  =====  ========================  ==============  =====================
6    12     21 or 22                  2               256
7    14     18 or 19                  2               256
8    16     16                        0               256
===  =====  ========================  ==============  =====================

At B = 6 the map is a bijection because every bank holds the extra row of exactly four of the 12
slots, and 4 x 22 + 8 x 21 = 256. As an example, take slot 3 at B = 6. Slots 0, 1 and 2 have
used 64, 65, 65, 64, 63 and 63 rows of banks 0 to 5, which are slot 3's base rows. Offset 100
goes to bank (100 + 3) mod 6 = 1, row 65 + floor(100 / 6) = 81. Offset 127, which carries the
CRC, goes to bank 4, row 63 + 21 = 84. Slot 3 gets 22 rows in banks 3 and 4 and 21 in the
others. ``rre_addr_map`` builds the map as constants from ``NUM_BANKS``, and both ingresses and
egress use it.

Request windows and grant
-------------------------

Each inbound port keeps its decoded beats in a four-entry request window. An entry holds valid,
bank, row, slot, the 256-bit beat and its age. At D a beat whose bank and row match an entry is
XORed into that entry, unless the entry is granted in the same cycle, in which case it takes a
new entry. Otherwise it takes a free entry, and when all four are in use D stalls and the port's
skid buffer fills. A blocked bank therefore holds back only the beats that need it.

The grant (G) is one cycle. Each requester offers at most one candidate a cycle. For each port
this is its oldest entry whose bank it can win, for the readout its next row, and for the fold
the head of its queue. Per bank, the candidates are taken in the order fold, readout, host,
member. A candidate wins its bank when no higher requester takes it and one of these holds:

* its row equals the row of a new operation granted to that bank one or two cycles ago (in X or
  R), and it merges into that operation, whose M stage then XORs its beat too, or
* the bank is free, and it starts a new operation.

Host and fold candidates for the same row of one bank in the same cycle go as one operation on
the XOR of both beats. Only they can meet this way, because they are the only requesters that
share a slot kind. At most one operation enters each bank a cycle.

The host's requests are masked ahead of the per-bank arbiters by ``host_mask_q``, a register
that holds the bank of the member's oldest entry whenever ``member_first`` was high in the cycle
before. A host entry for that bank then offers no candidate. In A0 ``member_first`` is tied low, so
``host_mask_q`` stays zero and the host wins every conflict with the member. B0 drives it (see B0
hooks).

At the end of G each winner's entry moves into its requester's issue register (valid, bank, row,
slot, beat, operation), and in X the crossbar drives each bank's input from the member, host and
fold issue registers. The readout carries no data.

In-flight table and outstanding flag
------------------------------------

Per bank, the in-flight table holds row and slot of the new operations granted one, two, three
and four cycles ago (X, R, M and W). An operation enters it at its grant and leaves when its write
lands, however long it waited for the grant, so the table covers every hazard. Only the X and R
rows are compared at G. The M and W entries are kept for their slots.

A slot's outstanding flag is the OR of the one-hot slot tags of every window entry, issue
register, in-flight entry and pending fold. A draining slot has landed every beat it accepted
when its flag is clear. The flag replaces a per-slot counter of beats not yet landed, raised at
D and lowered at W. One slot can land beats in several banks in one cycle and merged beats land
together, so that counter would need a many-input adder per slot in the loop from D to W, and a
miscount would leave a slot stuck or release it early. The flag needs no arithmetic and is exact
by construction.

Slot life
---------

The tracker keeps per slot its state, its kind, the expected and received member masks, both
seeds, the destination parity slot and the job to push once drained.

============  =============================================  =================================
State         Entered when                                   Left when
============  =============================================  =================================
FREE          Reset, or its job's record is written          An open takes effect at D
RECV_REBUILD  ``OPEN_REBUILD`` takes effect                  The last expected member's
                                                             ``tlast`` beat passes D (job
                                                             RELOCATE), or ``DISCARD`` takes
                                                             effect (job ABANDON)
RECV_PARITY   ``OPEN_PARITY`` takes effect                   ``FLUSH`` takes effect (job FLUSH)
DRAINING      A receiving state is left as above             Its outstanding flag is clear and
                                                             its job is pushed
PASSES        Its job is pushed into the command queue       Egress reports ``job_done``
============  =============================================  =================================

A draining slot whose flag is clear pushes its job into the command queue, one push a cycle,
lowest slot first. Beats for a slot that is not receiving are dropped at D with an error, as the
interface page's Status register section lists.

Jobs and passes
---------------

Egress runs one job at a time from the command queue. Every pass reads 128 rows in offset order,
paced as below.

=========  =====================================================  ===============================
Job        Passes                                                 Record
=========  =====================================================  ===============================
RELOCATE   Verify (plain reads into the CRC unit), then relocate  ``RELOCATED``, or ``CRC_FAILED``
           (read-and-clear, beats out on egress with the new      after a discard pass
           CRC in beat 127, each beat also a fold request), or
           on a CRC mismatch discard (read-and-clear, no output)
FLUSH      Flush (read-and-clear, beats out with ``tuser[11]``)   ``FLUSHED``
ABANDON    Discard                                                ``ABANDONED``
=========  =====================================================  ===============================

Each job ends by writing its record into the completion queue and pulsing ``job_done``, which
frees the slot. The ``RELOCATED`` record is written only after the chunk's last fold request has
entered the fold queue. A fold's destination is checked as it enters the queue, and the queued
fold already counts in the parity slot's outstanding flag, so a flush sent after the record has
left covers the whole relocated chunk. A fold whose destination is not a receiving parity slot is
dropped and flagged, while the chunk is still sent.

A ``FLUSH`` also ends the stripe for every rebuild that names its slot as destination: the tracker
clears a flag of each such rebuild slot, set at its open, and egress drops a fold without the flag
with ``FOLD_SLOT``. Without it, a parity slot flushed early and opened again for another stripe
took the old rebuild's chunk into the new stripe's parity, as the slot life model showed (the
model checking page, Findings).

Model checking also settled these points, which the models assume and the RTL's design follows
(the bench reaches them only through its traffic; no proof ties the RTL to them): a relocate read also needs a
free fold queue entry (the guard never binds at the model sizes); a record leaves only when the
output buffer is empty and no chunk is partly sent; a host beat that passes host D in the cycle in
which a ``FLUSH`` takes effect is in the flushed parity; a joint host and fold operation is always
a new operation, never a merge; and merges take no in-flight entry and need no free bank.

Readout pacing
--------------

At full rate the two inbound ports start up to two new operations a cycle, and B banks take at
most B/2, so the readout and its folds may use at most B/2 - 2 a cycle. A relocated beat costs
two operations (its read-and-clear and its fold), a verified, discarded or flushed beat one. We
therefore issue one row every ``READ_PACE`` cycles:

===  =====  =========  ================================  ==========================
B    B/2-2  READ_PACE  Operations a cycle in a relocate  Cycles for one 128-beat pass
===  =====  =========  ================================  ==========================
8    2      2          1                                 256
7    1.5    3          0.67                              384
6    1      4          0.5                               512
===  =====  =========  ================================  ==========================

Each pace stays well under the bound, because the ports' demand does not fall evenly on the
banks in every cycle. Without pacing, a relocation at one beat a cycle needs two operations a
cycle on top of the ports' two, which at B = 6 kept the member port from any grant for 128 cycles
a chunk.

At B = 6 the paced readout still costs the ports something. Over the workload the member port
takes 927 to 934 beats per 1,000 cycles, under the goal of 950, and its fewest in any window of
1,000 cycles are 859 to 871, against 974 to 978 and 920 to 950 at B = 8 (``make
workload-seeds`` at commit b460945). Single windows fall lower while a relocation and a
flush run together, so the goal is an average over the workload. A slower pace does not help
at B = 6: a pace of 5 gave 927 to 932 on a scratch copy (run record *Sustained rate with members at random*).

Egress output buffer
--------------------

The readout requests a row only when it has reserved a free entry in the eight-beat output
buffer, and a pass stops issuing while no entry is free. A row that has been read and cleared
therefore always has a place to wait, however long ``eg_tready`` stays low. From a reservation to
the beat reaching the output register takes about seven cycles when the grant does not wait, so
at B = 6, with one row every four cycles, two entries keep the pace. The other six cover grants
that wait and short stalls. Eight entries also cover B = 8, where a pace of two needs four.
Records leave only between chunks.

CRC-32C
-------

The convention (polynomial, bit order, seed in place of the preset, stored position) is given in
the CRC-32C section of the interface page. The check uses the old seed and the new CRC the new
seed, both over bytes 0 to 4,091, so beat 127 contributes only its first 28 bytes.

The CRC unit gets both values from one verify pass. Without its final inversion a CRC is linear
in data and preset together, so ``crc(seed, data) = crc(0, data) XOR L(seed)``, where ``L`` is
the effect of the preset after exactly 4,092 bytes together with the final inversion. Because the
length never changes, ``L`` is a fixed 32 x 32 matrix over GF(2) plus a constant. The unit runs
the zero-preset CRC over the data at 256 bits a cycle and, at the end, adds ``L(old seed)`` for
the check and ``L(new seed)`` for the CRC that relocate substitutes into ``tdata[255:224]`` of
beat 127. Beat 127 goes in whole with its stored CRC bytes set to zero, and a fixed map then steps
the value back over those four bytes. The relocate pass reads the same rows again, and nothing can
write them in between, because the slot is in its passes.

Configuration packets
---------------------

The commands, their fields and refusals, the status bits and the completion record are those of
the interface page's Configuration packets, Status register and Completion records sections.
Here we give how the block applies them.

A packet is decoded at member D and takes effect at the end of that cycle, in member-port order
with member beats, and its ``COMMAND`` record is written into the completion queue in the same
cycle. A packet waits at D while the completion queue lacks room, by the rule of the interface page's
Completion records section. Egress adds the records in the queue to the slots that are not free
and takes a packet while the sum is below the queue's 128 entries.

Host beats travel on their own port, so packets are ordered against them by one firmware rule
and one hardware rule:

* Firmware sends host beats for a parity slot only after that slot's ``OPEN_PARITY`` record has
  left. An earlier host beat could meet the slot still free and be dropped.
* A ``FLUSH`` waits at D until every host beat accepted before it has passed host D. When it first
  reaches D it counts the host beats in the host port register and skid buffer (0 to 3) and waits
  until that many have passed host D. Those beats then count in the slot's outstanding flag, and
  the flush pass starts only when it is clear.

``DISCARD`` closes a receiving rebuild slot at D, so a rebuild slot whose member will never
arrive can be freed without a reset. The slot drains until every beat it accepted has landed, its
discard pass clears it and an ``ABANDONED`` record follows.

The status register sits in the decoder and collects error pulses from both ingresses and the
fold. Bit 15 is reserved and comes from a kept tie (see B0 hooks).

Reset
-----

There is one reset. ``rst_n`` enters ``rre_reset_sync``, whose two flops are asserted
asynchronously and released after two edges of ``clk``. A second copy sits at the north pins and
drives only ``hw_tready``'s gate, because the main one drives the reset tree from the south strip
and could not also meet the host port's output budget. ASAP7's scan flops have no reset pin, so
every other flop is reset synchronously from the synchroniser's output, and every clock gate's
enable includes reset so that gated registers see it. ``mbr_tready``, ``hw_tready`` and
``eg_tvalid`` are their registers ANDed with the synchroniser's output, so they fall as soon as
``rst_n`` falls, at any point of the cycle, and the neighbours of the three ports must be reset
with the block (the interface page's Reset section).

After release each bank writes zero to rows 0 to 255, one a cycle, and the inbound readies rise
when every bank has finished. After ``rst_n`` rises, two edges pass in the synchroniser, one more
applies the reset and 256 go to the sweep, so the readies rise at the 259th edge, as the interface
page's Reset section states. Reset drops every beat in flight, every queued job and record and
the status register, and frees every slot.

B0 hooks
--------

A0 is built so that B0 changes only metal.

* ``member_first`` is the output of an ``rre_tie_hook`` (a kept ``TIELOx1``). It gates the bank of
  the member's oldest entry into ``host_mask_q``, which masks the host's requests in the next
  cycle, so ``member_first`` reaches only register inputs and the grant path starts at
  ``host_mask_q`` in both revisions. We had first put the mask straight into the grant. Timed with
  ``member_first`` driven as a register would drive it, that left -145.8 ps at SS after placement,
  where we ask for at least 150 ps. With the registered mask ``scripts/member_first_slack.tcl``
  measures 360.8 ps on the placed design of commit 99c333c.
* ``member_lost_q`` registers the grant outcome when the member's candidate lost its bank to the
  host. It has no load in A0. Synthesis removes a register that nothing reads even when it keeps
  every other register, and it did so up to the layout r19, so the synthesis script keeps its net
  like the hook nets. B0 counts losses from it (six flops and 27 gates of spares), so the
  counter's flops are not endpoints of the grant path, and from the third loss in a row it drives
  ``member_first``.
* Status bit 15 comes from a second ``rre_tie_hook``, whose net reaches only the completion
  queue's write data (bit 28 of its entry). B0 sets it with one spare flop and 10 gates from two
  egress registers and clears it from the completion queue's write data and the member port's
  head registers (see B0 stepping).

Every B0 flop clears synchronously, as the rest of the design does, except the four that hold the
member's oldest entry of the cycle before, which reset clears through the window's valid bits.
Change 1's spares lie within 30 um of the window and allocator registers that they read, and change
2's within 20 um of the status register.

B0 stepping
-----------

B0 is A0 with the changes below, made with spare cells and metal only. Each change is an RTL
patch on the frozen A0 sources (``eco/changeN_NAME.patch``) and a list of the spare cells and
connections that build the same logic (``eco/changeN_NAME.eco``). ``make b0-source`` copies the
sources to ``build/b0/src`` and applies the patches of the changes in ``B0_CHANGES``, which is
``1 2`` by default. Change 2 waits for the customer's approval, so ``B0_CHANGES=1`` gives a B0
with change 1 alone, in which status bit 15 still reads zero. ``make eco-check`` applies the
lists to A0's synthesized netlist and proves the result equal to B0's synthesized netlist, which
``make b0-equiv-synth`` proves equal to the patched RTL.

The lists name existing nets only by register and macro pins, since the names of other nets
change with every synthesis run. Our registers have a QN output only, so every register net that
a list takes is the complement of the register, and the gates are chosen for that. The reset
comes the same way, as the complement of ``rst_sync_n`` from the QN of the synchroniser's second
flop, and a flop that clears on reset has the AND of ``rst_sync_n`` and its next state at its D.
An input of a spare that a list does not name stays on its group's tie, which
holds it low.

=================================  ========================================================  ======
Signal                             Taken from, in A0's netlist                               Change
=================================  ========================================================  ======
``member_lost_q``                  QN of ``u_alloc.member_lost_q$*``                         1
window valid bits                  QN of ``u_mbr_ingress.u_window.valid_q[N]$*``             1
window age bits                    QN of ``u_mbr_ingress.u_window.older_q[N]$*``, where      1
                                   bit 4i + j is high when entry i is older than entry j
``member_first``                   net of ``u_member_first.u_cell/L``, driven again          1
reset (``rst_sync_n`` low)         QN of ``u_reset_sync.second_stage_q$*``                   1, 2
``crc_failed_q``, ``job_done_q``   QN of ``u_egress.crc_failed_q$*``,                        2
                                   ``u_egress.job_done_q$*``
``STATUS_CLEAR`` record            ``u_egress.u_cpl_queue.u_macro/wdata_in[7:4]``            2
packet bit 31                      QN of ``u_mbr_ingress.u_port_buffer.head_port_q$*``,      2
                                   ``head_skid_q[1:0]$*``, ``port_payload_q[31]$*``,
                                   ``skid_payload_q[1:0][31]$*``
status bit 15                      net of ``u_status_reserved.u_cell/L``, driven again       2
=================================  ========================================================  ======

Synthesis names each register instance after its RTL register with a suffix after ``$``, and
every other net by a number that changes from run to run. The tie nets reach only their old
loads: ``member_first`` two gates of the mask logic, and ``status_reserved`` bit 28 of the
completion queue's write data.

Change 1: member priority
~~~~~~~~~~~~~~~~~~~~~~~~~

``loss_count_q`` in ``rre_bank_alloc`` counts the losses of the member's oldest entry from 0 to
3, and ``oldest_q`` holds the allocator's one-hot ``mbr_oldest`` of the cycle before. An entry
leaves the window only by a grant, and a new entry is younger than every other, so the entry
that was the oldest has been granted when its bit of ``oldest_q`` is no longer set in
``mbr_oldest`` (``oldest_granted``). The allocator gives ``member_priority`` when the next count is
three, and the top connects it to the hook's net ``member_first`` in place of the tie, so the mask
logic reads it exactly where it read the tie in A0.

======================  ==================================================  ==============
Count in cycle c        In cycle c                                          Count in c + 1
======================  ==================================================  ==============
0 to 3                  ``oldest_granted``                                  0
0 to 2                  ``member_lost_q``                                   count + 1
3                       ``member_lost_q``                                   3
0 to 3                  neither                                             count
======================  ==================================================  ==============

``member_lost_q`` and ``oldest_granted`` hold the outcome of the grant in cycle c - 1, and they
never come together, because a loss means that the oldest entry was not granted. Other member
grants leave the count as it is.

The latencies follow from the registers. A third loss in grant cycle t sets ``member_lost_q`` in
t + 1, where the next count is three and ``member_first`` is high, and ``host_mask_q`` holds the
entry's bank in t + 2, the first grant cycle in which the host is masked. The host can still take
the bank in t + 1, so the entry loses at most four conflicts in a row. Had ``member_first``
followed the fourth loss instead, the host would be masked from t + 2 after a fourth loss in t and
could take the bank in t + 1 for a fifth. When the entry is granted in cycle w, ``oldest_granted``
is high in w + 1, ``member_first`` falls in w + 1 and ``host_mask_q`` clears in w + 2, so the host
is masked in w + 1 only, from the bank of the entry granted in w.

``oldest_q`` has no reset. A single reset cycle clears ``valid_q`` in the window, so
``mbr_oldest`` is zero and ``oldest_q`` follows at the next edge. Until then a stale bit can only
clear a count that reset has already cleared. When the only valid entry is granted in the cycle in
which a beat for its row arrives, the beat takes the same entry, ``mbr_oldest`` does not change
and the count is kept for the new beat (the interface page states the effect).

The list rebuilds ``mbr_oldest`` from the window's registers, since the allocator's own net has no
lasting name. It takes ``valid_q[3:0]``, twelve bits of ``older_q``, ``member_lost_q`` and the
reset from their QN pins (written here with a bar), and it redrives the net of
``u_member_first``, whose tie is left with its output open. The counter's flops ``count_0`` and
``count_1`` hold ``loss_count_q[0]`` and ``loss_count_q[1]``, and ``held_0`` to ``held_3`` hold
``oldest_q[0]`` to ``oldest_q[3]``. In the table, j is an entry and a, b and c are the other three
in ascending order.

=====================  =====  ==========================================  ===============================
Spare                  Kind   Inputs                                      Output
=====================  =====  ==========================================  ===============================
``valid_j``            inv    valid bar j                                 ``valid_q[j]``
``ahead_j``            oai22  valid bar and age bar of a and of b         a or b valid and older than j
``alone_j``            oai22  valid bar and age bar of c, ``valid_j``     not (j valid, c not older)
``now_j``              nor2   ``ahead_j``, ``alone_j``                    ``mbr_oldest[j]``
``held_j``             flop   ``now_j``                                   ``oldest_q[j]`` (QN)
``left_01``            oai22  ``held_0`` and ``held_1`` QN, ``now_0``,    entry 0 or 1 was the oldest
                              ``now_1``                                   and is gone
``left_23``            oai22  ``held_2`` and ``held_3`` QN, ``now_2``,    entry 2 or 3 was the oldest
                              ``now_3``                                   and is gone
``left``               ao22   ``left_01``, ``left_23``                    ``oldest_granted``
``keep``               nor2   reset, ``left``                             neither reset nor ``left``
``raise_1``            oai22  ``count_1`` QN, ``count_0`` QN, lost bar    bit 1 set or set by a loss
``next_1``             and2   ``keep``, ``raise_1``                       D of ``count_1``
``flip_0``             xor2   ``count_0`` QN, lost bar                    bit 0 after a loss below three
``full``               nor2   ``count_0`` QN, ``count_1`` QN              count three
``next_0``             ao22   ``keep`` with ``flip_0`` and ``full``       D of ``count_0``
``below``              ao22   ``count_1`` QN, ``count_0`` QN, lost bar    next count below three
``first``              nor2   ``left``, ``below``                         ``member_first``
=====================  =====  ==========================================  ===============================

That is six flops and 27 gates, against three flops and about 15 gates in the requirements. The
oldest entry of the cycle before takes four flops and 19 of the gates: the pick among four
entries from their valid and age bits, and the compare with the pick of the cycle before. Each
register gives its complement only, so every valid bit needs an inverter. The count itself takes
two flops and eight gates.

Change 2: CRC failure status bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Status bit 15 is ``CRC_FAILED``. ``rre_egress`` gives ``crc_error``, which is ``crc_failed_q``
and ``job_done_q`` together: high for one cycle, the cycle after the job's ``CRC_FAILED`` record
was written into the completion queue. ``rre_cfg_decoder`` keeps the bit in
``status_crc_failed_q``, which ``crc_error`` sets and a ``STATUS_CLEAR`` packet with packet bit 31
clears, the set winning over the clear as for bits 0 to 7. So the bit is set in the second cycle
after the ``CRC_FAILED`` record is written. Records written up to one cycle after it show the bit
as it was, and every record written later shows it set.

The decoder's clear strobe and the packet's bit 31 are both nets without a lasting name, so the
list rebuilds them. The ``COMMAND`` record of a packet is written into the completion queue in the
packet's own cycle, with the packet's code in bits 7 to 4 of the entry, and every other entry has
zero there. Code 5 in the queue's write data is therefore the clear strobe. Packet bit 31 is
the member port's head, selected from the port register and the two skid registers by one-hot
head flags, and the list selects it again from those six registers.

===============  =====  ===============================================  ==============================
Spare            Kind   Inputs                                           Output
===============  =====  ===============================================  ==============================
``word_01``      oai22  head flag and bit 31 bars of port and skid 0     packet bit 31 from port or
                                                                         skid 0
``word_2``       nor2   skid 1 head bar, skid 1 bit 31 bar               packet bit 31 from skid 1
``code_02``      and2   write data 4, 6                                  code bits 0 and 2 set
``code_13``      nor2   write data 5, 7                                  code bits 1 and 3 clear
``clear_code``   and2   ``code_02``, ``code_13``                         ``STATUS_CLEAR`` record
``clear``        ao22   ``clear_code`` with ``word_01`` and ``word_2``   clear of bit 15
``next``         oai22  ``crc_failed_q`` bar, ``job_done_q`` bar,        next bit 15
                        ``sticky`` QN, ``clear``
``next_bar``     inv    ``next``                                         complement
``load``         nor2   reset, ``next_bar``                              D of ``sticky``
``status_15``    inv    ``sticky`` QN                                    status bit 15
===============  =====  ===============================================  ==============================

The flop ``sticky`` holds ``status_crc_failed_q``. ``status_15`` redrives the net of
``u_status_reserved``, whose tie is left with its output open. That is one flop and 10 gates.

Change 2 touches none of change 1's nets or spares, and its patch applies to the A0 sources and
to A0 with change 1 alike. Without it, ``u_status_reserved`` still drives bit 15 low.

Both lists take the reset from the synchroniser's own output, at the root of the reset tree,
because no buffer of the tree has a lasting name. The spares' branch adds its wire to that root
net, which the B0 layout's timing must cover.

Checks of the logic
~~~~~~~~~~~~~~~~~~~

These were run on the sources of this section, with A0 synthesized by the flow of this
repository, for both choices of ``B0_CHANGES`` (``make b0-synth b0-equiv-synth eco-check``, with
``B0_CHANGES=1 B0_BUILD=build/b0_c1`` for change 1 alone):

=====================  ====================================================================
Target                 Result
=====================  ====================================================================
``b0-synth``           53,060 cells and 14,327 flops with both changes, and 54,200 cells and
                       14,326 flops with change 1 alone, against 52,305 and 14,320 for A0
``b0-equiv-synth``     equivalent, in 15 s (both changes) and 18 s (change 1 alone)
``eco-check``          equivalent register by register, in 9 s (both changes, 44 spares) and
                       10 s (change 1 alone, 33 spares). Its bad case, the first change's
                       list with one tap moved (change 1's age bit of entries 3 and 1 taken
                       from entries 3 and 2), is not equivalent (exit 1) in 3 to 4 s
=====================  ====================================================================

Sign-off's design and bench checks pass on both B0 variants with the testbench's patches of
that time (``signoff run signoff/askim_rre_b0.toml --only design,bench``).

A0's layout r19 predates the keep on ``member_lost_q``, so change 1's list found no such
register in it, and change 1 waited for A0's next layout. Change 2's list was laid out on r19
as a trial (11 spares, no cell changed) and checked against r19's sources with change 2,
synthesized by r19's script (``signoff run signoff/askim_rre_b0.toml`` with ``--only
rtl,equiv`` and ``--only frozen,goals``, ``-D`` pointing at the trial):

==============  =========================================================================
Check           Result on the trial layout
==============  =========================================================================
``equiv``       pass, 172 s
``rtl``         pass, 588 s, with 53 of 45,353 points (CRC seed terms) on random runs
``frozen``      pass for placement, base layers, outline, pins, pin order and clock tree.
                The tie of ``u_status_reserved`` was left on no net and so counted as a
                removed cell. The B0 stage now leaves a redriven tie's output on a net of
                its own, and B0's sign-off allows no removed cell
==============  =========================================================================

On the final A0 layout r21, which keeps ``member_lost_q``, the B0 stage laid out both changes
with 44 spare cells (33 for change 1, 11 for change 2) and no hold buffer, and change 1 alone with
33 (``runs/b0_change1_per_beat.rst``). The new paths have +98.9 ps of setup at SS and +17.6 ps of
hold at FF, and the path through ``member_first`` into ``host_mask_q`` +178.9 ps of setup at SS.
The first list of change 1, whose count cleared on any member grant, ended ``SIGNOFF PASS`` with
both changes (``runs/release_signoff.rst``).

Clocks and modes
----------------

There is one clock, ``clk``, and no divided or generated clock.

=======  ==========================  =========  =========================
Mode     Period                      scan_en    Uncertainty (hold, setup)
=======  ==========================  =========  =========================
func     909 ps (1.1 GHz)            0          8 ps, 30 ps
shift    5,000 ps (200 MHz)          1          8 ps, 30 ps
=======  ==========================  =========  =========================

Setup is signed off at SS (0.63 V, 100 C), hold at SS, TT and FF, with 5% OCV on cells and nets
and 10% on the SRAM macros, whose views are typical only. The block is one level, so the flat
timing of the whole block is the sign-off timing and no separate flat run across levels is needed.

Port budgets
------------

Each port budget is the delay outside the block, counted from the mean clock arrival at the port
registers (the sign-off procedure ``at_mean_arrival`` adds a ``-reference_pin`` once the tree is
built). It must not be read as counted from the clock pin, or a tree of about 480 ps would pass as
spare budget. What is left inside the block is 909 ps less the 30 ps setup uncertainty, the budget,
and the register's setup (about 25 ps for ``SDFHx1`` at SS) for an input or its clock-to-output
with the port buffer and 5 fF load (about 100 ps) for an output. All figures are at SS in func
and are estimates.

=====================  ======  ========  =================  ======================
Port group             Budget  909 - 30  Register           Left inside
                               - budget
=====================  ======  ========  =================  ======================
``mbr_*`` inputs       380 ps  499 ps    setup 25 ps        about 474 ps
``mbr_tready``         380 ps  499 ps    output 100 ps      about 399 ps
``hw_*`` inputs        470 ps  409 ps    setup 25 ps        about 384 ps
``hw_tready``          470 ps  409 ps    output 100 ps      about 309 ps
``eg_tready``          400 ps  479 ps    setup 25 ps        about 454 ps
``eg_*`` outputs       400 ps  479 ps    output 100 ps      about 379 ps
other ports, and all   40% of  515 ps    as above           (``scan_en`` is held
ports in shift         period  (func)                       constant in func)
=====================  ======  ========  =================  ======================

OCV on the capturing or launching branch of the tree takes up to about 24 ps more (5% of the 480 ps
insertion delay measured at B = 8, see Clock budget). The minimum delay is 0 on every port. The
host port is the tight one. Its pins are on the north edge, across the macro row from the
allocator, so its port register and skid buffer are placed right at the north pins, where the input
path is only a buffer and a few micrometres of wire, and ``hw_tready`` is driven from a register
beside its pin. The long crossing to the south then happens between registers with a whole cycle.

Clock budget
------------

The tree starts at a root buffer beside the west clock pin and runs as a trunk east along the top
of the south strip. The trunk splits down to a tap at the foot of every bank channel, and one
branch goes up the channel nearest the host pins to a tap in the north strip. Each register and
clock gate hangs on the tap nearest it. The trees behind the clock gates are built first, and the
tap trees then clock each gate early by the delay of its own tree. Finally the taps are brought
into step with the latest one.

We had aimed at an insertion delay of about 300 ps. The final layouts at B = 6 give about
390 to 460 ps at SS (r21: 397 to 460 ps, mean 435 ps), and the tree is longer for two reasons.
The trunk takes about 200 to 250 ps at SS to reach the taps: five buffers, the wires between
them, and the pad buffers that bring each tap into step with the latest. Below the taps, the
six bank clock gates each clock 801 registers that placement spreads along the crossbar (bank
0's over 260 um), and their trees take up to 250 ps. Every other tap is padded to the tap that
holds the slowest of them. Larger tree cells, wider sink clusters and copies of the clock gates
did not shorten it (``runs/clock_tree.rst``). Shortening it would take a placement change, such
as a fence for each bank's gated registers, which A0 does not have. D8F tried such fences in the
channels and dropped them, because the router keeps every other cell out of a fence, the gate
trees' own buffers included, and the channel mouths crowded (run record *D8F bank regions*).

With 5% OCV early and late, the part of a clock path that two registers do not share costs each
side 5% of its delay. Registers on two taps share only the first 60 ps of the trunk, so a
path between them carries about 2 x 0.05 x 370 = 37 ps, against about 24 ps with a 300 ps tree.
An internal path at SS therefore has about 909 - 30 - 37 - 25 (setup) - 70 (clock-to-output)
= 747 ps for logic and wire (estimate). We aimed to keep the port registers within 30 ps of
their mean arrival, well inside sign-off's 45.5 ps. ``make clock-insertion`` reads 30.7 ps at
SS, 21.0 ps at TT and 20.0 ps at FF on r21, and 34.9, 29.2 and 26.1 ps on D8's d8-r5, each
register taken midway between its early and late arrival. The script fails above 40 ps at any
corner, which leaves 5.5 ps to sign-off's limit at 1.1 GHz and 1.7 ps at 1.2 GHz (5% of the
period). The integration notes give the insertion
delay per corner as a condition on the chip's tree.

The ``fakeram_256x128`` inputs need 50 ps of hold at every corner. We tap the SRAM clock pins about
50 ps ahead of the bank registers, so that data launched by those registers arrives after the hold
window without buffer chains. This leaves about +8 ps of hold into the macros at FF (estimate). The
cost is 50 ps of setup into the macros, which have a whole cycle from the bank input register, and
the read path gains the same 50 ps: read data (218 ps after the macro's clock, typical view, plus
10% derate) reaches the M stage XOR 50 ps earlier. This skew is built on purpose, and each run
record reports it. Each macro takes its clock from the tap of its own bank channel through a buffer
at its pin, with delay buffers in front of that buffer to set the lead. At B = 8 the lead came to
25 to 52 ps at SS and 16 to 35 ps at FF (r07), which still meets hold into the macros without delay
cells on the data. At B = 6 the lead is 28 to 51 ps at SS and 22 to 40 ps at FF (r16). Clock
gates (``rre_clock_gate`` around ``ICGx1``, test enable on ``scan_en``) gate each bank's data
registers, the CRC unit and the egress datapath.

Floorplan
---------

The core is a 2:1 rectangle with its long edges north and south. The twelve ``fakeram_256x128``
macros (16.72 x 84 um, every pin on the west edge on M4) form one row across it. Each bank is a
pair whose pin edges face a common channel, the left macro mirrored (MY) and the right one R0, and
the six banks abut back to back from west to east. The channel holds the bank's registers next
to the macro pins, the pin access and the channel's power straps, and the rest of the bank's
datapath sits directly below it in the south strip.

The south strip, below the row, holds member ingress, the configuration decoder, the tracker, the
allocator, the CRC unit and egress. The allocator is at the centre to keep its grant wires to the
outer banks short. The two ``fakeregfile_128x64`` queue macros stand in egress's part of the
strip on the south edge, pins facing west, each centred under the middle of one of the two
eastern bank channels (the command queue under bank 5's, the completion queue under bank 4's).
There each lies under a bump column and its middle pair of M9 straps, about 27 um below the
channel's mouth. At 6 mW each (their Liberty power) they draw the most current per area in the
block. Until r19 they stood side by side at the east end, the command queue 22 um east of the
last bump column and fed through M8 alone, and sign-off read 5.1% of drop there
(runs/power_grid.rst). With a 5.4 um channel in front of the east one's pins, detailed routing
had left 218 and 253 markers at their pin edges (r08, r11).

A north strip of at least 20 um holds host ingress. Member pins are on the south edge west of
centre, egress pins east of centre, host pins on the north edge over the centre, and clock, reset
and scan on the west edge at the height of the south strip. Note that the host window's valid,
bank and row bits still cross the macro row inside the one-cycle grant, so those few dozen wires
must cross over the centre banks by the shortest route.

Signals use M1 to M7. A third of the M7 tracks (M7 runs north to south) is reserved for a
top-level bus, as routing blockages in five stripes of 23.18 um, one over the backs of the macros
at each inner bank boundary, and the LEF view carries them. The channels and their power straps
lie between the stripes. The three 256-bit buses (member and fold up from the south, host down
from the north, read data down to egress) cross the macro row on M5 to M7 over the macros and in
the channels. Across one bank pitch (57.24 um) the row offers about 1,190 M5 tracks and about 530
unreserved M7 tracks north to south (estimate), against about 530 signals of each bank's own
input and output between its channel and the south strip, and the host bus of about 275 over the
centre banks. This is where congestion is expected.

Spare groups (one scan flop and about a dozen gates: NAND2, NOR2, INV, AND2, AOI22, OAI22, AO22,
XOR2 and two buffers, since ASAP7 has no MUX2) are placed at about 3.6% of the standard-cell area,
so that they still make up 3% after the tree, repair and B0. Every 25 x 25 um tile that has rows
gets at least one group, with more near the grant logic and the status register. Their inputs are
tied, and their flops sit on ungated clock leaves and in the scan chains. After placement at
B = 6 there are 217 groups, 3.61% of the cell area, covering all 85 tiles that have rows
(``runs/first_synthesis.rst``). The share after the tree and repair has not been measured yet.

Power grid
----------

VDD and VSS run as M1 and M2 rails under a mesh of M8 (east to west, parallel to the rails) and M9
(north to south) straps, joined by via stacks, with no straps on M4 to M7 in the cell area. The
rows in each bank channel are short islands between macros that M8 cannot reach, so each channel
gets VDD and VSS M9 pairs of its own: one on its centreline and two on either side, 7.2 and
14.4 um out. They are stepped at the bank pitch and kept clear of the reserved M7 stripes, and
the channel's track budget is counted after their via columns. Under a stripe no via stack may
pass, so the rails there run 23 um between stacks. In the strips under each stripe, thin M3
ties every 2.7 um, VDD and VSS in turn, join every rail to the rails of its net above and below,
so that a rail with a few clock buffers side by side shares their current. They are the only
supply shapes on M3 to M7 over cells and take one M3 track in 75. The macros' M4 supply pins are strapped up to
M8 by M5 straps within 5 um of their pin edges, clear of the stripes. Static IR drop is held to
2.5% per rail at the sign-off workload, with 1.5 mW per ``fakeram_256x128`` and 0.5 mW per
``fakeregfile_128x64``, and each rail is fed at a bump pattern of about 50 um pitch.

Our estimate at the kit's resistances is in ``runs/power_grid.rst``. Without the rail ties the
final layouts read up to 2.50% on VDD and 2.64% on VSS (r17), worst at clock buffers side by
side on one rail under a stripe; the ties took that layout to 1.67% and 1.35%. Sign-off's ``ir``
check takes each macro's Liberty power, about 3.1 mW for a RAM and 6.0 mW for a queue RAM, more
than the specification's figures above. At that power the queue RAMs at the east end dropped 5.1%
(r19); under the bump columns the final A0 layout (r21) reads 1.69% on VDD and 1.64% on VSS in
sign-off, and 1.75% and 1.61% in our estimate (1.74% and 1.54% at the specification's power).

Sizes
-----

Utilization is the standard-cell area of the scan-inserted netlist plus the macro area, over the
core area, and the outline is sized at 46%. ``flow/floorplan.tcl`` derives every size below from
the measured area, as follows. The figures are those of the floorplan stage of r16 (RTL of
commit 1ba69fd, floorplan of commit 959bfea). The RTL was frozen at commit 1ba69fd and the
freeze moved to commit 6bb2434, which removes the allocator's fold-against-fold compare terms,
dead logic that a surviving mutant showed (design review R19). Its floorplan stage (r21) gives
9,477 um2 of standard cells and 46.18% in the same outline, which the locked goal
``die_area_um2`` now holds. From here on an RTL change needs a reason from a report, a review
or a failing test, and B0's changes are patches in ``eco/``.

====================================  ==========================================  ==============
Item                                  Derivation                                  Value
====================================  ==========================================  ==============
Standard-cell area                    Synthesized netlist, every flop counted at  9,432 um2
                                      the size of its scan flop
``fakeram_256x128`` area              12 x 16.72 x 84 um2                         16,854 um2
``fakeregfile_128x64`` area           2 x 8.36 x 33.6 um2                         562 um2
Core area at 46%                      (9,432 + 17,416) / 0.46                     58,365 um2
Core height                           h (2h + 2 x 2.16) = 58,365, rounded to a    169.56 um
                                      multiple of four 0.27 um rows (628)
Die                                   Core and 2.16 um on every side, 2:1         347.76 x
                                                                                  173.88 um
Core width                            347.76 - 2 x 2.16, or 6,360 sites           343.44 um
RAM on the site grid                  16.72 um and 0.04 um of M4 spacing,         16.794 um
                                      rounded up to 311 sites
Bank channel                          (6,360 - 12 x 311) / 6 = 438 sites, plus    23.726 um
                                      the 0.074 um a RAM leaves of its sites
End margins                           6,360 - 6 x 1,060 sites                     0
Bank pitch                            2 x 311 + 438 sites                         57.24 um
Macro row origin                      Highest 2.16 um grid line that leaves       64.80 um
                                      20 um above the row's top halo
North strip                           171.72 (core top) - 64.80 - 84 - 2.16       20.76 um
South strip                           64.80 - 2.16 (halo) - 2.16 (core edge)      60.48 um
M7 stripes                            347.76 / 3 over 5 inner bank boundaries     5 x 23.18 um
Start utilization                     (9,432 + 17,416) / (343.44 x 169.56)        46.10%
====================================  ==========================================  ==============

The channel is wide enough. Below about 8 um it could not hold its M9 pair (4.8 um), two halos and
the cells at the RAM pins, and the floorplan would be drawn anew. The strips give about
19,800 um2 (south, after the queue macros), 7,100 um2 (north) and 10,900 um2 (channels) of
placement area for 9,432 um2 of cells, so local density stays low. Utilization after placement
is about 48% (48.06% in r16). The queue RAMs take 10.8 um of the south strip's east end
besides their own width, for the pin channel of the east one.

Before the first synthesis we had sized the block at B = 8 from estimates. The table keeps them
next to what B = 6 measured, since the change of bank count moved most of them. Cells, flops,
spare groups and chain lengths are from ``runs/first_synthesis.rst``, the rest from the table
above.

================================  ==========================  ================================
Figure                            Estimate at B = 8           Measured at B = 6
================================  ==========================  ================================
Cells                             53,000                      52,613
Flops                             17,000                      14,325
Standard-cell area (scan)         9,000 um2                   9,449 um2
Macro area                        23,034 um2 (16 + 2)         17,416 um2 (12 + 2)
Core (width x height)             373 x 187 um                343.44 x 169.56 um
Bank channel width                12 um                       23.73 um
South strip height                79 um                       60.48 um
Spare groups                      about 190                   217
Scan chain length                 about 2,100 flops           1,817 to 1,818 flops
================================  ==========================  ================================

Derivative D8
-------------

D8 is a block of its own with eight accumulator banks (``NUM_BANKS`` = 8): sixteen slots in
sixteen ``fakeram_256x128`` macros and the two ``fakeregfile_128x64`` queues, 18 macros in all.
Its targets are A0's, from the clock and port budgets to the M7 reservation, the IR limit and
the bump pitch, and its sign-off limits are a configuration of their own. Its function is B0's,
built in as ordinary logic. With ``VARIANT=d8`` make copies the sources into ``build/d8/src``,
applies both change patches of ``eco/``, sets ``NUM_BANKS`` = 8 and runs the same scripts, with
every result under ``build/d8``. With ``VARIANT`` at its default (``a0``) the scripts give A0's
results unchanged. The one step that differs is the tree stage's buffer at each ``scan_in``
pin, which D8 has and A0's released layout does not.

Sizes at eight banks
~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` derives the outline from the measured areas exactly as for A0. Synthesis
of B0's RTL at eight banks gives 58,853 cells, 16,425 flops and 9,444 um2 of standard cells
(4.4% SLVT). The figures below are those of its floorplan stage. The A0 RTL at eight banks,
which the first D8 floorplans took, gave 10,612 um2 and 46.04% at the same outline.

====================================  ==========================================  ==============
Item                                  Derivation                                  Value
====================================  ==========================================  ==============
Standard-cell area                    Synthesized netlist, every flop counted at  10,641 um2
                                      the size of its scan flop
``fakeram_256x128`` area              16 x 16.72 x 84 um2                         22,472 um2
``fakeregfile_128x64`` area           2 x 8.36 x 33.6 um2                         562 um2
Core area at 46%                      (10,641 + 23,033) / 0.46                    73,204 um2
Core height                           h (2h + 2 x 2.16) = 73,204, rounded to a    190.08 um
                                      multiple of four 0.27 um rows (704)
Die                                   Core and 2.16 um on every side, 2:1         388.80 x
                                                                                  194.40 um
Die area                              388.80 x 194.40                             75,583 um2
Core width                            388.80 - 2 x 2.16, or 7,120 sites           384.48 um
Bank channel                          (7,120 - 16 x 311) / 8 = 268 sites, plus    14.546 um
                                      the 0.074 um a RAM leaves of its sites
End margins                           7,120 - 8 x 890 sites                       0
Bank pitch                            2 x 311 + 268 sites                         48.06 um
Macro row origin                      Highest 2.16 um grid line that leaves       84.24 um
                                      20 um above the row's top halo
North strip                           192.24 (core top) - 84.24 - 84 - 2.16       21.84 um
South strip                           84.24 - 2.16 (halo) - 2.16 (core edge)      79.92 um
M7 stripes                            388.80 / 3 over 7 inner bank boundaries     7 x 18.51 um
Start utilization                     (10,641 + 23,033) / (384.48 x 190.08)       46.08%
====================================  ==========================================  ==============

Against A0 the die grows from 60,470 to 75,583 um2, the south strip from 60.48 to 79.92 um, and
the bank channel shrinks from 23.73 to 14.55 um. The channel still clears the 8 um below which
the floorplan would be drawn anew, and its rows are 12.39 um wide between the halos.

Macro arrangement
~~~~~~~~~~~~~~~~~

D8 keeps A0's arrangement, because the data flow has not changed. Every beat enters from the
south (member) or the north (host), meets the others in the allocator, goes through the crossbar
to one bank and, on its way out, comes back from the bank to egress on the south edge. With all
sixteen RAMs in one row across the die, pin edges facing the eight bank channels, every bank's
traffic starts and ends at the foot of its own channel, a few micrometres from the south strip
that holds member ingress, the tracker, the allocator, the CRC unit and egress. The host bus
crosses the row once, over the centre banks, and the allocator at the centre is at most half the
row (about 190 um) from the outer banks. The row sits high, with 21.84 um above it for host
ingress, so that the south strip gets the height (79.92 um) for the rest.

Other arrangements lose more than they gain. Two rows of eight RAMs would take 177 um of the
190 um core height with their halos and leave no room for the south strip. A turned RAM would
have its M4 pins on an edge that runs north to south, across the direction of M4.

The queue RAMs stand on the south edge under the bump columns of the two eastern channels, as in
A0: the completion queue under channel 6, the command queue under channel 7, 48 um apart and
pins facing west into egress. The south strip could now hold them stacked, but only under a bump
column do they stay within the IR limit (their drop was 5.1% at the east end in A0's r19). Every
RAM has its pin edge on a channel that carries a bump column, and its back lies 24 um from it,
half a bump pitch.

Channels and bus tracks
~~~~~~~~~~~~~~~~~~~~~~~

Every channel is 14.546 um wide between its two RAMs. The wires that must pass it are of two
kinds. North to south, each bank's write data, row and controls reach the upper part of its pin
edges (the read data pins lie in the lowest 37 um of each RAM), about 2 x 138 = 276 wires across
the middle of the row, and the host bus (256 data, 16 user, valid and last, about 275 wires)
crosses over the centre, split here between the bank columns of channels 3 and 4. East to west,
the crossbar and the read data run along the row between the centre and the outer banks. We count
them at each channel's centreline with the member, host and fold issue registers in the
allocator at the centre, each bank's crossbar multiplexer beside its bank and egress's readout
multiplexer near the centre. A channel with n banks beyond it (on its own side, farther from
the centre) then passes min(3 x 268, n x 268) crossbar wires (beat, row, operation and valid)
and n x 256 read data wires. The member bus (about 275) passes channels 2 and 3 on its way from
the member pins to the allocator, and the fold data (256) passes channel 4 on its way back from
egress. For example, channel 2 has banks 0 and 1 beyond it and passes 536 + 512 + 275 = 1,323.

The supply comes from the ASAP7 technology LEF, with M5 running north to south at a 0.048 um
pitch and M6 east to west at 0.064 um. The RAMs block M1 to M4 only. A channel holds 303 M5
tracks, less about 40 under the via columns of the four M9 straps over its rows, and each RAM
pair beside it about 655 more, after the eight M5 straps of their supply grids. At each channel's centreline
M6 offers 1,248 tracks across the south strip and 1,380 across the row and its halos. Each bank
column also has 462 M7 tracks outside the stripes and, in the channel, 404 M3 tracks.

=======  ==========  ===============  =====================  ===============  ==================
Channel  Centre x    North-south      M5 tracks, channel     East-west        M6 tracks, south
         (um)        wires at the     and RAM pair           wires passing    strip and row
                     row's middle
=======  ==========  ===============  =====================  ===============  ==================
0        26.15       276              303 and 655            0                1,248 and 1,380
1        74.21       276              303 and 655            524              1,248 and 1,380
2        122.27      276              303 and 655            1,323            1,248 and 1,380
3        170.33      276 + 138        303 and 655            1,847            1,248 and 1,380
4        218.39      276 + 138        303 and 655            1,828            1,248 and 1,380
5        266.45      276              303 and 655            1,048            1,248 and 1,380
6        314.51      276              303 and 655            524              1,248 and 1,380
7        362.57      276              303 and 655            0                1,248 and 1,380
=======  ==========  ===============  =====================  ===============  ==================

North to south the row has room to spare: at most 414 wires against about 940 M5 tracks in a
bank column, before M3 and M7. East to west is where D8 is tighter than A0. Beside the centre
about 1,850 wires pass, 70% of the M6 tracks at that line, where A0's centre channels pass about
1,320 wires with 2,325 M6 tracks (57%). M4 in the south strip (1,665 tracks, shared with the pin
access of the cells) carries the rest, so we expect the crowding in the south strip beside the
allocator and watch M4 and M6 there at global route.

At global route (d8-r2, with the grid below) no gcell edge is short of tracks, and setup at SS
has +39.4 ps. The traffic east to west spreads more evenly than the table assumes, because the
bank logic and the tracker spread along the row: the centre channels are crossed by about 1,560
and 1,600 nets on M4 and M6, channel 2 by about 1,720 and the outer channels by more than
counted here. No layer at a channel's centreline is more than 40% used, and the tightest spot is
at the foot of channel 3, where the router fills 103% of what detailed routing can take.

Power grid at eight banks
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is A0's except for the M9 pairs of the channels. The M7 stripes come within 14.79 um of
a channel's centreline, against 17.05 um in A0, so A0's outer pairs (14.4 um out, 16.8 um to
their outer edge) would stand over a stripe. A D8 channel gets five pairs of 1.2 um straps with
1.2 um between them, on its centreline and 6.2 and 12.0 um out. The outer edges keep 0.99 um
from the stripes, and the M9 straps cover 25% of the bank pitch, against 28% in A0. The bumps
lie over each channel's centre pair, 48.06 um apart east to west and 50 um north to south.

Two other grids were laid first. Five pairs of A0's 1.6 um straps 6.0 um apart lost most of
their VDD straps in the grid builder, which gave no message. Three pairs of 1.6 um straps, on the
centreline and 12.0 um out, left the rows around each queue RAM about 8 um from a via stack,
because the centre pair lies over the RAM, and our estimate read 3.0% on VDD beside the
completion queue. The five narrower pairs read 1.08% on VDD and 1.68% on VSS on the same
estimate at the macros' Liberty power. The run record *D8 floorplan to global route* gives both
runs.

Routed layout
~~~~~~~~~~~~~

The layout d8-r5 routes with no router marker, and sign-off's slack, electrical and clock
checks pass on it. Sign-off reads the port registers within 26.2 ps of their mean at SS, the
flow's own report within 34.9 ps, against 13.0 ps for the A0 RTL at eight banks, because the
tap trees came out less even on the placement of B0's RTL. The run record *D8 from global
route to GDS* gives the figures. Rebuilt byte for byte in a clean clone of commit 007f2ef, the
same layout ends ``SIGNOFF PASS`` in the whole run (run record *D8 sign-off, release 1.1*).
