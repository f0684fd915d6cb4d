Mutant draws 1 to 3 on A0
=========================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic, and
``--seed N`` gives another draw. We ran draws 1, 2 and 3 on the A0 RTL, answered every survivor
with a sharper bench check or with the reason why no check written from the interface page can
catch it, and ran the three draws again. The RTL, the draws and the weights are unchanged. Each draw was run as::

    signoff run signoff/askim_rre.toml --only mutants --seed N -j 4 --out build/mut_a0_sN

The first runs are at commit 2aad77e, the second at commit 7b4840f, which changes only the
bench. A mutant that a proof or sign-off's own rule replaces is not counted as drawn.

Results
-------

======  ==============  ===============  ==============  ===============
Draw    All, before     Control, before  All, after      Control, after
======  ==============  ===============  ==============  ===============
1       28 of 30        19 of 20         30 of 30        19 of 20
2       27 of 30        18 of 20         28 of 30        18 of 20
3       26 of 30        18 of 20         27 of 30        20 of 20
======  ==============  ===============  ==============  ===============

The bars are 26 of 30 and 14 of 20, so every draw passed before and after. The default draw,
with no ``--seed``, is not the same as ``--seed 1``. It is the draw of the release run (29 of 30
and 20 of 20, Release sign-off runs, A0), and with the new bench it still gives 29 of 30 and
20 of 20 (``--only mutants -j 4``, no seed, 350 s). Its one survivor is the lost reset of
``u_alloc.rd_issue_bank_q``, which no port can tell apart (Six-bank layout to sign-off,
Mutants).

Bench changes
-------------

Six survivors were caught by checks that the bench lacked, all derived from the interface
page and all at the ports. The runs stay at twelve.

=================  ==========================================================================
Run                New or sharper check
=================  ==========================================================================
``errors``         Each error is first read with an empty ``STATUS_CLEAR``, then cleared. A
                   clear that drops a bit it was not asked to clear shows in the next record.
``workload``       The slower inbound port must reach 950 beats per 1,000 cycles, the
                   Throughput figure. The run printed the figure but did not check it.
``conflicts``      With the host idle and member beats for four slots at one offset, so that
                   consecutive beats take different banks, the member port must never be
                   held while the first stripe's relocation folds.
``flush_order``    Host beats all on one bank, so the last ones are still held inside when a
                   ``FLUSH`` comes in the next cycle. Every one of them must be in the parity.
``flush_order``    Ten empty parity slots flushed in back-to-back packets, highest number
                   first, during a relocation, at every phase of its beats. The ``FLUSHED``
                   records must come in packet order.
``discard``        Every slot discarded once after one member completed, each having relocated
                   and been flushed earlier in the run. The record must be ``ABANDONED``.
=================  ==========================================================================

All twelve runs pass in Verilator (``make sim-verilator``) and in the simulator (``make sim``),
and on B0 (``make b0-sim-verilator``, after ``make b0-source`` applied both patches with no
fuzz). ``signoff run signoff/askim_rre.toml --only bench,coverage -j 4`` passes with 100% of
lines and 99.65% of branches, as at commit 2aad77e, with the same uncovered branch. The runs
take 342,225 cycles together, against 311,481 before (``flush_order`` 27,958 to 56,456,
``discard`` 81,269 to 83,220, ``errors`` 8,050 to 8,345), and 5.4 s in Verilator.

Survivors
---------

Draw 1
~~~~~~

=====  =========  ===================================  ==========================================
No.    Set        Place and change                     Answer
=====  =========  ===================================  ==========================================
1      all        ``rre_cfg_decoder.sv:178``, bit 3    Caught by ``errors`` (empty clear first).
                  of the clear mask stuck at 1, so
                  any ``STATUS_CLEAR`` clears
                  ``MBR_SECOND_LAST``
21     all        ``rre_bank_alloc.sv:81``, in         Caught by ``conflicts``: the member port
                  ``mbr_pick_alone`` with the fold     was held 15 cycles with the host idle.
                  on its bank, entry 1 never picked
91     control    ``rre_acc_bank.sv:66``, bank 2:      No port can tell. See below.
                  every merge also starts an
                  operation
=====  =========  ===================================  ==========================================

Draw 2
~~~~~~

=====  =========  ===================================  ==========================================
No.    Set        Place and change                     Answer
=====  =========  ===================================  ==========================================
17     all        ``rre_bank_alloc.sv:81``, in         Proved equal at the ports
                  ``mbr_oldest``, request 1 inverted   (``make mutant-proofs``). See below.
21     all        ``rre_stripe_tracker.sv:112``, slot  No check from the interface page can
                  11 may finish draining with its      tell. See below.
                  fold still waiting
24     all        ``rre_bank_alloc.sv:81``, in         Caught by ``workload``: 947 beats per
                  ``mbr_pick_after`` with no fold,     1,000 cycles.
                  entry 3 never picked
98     control    ``rre_egress.sv:511``,               No port can tell. See below.
                  ``rd_req_row_q`` loads every cycle
99     control    ``rre_egress.sv:526``, the read      No port can tell. See below.
                  data clock gate always open
=====  =========  ===================================  ==========================================

Draw 3
~~~~~~

=====  =========  ===================================  ==========================================
No.    Set        Place and change                     Answer
=====  =========  ===================================  ==========================================
22     all        ``rre_acc_bank.sv:138``, bank 3's    No port can tell. See below.
                  RAMs enabled in every cycle
26     all        ``rre_bank_alloc.sv:534``, a host    No check from the interface page can
                  entry's compare with the host        tell. See below.
                  operation in X stuck at 0
28     all        ``rre_stripe_tracker.sv:187``, the   No port can tell. See below.
                  abandon job stored as code 3
31     all        ``rre_egress.sv:747``, slot 3 seen   Caught by ``flush_order`` (back-to-back
                  busy whenever any fold waits         flushes): slot 2's record came first.
91     control    ``rre_cfg_decoder.sv:131``, a        Caught by ``flush_order`` (host beats on
                  ``FLUSH`` no longer waits for held   one bank): offset 127 of the parity
                  host beats                           was wrong.
93     control    ``rre_stripe_tracker.sv:186``, a     Caught by ``discard``: record kind 3
                  discard of slot 3 keeps its old      (``CRC_FAILED``) where 5 was due.
                  job
=====  =========  ===================================  ==========================================

Each catch above was first seen on the mutated bench that sign-off builds for the draw (its
``bench0/build.log.cmd``, with our bench), run with ``+signoff_mutant=N``, and is confirmed by
the second run of the draw.

Proofs
------

``make mutant-proofs`` applies each patch in ``tests/cases/mutants`` to a copy of the RTL,
synthesizes it and proves the netlist equal to the RTL's own reference at the ports, from any
start state and with the registers free. The RAMs and clock gates are compared at their pins.
``make mutant-proofs-bad`` does the same for draw 1's mutant 1, which the bench now catches,
and passes only when that proof fails (it did, at ``status_q[3]``, in 126 s).
``make mutant-open-proofs`` runs the mutants that the proof cannot settle and keeps their logs.
The verdicts are in ``tools/logs/mutant_proofs.txt``.

Replay of draw 2, 99
--------------------

The checker drives the clock as an input, so a frame of its trace is half a clock cycle or
longer. ``make mutant-trace`` runs the proof of ``tests/cases/mutants/open/draw2_99_read_gate.patch``
from reset (``rst_n`` low for four clock ticks) and writes the inputs of the trace, one line
per frame, to ``tests/cases/mutants/replay/draw2_99_read_gate.vectors``. ``make mutant-replay``
runs the RTL and the mutated RTL on those inputs in the simulator, with the SRAM and clock
gate models of ``model/``, and compares every output in every frame. The replay bench moves
the clock first in each frame, so that a rising edge samples the inputs of the frame before,
as the checker does.

The proof from reset failed again at ``eg_tdata[0]`` in frame 624, in 652 s alone and in 1,211 s
beside another proof, with the same inputs both times. The replay of its 625 frames (commit
a80aac6) passes, with every output equal in every frame::

    replay draw2_99_read_gate: every output matches in all 625 frames
    replay draw2_99_read_gate: read data returned in 14 frames and taken in 12; the read data register differs in 0 frames, 0 of them with rd_valid_q high

The trace releases reset in frame 8, and the readys rise in frame 525, when the sweep has
cleared the banks. In the remaining 100 frames the egress sends records and the first beats
of a chunk, and the read data that it takes are all zero, so the two read data registers never
differ. The trace is not a run of the design. Its report marks the witness as incomplete, its
golden raises the readys in frame 15, long before the sweep can end, and in frame 624 it shows
``eg_tdata[0]`` low in both designs. The report also leaves the gate's own compare point
undecided. So the difference comes from the checker's model of the gate, not from the design.

Because the trace carries no data, ``make mutant-bench-compare`` runs every bench run on both
copies with ``tests/port_record.sv`` bound to the block, which writes every port at both clock
edges, and ``tests/read_data_record.sv`` bound to the egress. Until a port differs, both copies
see the same inputs, so equal records mean that no port told the mutant apart in that run.
At commit e8502bf every port matched at every edge of the twelve runs, while the mutant's read
data register held other data than the RTL's at many rising edges, never with ``rd_valid_q``
high.

==============  ==========  ===========================================
Run             Edges       Rising edges with other read data (A0)
==============  ==========  ===========================================
workload        40,120      12,994
crc_fail        16,376      5,858
errors          16,690      4,620
conflicts       149,638     56,610
backpressure    42,462      14,921
reset_traffic   33,904      9,640
reset_stall     14,458      3,033
flush_order     112,912     25,199
discard         256,302     54,429
random-1        31,414      5,235
random-2        29,288      3,881
random-3        28,520      5,606
==============  ==========  ===========================================

Both comparisons have a bad case, ``tests/faults/record_opcode_zero.patch``, in which every
record carries opcode 0. The bench catches it (``errors``: ``COMMAND record 0: code 0 refused 0
slot 11, expected code 2``). ``make mutant-replay-bad`` fails on it as it must, at frame 535
(``eg_tdata`` ending ``91d1`` in the RTL and ``9101`` in the mutant), and
``make mutant-bench-compare-bad`` fails in all twelve runs, first at edge 540.

This settles what the trace and the bench can show, not every input sequence. No proof of
this mutant has closed.

Survivors that stay
-------------------

Draw 2, 17
    ``mbr_oldest`` feeds two things. One is ``host_mask``, which is ANDed with
    ``member_first``, the output of a tie-low cell kept for B0. The other is
    ``member_lost_q``, which no logic reads in A0. Sign-off's proof cuts the tie cell out and
    so cannot finish. The netlist of the mutated RTL is proved equal to the RTL's reference
    by ``make mutant-proofs`` (``tests/cases/mutants/draw2_17_oldest_entry.patch``, 16 to 22 s).
    B0 reads this logic, so B0's draws should catch such a mutant.

Draw 1, 91
    A merge in bank 2 also starts an operation. Its write and keep flags come from the merge
    code, so it writes nothing, its output flag is low, and it never meets a real operation
    in BI, since the crossbar gives a bank one operation a cycle. All it does is read a row
    that nothing uses and, because the stage registers load in more cycles, change the RAM
    address while the RAM is idle. This is the class that sign-off sets aside without proof
    (a RAM's idle pins, unused reads), but its analysis did not finish on this design. The
    proof of the patched copy compares RAM pins, so it fails. It found the first difference
    at ``g_bank[1].u_bank.u_sram_lo.u_macro.addr_in[7]`` after 668 cycles, a RAM pin, and
    none at an output (``make mutant-open-proofs``, where the patch mutates every bank).

Draw 2, 98
    ``rd_req_row_q`` is read only while ``rd_req_valid_q`` is high. Its input, the row of
    ``issue_count_q`` in the active slot, holds while a request waits, since
    ``issue_count_q`` moves only on a grant, which also drops the request, and a pass or job
    starts only when no request waits. The proof of the patched copy needs that invariant and
    gave no answer (exit 2) in 3600 s from any start, in 1800 s from reset and in 1200 s with
    unset registers chosen after reset.

Draw 2, 99
    The read data register then loads in every cycle. Each of its readers, the CRC unit
    (``crc_beat_valid``) and the output buffer (``fill_entry``), takes it only in the cycle
    after ``rd_valid``, when both designs loaded the same data, and during reset both load
    it. This is a clock gate whose extra loads nothing uses. The proof of the patched copy
    fails. The only point that it names as different is the gate's enable pin, which it leaves
    undecided, and its trace ends at ``eg_tdata[0]``. We replayed that trace and compared the
    ports under the bench (Replay of draw 2, 99). No port differs in either, so the
    mutant stays listed, now on runs rather than on the argument alone.

Draw 3, 22
    Bank 3's RAMs read ``bi_row_q`` in every idle cycle. A real operation's read is the one
    made in its BI cycle, which no write meets, so the data that ``w_data_q`` takes is the
    same. The proof of the patched copy, which mutates every bank, names only the twelve
    RAMs' ``ce_in`` pins as different.

Draw 3, 28
    Every reader of a job's kind decodes 2 (``JOB_ABANDON``) and 3 alike: the sequencer's and
    the record kind's ``default`` arms (``rre_egress.sv`` lines 282 and 421), and the compares
    with ``JOB_RELOCATE`` (lines 286 and 401). The kind is stored in the command queue RAM,
    so the proof fails at its data pins (``wdata_in[4]``).

Draw 2, 21
    Slot 11 (the parity slot of most runs) may finish draining while a fold into it waits in
    the fold register. The fold passed the destination check when it was loaded and is
    granted within two grant cycles, and the flush job that follows cannot start before the
    relocation job that made the fold ends. The flush job reads the fold's row (offset 127)
    last, so the parity is the same. Only the order of slot 11's job against another slot that
    finishes draining in those two cycles can change. The interface page ties the job order
    to the end of draining, which waits for the fold to land, but it gives no landing cycle,
    so a bench written from it cannot know the order.

Draw 3, 26
    The mutated term compares a host entry with the host operation in X. It matters only
    for an entry rewritten with a beat for the row that had just been granted, when a
    readout or fold takes the bank in the next cycle, so that the entry cannot merge while
    the operation is in X. The mutant then also denies it the merge in R, so it waits for a
    free bank and starts its own read-modify-write after the first one has written. Every
    beat still lands once, a few cycles later. The interface page
    leaves the order and time of landing free and gives the host port no latency.

B0
--

The same draws on B0 (``signoff run signoff/askim_rre_b0.toml --only mutants [--seed N] -j 4``,
on the patched sources) were made at commit 75c8780 (before) and all four again at commit
63e207b (after), which adds the sharper ``member_priority`` trials of ``runs/b0_member_beat_bench.rst``. Mutants 91,
105 and 108 of the seed-1 draw sit in change 1's loss detection and were caught only by the new
trials, which put the last beat in each window entry and check it grant cycle by grant cycle.
Every other survivor is one of A0's above, in logic that B0 does not change.

=======  ============  ============  ============  ============  =========================
Draw     All, before   Ctrl, before  All, after    Ctrl, after   Survivors left
=======  ============  ============  ============  ============  =========================
none     29 of 30      20 of 20      29 of 30      20 of 20      0, as A0's
1        30 of 30      16 of 20      30 of 30      19 of 20      92, as A0's draw 1, 91
2        29 of 30      18 of 20      29 of 30      18 of 20      21, 98, 99, as A0's
3        27 of 30      20 of 20      27 of 30      20 of 20      22, 26, 28, as A0's
=======  ============  ============  ============  ============  =========================

Sign-off's ``gatesim`` check was not run with the new bench in this record's runs; the release
runs make it (``runs/release_signoff.rst``).

D8 draws
--------

D8 is B0's RTL at eight banks, copied with both patches by ``make d8-source VARIANT=d8``. The
three draws were run on it at commit e73624e, on that commit's bench, as::

    signoff run signoff/askim_rre_d8.toml --only mutants --seed N -j 4 --out build/signoff/mut_d8_sN

No bench run, proof or other run was made for this section. Every survivor was answered by
reading D8's source copy, the bench and each draw's ``report.json`` and ``mutants.csv``. The
design is read for the draws without its assertions, so only the bench can catch a mutant
there, and each draw runs the twelve runs that sign-off gives the bench (``random`` with seeds
1 and 2 only).

======  ============  ============  =====================  ======
Draw    All           Control       Survivors              Time
======  ============  ============  =====================  ======
1       30 of 30      18 of 20      92, 101                300 s
2       29 of 30      17 of 20      21, 98, 99, 102        281 s
3       26 of 30      19 of 20      3, 23, 29, 31, 102     358 s
======  ============  ============  =====================  ======

Every draw passes the bars of 85% and 70%. Draw 3 is at 86.7%, where one more survivor would
fail it. Draw 1 also had mutant 12 (the host reset synchroniser's first stage without its reset)
proved equivalent, and sign-off set aside mutant 28 of draw 2 and mutants 2 and 14 of draw 3 by
its rule. The default draw gave 29 of 30 and 20 of 20 (D8 function at eight banks, Sign-off's
function checks).

=====  =====  =========  ===================================  ==========================================
Draw   No.    Set        Place and change                     Answer
=====  =====  =========  ===================================  ==========================================
1      92     control    ``rre_acc_bank.sv:66``, bank 2:      As A0's draw 1, 91 (Askim-RRE design
                         every merge also starts an           review, R27).
                         operation
1      101    control    ``rre_acc_bank.sv:138``, bank 6's    As A0's draw 3, 22 (R33). See below.
                         RAMs enabled in every cycle
2      21     all        ``rre_stripe_tracker.sv:112``, slot  As A0's draw 2, 21 (R29). See below.
                         12 may finish draining with its
                         fold still waiting
2      98     control    ``rre_egress.sv:515``,               As A0's draw 2, 98 (R31).
                         ``rd_req_row_q`` loads every cycle
2      99     control    ``rre_egress.sv:530``, the read      As A0's draw 2, 99 (R32).
                         data clock gate always open
2      102    control    ``rre_acc_bank.sv:66``, bank 7:      As A0's draw 1, 91 (R27). See below.
                         every merge also starts an
                         operation
3      3      all        ``rre_egress.sv:382``, bit 9 of      Open. A port can tell. See below.
                         slot 11's old seed reaches the
                         CRC unit as 0
3      23     all        ``rre_acc_bank.sv:138``, bank 3's    As A0's draw 3, 22 (R33).
                         RAMs enabled in every cycle
3      29     all        ``rre_bank_alloc.sv:571``, a host    As A0's draw 3, 26 (R34).
                         entry's compare with the host
                         operation in X stuck at 0
3      31     all        ``rre_stripe_tracker.sv:187``, the   As A0's draw 3, 28 (R35).
                         abandon job stored as code 3
3      102    control    ``rre_stripe_tracker.sv:189``, bit   Open. A port can tell. See below.
                         0 of slot 5's job kind cleared in
                         every cycle without a command
=====  =====  =========  ===================================  ==========================================

Survivors that A0 left
~~~~~~~~~~~~~~~~~~~~~~

Six survivors are the very changes that A0's and B0's draws left, at the same lines and in the
same bank or module (draw 1's 92, draw 2's 98 and 99, draw 3's 23, 29 and 31). The line numbers
of the egress and the allocator are B0's, which its patches moved. D8's RTL differs from B0's
only in ``NUM_BANKS``, and none of the arguments of R27 and R31 to R35 uses the bank count.

Draw 1, 101, and draw 2, 102
    Both are the change of an earlier survivor made on another term of the same line. Draw 1's
    101 sticks ``w_write || bi_valid_q`` at 1 where A0's draw 3, 22 stuck the whole OR with
    ``sweep_active_q``, and both leave ``sram_enable`` equal to ``rst_sync_n``. Draw 2's 102
    sticks ``x_op == OP_RMW || x_op == OP_READ`` at 1 where A0's draw 1, 91 stuck
    ``x_op == OP_READ_CLEAR``, and both leave ``new_operation`` equal to ``x_valid``. Each
    mutated bank is then the same logic as the one already answered. The arguments of R27 and
    R33 use only the bank's own pipeline and the crossbar's rule of one operation per bank and
    cycle, which every instance of ``rre_acc_bank`` has at any bank count. Banks 6 and 7 exist
    only at eight banks, and ``make mutant-open-proofs`` patched A0's six banks. The proofs
    and bench comparisons on D8's own source are in Proofs and comparisons at eight banks.

Draw 2, 21
    This drops ``fold_busy`` for slot 12 where A0's draw dropped it for slot 11. The egress
    forms ``fold_busy`` with the same compare of the fold register's slot for every slot, and
    the tracker's ``landed`` and ``push`` terms are the same for every slot. R29's argument does
    not use the slot's number. The waiting fold passed the destination check, it is granted
    within two grant cycles, and the flush job cannot start before the relocation job that made
    the fold ends. As at slot 11, only the order of slot 12's job against another slot that
    finishes draining in those two cycles can change. At eight banks slot 15 is the parity
    slot of most runs, and slot 12 is one in ``conflicts``, ``flush_order`` and ``discard``.

Survivors the bench did not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both new survivors can be told apart at the ports. On the bench of commit e73624e neither was
caught. The next section gives the bench change that catches both.

Draw 3, 3
    The mutated bit is slot 11's input to the multiplexer that picks the active slot's old
    seed for the CRC unit. A rebuild in slot 11 whose old seed has bit 9 set is then checked
    against a wrong seed, so a good chunk is cleared without output and a ``CRC_FAILED``
    record is sent where the interface page asks for the relocated chunk and a ``RELOCATED``
    record. The bench draws every old seed at random. Of the twelve runs only ``discard`` (its
    stripe from slot 11 into slot 10) and the two ``random`` runs relocate from slot 11, so the
    survivor shows that each of those stripes had bit 9 clear. We did not run the bench to see
    the seeds. A run that relocates from every slot twice, once with an old seed and once with
    its complement, would give every bit of every slot's old seed both values and could catch
    it.

Draw 3, 102
    The mutated pin is the hold path of slot 5's job kind, so bit 0 of the job is cleared in
    every cycle without a command for slot 5. Only ``JOB_FLUSH`` (code 1) has that bit set. A
    ``FLUSH`` of slot 5 keeps its job only if the slot stops draining in the next cycle, which
    it does when no host beat or fold of the slot is left inside the block and no lower slot
    finishes draining in that cycle. Otherwise the job goes to the egress as ``JOB_RELOCATE``.
    Its verify pass checks the parity chunk against slot 5's stale old seed, and, barring a
    chance of 1 in 2^32, the slot is cleared without output and a ``CRC_FAILED`` record is sent
    where the parity chunk and a ``FLUSHED`` record were due. The mutant survived, so every
    ``FLUSH`` of slot 5 in the twelve runs found nothing of the slot left inside. In
    ``flush_order`` the one after a relocation is taken a cycle after the ``RELOCATED`` record
    of slot 1 (as draw 3's unmutated ``flush_order`` run prints it), and in ``discard`` each one
    comes after the stripe's record, with no host beat for the slot left to send. The case
    that holds host beats inside the block at the ``FLUSH`` (all beats on one bank, R37) is
    run on slot 15 only. That case, and the flush during a relocation into the slot, run with
    every slot as the parity slot could catch it.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The reading of draw 3's 3 (no relocation from slot 11 with bit 9
set) and of draw 3's 102 (no ``FLUSH`` of slot 5 that had to wait) rests on the survivals and
the bench's code, not on a trace. The proofs of D8's other survivors came later (Proofs and
comparisons at eight banks).

Bench change for the open survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After these draws ``discard`` got a last part (commit be4bcb6), and no other run changed.
Every slot is relocated twice into the slot below it, first with a random old seed and then
with its complement, so every bit of every slot's old seed reaches the CRC check once as 0
and once as 1. Each destination is flushed in both passes while it still has to drain. In
the first pass the ``FLUSH`` is sent when the relocated chunk reaches offset 60 on egress,
with its folds still to come. In the second it is taken two cycles after the last of the
host beats aimed at one bank of the slot, while some of them are still inside. The slot count
follows ``NUM_BANKS``, so the part covers 12 slots at six banks and 16 at eight, and the
whole ``discard`` run takes under 2.1 s in Verilator on A0, B0 and D8.

Draw 3 was run again at commit be4bcb6 with the command above, after
``make d8-source VARIANT=d8``. Both open survivors are now caught by ``discard``.

=============  ============  ============  ======================  ======
Bench          All           Control       Survivors               Time
=============  ============  ============  ======================  ======
e73624e        26 of 30      19 of 20      3, 23, 29, 31, 102      358 s
be4bcb6        27 of 30      20 of 20      23, 29, 31              251 s
=============  ============  ============  ======================  ======

The mutants are the bad cases that the new checks were seen to fail on. Mutant 3 fails at
slot 11, where the model wants the relocated chunk::

    ERROR: cycle 71581: record kind 3 for slot 11, expected 2
    ERROR: cycle 71581: record of slot 11: CRC e27b257f, expected 7ac2dd6b

Mutant 102 fails at both flushes of slot 5, the one during the folds and the one behind
the host beats, so each kind of waiting flush catches it on its own::

    ERROR: cycle 61069: record kind 3 for slot 5, expected 4
    ERROR: cycle 62459: record kind 3 for slot 5, expected 4

Draws 1 and 2 were run again at the same commit and lost no kill. Draw 1 gave 30 of 30 and
18 of 20 (survivors 92 and 101, 220 s), and draw 2 gave 29 of 30 and 17 of 20 (survivors
21, 98, 99 and 102, 255 s), the survivors answered above. A0's function checks were run
at that commit as::

    signoff run signoff/askim_rre.toml --only bench,coverage,mutants -j 4 --out build/signoff/a0_function

Every bench run passed, coverage stayed at 100% of lines and 99.65% of branches (287 of
288), and the default draw stayed at 29 of 30 and 20 of 20 with its one survivor, the lost
reset of ``u_alloc.rd_issue_bank_q``. Every run also passes in Verilator and in the
simulator's four states at A0, B0 and D8 (``make sim-verilator``, ``make sim``,
``make b0-sim-verilator``, ``make b0-sim``, ``make d8-sim-verilator VARIANT=d8`` and
``make d8-sim VARIANT=d8``).

We did not look inside the block to see that the host beats are held at the second
``FLUSH``. The mutant 102 failure at slot 5 shows it for that slot at eight banks. For the
other slots and at six banks it rests on the flush being taken two cycles after the last
host beat, inside the seven cycles in which a read-modify-write lands.

Proofs and comparisons at eight banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four of D8's draw-1 and draw-2 survivors rested on A0's proofs at six banks or on the
argument. Their patches for D8's source copy are in ``tests/cases/mutants/d8/open``, with the
change made in every bank where the draw made it in one (101 and 102), and at slot 12 for 21.
Each was synthesized and proved against D8's own synthesis as A0's open proofs are, with a
budget of 900 s and two proofs at a time::

    make mutant-open-proofs VARIANT=d8 EQUIV_WALL_S=900

Each was also run under the bench, every port compared at both clock edges of D8's twelve
bench runs (``make mutant-bench-compare VARIANT=d8 MUTANT_REPLAY_NAME=NAME``). The patches
and targets are those of commit 9515008, and the bench comparisons were run at commit e8502bf.

======  ==============================  ==============================================  ==============
Mutant  Change in the patch             Proof                                           Bench
======  ==============================  ==============================================  ==============
1, 101  ``sram_enable`` is              Fails in 70 s. The only points that differ      No port
        ``rst_sync_n`` in every bank    are the 16 RAMs' ``ce_in``, first               differs
                                        ``g_bank[0]`` in frame 534. The outputs are
                                        left undecided.
2, 102  ``new_operation`` is            Fails in 76 s, first at ``g_bank[7]``'s         No port
        ``x_valid`` in every bank       ``ce_in`` in frame 662. The other points that   differs
                                        differ are the eight banks' ``bi_valid_q``.
                                        The outputs are left undecided.
2, 21   slot 12's ``fold_busy``         No answer (exit 2) in 595 s from any start,     No port
        left out of ``landed``          and none in 1,018 s from reset (``make          differs
                                        mutant-trace``, 1,200 s budget). Neither found
                                        a relation between the registers or a
                                        difference.
2, 99   the read data clock gate        Fails in 80 s. The only point that differs is   No port
        always enabled                  the gate's enable pin, left undecided, and the  differs
                                        trace ends at ``eg_tdata[0]`` in frame 714.
======  ==============================  ==============================================  ==============

Mutants 101 and 102 change the RAMs' pins and the bank's own stage registers and nothing
that the proof can follow to a port, as A0's draw 3, 22 and draw 1, 91 did. The bench
comparison holds them at every port in every run with every bank mutated, where the draw
mutated one. For 99 the mutant's read data register held other data at 157,854 rising edges
of the twelve runs, none with ``rd_valid_q`` high, as at A0. Mutant 21 changed no port in the
bench runs, and no proof has settled it, so it stays on R29's argument. We did not look at
whether any bench run let slot 12 finish draining with a fold still waiting. The case that
could tell it apart at a port is the one R29 names: another slot that finishes draining in
the two grant cycles in which slot 12's fold waits, whose job would then follow slot 12's.
The interface page leaves that order free, so a bench written from it cannot catch it.
The proof from reset with ``unset_registers: chosen_after_reset``, which A0's draw 2, 98
also tried, was not run, and neither was a replay of D8's draw 2, 99 trace.

D8L draws
---------

D8L is D8's source copy with each RAM's clock gated by the RAM's own enable
(``make d8l-source VARIANT=d8l``). The default draw was run on it at commit e9716ff and the
three seeded draws at commit 0227d56, which has the same source patch, on the bench of
93ee4b1, as::

    signoff run signoff/askim_rre_d8l.toml --only mutants [--seed N] -j 4 --out build/signoff/...

=======  ============  ============  =====================  ======
Draw     All           Control       Survivors              Time
=======  ============  ============  =====================  ======
default  29 of 30      20 of 20      0                      204 s
1        30 of 30      18 of 20      92, 101                276 s
2        29 of 30      17 of 20      21, 98, 99, 102        326 s
3        27 of 30      20 of 20      23, 29, 31             322 s
=======  ============  ============  =====================  ======

The default draw placed two mutants in the new logic, both caught by the bench: 11 (bank 7's
``u_sram_lo`` gated clock stuck low) and 90 (the command queue's write enable inverted, which
feeds both its gate and ``wen_in``). Draw 3 set aside mutants 2 and 14 by sign-off's rule for
changes at a RAM's idle pins, which is also where a RAM gate held open falls.

Every survivor is one of D8's at the same line and bank, and 0 is A0's default survivor (the
reset of ``u_alloc.rd_issue_bank_q``). Two of them now reach a RAM gate: draw 1's 101 and draw
3's 23 stick the bank's ``sram_enable`` high, which in D8L is also the enable of that bank's
two RAM gates, so the RAMs are clocked in every cycle. No port tells them apart, as in D8, but
the bank's RAM power rises to D8's. ``make ram-clock-gates VARIANT=d8l`` now compares every RAM
access with the bank's own need (a row read at R, a row written at W, or the sweep), written
apart from the RTL's enable, and the queue RAMs' with their pointer steps. Its bad case
``make ram-clock-gates-mutant`` is that change on every bank, and it fails on all 16 bank RAM
pins with 10,360 cycles enabled without need. The other survivors keep D8's answers above
(92 and 102 as R27, 98 as R31, 99 as R32, 29 and 31 as R34 and R35, 21 on R29's argument).
