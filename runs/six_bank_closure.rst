Six-bank layout to sign-off
===========================

The runs r12 to r18 took the layout at ``NUM_BANKS`` = 6 from the first six-bank route (r11,
253 markers at the queue RAMs) to a clean route and a whole sign-off run. Each run went through
the whole flow (``make gds``, 4 threads, detailed routing on 8), which takes 6 to 8 minutes on
this machine; the figures are the flow's own after extraction, from ``runs/runs.csv``.

Queue RAMs and RAM backs (r12, r13)
-----------------------------------

At six banks the south strip (60.48 um) is lower than the two queue RAMs stacked, so they stand
side by side at its east end. With a 5.4 um channel in front of the east one, detailed routing
left 253 markers at the pin edges of both (r11): M4 spacing, end-of-line rules and shorts where
about 150 pins had 3.2 um of rows. With 10.8 um the queue RAMs left none (r12). Five markers
remained, one on every inner bank boundary::

    Metal Spacing  M4  (59.38, 64.80) - (59.40, 148.80)   and four more, one per boundary

A RAM took 310 sites (16.74 um) for its 16.72 um, so the backs of neighbouring banks stood
20 nm apart, and their M4 obstructions broke the 40 nm spacing over the RAMs' whole height.
With 311 sites they stand 74 nm apart, each channel loses 0.054 um, and the route of r13 had
no marker.

Setup margin (r14)
------------------

r13 met setup by only +1.0 ps after routing. The tree stage now repairs setup with a 20 ps
margin and the global route stage with 10 ps, and r14 came out at +18.7 ps (hold +5.6 ps at
FF) with no marker.

Equivalence at six banks (r16)
------------------------------

The proof of the synthesized netlist against the RTL had ended without a verdict at six banks
since the bank count moved (577 s in CI). Synthesis had warned of the cause: the read of
``bank_free[fold_bank]`` at line 184 of ``rtl/rre_bank_alloc.sv`` could pass the end of the
six flags (its words are in ``tools/logs/equiv_synth_six_banks.txt``). ``fold_bank`` is three bits wide, so at codes 6 and 7 the read was undefined. The reference
held an x there, and the netlist could not be proved equal to it from every start state
(``tools/logs/equiv_synth_six_banks.txt``). Commit 1ba69fd reads the flags zero-extended to
eight codes. The proof now passes in 22.7 s, the testbench passes its 12 runs, and the netlist at
8 banks is unchanged. r16 is the first layout of this RTL.

Clock tree (r17)
----------------

With LVT clock buffers, r16's port registers lay up to 37.0 ps from their mean at SS. The SLVT
tree of r17 brought them within 27.4 ps (``runs/clock_tree.rst``).

Power grid (r15, r18)
---------------------

``runs/power_grid.rst`` has the figures. In short, sign-off's first IR run at six banks (on
r11) read 6.31%, twice our estimate, because it takes the kit's sheet and via resistances and
adds the fake macros' Liberty power to the specification's. With the estimate set to the same
resistances, three changes took it from 3.36% and 3.58% to 1.67% and 1.34% on VDD and VSS:

* the mirrored RAMs' M5 straps moved off the bus stripes, where the grid builder had dropped
  390 vias of one VDD strap in each of five RAMs (the pdn stage now stops on any dropped via),
* five M9 pairs a bank channel in place of three (r15),
* M3 ties across the rails under the M7 bus stripes (r18), after the SLVT tree of r17 put three
  clock buffers side by side on one VSS rail there (2.64%).

Sign-off of r18 and the fixes of r19
------------------------------------

``signoff run signoff/askim_rre.toml -D flow=build/r18 --record -j 8`` was stopped after 40
minutes, once r19 was built, with these results::

    PASS  lock, size, design, structure, bench, coverage, crossings, equiv, lvs, gatesim,
          rtl, grid, parasitics, corners, placement
    OPEN  electrical   11 of 13 items passed, 1741 s
            fail slew/func/SS: 10 pins over; worst scan_en_gate_buffer16847/A 0.3323 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 1748 s
            fail hold/func/FF: -0.003453 ns (at least 0), scan_in[1] to
                 u_mbr_ingress.u_port_buffer.port_payload_q[32]$_DFFE_PP_/SI; 2 of 30652 endpoints miss

The slew misses sat on the inputs of the buffers that the tree stage puts at each clock gate's
test enable. They were added after the ``scan_en`` net had been repaired, so repair never saw
their load; the stage now places them first (r19). The hold miss is an input path. Sign-off
times an input from the clock pin of the register nearest the mean arrival, with the early
derate on that pin's whole tree (258 ps at FF, against 308 ps with the late derate at the
capturing flop), where our flow read the path at +8.8 ps. The ECO stage now keeps 20 ps of hold
on every path from an input. In r19 its ordinary hold rounds had already lifted that path to
+28.3 ps, so it added no buffer. To see the step work, it was run once in a scratch session on
r19's final database with a 30 ps margin: 210 register inputs lay below 30 ps, it added 213
buffers, and none was left below 30 ps (the lowest at +30.1 ps).

Whole sign-off of r19
---------------------

``signoff run signoff/askim_rre.toml -D flow=build/r19 --record -j 10 --out
build/signoff/full_r19`` took 93 minutes, of which the timing audit (``sdc``, ``constrained``,
``exceptions``, ``clocks``) took 81, and wrote ``runs/signoff.csv``::

    PASS  lock, size, design, structure, bench, coverage, crossings, equiv, gatesim, rtl, grid,
          mutants, lvs, placement, macros, electrical, parasitics, corners, drc, power,
          exceptions, constrained, clocks, sdc, routing, goals
    PASS  slack        42 of 42 items passed, 1830 s
    PASS  clocks       port_skew/func/SS/clk 0.02698 ns (at most 0.04545); slew/func/TT 21.834 ps (at most 60)
    OPEN  ir           0 of 2 items passed, 2442 s
            fail drop/VDD: 5.1279 % (at most 2.5), 35.9 mV at u_egress.u_cmd_queue.u_macro (341.41, 19.104)
            fail drop/VSS: 4.9433 % (at most 2.5), 34.6 mV at u_egress.u_cmd_queue.u_macro (341.41, 18.72)
    figures: bench_sustained_beats_per_kcycle=961 synth_cells=53090 power_mw=113.02
             setup_slack_ns=0.020252 hold_slack_ns=0.009087
    SIGNOFF OPEN askim_rre (not signed off): 27 passed; open: ir

The ``ir`` row of ``signoff/pending`` gives the cause: sign-off feeds each queue RAM 6.5 mW
(its Liberty view's 5.92 mW of internal power, leakage and the specification's 0.5 mW), and
the drop stays within 15 mV (2.1%) everywhere away from the two queue RAMs. Two attempts to
feed the east queue RAM better at that power were tried on r19 in ``build/irx`` and not taken
into the flow: an extra M9 pair over it (our estimate at sign-off's macro power went from
3.65% and 4.84% to 3.10% and 3.83%) and eight M5 straps a net over it in place of three (2.79%
and 3.29%). Neither reaches 2.5% at sign-off's power, and the specification's 0.5 mW does not
need them.

To see what sign-off reads at the specification's macro power, the check was run once more on
r19 outside the sign-off configuration: a copy of the configuration (``build/libx``) named
copies of the two macro Liberty views with their ``internal_power`` groups removed, so that each
macro took the specification's figure and its leakage (``--only power,ir``, 27 minutes)::

    PASS  ir           2 of 2 items passed, 1627 s
            drop/VDD 1.7016 % (at most 2.5), 11.9 mV at u_egress_u_cmd_queue_u_macro_clock_delay16765 (335.961, 33.75)
            drop/VSS 1.8784 % (at most 2.5), 13.1 mV at clock_root_buffer (2.754, 58.32)
    figures: power_mw=65.53

That configuration is not the sign-off one, since it changes the kit's views, so ``ir`` stays
open in ``signoff/pending`` with both figures.

The mutants in this run (27 of 30) predate the new check in ``+test=flush_order`` below.

Mutants
-------

Sign-off's draw of 30 mutants over all modules left three survivors (27 of 30 caught, 20 of 20
in control logic). A directed check in ``+test=flush_order`` now catches survivor 17, and the
draw stands at 28 of 30 (``signoff run ... --only lock,design,bench,coverage,mutants`` in a
copy of the project, 7 min 26 s; coverage 100% of lines and 99.65% of branches there). The other
two cannot change anything at the ports, which we found by reading the RTL and by probes on
scratch copies, so no test was forced:

* Survivor 0 drops the reset of ``u_alloc.rd_issue_bank_q`` (``rtl/rre_bank_alloc.sv`` near
  line 437). The read request that loads it is cleared on the first reset edge, and the
  synchroniser holds the reset for two edges, so the register is zero again before anything
  that reads it leaves reset. A probe with resets timed on read grants gave the same 1,669
  egress transfers as the RTL.
* Survivor 16 inverts bit 1 of ``u_alloc.fold_x_key_q``, which only the compare of a fold
  against the fold one or two cycles before it reads. Such folds are offsets 1 or 2 apart in
  one chunk and so always in different banks at six banks or more, and the compare never
  matches. Those fold-against-fold terms are therefore dead logic at every bank count that the
  specification allows. The RTL is frozen, so they stay, and this is listed as a weakness of
  the design. (The terms were removed afterwards at commit 6bb2434, which moved the RTL freeze:
  design review R19. The allocator now asserts that they could never match, and the final A0
  run of ``runs/release_signoff.rst`` catches 29 of 30 drawn mutants.)

Results
-------

=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     r12         r13         r14         r16         r17         r18         r19
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Router markers             5           0           0           0           0           0           0
Setup at SS (ps)           +10.0       +1.0        +18.7       +11.0       +5.1        +8.2        +8.5
Hold at FF (ps)            +10.7       +8.5        +5.6        +11.2       +10.0       +7.5        +10.9
Port registers, SS (ps)    28.0        23.5        27.6        37.0        27.4        29.6        30.9
IR estimate VDD/VSS (%)                                        2.41/2.49   2.50/2.64   1.67/1.34   1.67/1.34
SLVT share of cells        18.2%       16.1%       17.5%       18.9%       16.6%       19.4%       18.4%
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The IR estimate of r12 to r14 was not taken at the kit's resistances.
