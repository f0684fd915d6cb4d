Askim-RRE model checking
========================

Two Murphi models check the rules by which slots live and beats land, at the smallest sizes at
which requests collide. ``formal/slot_life.m`` follows the messages of slot life one at a time
and treats a message that its receiver's state does not expect as an error.
``formal/rmw_pipeline.m`` runs the read-modify-write pipeline cycle by cycle, with the request
windows, issue registers, in-flight table, bank stages, tracker, pass sequencer, output buffer
and fold queue of the plan, and only the stalls that the plan states. Both check ownership,
data, order and deadlock. ``make model`` runs them with Rumur (Debian package ``rumur``) outside
CI, five runs in all, each stopped and failed after five minutes. It then runs eight copies of
the models with one rule broken, each of which must fail with its own message.

What the models found is in Findings below. The one counterexample to a rule of the plan, and a
timing sweep from two broken pipeline rules, are written as bench cases in
``tests/cases/model_cases.rst``.

Slot life
---------

The slot life model sends the messages of the interface page and of the plan's Slot life and
Jobs and passes sections between the ports, the tracker and egress, in any order the message
flow allows:

* Member port (D only): ``OPEN_REBUILD``, ``OPEN_PARITY``, ``FLUSH``, ``DISCARD`` and member beats
  with ``tlast``, in port order, with the refusals and member errors of the interface page.
* Host port (port register and one skid entry): host beats, dropped unless their slot is a
  receiving parity slot. A ``FLUSH`` that reaches D counts the host beats ahead of it and waits
  until they have passed host D.
* Beats accepted at D land in any order. A slot drains when its last expected member is complete,
  or on ``FLUSH`` or ``DISCARD``, and pushes its job once nothing it accepted is still in flight.
* Egress runs one job at a time: verify, then relocate or, on a CRC mismatch, discard, and flush
  and discard jobs. A relocate read makes a fold, which is checked against its destination as it
  is made and then lands in the parity. Each job ends with its record and frees its slot.
* The completion queue holds ``SLOTS`` + 1 records, and a packet waits at D while fewer than
  ``SLOTS`` + 1 entries are free, as in the plan's Configuration packets section. Records leave
  egress only between chunks.

Firmware opens only slots it believes free, waits for each packet's ``COMMAND`` record before
the next packet, and sends ``FLUSH`` or ``DISCARD`` at most once to a slot it opened as parity or
rebuild. It may also open a slot that it last saw busy, which is refused or, when the slot has
just freed, taken. The fabric sends each member's beats in offset order with ``tlast`` on the last
one, also after the slot has drained. The host sends one chunk per parity life. At most two
rebuilds name one parity life, which bounds the counts.

Every check is an error or an invariant:

============  ==================================================================================
Property      Check
============  ==================================================================================
Ownership     A beat or fold in flight belongs to a receiving or draining slot, and a fold to the
              life of its parity slot that was receiving when its rebuild was opened. A queued or
              running job belongs to a slot in its passes, and a slot has at most one job. A beat
              that lands in, a read of, or a job for a slot in any other state is an error.
Data          Every read of a drained slot finds each beat it accepted exactly once (folds count
              as beats of the parity), a free slot holds nothing, and an open finds the slot zero.
Order         A host beat accepted after its slot's ``OPEN_PARITY`` record has left and before a
              ``FLUSH`` of that slot is accepted is taken, so it is in the flushed parity. A
              relocation whose ``RELOCATED`` record has left while its parity life still receives,
              with no ``FLUSH`` of it accepted, has all its folds in that life. Jobs run in drain
              order and records follow their chunk by construction.
Deadlock      While the engine holds work, some step of the engine is enabled. Every engine step
              consumes a message or advances a pass, so a stuck engine is the only deadlock.
Queues        Command, completion and fold queues never overflow, and the completion queue always
              has room for the record of every slot that can end its job without another packet.
============  ==================================================================================

Sizes and what the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model runs with two slots, two members and a chunk of one beat, with slots and members as
Murphi scalarsets. It leaves out:

* A third slot and chunks of two beats. Each ran past five minutes, with 31.7 and 38.4 million
  states explored at 300 s and more than two million still queued. So the model cannot show a
  relocation split by a ``FLUSH``, with some folds in the flushed parity and the rest dropped,
  which the interface page's Fold and ``FLUSH`` row allows fold by fold.
* Packets sent back to back. Firmware waits for each ``COMMAND`` record.
* The status register, ``STATUS_CLEAR``, the CRC itself (a verify pass matches or not, freely),
  reset, and the timing rules (the quiet cycles after which the interface page makes a host
  beat error certain in a record).

Read-modify-write pipeline
--------------------------

The pipeline model is one rule that computes the next cycle's registers from this cycle's. Its
inputs each cycle are the member port's item, the host port's beat and ``eg_tready``. The stages
are those of the plan's Pipeline section:

* D: the member port register and the head of the host port check the slot, XOR a beat into the
  window entry of its row unless that entry is granted in the same cycle, take a free entry, or
  stall. ``OPEN`` and ``FLUSH`` take effect at member D, the flush after the host beats counted
  when it arrived have passed host D.
* G: per bank, fold, then readout, then host, then member. Each port offers its oldest entry
  that can win: a row in the in-flight table's X or R entry merges (``OP_MERGE_R``,
  ``OP_MERGE_M``), otherwise a new operation needs a free bank, which is one without a new
  operation granted two cycles before. Host and fold on one row form one new operation.
* X, R, M, W: the crossbar drives each bank from the issue registers. R reads the SRAM, M XORs
  the read data with the beat and an M merge, and W writes the row, or returns a read, or writes
  zero for a read-and-clear. The in-flight table shifts with the grant.
* The tracker pushes the job of a draining slot whose outstanding flag is clear, the OR of the
  slot's tags in windows, issue registers, in-flight entries and the fold queue.
* Egress takes one job at a time and reads one row every ``READ_PACE`` cycles, a relocate or
  flush read only against a free output buffer entry. Read data reaches egress one cycle after
  W, where a relocated beat also becomes a fold, checked against its parity slot as it enters the
  fold queue.

Data is abstracted to one marked beat. Every data field (window entry, issue register, bank
stage, SRAM row, fold) holds how many times the marked beat is in it, so that adding it twice is
an error at once, and a ghost records the row in which the marked beat must be found. Any
accepted beat can be the marked one, so a beat lost or added twice anywhere shows in some run.
The sources send beats only while their slot receives, and at most a budget of beats per slot
life. A beat sent in the cycle its slot closes still reaches D after the close, so beats dropped
at D are still covered.

============  ==================================================================================
Property      Check
============  ==================================================================================
Data          Each read returns each accepted beat exactly once: the marked count of the data
              equals the ghost, and no XOR takes the marked beat twice. A free slot reads zero.
Ownership     Beats in windows, issue registers, RMW stages and the fold queue belong to receiving
              or draining slots, reads to the slot in its passes. The in-flight table holds
              exactly the new operations in each bank's stages, and a window holds one entry per
              row.
Bank          A bank never reads and writes in one cycle, only a joint host and fold operation
              drives one bank twice in a cycle, each merge finds its operation in R or M, a
              readout row never has an operation in flight, and two reads never return in one
              cycle.
Order         A host beat accepted before a ``FLUSH`` is accepted is not dropped at host D.
Deadlock      An idle cycle (no input, ``eg_tready`` high) that changes nothing while work is
              pending is an error.
Queues        Command and fold queues never overflow.
============  ==================================================================================

Each run also has ``cover`` statements for the collisions it is there to reach (merges in R and
in M, new operations on a row in M and in W, joint operations, younger entries issued first, a
member losing its bank to host, readout and fold, a stalled host D, a waiting flush, dropped
folds and host beats). Rumur fails a run in which any of them is not reached, and ``make model``
removes from each run the covers it is not meant to reach.

Sizes and what the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two banks, chunks of two beats (so each slot has one row in each bank) and windows of two entries
are used in all three runs.

=================  =====  =====================  ============================================
Run                Slots  Beats per slot life    Reaches
=================  =====  =====================  ============================================
pipeline           3      1 per rebuild, 1 host  All four requesters on one bank, member
                                                 losing to fold and readout, two jobs queued
pipeline-stream    2      4 per rebuild, 2 host  Streams to one row: merges in R and M, new
                                                 operations on rows in M and W, window XOR,
                                                 younger member entry first
pipeline-host      2      1 per rebuild, 4 host  Host D stalls, a ``FLUSH`` waiting for host
                                                 beats, younger host entry first
=================  =====  =====================  ============================================

Slots 0 and 1 are rebuild slots and the last is their parity slot. The model leaves out:

* Six to eight banks, 128-beat chunks, four-entry windows, most of the ports' skid buffers (the
  member port holds one item and the host port two beats), and seven of the eight output buffer
  entries. Three slots with two member beats per life ran past five minutes (7.3 million states
  explored at 300 s).
* The completion queue, records and the status register (the slot life model has them), the
  CRC (each rebuild's outcome is chosen with its open), reset and the clear sweep.
* B0's ``host_mask_q``. The model has A0's priorities, with the host ahead of the member.
* The command queue macro's read latency (a job starts the cycle after its push) and registered
  ``tready`` (a beat enters a port when the port has room at the end of the cycle).

Decisions
---------

Writing the models needed rules that the plan leaves open. These are the rules the models use,
and the specification should state them.

#. A ``FLUSH`` of a parity slot closes the destination of every rebuild slot that names it, and a
   fold of a rebuild whose destination is closed is dropped with ``FOLD_SLOT``. One flag per slot,
   set at ``OPEN_REBUILD`` and cleared by the flush, is enough. Without it a relocation can fold
   into a later stripe in the same slot (Findings).
#. A fold's destination is checked when the fold enters the fold queue, and a queued fold counts
   in its parity slot's outstanding flag, as the plan's Jobs and passes section says. Checking at
   the grant instead would drop folds that a ``FLUSH`` sent after the ``RELOCATED`` record must
   contain.
#. A relocate read also needs a free fold queue entry. The slot life model has no timing and
   overflows the fold queue without this guard. In the pipeline model the guard never binds: its
   default run passed with a one-entry fold queue (1,832,577 states, the same as with two
   entries), and so did a run with a two-entry output buffer (3,390,581 states).
#. A record leaves egress only while the output buffer is empty and no chunk is partly sent. With
   a one-beat chunk, "between chunks" alone let a job record leave ahead of its own chunk.
#. A ``FLUSH`` that reaches member D counts the host beats in the host port register and skid
   buffer. A host beat that passes host D in the same cycle as the flush would take effect counts
   as passed, and is then in the flushed parity.
#. Host and fold form a joint operation only as a new operation. When the fold merges into an
   operation on that row, the host candidate waits a cycle and merges or starts its own.
#. The in-flight table holds new operations only, a merge takes no table entry and needs no free
   bank, and the bank-free test looks only at the operation granted two cycles before.
#. The model's packet bound (``NUM_SLOTS`` + 1 free entries) and the interface page's (room for
   the packet's record and for the record of every slot that is not free) both keep the
   completion queue from overflowing. An open under the interface page's bound can leave the
   queue one entry short of a record for every busy slot, but every rebuild names a receiving
   parity slot, which ends only after a ``FLUSH``, and that packet waits for room. So the
   records that can come first always fit. The run ``slot-life-interface-room`` checks the
   interface page's rule at the model's size, and that rule is the one the RTL uses.

Findings
--------

**A relocation can fold into a later stripe of its parity slot.** The plan drops a fold whose
destination is not a receiving parity slot, and asks nothing else. In the slot life model, with
that rule restored (run ``fold-into-later-life``), the shortest trace, from a run with one
thread, breaks ownership in 23 steps:
parity slot 1 is opened, rebuild slot 0 is opened with destination 1, and its one member beat
arrives. Firmware then sends ``FLUSH`` of slot 1 before the ``RELOCATED`` record of slot 0. Slot 1
drains first, so its flush job runs first, its ``FLUSHED`` record leaves, and firmware opens slot 1
again for another stripe. The relocation of slot 0 then runs and its fold finds slot 1 receiving,
so the relocated chunk goes into the new stripe's parity with no error. Decision 1 drops those
folds with ``FOLD_SLOT``. The first case in ``tests/cases/model_cases.rst`` checks it, and the
tracker needs the flag of decision 1 for it to pass.

The plan's other rules held at the model sizes: no beat was lost or added twice, no bank read and
wrote in one cycle, no merge missed its operation, no readout row had an operation in flight, no
slot was freed or opened with data in it, no queue overflowed, the ordering rules of the
interface page's Where requests meet section held, and neither model stuck.

Broken rules
------------

Each copy below is made by ``make model-broken`` from a model with one edit, and must fail with
its message.

======================================  ======================================  ==========================================
Copy                                    Rule broken                             Result
======================================  ======================================  ==========================================
fold-into-later-life                    ``FLUSH`` no longer closes the          A fold is made into a later life of its
                                        destination of rebuilds naming it       parity slot
                                        (the plan's rule)
slot-flush-without-wait                 ``FLUSH`` takes effect without waiting  A host beat accepted after the
                                        for the host beats ahead of it          ``OPEN_PARITY`` record and before the
                                                                                ``FLUSH`` is dropped
slot-outstanding-without-folds          Pending folds do not count in the       A fold is still in flight when its parity
                                        outstanding flag                        slot enters its passes
merge-in-m                              A row in the table's M entry also       The merge finds no operation to join and
                                        merges                                  its beat is lost
no-x-compare                            The X entry is not compared at G        A beat is lost (see below)
bank-free-ignored                       Every bank is free at every grant       A bank reads and writes in one cycle
pipeline-outstanding-without-folds      Pending folds do not count in the       A fold is queued for a parity slot that
                                        outstanding flag                        has entered its passes
pipeline-flush-without-wait             ``FLUSH`` takes effect without waiting  A host beat accepted before the ``FLUSH``
                                        for the host beats ahead of it          is dropped at host D
======================================  ======================================  ==========================================

In ``merge-in-m`` a host beat for a parity row is granted as a new operation at cycle t, and a fold
for the same row is granted at t + 3 as a merge into M. In X, at t + 4, the host's operation is
already in W, so the fold's beat has no operation to join. In ``no-x-compare`` the fold of the
marked relocated beat to parity row 0 is granted at cycle t, and a host beat for the same row at
t + 1 starts a second operation instead of merging. The fold reads the row at t + 2 and writes it
at t + 4, the host's operation reads it at t + 3 and writes it at t + 5, and the flushed parity
lacks the relocated beat. The second case in ``tests/cases/model_cases.rst`` sweeps host beats
over such timings.

Runs
----

``make model`` runs ``model-runs`` and ``model-broken``. Each copy, its C, its checker and its
log are in ``build/formal/``. Rumur's C is compiled with ``cc -std=c11 -O2 -mcx16``, the checkers
use four threads, and times are wall-clock on the development machine.

The figures below are from one ``make model`` run with Rumur v2025.02.02 (16 minutes in all,
of which the checkers ran for about ten). A run that finds no error explores its whole state space, so
its counts repeat exactly. A broken copy stops at its first error, and with four threads the
count at that point differs from run to run.

==========================  ==========  ===========  ===========  ======  ==============
Run                         State bits  States       Rules fired  Time    Result
==========================  ==========  ===========  ===========  ======  ==============
slot-life                   221         11,968,648   55,173,106   103 s   No error
slot-life-interface-room    221         13,846,326   63,573,915   121 s   No error
pipeline                    320         1,832,577    6,626,819    85 s    No error
pipeline-stream             307         3,133,371    14,626,694   129 s   No error
pipeline-host               307         1,268,370    6,005,335    59 s    No error
==========================  ==========  ===========  ===========  ======  ==============

======================================  ===========  ======  ==========================================
Broken copy                             States       Time    Message
======================================  ===========  ======  ==========================================
fold-into-later-life                    204,583      1 s     fold made into a later life of its parity
                                                             slot
slot-flush-without-wait                 334          0 s     host beat accepted after the open record
                                                             and before the flush was dropped
slot-outstanding-without-folds          52,168       1 s     invariant: folds in flight belong to a
                                                             receiving or draining parity slot
merge-in-m                              46,769       1 s     merge into M finds no matching operation
no-x-compare                            1,337,134    59 s    row read does not hold every accepted
                                                             beat exactly once
bank-free-ignored                       58,194       1 s     bank reads and writes in one cycle
pipeline-outstanding-without-folds      334,843      12 s    invariant: beats in the pipeline belong to
                                                             receiving or draining slots
pipeline-flush-without-wait             432,862      13 s    host beat accepted before the flush was
                                                             dropped
======================================  ===========  ======  ==========================================
