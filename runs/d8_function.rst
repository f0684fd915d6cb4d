D8 function at eight banks
==========================

D8's function is B0's RTL with ``NUM_BANKS`` at 8, in the source copy that ``make d8-source
VARIANT=d8`` makes from the A0 sources and both change patches. We ran every bench run on that
copy in Verilator and in the simulator. One run, ``member_priority``, failed on its bound for the
end of a rebuild. The bound was wrong, not the design, so we fixed it in change 1's bench, and
the run now passes at six and at eight banks. Sign-off's function checks then passed on D8.

Bench runs
----------

``make d8-sim-verilator`` builds the bench as sign-off does and runs every entry of the copy's
``design.json``, and ``make d8-sim`` runs the same entries in the four-state simulator. Both
use B0's recipe (``eco/d8_bench.mk``) on D8's copy, so A0's and B0's targets are unchanged.
The bench is that of commit de88143, whose ``member_priority`` run has 64 steady trials that
put the last beat in each window entry. With the fixed bound all 12 runs
pass in both, and ``member_priority`` prints the same lines in the two. The figures, with B0's
from ``make b0-sim-verilator`` for comparison:

======================================  ===============  ===============
Figure                                  B0, 6 banks      D8, 8 banks
======================================  ===============  ===============
``sustained_beats_per_kcycle``          961              986
fewest member beats in 1,000 cycles     not read         947
``workload_member_wait_cycles``         4                2
``rebuild_cycles``                      3,163            2,566
``member_wait_cycles``                  10               10
``member_beat_worst_losses``            4                4
``member_beat_worst_wait_cycles``       10               10
member wait in a verify pass            10               14 (limit 14)
member wait in a relocation             11               10
rebuild end, timings 0, 1, 2            10, 11, 11       14, 15, 11
rebuild end, worst of 64 trials         18               19
======================================  ===============  ===============

The sustained workload reads 986 beats per 1,000 cycles at eight banks against the 950 that the
interface page asks for. The member port's longest wait is 10 cycles under host writes to its
bank, as at six banks, and 14 while a verify pass reads that bank, which equals the bench's limit
for a wait beside a readout or fold.

Rebuild end under host writes
-----------------------------

Before the fix, ``make d8-sim-verilator`` failed ``member_priority`` with two errors and passed
the other eleven runs. The bench of commit de88143 gives the same two lines on D8's sources::

    ERROR: cycle 3538: last beat, timing 0: rebuild 14 cycles later, at most 12 after 4 losses
    ERROR: cycle 5067: last beat, timing 1: rebuild 15 cycles later, at most 12 after 4 losses

The bench allowed the last beat's 10 grant cycles plus one read pace, on the idea that the verify
pass starts one read after the late grant and then runs as it does with the host idle. That
holds for the beat but not for the pass. The readout re-arms its pace from each grant, so a read
that waits pushes back every later read and the record. The readout wins its bank ahead of the
ports, but a new operation granted in cycle t keeps new operations off that bank in t + 2 (the
plan's Pipeline section). A read can therefore wait while its bank is barred by operations
granted one and two cycles before, and never longer, because a barred cycle grants nothing. In
this run the host keeps writing the siege bank and the 24 other member beats keep writing theirs
while the verify pass reads them.

To see this we counted the cycles in which the readout's request waited, with a monitor on a
scratch copy of the earlier bench with 16 steady trials (not kept). In every one of the 16
trials, at both bank counts, the rebuild's lateness is exactly the beat's grant wait plus the
extra waits of the verify pass against the same trial with the host idle. The discard pass that
follows never waited. At eight banks the verify pass waited 2 or 6 cycles with the host writing,
and the worst trials come to 15 cycles (10 + 5 and 9 + 6). At six banks it waited at most 4
cycles, which the read pace of 4 happened to cover.

=======================  ==============================  ==============================
Trial                    D8, 8 banks                     B0, 6 banks
=======================  ==============================  ==============================
host 16 ahead, gap 0     8 grant + 6 waits = 14          8 grant + (4 - 2) waits = 10
host 18 ahead, gap 1     10 grant + (6 - 1) waits = 15   10 grant + 4 waits = 14
host 19 ahead, gap 0     9 grant + 6 waits = 15          9 grant + (4 - 2) waits = 11
=======================  ==============================  ==============================

So the design keeps to the interface page. The page bounds the beat's grant, and its Throughput
section already says that bank conflicts can delay a pass's reads. The bench's rebuild bound
left those delays out.

The bound at any bank count
---------------------------

The rebuild ends at most the beat's grant wait plus two cycles for each read of the pass that can
meet port operations on its bank. A pass reads a given bank once every B reads, and its reads are
at least ``READ_PACE`` cycles apart, so reads of one bank are at least B x ``READ_PACE`` cycles
apart (16 cycles at B = 8, 24 at B = 6). The pass cannot start before the last beat's transfer. A
port's operations on a bank end within 18 cycles of its last transfer. The port still holds at
most seven beats (port register, two-entry skid buffer and four window entries), the bank takes
two new operations every four cycles, one read can take a free cycle, and the last operation
bars the bank two cycles after its grant. The bench counts, for the host's bank and the other
beats' bank, the reads from the last beat's transfer to 18 cycles after that port's last
transfer, and allows::

    rebuild lateness <= grant wait + 2 x (reads of the host's bank + reads of the other bank)

The grant wait is the 10-cycle limit on the three timings. On the 64 steady trials, which were
not checked before, it is the measured wait plus the grant cycles in which the beat waits behind
the other bank's beats, since with the host idle the beat is granted in its first grant cycle.

=================================  ===============  ===============
Rebuild bound                      B0, 6 banks      D8, 8 banks
=================================  ===============  ===============
reads under traffic, timings       9                13
bound on the timings               28               36
reads under traffic, steady        10               14 or 15
bound on the steady trials         27 to 34         37 to 44
worst lateness, steady trials      18               19
=================================  ===============  ===============

The bound is loose, because a read meets a barred bank in only a few of its visits.

The change is in the bench hunk of ``eco/change1_member_priority.patch``, regenerated from a
patched copy of the A0 sources. The patch still applies with no fuzz alone and before change 2,
and applying it to a fresh copy gives that copy exactly.

==========================================  =================  =================
Check                                       Before             After
==========================================  =================  =================
``make d8-sim-verilator``                   11 pass, 1 FAIL    12 pass
``make d8-sim``                             not run            12 pass
``make b0-sim-verilator``, ``make b0-sim``  not run            12 pass each
``make sim-verilator`` (A0)                 not run            12 pass
``make b0-bench-bad``                       not run            fails as it must
==========================================  =================  =================

``make b0-bench-bad`` still fails ``member_priority`` on the A0 RTL, with 81 errors, 14 of them
from the new bound::

    ERROR: cycle 4662: last beat, timing 0: rebuild 118 cycles later, at most 28 after 4 losses and 9 reads under traffic

It also still fails ``crc_fail`` (36 errors) and ``backpressure`` (41). With change 1's RTL as
released (the RTL hunks of the patch at commit 5cc4217) and the new bench, built and run as
``make b0-sim-verilator`` does on a scratch copy, ``member_priority`` fails with 40 errors at
six banks and 40 at eight, 13 of them from the bound in each::

    ERROR: cycle 4598: last beat, timing 0: rebuild 54 cycles later, at most 28 after 4 losses and 9 reads under traffic
    ERROR: cycle 3582: last beat, timing 0: rebuild 58 cycles later, at most 36 after 4 losses and 13 reads under traffic

The ``member_priority`` row is off ``signoff/pending``, because the run now passes for the
reason above. ``signoff run signoff/askim_rre_b0.toml --only lock,design,bench -j 4 --out
build/b0_function`` passes design and bench on B0 with the new patch.

Sign-off's function checks
--------------------------

``signoff run signoff/askim_rre_d8.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/d8_function`` at commit 95d5e04 took about 8 minutes. Lock was not applicable there, since
that checkout had no locked limits beside it::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 296 s
    figures: bench_sustained_beats_per_kcycle=986 bench_workload_member_wait_cycles=2 bench_rebuild_cycles=2566 bench_member_wait_cycles=10 bench_member_beat_worst_losses=4 bench_member_beat_worst_wait_cycles=10
    SIGNOFF PARTIAL askim_rre_d8 (not signed off): 4 passed; ...

==========================  ===========================================================
Item                        D8, 8 banks
==========================  ===========================================================
Lines                       828 of 828 covered (100%)
Branches                    295 of 295 covered (100%)
Mutants, all modules        29 of 30 caught (96.7%, at least 85%)
Mutants, control            20 of 20 caught (at least 70%), one set aside by sign-off's
                            rule
==========================  ===========================================================

The one survivor is the lost reset of ``u_alloc.rd_issue_bank_q``, which no port can tell apart,
as in A0's default draw (Mutant draws 1 to 3 on A0). The same command at commit fcbc06a, on the
bench before commit de88143 was merged, also passed coverage and mutants, with 29 of 30 and 18
of 20. Its control survivors were a job-done strobe stuck high in the slot state and an inverted
``DISCARD`` match of slot 14, which only exists at eight banks. Both are caught by the
``discard`` run of the merged bench, which discards every slot.

Before the fix, on that earlier bench, the command (``--out build/d8_function_pre``) failed
coverage and mutants as well as the bench, since both need every run to pass on the unmutated
design::

    ERROR coverage     1 of 2 items passed, 47 s
            error run: run test=member_priority of askim_rre_tb does not pass: BENCH FAIL, ...
    ERROR mutants      0 of 1 items passed, 69 s

What failed or was not checked
------------------------------

The reads under traffic are counted from the times at the ports, so the bound is an upper bound
and well above the measured lateness. The least margin is 21 cycles at eight banks and 16 at six,
so a fault that ends a rebuild later by less than that passes the check. The 18-cycle tail after
a port's last transfer is derived above, but not measured. The monitor that split the lateness
into grant wait and read waits ran on the earlier bench and was not kept. The interface page
gives B0's rebuild figure (10 or 11 cycles) and says that bank conflicts delay reads, but not by
how much, so the two-cycle rule comes from the plan. The member wait in a verify pass at eight
banks equals its limit. Only sign-off's default mutant draw was run on D8. The rest of D8's
sign-off (timing, layout and decks) is recorded in the closure run and was not run again.
