Askim-RRE design review
=======================

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each finding below was shown with a concrete failing case, and each fix is now part of the Askim-RRE
plan. Bench runs are named by their ``+test`` argument. Results are at ``NUM_BANKS`` = 6 unless they
say otherwise, and a row whose run does not exist yet says so.

The twelve bench runs (``workload``, ``crc_fail``, ``errors``, ``conflicts``, ``backpressure``,
``reset_traffic``, ``reset_stall``, ``flush_order``, ``discard`` and ``random`` with seeds 1 to 3)
pass in Verilator and in the simulator. Both Murphi models in ``formal/`` have been run by
``make model`` (the runs and their figures are in the model checking page): the five runs
find no error, and each of the eight broken copies fails with the message it was built for.
The results below name the runs and sign-off checks that cover each finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Fifteen members sent round robin put consecutive beats on one row. Merging only into an
       operation in X left the third beat unable to merge or read, so the row took 2 beats in 3
       cycles (667 per 1,000). The planned forwarding path could never fire.
     - High
     - Merge into an operation in X or R, start a new operation against one in M or W, and drop
       forwarding.
     - ``+test=conflicts`` (one row, one beat a cycle), ``formal/rmw_pipeline.m``
     - ``conflicts`` passes. ``make model`` passes: the pipeline model finds no lost or doubled beat, and its copy that merges into an operation in M fails.
   * - R2
     - With one request per port and strict host priority, the member's head lost its bank to the
       host one cycle in eight at B = 8, capping the member port at 875 per 1,000 cycles.
     - High
     - Four-entry request window per inbound port, any entry with a free bank may issue, and a beat
       for a waiting row is XORed into its entry.
     - ``+test=workload`` (members at random beat by beat, 950 or more on average)
     - Open at B = 6: 927 to 934 over six seeds, against 950 (``make workload-seeds`` at commit
       b460945, run record *Sustained rate with members at random*), and the worst single window of 1,000 cycles
       is 859. ``signoff/pending`` lists the goal for A0 and B0.
   * - R3
     - Relocation at one beat a cycle needs a read-and-clear and a fold per beat, so demand reached
       the banks' whole capacity at B = 8, and at B = 6 the member port got no grant for 128
       cycles a chunk.
     - High
     - Pace the readout so readout and folds take at most B/2 - 2 operations a cycle, and pick
       ``NUM_BANKS`` only where the workload meets its goal.
     - ``+test=workload`` with relocations at B = 6, and ``make sim-banks`` at B = 7 and 8
     - Passes at 7 (957 to 963) and 8 (974 to 978); open at 6 (927 to 934), where the
       workload misses its goal (``make workload-seeds`` at commit b460945)
   * - R4
     - A beat that waited four cycles for its bank was granted late. A later beat to the same row
       no longer found it in a window counted from ingress, and its write overwrote the first.
     - High
     - An operation stays in the in-flight table from its grant to its write.
     - ``+test=conflicts`` (a delayed beat, then one to its row), ``formal/rmw_pipeline.m``
     - ``conflicts`` passes. ``make model`` passes: the pipeline model finds no lost beat, and its copy without the X compare fails.
   * - R5
     - ``eg_tready`` fell during a relocate pass, and the beats already granted had nowhere to go
       while their rows already read zero.
     - High
     - The readout issues only against a reserved entry of an eight-beat output buffer.
     - ``+test=backpressure``
     - Passes
   * - R6
     - The bank depended on the offset alone, so three slots interleaved at one offset hit one bank
       and got 500 beats per 1,000 cycles.
     - Medium
     - Skew the bank by slot, with a bijective map for B = 6 and 7.
     - ``+test=conflicts`` (several slots at one offset), address-map bijection test at B = 6, 7
       and 8
     - Both pass
   * - R7
     - The slot check asked only whether a slot was open. A flush overtook a waiting host beat,
       which then landed in the freed slot. A member beat resent after its last cancelled its own
       data with no error. An open during a relocate pass mixed new beats into unread rows.
     - High
     - Track beats not yet landed per slot, close a flushed slot at D and start its pass once all
       have landed, and drop and flag beats after a member's last, beats for a slot not receiving
       and opens of a busy slot.
     - ``+test=errors`` (each error alone), ``+test=flush_order``, ``+test=crc_fail`` (slot
       reused after a discard pass), ``formal/slot_life.m``
     - The three runs pass. ``make model`` passes the slot life model, which found the fold into a later stripe (fixed, see the model checking page).
   * - R8
     - ASAP7 scan flops have no reset pin. A transfer completed at the first edge after ``rst_n``
       fell because ``tready`` is registered. A stalled egress register behind a closed clock gate
       kept its beat through reset.
     - High
     - Synchronous reset for every flop but the synchroniser, the readies and ``eg_tvalid`` gated
       by the synchroniser's asynchronous output, and reset in every clock-gate enable.
     - ``+test=reset_traffic`` (each port in mid-transfer, an access in the first cycle of
       ready), ``+test=reset_stall`` (egress stalled), and the four-state reset check
     - Both runs pass. The four-state check passes 402 checks and fails with ``mbr_tready``'s
       reset gating removed.
   * - R9
     - Changing only the member's loss term let the member advance while a bank still took the
       host beat, so B0 would lose member beats.
     - Medium
     - Mask the host's request ahead of the per-bank arbiters from a kept net ``member_first``
       (tied low in A0, registered as ``host_mask_q`` since R10), and bring reserved status bit
       15 from a kept tie.
     - B0 patches' bench runs (member starvation, sticky status bit), and equivalence of A0 with
       its RTL
     - The B0 runs pass on B0 with both changes and with change 1 alone, and fail on the A0 RTL
       (``make b0-bench-bad``); sign-off's equiv and rtl prove the B0 layout against the B0 RTL
       (``runs/release_signoff.rst``).
   * - R10
     - A loss counter fed from the one-cycle grant added endpoints at about 850 ps after derate,
       against 834 ps available, and spares cannot be upsized.
     - Medium
     - Count losses from the registered grant outcome (``member_lost_q``). ``member_first`` loads a
       registered host mask (``host_mask_q``), so it reaches only register inputs, and keep 150 ps
       of setup slack there in A0.
     - ``scripts/member_first_slack.tcl`` at SS after placement, and B0's own sign-off
     - 360.8 ps after placement, where the unregistered mask gave -145.8 ps (scripts/member_first_slack.tcl, which fails on it); 514.4 ps on the final layout r19, 288.7 ps on r21. In B0 the real path through ``member_first`` to ``host_mask_q`` has +178.9 ps at SS (B0 stage on r21).
   * - R11
     - Spares at 3% fell to 2.4 to 2.7% once the tree and repair had grown the cell area. ASAP7
       scan flops have no reset and no MUX2 exists.
     - Medium
     - Place spares at about 3.6%, measure the share at both sign-offs, clear B0 flops through a
       spare AND, use AO22 as a mux, and put spare flops on ungated clock leaves.
     - Spare check (share, tiles, clock leaves, chains) at A0 and B0
     - After placement 217 groups, 3.61%, all 85 tiles with rows (``runs/first_synthesis.rst``).
       On the final layout r19, 218 groups, 3.21% of the cell area, all 86 tiles, every spare
       flop on an ungated leaf and in a chain (``make check-cells``). On r21, 219 groups and
       3.22%. B0 uses 44 spare cells with seven flops and leaves 3,022 cells and 212 flops
       (``runs/b0_spare_tiles.txt``).
   * - R12
     - At the estimated area the macro row left 2.8 um at each end and the strips 0.5 um for
       halos, so a netlist 3% smaller would not fit.
     - Medium
     - Derive the channel width and strip heights from the measured area at RTL freeze, keep the
       north strip at 20 um or more, and redesign if a channel cannot hold its registers, pin
       access and straps.
     - Floorplan check and the floorplan run record
     - At the RTL freeze (commit 1ba69fd) the derived channel is 23.726 um, the strips 20.76 um
       (north) and 60.48 um (south) (``doc/plan.rst``, Sizes). The check passes all 12 items at
       B = 6 (r19) and fails on its bad case (a host pin on the south edge).
   * - R13
     - Each bank channel's rows are short islands between macros. M8 runs parallel to them and a
       uniform 50 um M9 pitch misses most channels (45 um apart), leaving cells unpowered.
     - Medium
     - A VDD and VSS M9 pair on each channel centreline, clear of the reserved M7 stripes, with
       the channel's tracks counted after its via columns.
     - Sign-off's ``grid`` and ``ir`` checks
     - Sign-off's ``grid`` passes (r19). Its ``ir`` adds the fake macros' Liberty power to the
       specification's and reads 5.13% at a queue RAM; it is listed in ``signoff/pending``. Our
       estimate at the specification's macro power reads 1.67% (VDD) and 1.34% (VSS) with five
       M9 pairs a channel and M3 rail ties under the stripes (``runs/power_grid.rst``).

The review also recomputed these budgets and found them sound: about 409 ps inside the block on
the host port and about 479 ps on egress before the register's own setup or clock-to-output, hold
into the SRAMs at FF near +8 ps with their clocks 50 ps early, and about 190 spare groups for about
114 tiles with rows.

Second review
-------------

A second reading of the plan found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R14
     - Packets on the member port were not ordered against host beats. An ``OPEN_PARITY`` waiting
       in the member skid buffer let host beats for its slot arrive first and be dropped. A
       ``FLUSH`` passed D while the last host beat for its slot still waited in the host skid
       buffer.
     - High
     - Every packet returns a ``COMMAND`` record when it takes effect, and firmware sends host
       beats for a parity slot only after its open's record. A ``FLUSH`` counts the host beats in
       the host port register and skid buffer when it reaches D and waits until they have passed
       host D.
     - ``+test=flush_order``
     - Passes
   * - R15
     - The port delays named no clock latency reference, so input paths could sign off with the
       300 ps clock tree counted as budget.
     - High
     - Budgets count from the mean clock arrival at the port registers (``at_mean_arrival``), and
       the integration notes state the block's insertion delay as a condition on the chip's clock
       tree.
     - Sign-off timing (``sdc`` and ``slack`` checks)
     - The early sign-off run passes ``sdc``, ``constrained`` and ``exceptions`` on the placed
       design, and the whole run on the final layout r19 passes ``slack`` (42 of 42 items).
   * - R16
     - A rebuild slot whose member never arrives could only be freed by reset, which also drops
       every other slot's work.
     - Medium
     - A ``DISCARD`` command closes a receiving rebuild slot at D, waits until its beats have
       landed, runs a discard pass and returns an ``ABANDONED`` record.
     - ``+test=discard``
     - Passes

Model checking
--------------

The slot life model found one more case in the plan's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R17
     - A rebuild names parity slot 1, firmware flushes slot 1 before the rebuild relocates and
       opens it again for another stripe. The fold only asked whether slot 1 was receiving parity,
       so the relocated chunk went into the new stripe's parity with no error.
     - High
     - A ``FLUSH`` clears a flag on every rebuild slot that names its slot, and a fold without the
       flag is dropped with ``FOLD_SLOT``.
     - ``formal/slot_life.m`` (copy ``fold-into-later-life`` fails), ``+test=flush_order``
     - Passes

Closure findings
----------------

Two more faults came out of the sign-off runs on the A0 layout and were fixed before the final
A0.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R18
     - The two queue RAMs stood east of the last bump column and reached M9 only through the
       thin M8 straps. Each draws about 6 mW (its Liberty power), and the command queue RAM,
       22 um east of the column, dropped 5.1% on VDD at sign-off (r19).
     - High
     - Each queue RAM stands on the south edge under the bump column of one of the two eastern
       bank channels, beneath the middle pair of M9 straps.
     - ``make ir`` at both macro powers, ``make check-floorplan``, sign-off ``ir``
     - Passes: sign-off ``ir`` reads 1.64% (VDD) and 2.00% (VSS) on r20, ``make ir`` 1.75%
       and 1.61% at the Liberty power on r21
   * - R19
     - The allocator compared a fold with new fold operations one and two cycles older. Such
       folds are one or two offsets apart, or in two chunks, and never share bank and row, so
       the compare terms could never match and a mutant inside them could not be seen.
     - Low
     - The terms are removed. The allocator asserts the invariant (``fold_apart_x``,
       ``fold_apart_r``) instead.
     - Every bench run; ``make test-fold-apart`` (the assertion fails on a fold map that puts
       offset pairs in one row)
     - Passes

B0 review
---------

The B0 stepping was reviewed as built, with its patches, lists and layout stage.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R20
     - The spares of change 1 do not stand at the grant logic's own place, so the wiring from the
       loss count through ``member_first`` into ``host_mask_q`` could eat the hook's slack.
     - Medium
     - The B0 stage takes the nearest free spares to the pins that a change joins and reports the
       slack through each net that it drives again. Sign-off times the real path at every corner.
     - B0 stage report, B0 sign-off ``slack``
     - +178.9 ps of setup at SS through ``member_first`` (r21, ``runs/b0_change1_per_beat.rst``). B0 sign-off's timing checks: setup +25.4 ps and hold +10.3 ps over all paths
   * - R21
     - A metal-only change can add no buffer, so a new path short of hold could not be mended.
     - Medium
     - The B0 stage puts a free spare buffer in front of any new endpoint with less than 5 ps of
       hold at any corner, and routes again.
     - B0 stage report, B0 sign-off ``slack``
     - No spare buffer was needed: the new paths have +17.6 ps of hold at FF (r21).
   * - R22
     - The sticky bit's set and its clear by ``STATUS_CLEAR`` can meet in one cycle.
     - Low
     - The set wins, as for bits 0 to 7, and the interface page states the cycle in which each
       record first shows the bit.
     - ``+test=crc_fail`` in B0 sweeps a clear over 13 cycles around the set
     - Passes on B0; fails on the A0 RTL.
   * - R23
     - B0 must not change what builds A0.
     - Medium
     - B0's RTL, model and bench changes are patches in ``eco/`` that make applies to a copy, and
       the B0 stage starts from A0's final database.
     - ``make signoff`` from a clean checkout (A0, then B0)
     - A0 rebuilt at the release commit de88143 gave r21's views and final DEF byte for byte
       (``make check-manifest``) and SIGNOFF PASS.
   * - R24
     - Below four, any member grant cleared the loss count, so the oldest entry could keep losing
       while the member port took other banks: a rebuild's last beat behind 24 beats for
       another bank ended 54 cycles late.
     - Medium
     - The count clears only when the oldest entry is granted. Four spare flops hold the oldest
       entry of the cycle before and see it leave the window. The host is held off from the
       second grant cycle after the third loss, so no member beat loses more than four conflicts
       in a row (interface page, Member priority).
     - ``+test=member_priority`` (its last-beat cases and its check of consecutive losses),
       ``make eco-check``, ``make b0-equiv-synth``
     - The bench bounds a member beat at four losses in a row and was seen to fail on the first
       patch (29 losses, a last beat granted after 59 grant cycles without a grant). With the fix
       the worst is 4 losses and 10 grant cycles, and the last beat's rebuild ends 10 or 11
       cycles late (``make b0-sim-verilator`` and ``make b0-sim``, ``runs/b0_member_beat_bench.rst``).


Hand-off review
---------------

The hand-off views were checked against the layout they come from, and against a rebuild.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R39
     - Sign-off does not judge the block's Liberty views against its layout, and the views had
       never been compared with flat timing. A view written with the port drivers in its arcs
       would time a parent's hold up to 25 ps too well.
     - High
     - An own check times a parent with a flop at every port once with the Liberty view and once
       flat, at SS for setup and FF for hold, and holds every port's slack to 10 ps and its arcs
       to 5 ps. The views are written without ``set_driving_cell``.
     - ``make liberty-check``, in ``make signoff`` for A0 and B0; ``make liberty-check-bad``
       (a view with the drivers, and one without the derates)
     - Within 7.94 ps of slack and 3.00 ps on arcs on A0 and B0; both bad views fail
       (``runs/liberty_flat.rst``)
   * - R40
     - The GDS held the time of its merge in its headers, so no rebuild matched the view
       manifest, and nothing compared a rebuild with it.
     - Medium
     - The GDS is written with its headers dated 1970-01-01. An own check compares every
       rebuilt view and the layout's DEF with the committed manifest.
     - ``make check-manifest``, in ``make signoff`` for A0 and B0, and its bad case
     - Two merges of r21 give the same bytes; A0 and B0 match their manifests

Mutant draws
------------

Sign-off's draws 1 to 3 of mutants on A0 left survivors that the bench did not catch. Each is
answered below, by a sharper check or by the reason why no check written from the interface
page can catch it. The runs and
figures are in the run record "Mutant draws 1 to 3 on A0".

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R25
     - Draw 1, mutant 1: any ``STATUS_CLEAR`` also clears ``MBR_SECOND_LAST``. The bench read
       each error with a clear of every bit, so it never saw a bit cleared unasked.
     - Medium
     - Each error is read with an empty clear before it is cleared.
     - ``+test=errors``
     - Caught
   * - R26
     - Draw 1, mutant 21: with the fold on its bank and no host pick, member entry 1 is never
       picked, which only slows the member port. Nothing checked its rate with the host idle.
     - Medium
     - With the host idle and beats spread over the banks, the member port must not be held
       while a relocation folds.
     - ``+test=conflicts``
     - Caught (held 15 cycles)
   * - R27
     - Draw 1, mutant 91: every merge in bank 2 also starts an operation that writes nothing
       and outputs nothing.
     - Low
     - None. It only reads a row that nothing uses and moves the RAM address while the RAM is
       idle.
     - ``make mutant-open-proofs`` (differs first at a RAM address pin)
     - Listed
   * - R28
     - Draw 2, mutant 17: request 1 inverted in ``mbr_oldest``, which A0 reads only through
       the tie-low ``member_first`` and the unread ``member_lost_q``.
     - Low
     - None in A0. B0 reads this logic.
     - ``make mutant-proofs``
     - Proved equal at the ports
   * - R29
     - Draw 2, mutant 21: slot 11 may finish draining while a fold into it waits for its
       grant.
     - Low
     - None. The parity is the same, and only the job order against a slot that drains in
       the same two cycles can change, which the interface page does not fix.
     - Argument in the record
     - Listed
   * - R30
     - Draw 2, mutant 24: with a host pick and no fold, member entry 3 is never picked. The
       workload fell to 947 beats per 1,000 cycles, but the bench only printed the figure.
     - Medium
     - The workload run fails below 950, the Throughput figure.
     - ``+test=workload``
     - Caught
   * - R31
     - Draw 2, mutant 98: ``rd_req_row_q`` loads in every cycle.
     - Low
     - None. It is read only while a request waits, and its input holds then.
     - Argument in the record (the proof gave no answer)
     - Listed
   * - R32
     - Draw 2, mutant 99: the read data clock gate stays open.
     - Low
     - None. Every reader takes the register only in the cycle after ``rd_valid``.
     - ``make mutant-replay`` (the failed proof's trace from reset, 625 frames) and
       ``make mutant-bench-compare`` (every port at both edges of the twelve bench runs), each
       with a bad case
     - Listed. No port differs in either, and the proof still fails at the gate's enable pin
   * - R33
     - Draw 3, mutant 22: bank 3's RAMs are enabled in every cycle.
     - Low
     - None. The extra reads are never used.
     - ``make mutant-open-proofs`` (differs only at the RAMs' ``ce_in``)
     - Listed
   * - R34
     - Draw 3, mutant 26: a host entry rewritten for the row just granted can miss its merge
       in R and then waits for a free bank.
     - Low
     - None. The beat still lands once, a few cycles later, and the interface page leaves the
       time of landing free.
     - Argument in the record
     - Listed
   * - R35
     - Draw 3, mutant 28: the abandon job is stored as code 3.
     - Low
     - None. Every reader decodes 2 and 3 alike.
     - ``make mutant-open-proofs`` (differs at the command queue RAM)
     - Listed
   * - R36
     - Draw 3, mutant 31: slot 3 counts as busy whenever any fold waits, so it can finish
       draining after a slot flushed later.
     - Medium
     - Empty parity slots are flushed in back-to-back packets during a relocation, at every
       phase of its beats, and their records must keep packet order.
     - ``+test=flush_order``
     - Caught
   * - R37
     - Draw 3, mutant 91: a ``FLUSH`` no longer waits for host beats held inside the block.
       Host beats spread over the banks had always landed before the flush arrived.
     - High
     - Host beats all on one bank are followed at once by a ``FLUSH``, and every one of them
       must be in the parity.
     - ``+test=flush_order``
     - Caught
   * - R38
     - Draw 3, mutant 93: a discard of slot 3 keeps the slot's old job. The bench discarded
       only slots 0 and 1.
     - Medium
     - Every slot is discarded once after one member completed.
     - ``+test=discard``
     - Caught
   * - R41
     - B0, seed-1 draw, mutants 91, 105 and 108: a loss of the member's oldest entry goes
       uncounted for one pair of host and member entries, or is counted for a host entry on
       another bank. The last beat of ``member_priority`` always sat in window entry 0, and
       with the bank free in pairs a late hold-off changed nothing at the ports.
     - Medium
     - Trials with one to six member beats just ahead of the last beat put it in every window
       entry, and each trial is checked grant cycle by grant cycle against the count table.
     - ``+test=member_priority`` (B0)
     - Caught; the other B0 survivors are A0's above (``runs/mutant_draws.rst``)

D8 review
---------

D8 was reviewed as routed, on the layout d8-r5 (B0's RTL at eight banks, flow commit ad77ce0,
80,828 standard cells), against the plan's Derivative D8 section. Figures are d8-r5's unless a
row names A0.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R42
     - A channel is 14.55 um wide at eight banks. The plan counts about 1,850 wires of the
       crossbar, the read data and the member bus across the centrelines of channels 3 and 4,
       70% of the M6 tracks there, and leaves the rest to M4 in the south strip. North to south
       a channel has 303 M5 tracks, about 40 of them under its supply via columns, and the host
       bus crosses the row over channels 3 and 4. If the router could not spread these wires,
       the channels beside the allocator would overflow and the row would be drawn anew.
     - Medium
     - None in the floorplan. The route stage counts the nets that cross each channel at
       global route, and ``make channel-wires`` counts the routed wires against the tracks
       that the supply and the macros leave clear (table below).
     - Route stage of ``make gds VARIANT=d8``, ``make channel-wires VARIANT=d8`` on the final
       DEF and ``make channel-wires-bad`` (the placed DEF fails), sign-off ``routing``
     - Passes. Global route leaves no gcell edge short of tracks. Of the 1,009 tracks left over
       the adjusted capacity, 972 are on east-west edges and 1,006 in bank columns 2 to 5, and
       the tightest spot is 102% at the foot of bank 5's east RAM. Detailed routing went from
       6,627 markers after its first pass to none. Channel 3 carries the most, 1,819 tracks
       east to west, with M4 in the south strip the busiest layer at 50% of its clear tracks.
       North to south, bank column 3 uses 247 of 929 clear M5 tracks at the row's middle.
       Sign-off's ``routing`` passes 6 of 6 items.
   * - R43
     - The bumps stand over the centre pairs of the channels' M9 straps. A RAM's back edge lies
       22.8 to 22.9 um from the nearest bump column, with another column just beyond it. The
       end RAMs (``g_bank[0]``'s low RAM at the west edge, ``g_bank[7]``'s high RAM
       at the east edge) have no column beyond their backs, which lie 25.2 um from the nearest
       VSS and VDD column respectively.
     - Low
     - None. The worst RAM reads 0.54% at the Liberty power, against the block's 2.0% share
       of the 2.5%.
     - ``make ir VARIANT=d8``, at the specification's and at the Liberty macro power
     - Passes. At the specification's power the end RAMs read 0.21% (VDD) and 0.25% (VSS)
       for ``g_bank[0]`` and 0.25% and 0.22% for ``g_bank[7]``, and the worst RAM reads
       0.29% (bank 1's high RAM, VDD). At the Liberty power they read 0.45% and 0.51%, and
       0.51% and 0.44%, with the worst RAM at 0.54% (bank 5). The block's worst is 1.15% and
       1.06% at the specification's power, and 1.16% and 1.68% at the Liberty power, the
       latter at the completion queue RAM. The estimate gives each RAM one node at its
       centre. Sign-off's ``ir`` on the same layout (``make signoff-d8``, commit 007f2ef)
       reads 1.53% and 1.87%, worst at a clock leaf buffer and an input buffer, not at a RAM.
   * - R44
     - The tree feeds 16,672 registers over a 388.8 um die, against A0's 14,539 over
       347.8 um. OCV takes 5% of the part of the tree that launch and capture do not share,
       and A0 had only +10.3 ps of hold at FF. A chip tree planned on A0's insertion delay
       would also clock D8's port registers late by the difference, which comes off the
       hold of every input path.
     - Medium
     - None in the block. The ECO stage keeps 5 ps of hold on every path and 25 ps on the
       input paths. The chip's tree must be planned on D8's own mean arrival at its port
       registers, 431, 344 and 297 ps at SS, TT and FF, not on A0's 409, 325 and 280 ps.
     - Sign-off ``slack`` and ``clocks`` (``signoff run signoff/askim_rre_d8.toml --only
       slack,electrical,clocks``) and the worst path from a port in its FF path table,
       against A0's release run on r21
     - Passes. Hold reads +21.6, +14.7 and +10.1 ps at SS, TT and FF, against A0's +26.9,
       +14.8 and +10.3 ps. The mean arrival is 22, 19 and 17 ps later than A0's, and the
       insertion delay over all registers is 273 to 317 ps at FF and 406 to 462 ps at SS. The
       worst hold from an input port at FF is +29.8 ps (``hw_tdata[104]``), against A0's
       +13.2 ps, so a chip tree 17 ps late at FF still leaves +12.8 ps.
   * - R45
     - At eight banks every code of the 4-bit slot field names a slot, where at six banks
       codes 12 to 15 are out of range. A table, decode or count sized for 12 slots would
       leave slots 12 to 15 unchecked or broken at eight, and a bench that kept to low slot
       numbers would not show it.
     - Medium
     - None needed. Every field that carries a slot is ``SLOT_BITS`` = 4 bits wide:
       ``tuser[10:7]`` on the three ports, the destination in packet bits [99:96], the
       record's ``tdata[15:12]`` and the slot of each queue entry. Every slot-indexed array
       of the ingress stages, tracker, decoder, allocator and egress is sized by ``NUM_SLOTS`` = 2 x
       ``NUM_BANKS``, and the address map's table of base rows has all 16 codes at any bank
       count. ``SLOT_BITS`` and ``BANK_BITS`` are fixed at 4 and 3, which covers 6 to 8
       banks and no more.
     - Reading D8's source copy (``make d8-source VARIANT=d8`` at commit 007f2ef) and the
       interface page, ``make d8-sim-verilator VARIANT=d8``, and a monitor of slot numbers
       bound into a scratch build of the same bench (not kept)
     - No defect found, and all 12 runs pass. In ``discard`` alone every slot from 0 to 15
       takes member and host beats, passes through all four tracker states, sends a
       relocated chunk and a flushed parity chunk, and is named as a destination.
       ``flush_order`` flushes all 16 as parity slots. In every run each record's
       ``tdata[15:12]`` equals its ``tuser[10:7]``. The check of out-of-range slot codes in
       ``errors`` is skipped at eight banks, where no code is out of range.

The channel counts of R42 come from ``make channel-wires VARIANT=d8`` on d8-r5's final DEF. A
track is clear when no supply shape or macro obstruction lies on it within the channel (east to
west) or over the RAM row (north to south). East to west, the tracks are counted where they
cross the channel's centreline, in the south strip (2.16 to 82.08 um) and in the band of the row
and its halos. Each cell gives the tracks used and the tracks clear, and "Used" adds up the four
east-west cells. The plan's column is its count of wires that must pass each centreline. "M5
use" is the M5 wire length inside the channel over the RAM row, as a share of the length of its
clear tracks.

=======  =====  =====  ===========  =========  ===========  ===========  =========  ======
Channel  Plan   Used   M4, south    M6, south  M4, row      M6, row      M5, row's  M5 use
                                                                         middle
=======  =====  =====  ===========  =========  ===========  ===========  =========  ======
0        0      285    47 / 1,518   16 / 998   186 / 1,676  36 / 1,105   65 / 270   18%
1        524    1,012  412 / 1,518  235 / 998  268 / 1,676  97 / 1,105   104 / 267  35%
2        1,323  1,610  622 / 1,518  396 / 998  383 / 1,676  209 / 1,105  132 / 267  48%
3        1,847  1,819  764 / 1,518  475 / 998  377 / 1,676  203 / 1,105  142 / 268  51%
4        1,828  1,566  670 / 1,518  402 / 998  310 / 1,676  184 / 1,105  118 / 270  42%
5        1,048  1,492  609 / 1,518  334 / 998  398 / 1,676  151 / 1,105  138 / 267  46%
6        524    764    215 / 879    193 / 943  264 / 1,676  92 / 1,105   106 / 267  37%
7        0      267    38 / 879     15 / 943   187 / 1,676  27 / 1,105   64 / 268   20%
=======  =====  =====  ===========  =========  ===========  ===========  =========  ======

The measured traffic is flatter than the plan's count, as it was at global route. The centre
channels carry a little less and the outer ones more, because the bank logic and the tracker
spread along the row. The queue RAMs block M4 under channels 6 and 7, which is why fewer M4
tracks are clear there.

D8 mutant draws
---------------

Sign-off's draws 1 to 3 of mutants on D8 (B0's RTL at eight banks, commit e73624e) left eleven
survivors. Nine are changes at the lines of survivors that A0's draws left, with the same effect
in the same or another bank or slot, and the earlier rows answer them. Two are new and can be told apart at the ports.
The bench of that commit did not reach them, and a last part of ``discard`` (commit be4bcb6)
catches both, with draw 3 run again at 27 of 30 and 20 of 20. The runs and the arguments are
in the run record "Mutant draws 1 to 3 on A0", section D8 draws.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R46
     - Draw 1, mutant 92, and draw 2, mutant 102: in bank 2 and in bank 7 every merge also
       starts an operation that writes and outputs nothing. Mutant 102 sticks another term of
       the same decode, with the same result as A0's draw 1, 91.
     - Low
     - None. R27's argument rests only on the bank's own pipeline and on one operation per
       bank and cycle, which holds for every bank.
     - Argument of R27; ``make mutant-open-proofs VARIANT=d8`` (mutant 102 in every bank
       differs first at bank 7's RAM enable, outputs undecided) and
       ``make mutant-bench-compare VARIANT=d8`` (no port differs)
     - Listed, as R27
   * - R47
     - Draw 1, mutant 101, and draw 3, mutant 23: the RAMs of bank 6 and of bank 3 are
       enabled in every cycle. Mutant 101 sticks a smaller term of the same enable, with the
       same result as A0's draw 3, 22.
     - Low
     - None. The extra reads are never used, in any bank.
     - ``make mutant-open-proofs VARIANT=d8`` (mutant 101 in every bank differs only at the
       16 RAMs' ``ce_in``, outputs undecided) and ``make mutant-bench-compare VARIANT=d8`` (no
       port differs)
     - Listed, as R33
   * - R48
     - Draw 2, mutant 21: slot 12 may finish draining while a fold into it waits for its
       grant, as slot 11 did in A0's draw 2, 21.
     - Low
     - None. The fold check and the job push are the same for every slot, and R29's argument
       does not use the slot's number.
     - Argument in the record; ``make mutant-bench-compare VARIANT=d8`` (no port differs)
     - Listed, as R29. Its proofs gave no answer, in 595 s from any start and in 1,018 s from
       reset
   * - R49
     - Draw 2, mutant 98: ``rd_req_row_q`` loads in every cycle.
     - Low
     - None, as R31.
     - Argument in the record of R31
     - Listed, as R31
   * - R50
     - Draw 2, mutant 99: the read data clock gate stays open.
     - Low
     - None, as R32.
     - ``make mutant-open-proofs VARIANT=d8`` (fails at the gate's enable pin, as R32) and
       ``make mutant-bench-compare VARIANT=d8`` (no port differs)
     - Listed, as R32
   * - R51
     - Draw 3, mutant 29: a host entry rewritten for the row just granted can miss its merge
       in R and then waits for a free bank.
     - Low
     - None, as R34.
     - Argument in the record of R34
     - Listed, as R34
   * - R52
     - Draw 3, mutant 31: the abandon job is stored as code 3.
     - Low
     - None, as R35.
     - Argument in the record of R35
     - Listed, as R35
   * - R53
     - Draw 3, mutant 3: bit 9 of slot 11's old seed reaches the CRC check as 0, so a good
       chunk in slot 11 whose old seed has that bit set ends with ``CRC_FAILED`` and no
       output. The bench draws old seeds at random and relocates from slot 11 only in
       ``discard`` and the random runs, and the survival shows that those stripes had bit 9
       clear.
     - Medium
     - ``discard`` relocates from every slot twice, with an old seed and then its
       complement, so every seed bit takes both values (bench of be4bcb6)
     - ``discard``; draw 3 again at be4bcb6
     - Caught: record kind 3 for slot 11 where 2 was due
   * - R54
     - Draw 3, mutant 102: bit 0 of slot 5's job kind is cleared in every cycle without a
       command, so a ``FLUSH`` of slot 5 that has to wait for a host beat or fold still inside
       becomes a relocation and ends with ``CRC_FAILED`` instead of ``FLUSHED`` and the parity
       chunk. As the survival shows, every ``FLUSH`` of slot 5 in the bench found the slot
       empty, and the one-bank case of R37 flushes slot 15 only.
     - Medium
     - ``discard`` flushes every slot once during the folds of a relocation into it and once
       behind held host beats of one bank (bench of be4bcb6)
     - ``discard``; draw 3 again at be4bcb6
     - Caught at both flushes of slot 5

D8F review
----------

D8F is D8 closed at 833 ps in D8's outline and pins (the plan's and the integration notes' D8F
parts). It was reviewed on D8's layout d8-r5 timed at 833 ps, the first D8F layout d8f-r1 (D8's
flow at the new clock and nothing else) and the released layout d8f-r5 (run records *D8 at 1.2
GHz before any change*, *D8F baseline layout* and *D8F at 1.2 GHz (d8f-r5)*). Figures are
d8f-r5's unless a row names another layout.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R55
     - At 833 ps the host port's slot decode (``hw_tvalid`` and ``hw_tuser`` into
       ``u_hw_ingress.slot_onehot_q``) fails on d8-r5 by 11.9 ps at SS, in nine cells after
       the input buffer with 21 ps of hold buffers, against the 333 ps that the 470 ps budget
       leaves inside. Four endpoints fail and 16 lie within 30 ps.
     - High
     - D8's flow at 833 ps, with the port nets held in the tree stage, setup repaired to a 40 ps
       margin that hold repair keeps, and port hold buffers placed on the pin nearest the
       register where setup keeps that margin, not at the D pin
     - ``make path-classes VARIANT=d8f`` on d8-r5 and on each D8F layout, sign-off ``slack``
     - Passes with the least margin of the block: +3.2 ps at SS in sign-off
       (``hw_tuser[9]`` into ``slot_onehot_q[1]``, ``make signoff-d8f`` at commit 60f642d),
       +89.6 ps at TT and +136.0 ps at FF. The flow read +35.2 ps, and R59 gives the cause.
   * - R56
     - The allocator's one-cycle grant with its hazard compare misses by 1.2 ps on d8-r5 at
       833 ps (``u_egress.fold_bank_q`` to ``u_alloc.fold_issue_data_q``, 26 cells, seven hold
       buffers of 174 ps whose hold slack at FF is 47 ps). 12 endpoints lie within 30 ps, all
       between taps.
     - High
     - The same repair settings: hold repair no longer pads paths whose setup would drop under
       the margin
     - ``make path-classes VARIANT=d8f`` (60 ps window on d8f-r5), sign-off ``slack``
     - Passes. The grant class is the largest near the limit on d8f-r5 (61 endpoints within
       60 ps, worst +40.2 ps in the flow), and no internal endpoint reads below +37.6 ps in
       sign-off's timing of d8f-r5.
   * - R57
     - Read data into the CRC terms (four full adders in a row, 397 ps) and the CRC control
       were within 15 ps at 833 ps on d8-r5, and the ingress decode and window within 11 ps.
       An RTL change was planned for them.
     - Medium
     - None needed. Synthesis and repair at 833 ps met them without an RTL change, and
       D8F's RTL is D8's.
     - ``make path-classes VARIANT=d8f`` on d8f-r1 and d8f-r5
     - Passes. On d8f-r1 the CRC classes left the 60 ps window. On d8f-r5 the closest
       classes are the ports and the grant.
   * - R58
     - Hold at FF with the changed tree. D8F's tree is shorter than D8's (late insertion 413
       to 457 ps at SS against 435 to 492), and its clock follows the period nowhere, but hold
       repair now keeps a setup margin, so a path that needs hold buffers could be left short.
     - Medium
     - The ECO stage keeps 5 ps of hold on every path and 25 ps on input paths, as in D8, and
       pads hold only where the setup margin stays.
     - Sign-off ``slack`` at SS, TT and FF; ``make clock-insertion VARIANT=d8f``
     - Passes. Hold reads +26.2, +15.7 and +10.2 ps at SS, TT and FF in sign-off, against
       D8's +21.6, +14.7 and +10.1 ps, and the insertion delay over all registers is 11 to 17
       ps shorter on average than D8's at each corner (``make clock-insertion VARIANT=d8f``).
   * - R59
     - The port budgets at 833 ps leave 308 ps inside for ``hw_`` inputs (833 - 30 - 470 - 25)
       against 384 ps at 909 ps, and the reference register of the port budgets is picked per
       session: the flow's final stage (three corners) launched the host inputs 30 ps earlier
       than sign-off (one corner), so the flow repaired against timing that sign-off does not
       see.
     - High
     - None in d8f-r5. The fix is to repair the ports against sign-off's reference, one corner
       a session, in the ECO stage.
     - Sign-off ``slack`` and ``clocks``; ``make clock-insertion VARIANT=d8f``
     - Passes, thinly. Of the 49 endpoints within 40 ps of failing at SS in sign-off, 47 are
       paths from input ports, the host port's at +3.2 ps, and two start in the host window. Sign-off's ``clocks`` puts the 918 port registers within
       16.3 ps of their mean at SS (at most 41.65), and ``make clock-insertion`` within 18.8
       ps. Listed as the first work for more margin.
   * - R60
     - IR and power at 1.2 GHz. The cells and the RAMs switch 9% more often, and SLVT rises
       from 7.2% to 14.4% of the cells. The RAMs' Liberty power is their only power figure,
       and the own estimate takes the specification's macro power scaled to the clock (1.64
       and 0.55 mW).
     - Medium
     - None needed in the grid, which is D8's.
     - ``make ir VARIANT=d8f``, sign-off ``power`` and ``ir``
     - Passes, as an estimate. Sign-off reads 124.0 mW at TT (D8 113.2 mW) and 1.93% on VDD
       and 1.97% on VSS (D8 1.53% and 1.87%), within the specification's 2.5% and at the
       2.0% that the integration notes keep for the block. The own estimate reads 1.57% and
       1.32% at the scaled specification power.
   * - R61
     - The RAMs have typical timing views only, with 10% derate. At 833 ps the read from a RAM
       into the XOR of the M stage and into the CRC, and the write into a RAM from the bank
       input register, each lose 76 ps against D8.
     - Medium
     - None needed. No endpoint within 60 ps of failing on d8f-r5 starts or ends at a RAM.
     - ``make path-classes VARIANT=d8f`` (60 ps window), sign-off ``slack``
     - Passes, as an estimate: timing through the RAMs rests on their typical-only views.

D8L review
----------

D8L is D8 with each RAM's clock gated by its own enable, for the same place on the chip at
lower power (the integration notes' D8L part). It was reviewed on D8's power report of its
release 1.1.1 run and on the first D8L layout d8l-r1 (run records *Where D8's power goes* and
*D8L with gated RAM clocks (d8l-r1)*) and on d8l-r2, which holds the port nets and which
``make signoff-d8l`` rebuilt for release 1.3 (*D8L with its port buffers held (d8l-r2)*).
Figures are d8l-r2's unless a row names d8l-r1.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R62
     - A bank RAM's gate must pass an edge in exactly the cycles of its access. An enable
       taken one cycle early or late, or from the bank's datapath gate, would lose a write or
       a read, or keep the charge. In scan shift the RAM must be clocked as in D8.
     - High
     - The gate's enable is the net that drives the macro's ``ce_in``, so both see the same
       cycle. Its test enable is ``scan_en``.
     - ``make ram-clock-gates VARIANT=d8l`` and its bad case, ``make test-ram-clock-gate``,
       sign-off ``bench`` and ``equiv``
     - Passes. In the workload every bank RAM's clock pin rises exactly in its 7,452 to
       7,514 access cycles of 17,880. The wrapper test covers idle, busy and scan-shift cycles
       (13,624 checks).
   * - R63
     - The queue RAMs have two clocks. One gate on both would clock reads in write cycles.
       The command queue's write enable comes from the decoder's ``job_valid``, later in the
       cycle than a register.
     - Medium
     - One gate on ``wclk`` enabled by ``wen_in``'s net and one on ``rclk`` by ``ren_in``'s
     - ``make ram-clock-gates VARIANT=d8l``, ``make ram-gate-timing VARIANT=d8l``
     - Passes. Both pins of each queue RAM rise in exactly their access cycles (20 and 52 in
       the workload). The worst gating setup of all gates is the completion queue's write
       gate, +88.3 ps at SS, from the member port's skid register.
   * - R64
     - Gating checks at the new gates, and their hold at FF, with the gate clocked by the
       RAM's own buffer ahead of the registers.
     - Medium
     - None needed
     - ``make ram-gate-timing VARIANT=d8l`` (one session a corner), sign-off ``slack``
     - Passes. Gating setup +88.3, +310.4 and +428.0 ps and gating hold +290.0, +202.2 and
       +151.1 ps at SS, TT and FF.
   * - R65
     - The gate sits between the RAM's buffer and its clock pin, and the tree stage only
       delays a RAM that comes out early. The RAMs lose their 50 ps lead over their
       registers, which makes hold into the RAMs (50 ps in their views) and the read path
       harder. The views are typical only.
     - Medium
     - Hold repair pads the RAM inputs. Clocking the gates earlier in the tree was not tried.
     - ``make ram-gate-timing VARIANT=d8l``, ``make clock-insertion VARIANT=d8l``, sign-off
       ``slack``
     - Passes, as an estimate. The lead at SS is -27 to +30 ps (bank 5's ``u_sram_lo``
       last). Hold into the RAMs is +41.1, +28.3 and +15.3 ps at SS, TT and FF. Reads out of
       the RAMs keep +433.2 ps of setup at SS.
   * - R66
     - The flow's timing of the ports must match sign-off's. D8F's flow read +35.2 ps where
       sign-off read +3.2 ps (R59).
     - High
     - ``PORT_REFERENCE_CORNER=ss``: in D8L's flow the SDC takes the register nearest the
       mean at SS, which sign-off takes at SS
     - The final stage's ``final.txt`` against sign-off ``slack``
     - Passes. The flow reads +30.7 ps and sign-off +23.7 ps at SS, on the same path
       (``eg_tready`` into egress's output gate); on d8l-r1 +55.4 and +53.0 ps.
   * - R67
     - The power split must add up and must not pass a report that lacks a part.
     - Medium
     - Both tables are checked against sign-off's ``power_mw`` within 0.5%, and the kinds
       against its macro, clock, sequential and combinational figures
     - ``make power-split`` and ``make power-split-bad``
     - Passes on D8 (113.172 mW) and on D8L. A report without its RAM rows and one without
       ``power_mw`` fail, each for its own reason.
   * - R68
     - Mutants in the new gates and enables. A gate held open is seen at no port, so the
       bench cannot catch it.
     - Medium
     - ``make ram-clock-gates`` counts the edges at every RAM clock pin, and its bad case is a
       gate held open
     - Sign-off ``mutants`` (default draw and seeds 1 to 3), ``make ram-clock-gates-bad``,
       ``make ram-clock-gates-mutant``
     - Sign-off's default draw placed two mutants in the new logic: #11 (bank 7's
       ``u_sram_lo`` clock stuck low) and #90 (the command queue's write enable inverted),
       both caught by the bench. Sign-off sets a gate held open aside as a change at a RAM's
       idle pins, and ``make ram-clock-gates`` catches it (bank 5's ``u_sram_hi``, 10,402
       edges without access). Seeds 1 and 3 left D8's survivors 101 and 23, which hold
       ``sram_enable`` high and with it the bank's RAM gates. The check now compares every
       access with the bank's own need and catches them (10,360 cycles enabled without need
       on every bank RAM pin). The other survivors are D8's and A0's (*Mutant draws 1 to 3
       on A0*, D8L draws).
   * - R69
     - The saving rests on the kit's RAM views, which charge a full access at every clock
       edge. A real memory draws less when deselected.
     - Medium
     - Stated wherever the figure stands
     - Sign-off ``power``, ``make power-split VARIANT=d8l``
     - Open as an estimate. The RAMs fall from 62.1 to 22.7 mW and the block from 113.2 to
       73.6 mW, so the real saving would be smaller than 39.6 mW.

D8C review
----------

D8C is D8L laid out in A0's slot (the integration notes' D8C part). It was reviewed on the
floorplan study at global route and on the layouts d8c-r1 to d8c-r5, of which ``make
signoff-d8c`` rebuilt d8c-r5 for release 1.4 (run records *D8C floorplan study at global
route*, *D8C layouts to GDS* and *D8C sign-off, release 1.4*). Figures are d8c-r5's unless a
row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R70
     - Eight channels in A0's core are 9.4 um wide and four of them lie under A0's stripes,
       where M7 is lost. The buses from two edges to the RAMs could overflow M5 and M6 in
       those columns, or the floorplan that gives those channels more width could route
       worse.
     - High
     - Two floorplans judged at global route: ``row`` (equal channels) and
       ``wide_under_stripes`` (10.76 um under the stripes, 8.07 um elsewhere); ``row`` taken
     - ``make global-route VARIANT=d8c`` with ``D8C_FLOORPLAN``; the route stage's channel
       and column counts
     - Passes. Neither overflows; 1,786 and 1,752 tracks over the adjusted capacity, most
       on M6; ``row`` read +3.7 ps against -17.2 ps at SS (round 2) and +29.7 against
       +4.2 ps (round 1). The columns under the stripes use at most 274 of 893 M5 tracks
       and 53 of 307 M7 tracks.
   * - R71
     - A0's pins were placed for six banks. The member port's TUSER pins at x = 160 um sit
       at the middle of A0's member span, but D8C's placer spreads the logic that reads them
       wider, so a long port route can break the port budget or the Liberty check.
     - Medium
     - Port nets held in the tree stage and port paths repaired against sign-off's
       reference register, as in D8L
     - ``scripts/port_routes.py`` on the final DEF, sign-off ``slack``, ``make
       liberty-check VARIANT=d8c``
     - Passes. The longest port nets are ``mbr_tuser[10]``, ``[9]`` and ``[7]``, 113 to
       115 um (A0: 76 um at most). The worst port path is ``eg_tready`` into egress's fold
       clock gate, +1.5 ps at SS in sign-off. ``mbr_tuser[9]`` is the Liberty check's worst
       port: setup arc -3.49 ps against the tolerance of 5 ps.
   * - R72
     - A via stack from M8 to the rails passes M7, so the channels under A0's stripes have
       no feed at all, and the RAMs' M5 straps at their pin edges would put stacks into the
       stripes.
     - High
     - M5 straps inside the stripe joined to every rail, M6 bridges to the nearest RAM strap
       clear of the stripe; a grid of its own for each RAM with its straps clear of the
       stripes
     - ``make check-floorplan VARIANT=d8c`` (no supply shape on M7 in a stripe), sign-off
       ``grid``, ``drc`` and ``ir``
     - Passes: 8 M5 straps and 304 bridges, no supply shape in a stripe, 33.3% of M7 kept.
       d8c-r1's first bridges, over the RAM stacks' pads, left 452 router markers.
   * - R73
     - A0's bumps lie over A0's channel centrelines: within the RAM row all six columns fall
       over D8C's RAMs, where their M9 straps have no stack, and A0's outer M9 pairs end 11.9 um inside
       the core's west and east edges, where D8C puts the clock root and the west pins'
       buffers.
     - High
     - M7 straps 1.2 um inside each edge join M8 to the rails there; the bump points are
       A0's exactly (``make ir VARIANT=d8c`` writes them and compares them with the
       configuration)
     - ``make ir VARIANT=d8c``, sign-off ``ir``
     - Passes. d8c-r2 read 2.79% and 3.13%, worst at the core's ends; with the edge straps
       the own estimate reads 2.13% and 2.22%, worst at the clock tap under stripe 3 in the
       south strip (170.2, 24.6 um). Sign-off: 1.77% on VDD and 1.78% on VSS, at the clock spine's middle under stripe 3 (174.5, 60.1 um).
   * - R74
     - The flow must time the ports as sign-off does. D8L's flow read 7.0 ps more setup
       than sign-off; the goal is 10 ps.
     - Medium
     - ``PORT_REFERENCE_CORNER=ss`` as in D8L, and D8F's ECO setup margin of 40 ps
     - The final stage's ``final.txt`` against sign-off ``slack``
     - Missed, open. The flow reads +15.7 ps and sign-off +1.5 ps on the same path, 14.2 ps
       apart: the flow's reference register is clocked at 424.4 ps at SS and sign-off's at
       439.3 ps. The cause of the 15 ps between the two means was not traced. On d8c-r4
       the same gap took the path from +4.6 ps in the flow to -8.2 ps in sign-off.
   * - R75
     - D8C's tiles differ from D8's: 84 tiles with rows, some with only a sliver of rows
       above the RAM row's halo, whose group legalization can carry into the next tile.
     - Medium
     - North strip 22 um for D8C, so that those tiles hold 3.4 um of rows
     - ``make check-floorplan``, ``make check-cells``, ``make spare-tiles VARIANT=d8c`` and
       their bad cases
     - Passes. 249 groups, 3.15% of the cell area, all 84 tiles covered at placement and in
       the final layout. On d8c-r3 the placed design lost tile (5, 5).

Workload and interface review
-----------------------------

These findings come from the sustained workload with every rebuild's members at random (run
record *Sustained rate with members at random*) and from the derivation of the interface page's
latencies (run record *Latency bounds at the ports*).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R76
     - The sustained workload sent half of its rebuilds round robin, whose 15 beats of a row
       merge into one operation, and reported the average of all eight, which hid the rate
       with members at random.
     - High
     - Every rebuild's members at random, beat by beat, and the goal judged by sign-off
       alone
     - ``+test=workload`` in sign-off, ``make workload-seeds``
     - Open at B = 6: A0 and B0 take 930 at seed 1, the sign-off bench's run, and 927 to 934
       over six seeds, against 950. Met at B = 7 (957 to 963) and 8 (974 to 978). A
       six-entry request window read 990 to 991 on a scratch copy at B = 6 and was not
       built.
   * - R77
     - ``mbr_tready``, ``hw_tready`` and ``eg_tvalid`` fall at any point of the cycle when
       ``rst_n`` is asserted, so a neighbour's flops can see the fall inside their setup
       window.
     - Medium
     - The interface page and the integration notes ask that ``rst_n`` reset the
       neighbours' side of the three ports too, as AXI4-Stream's ARESETn does
     - Documents only
     - Open at the chip: nothing in the block can check the neighbours' reset.
   * - R78
     - The interface page's 16 idle host cycles, after which every host beat error is in a
       ``COMMAND`` record, held for A0 at B = 6 and 7 only. At B = 8 the count is 20, and in
       B0 a run of member beats for one row holds host beats back for as long as it lasts, so
       a record taken after 16 cycles of ``hw_tvalid`` low lacked a bad host beat's
       ``HW_SLOT``.
     - Low
     - The interface page gives the count per stepping and bank count: 16 and 20 cycles of
       ``hw_tvalid`` low in A0, and in B0 33 and 45 cycles with ``hw_tvalid`` low and no member
       beat transferred, the order being free while member beats keep arriving
     - The derivation and the second probe bench of the run record, which is not kept
     - Closed on the page. The second probe showed the error at most 9 cycles after the last
       host beat in A0 and 13 after the later of the last host and member beats in B0, and
       reproduced the missing ``HW_SLOT``. The reference model keeps 16 cycles without a host
       transfer in every configuration, more than the page gives at B = 8 and in B0; the
       bench runs named in the run records pass with it.

Reset test review
-----------------

This finding is a one-line fault that passed every check of CI. The figures are from ``make
test-reset-drain`` at commit 9f0cb27.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R79
     - The egress's completion-queue read, issued in the cycle before ``rst_n`` falls, could
       be kept through reset with no check failing, because no reset of the bench falls in
       the cycle after a queue read. Kept, it loads the queue head after the release with
       the last record read before the reset: that record leaves on egress before the
       readies rise, the record count drops below zero and the member port then holds every
       packet.
     - Medium
     - A test, no RTL change: ten records wait behind a low ``eg_tready``, and each of 30
       trials resets the block one edge later after ``eg_tready`` rises. After each reset
       ``eg_tvalid`` must stay low until a packet is sent, one packet must return one
       ``COMMAND`` record with a clear status, and the port must take at least 128 packets
       behind a low ``eg_tready`` and return every record in order
     - ``make test-reset-drain`` in ``make tests`` and CI, on A0 and the copies of B0, D8,
       D8F, D8L and D8C; its bad case ``tests/faults/cpl_read_pending_kept.patch``
     - Closed. 15,703 checks pass in each of the six, and 8 of the 30 resets fall on a
       pending queue read. The port takes 131 packets before it holds one. The bad case
       fails 128 checks, the first being ``eg_tvalid`` high before the readies rose in
       trial 2.
