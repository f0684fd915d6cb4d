run,date,rtl_commit,flow,folder,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
r01,2026-12-20,f5beba5,working tree on f5beba5,build/backend/exp,cts,,,,,,,"tree builder alone from clk: 1,270 buffers, 14 levels, latency 547 to 559 ps at SS (its own report)"
r02,2026-12-20,f5beba5,working tree on f5beba5,build/backend/exp,cts,,,,,,,"trunk and taps, one tree call for taps and gates: registers from 200 to 779 ps at SS, gated branches not balanced"
r03,2026-12-20,f5beba5,working tree on f5beba5,build/backend/exp,cts,29.9,0,6.1,,,,"gate trees first, gates at their registers, taps padded: insertion 472 to 519 ps at SS, port registers within 25.4 ps, 8,637 hold buffers"
r04,2026-12-20,f5beba5,working tree on f5beba5,build/backend/flow,route,23.1,0,8.8,0,17464,,"global figures; 17,457 markers on the grid (V8 cut spacing 11,648, M8 spacing 5,809) and 7 on M4 at the RAM backs"
r05,2026-12-20,f5beba5,working tree on 99c333c,build/backend/a8/build,final,41.7,0,2.9,0,7,13398.1,"grid mended, chains in tree order; sign-off timing: hold -3.8 ps on one scan step, 4 slew misses on scan_en, 495 ports without a buffer"
r06,2026-12-20,f5beba5,working tree on 99c333c,build/backend/a8/build,eco,33.5,0,3.5,0,7,,"macros fed from their taps through delay buffers: lead 21 to 57 ps at SS; 4,635 hold buffers"
r07,2026-12-20,f5beba5,working tree on 99c333c,build/backend/a8/build,final,32.9,0,10.3,0,7,12794.9,"port buffers, scan_en tree, slew and hold margins; full sign-off run: netlist names clash (clock_feed)"
r08,2026-12-20,99c333c,working tree on 99c333c,build/backend/flow,route,-6.8,-37.0,10.3,0,218,,"NUM_BANKS 6: 218 markers, 12 of them M4 shorts, all at the two queue RAMs; extraction refuses the shorts, so the ECO stage stops"
r09,2026-12-20,f5beba5,working tree on 99c333c,build/backend/a8/build2,final,32.9,0,10.3,0,7,12794.9,"r07 with the trunk buffers renamed; whole sign-off run in build2/so_full"
r10,2026-12-20,f5beba5,working tree on 99c333c,build/backend/a8/build3,final,33.4,0,11.3,0,7,12787.6,"own buffer on each clock gate's scan enable; port registers within 25.9 ps at SS; IR estimate 2.01% and 2.05%"
r11,2026-12-20,3353d41,working tree on 3353d41,build/backend/flow,final,25.5,0,9.0,0,254,11589.7,"NUM_BANKS 6 to GDS, extraction kept despite the router's markers; markers all at the queue RAMs; port registers within 35.3 ps at SS; IR estimate 3.07% and 3.19%"
r12,2026-12-20,99c333c,working tree on a74c7e4,build/flow,final,10.0,0,10.7,0,5,11578.3,"queue RAMs 10.8 um apart: their markers are gone; 5 M4 spacing markers between the obstructions of neighbouring RAM backs, 20 nm apart"
r13,2026-12-20,99c333c,working tree on a74c7e4,build/flow,final,1.0,0,8.5,0,0,11489.0,"RAMs on 311 sites (74 nm between backs): no marker; setup only +1.0 ps after routing"
r14,2026-12-20,99c333c,working tree on a74c7e4,build/flow,final,18.7,0,5.6,0,0,11567.9,"setup repaired with a 20 ps margin after the tree and 10 ps at global route"
r15,2026-12-20,99c333c,working tree on a74c7e4,build/flow,final,17.2,0,7.5,0,0,11549.1,"five M9 pairs a channel and the mirrored RAMs' straps off the bus stripes: own IR estimate at the kit's resistances 2.27% VDD and 2.36% VSS"
r16,2026-12-20,1ba69fd,071e3c0,build/r16,final,11.0,0,11.2,0,0,11566.1,"bank_free read widened to eight codes; whole sign-off run in build/signoff/full_r16; port registers within 37.0 ps of their mean at SS; own IR estimate 2.41% VDD and 2.49% VSS"
r17,2026-12-20,1ba69fd,working tree on 758c315 (then its commit),build/r17,final,5.1,0,10.0,0,0,11394.5,"SLVT clock tree: insertion 396 to 454 ps at SS, port registers within 27.4 ps of their mean at SS; whole sign-off run in build/signoff/full_r17; the flow rebuilt the same DEF"
r18,2026-12-20,1ba69fd,cb079c9,build/r18,final,8.2,0,7.5,0,0,11396.0,"M3 rail ties under the bus stripes: own IR estimate 1.67% VDD and 1.34% VSS; insertion 392 to 459 ps at SS, port registers within 29.6 ps of their mean at SS; whole sign-off run in build/signoff/full_r18"
r19,2026-12-20,1ba69fd,7eb9344,build/r19,final,8.5,0,10.9,0,0,11402.3,"scan_en repaired after the gate buffers, 20 ps of hold kept on input paths (none needed): scan_in[1] to its first flop +28.3 ps at FF; port registers within 30.9 ps of their mean at SS; whole sign-off run in build/signoff/full_r19"
r20a,2026-12-21,6bb2434,working tree on 6bb2434,build/flow,route,,,,0,94,,"queue RAMs centred under the two eastern bump columns; an M5 track over the command queue RAM's pin middles left 94 router markers at its pin edge, and extraction stopped in the ECO stage"
r20,2026-12-21,6bb2434,working tree on 6bb2434 (then 53b4b93 and d4de6a8),build/r20,final,13.9,0,5.5,0,0,11528.9,"queue RAMs under the bump columns, pins 12 nm east of an M5 track: own IR 1.40% VDD and 1.60% VSS at the Liberty macro power; sign-off power and ir pass (1.64% and 2.00%, build/signoff/ir_r20); port registers within 35.2 ps of their mean at SS"
r21,2026-12-21,979222a,working tree on 979222a (then deef1d5; rebuilt identically from 717e489 in a clean checkout),build/r21,final,17.0,0,10.3,0,0,11398.5,"member_lost_q kept through synthesis for B0, 25 ps of hold kept on input paths (68 buffers): own IR 1.75% VDD and 1.61% VSS at the Liberty macro power; port registers within 30.7 ps of their mean at SS; hook slack 288.7 ps; whole sign-off SIGNOFF PASS (runs/release_signoff.rst)"
r21-b0,2026-12-21,ee488d3 (6bb2434 with eco/ patches),ee488d3,build/b0 (clean checkout),final,17.0,0,10.3,0,0,11398.5,"B0 stage on r21, both changes: 35 spare cells, no hold buffer, new paths +106.1 ps setup at SS and +18.6 ps hold at FF, member_first path +569.6 ps; whole sign-off SIGNOFF PASS (runs/release_signoff.rst)"
d8-r1,2026-12-21,6bb2434 at NUM_BANKS 8,c53f6a9,build/d8_r1,global_route,41.2,0,10.8,0,,12831.0,"D8 first floorplan: die 388.80 x 194.40 um, 46.04%; 2,546 tracks over the adjusted capacity, none short; three M9 pairs a channel: own IR 3.00% VDD and 2.46% VSS at the Liberty macro power, worst beside the completion queue RAM; cell area at global route"
d8-r2,2026-12-21,6bb2434 at NUM_BANKS 8,fa4b799,build/d8,global_route,39.4,0,10.7,0,,12673.6,"D8 with five M9 pairs of 1.2 um straps a channel: own IR 1.08% VDD and 1.68% VSS at the Liberty macro power; 3,584 tracks over the adjusted capacity, none short, tightest 103% at the foot of channel 3; port registers within 13.2 ps of their mean at SS; cell area at global route"
r21-b0-beat,2026-12-21,ea37c6f (2aad77e with eco/ patches),ea37c6f,build/b0,final,17.0,0,10.3,0,0,11398.5,"B0 stage on r21, both changes, change 1 counted per member beat: 44 spare cells, no hold buffer, new paths +98.9 ps setup at SS and +17.6 ps hold at FF, member_first path +178.9 ps; sign-off lock, design, frozen and timing only (runs/b0_change1_per_beat.rst)"
d8-r3,2026-12-21,6bb2434 at NUM_BANKS 8,3799f21,build/d8_r3,final,46.2,0,11.6,0,0,12730.8,"d8-r2 routed in detail: 0 markers, hold -0.5 ps at FF mended by 563 hold buffers; sign-off slack +58.2 ps setup at SS and +11.5 ps hold at FF (build/signoff/d8_timing, stopped before clocks); port registers within 13.0 ps of their mean at SS; own IR 1.08% VDD and 1.68% VSS"
d8-r4,2026-12-21,6bb2434 with the eco/ patches of 6243907 at NUM_BANKS 8,working tree on 9528cf3 (the sources of ad77ce0),build/d8_r4,final,53.7,0,10.8,0,0,12874.9,"B0's RTL at eight banks: 58,853 cells and 16,425 flops synthesized; sign-off slack +40.7 ps setup at SS and +10.5 ps hold at FF; port registers within 38.2 ps of their mean at SS; Liberty check fails at scan_in[5] (-14.84 ps), whose port buffer the chain reorder had removed"
d8-r5,2026-12-21,6bb2434 with the eco/ patches of 6243907 at NUM_BANKS 8,ad77ce0,build/d8,final,64.3,0,10.1,0,0,12873.4,"a buffer back at every scan_in pin: Liberty check passes (-1.52 ps at worst); sign-off slack, electrical and clocks pass (+52.1 ps setup at SS, +10.1 ps hold at FF, port registers within 26.2 ps of their mean at SS; build/signoff/d8_r5_timing); own IR 1.16% VDD and 1.68% VSS; every own check but hook-slack passes"
d8-r5 (release 1.1),2026-12-21,007f2ef with its eco/ patches at NUM_BANKS 8,007f2ef,clean clone of 007f2ef (build/d8),final,64.3,0,10.1,0,0,12873.4,"make signoff-d8 in a clean clone: the same DEF, GDS and views as d8-r5, every own check passes, SIGNOFF PASS with 28 checks (runs/d8_signoff.rst)"
d8f-r1,2026-12-21,6bb2434 with the eco/ patches of 95d5e04 at NUM_BANKS 8,182161a,build/d8f,final,19.0,0,10.0,0,0,13112.6,"D8F baseline: D8's flow at 833 ps with no other change, in D8's outline at 46.15%; 82,957 cells, SLVT 17.3%; ECO hold repair took setup from +35.1 to +19.0 ps; sign-off slack and clocks pass (+12.1 ps setup at SS, +9.9 ps hold at FF, port registers within 18.2 ps of their mean at SS; build/signoff/d8f_base), electrical fails (hw_tvalid meets an AND2x6 with no port buffer); own IR 1.50% VDD and 1.68% VSS (runs/d8f_baseline.rst)"
d8f-r2,2026-12-21,6bb2434 with the eco/ patches of 95d5e04 at NUM_BANKS 8,working tree of 7d10e0a,build/d8f,final,40.6,0,10.1,0,0,13104.6,"attempt 1, repair settings: port nets held in the tree stage (hw_tvalid keeps its BUFx6f), ECO setup repair aimed at 40 ps with hold repair keeping it (+31.6 ps at 30 ps, +40.4 at 60); 82,909 cells, SLVT 14.6%, 5,927 hold and 112 port hold buffers; pins placed by the netlist, 806 of 844 not at D8's, so not signed off (runs/d8f_r2.rst)"
d8f-r3,2026-12-21,6bb2434 with the eco/ patches of 95d5e04 at NUM_BANKS 8,7a27c9e,build/d8f,global route,-149.1,-4523.5,-6.4,0,,,"attempt 2, dropped: each bank's gated registers in a region of its channel; mean insertion after the tree 18 ps lower, but the gate trees' buffers stood outside the regions (skew 40 to 51 ps, slew up to 87 ps) and 27,402 gcell edges went over the adjusted capacity (runs/d8f_r3.rst)"
d8f-r4,2026-12-21,6bb2434 with the eco/ patches of 95d5e04 at NUM_BANKS 8,working tree of 6c1ebc9,build/d8f,final,5.7,0,10.3,0,0,13021.3,"d8f-r2's flow with D8's pins from flow/d8_pins.txt: LEF byte for byte D8's; the ECO stage's port hold buffers at D pins took 44 ps from the host slot decode (runs/d8f_r4.rst)"
d8f-r5,2026-12-21,6bb2434 with the eco/ patches of 95d5e04 at NUM_BANKS 8,644347a,build/d8f,final,35.2,0,10.3,0,0,13001.0,"D8's pins, port nets held, ECO setup margin 40 ps with port hold buffers only where setup keeps it; 81,946 cells, SLVT 14.4%, 6,067 hold and 131 port hold buffers; LEF byte for byte D8's; sign-off stopped at the release start without a verdict, its timing reports read +3.2 / +89.6 / +136.0 ps setup and +26.2 / +15.7 / +10.2 ps hold at SS / TT / FF (hw_tuser[9] into the slot decode, 30 ps of it from the port reference), electrical and clocks not run (build/signoff/d8f_r5); own IR 1.57% VDD and 1.67% VSS (runs/d8f_r5.rst)"
d8-r5 (release 1.1.1),2026-12-21,322bb50 with its eco/ patches at NUM_BANKS 8,322bb50,clean clone of 322bb50 (build/d8),final,64.3,0,10.1,0,0,12873.4,"make signoff-d8 in a clean clone: the same DEF, GDS and views as d8-r5 (runs/views_d8.csv), every own check passes with clock-insertion and spare-tiles, SIGNOFF PASS with 28 checks and the outline goal (75,583 of at most 75,590 um2); release run SIGNOFF PASS, 29 checks (runs/d8_signoff.rst)"
d8f-r5 (release 1.2),2026-12-22,60f642d with its eco/ patches at NUM_BANKS 8,60f642d,clean clone of 60f642d (build/d8f),final,35.2,0,10.3,0,0,13001.0,"make signoff-d8f in a clean clone: the same DEF, GDS and views as d8f-r5 (runs/views_d8f.csv), D8's LEF, every own check passes, SIGNOFF PASS with 28 checks, setup +3.2 ps at SS in sign-off (runs/d8f_signoff.rst)"
d8l-r1,2026-12-22,e9716ff with the eco/ patches and eco/d8l_ram_clock_gates.patch at NUM_BANKS 8,e9716ff,build/d8l,final,55.4,0,9.9,0,0,12918.2,"D8 with each RAM's clock gated by its own enable, D8's pins, ports repaired against sign-off's reference at SS; 81,523 cells, SLVT 8.5%; sign-off partial runs: power 73.6 mW at TT (D8 113.2), setup +53.0 / +150.9 / +193.9 ps and hold +26.4 / +15.3 / +9.4 ps at SS / TT / FF, electrical passes; the first make signoff-d8l (clean clone of 0227d56) stopped at the Liberty check, hw_tuser[6] setup arc -5.31 ps against 5 (runs/d8l_r1.rst, runs/d8l_r2.rst)"
d8l-r2,2026-12-22,fdd73a0 with the eco/ patches and eco/d8l_ram_clock_gates.patch at NUM_BANKS 8,fdd73a0,build/d8l,final,30.7,0,10.6,0,0,12905.4,"d8l-r1's flow with the port nets held in the tree stage; 81,308 cells, SLVT 6.2%, 193 port hold buffers; Liberty check passes (hw_tuser[6] -4.23 ps); sign-off partial run: setup +23.7 ps at SS, hold +10.6 ps, slack and electrical pass; a clean clone's rebuild matched its views (runs/views_d8l.csv, runs/d8l_r2.rst)"
d8l-r2 (release 1.3),2026-12-22,6963103 with its eco/ patches and eco/d8l_ram_clock_gates.patch at NUM_BANKS 8,6963103,clean clone of 6963103 (build/d8l),final,30.7,0,10.6,0,0,12905.4,"make signoff-d8l in a clean clone: the same DEF, GDS and views as d8l-r2 (runs/views_d8l.csv), D8's LEF, every own check passes, SIGNOFF PASS with 28 checks, 73.3 mW at TT (goal at most 90), setup +23.7 ps at SS in sign-off (runs/d8l_signoff.rst)"
d8l-r2 (release 1.3 repeat),2026-12-22,916e49e (6963103's sources) with its eco/ patches and eco/d8l_ram_clock_gates.patch at NUM_BANKS 8,916e49e,clean clone of 916e49e (build/d8l),final,30.7,0,10.6,0,0,12905.4,"make signoff-d8l repeated after the first clone's build was lost: the same views (runs/views_d8l.csv) and 19 recorded figures, every own check passes, SIGNOFF PASS with 27 checks (lock not applicable in that clone); its release run then ended SIGNOFF PASS with 29 checks, lock and record included (runs/d8l_signoff.rst)"
d8c-fp-row,2026-12-22,646ef68 with its eco/ patches and eco/d8l_ram_clock_gates.patch at NUM_BANKS 8,working tree on 646ef68 (code committed as 326daee),build/d8c,global_route,29.7,0,10.2,0,,,"D8C floorplan study, round 1: one row of eight banks in A0's core, channels 9.42 um, four under the stripes fed by M5 straps and M6 bridges; 3,375 tracks over the adjusted capacity, none short; own IR 2.03% VDD and 2.21% VSS at the spec macro power (runs/d8c_floorplan.rst)"
d8c-fp-wide,2026-12-22,as d8c-fp-row,working tree on 646ef68 (code committed as 326daee),build/d8c_wide,global_route,4.2,0,10.1,0,,,"D8C floorplan study, round 1: channels under the stripes 10.76 um and the others 8.07 um; 3,446 tracks over the adjusted capacity, none short; own IR 2.10% and 2.46%; round 2 -17.2 ps against row's +3.7 ps; not taken (runs/d8c_floorplan.rst)"
d8c-r1,2026-12-22,as d8c-fp-row,working tree on 646ef68,build/d8c,final,44.1,0,10.5,0,452,13227.8,"row floorplan to GDS: 452 router markers on the supplies, rect-only M6 where bridges met stack pads and M3 ties beside the channel straps (runs/d8c_closure.rst)"
d8c-r2,2026-12-22,as d8c-fp-row,working tree on 646ef68,build/d8c,final,17.4,0,10.1,0,0,,"bridges beside the pads, no ties beside the channel straps: 0 markers; sign-off slack +34.4 ps setup, +10.0 ps hold; own IR 2.79% VDD and 3.13% VSS at the core's ends (runs/d8c_closure.rst)"
d8c-r3,2026-12-22,as d8c-fp-row,326daee,build/d8c,final,26.0,0,10.1,0,0,13191.2,"M7 straps at the core's ends: own IR 1.64% and 1.71%; sign-off setup +32.2 ps, hold +3.7 ps at FF, 74.93 mW, IR 1.75%; every own check passed but the floorplan check's spare tile (5 5) at placement (runs/d8c_closure.rst)"
d8c-r4,2026-12-22,as d8c-fp-row,f148dbf without the ECO margin,build/d8c_r4,final,4.6,0,9.9,0,0,13272.8,"north strip 22 um: floorplan check passes; sign-off setup -8.2 ps on eg_tready into egress's fold clock gate (runs/d8c_closure.rst)"
d8c-r5,2026-12-22,as d8c-fp-row,f148dbf,build/d8c_r5,final,15.7,0,9.7,0,0,13267.0,"D8F's ECO setup margin of 40 ps: sign-off slack +1.5 ps setup and +9.6 ps hold; own IR 2.13% VDD and 2.22% VSS; the flow reads 14.2 ps more setup than sign-off (runs/d8c_closure.rst)"
d8c-r5 (release 1.4),2026-12-22,575a10b (f148dbf's layout code) with its eco/ patches and eco/d8l_ram_clock_gates.patch at NUM_BANKS 8,575a10b,clean clone of 575a10b (build/d8c),final,15.7,0,9.7,0,0,13267.0,"make signoff-d8c THREADS=8 in a clean clone: the same DEF, GDS and views as d8c-r5 (runs/views_d8c.csv), A0's LEF byte for byte, every own check passes, SIGNOFF PASS with 28 checks, 75.5 mW at TT (goal at most 90), die 60,469 um2 (goal at most 60,470), setup +1.5 ps at SS in sign-off; its release run ended SIGNOFF PASS with 29 checks, lock and record included (runs/d8c_signoff.rst)"
r21 (bench of ed30732),2026-12-23,"ed30732, the layout run's RTL unchanged",ed30732,clean clone of ed30732,final,17.0,0,10.3,0,0,11398.5,"make signoff-a0 in a clean clone of ed30732: the same views as r21 (runs/views_a0.csv), every own check passes, SIGNOFF OPEN with 27 checks passed and the sustained goal open at 930 beats per 1,000 cycles (listed in signoff/pending), 95.02 mW at TT (runs/sustained_random.rst)"
r21-b0 (bench of ed30732),2026-12-23,"ed30732, the layout run's RTL unchanged",ed30732,clean clone of ed30732,final,17.0,0,10.3,0,0,11398.5,"make signoff-b0 in a clean clone of ed30732: the same views as B0 (runs/views_b0.csv), all 17 layers below M1 equal to A0, every own check passes, SIGNOFF OPEN with 28 checks passed and the sustained goal open at 930, 95.04 mW at TT (runs/sustained_random.rst)"
d8-r5 (bench of ed30732),2026-12-23,"ed30732, the layout run's RTL unchanged",ed30732,clean clone of ed30732,final,64.3,0,10.1,0,0,12873.4,"sign-off function, placement, power, IR and goals in a clean clone of ed30732: SIGNOFF PARTIAL with 10 checks passed, 978 beats per 1,000 cycles, 115.4 mW at TT; views as runs/views_d8.csv (runs/sustained_random.rst)"
d8f-r5 (bench of ed30732),2026-12-23,"ed30732, the layout run's RTL unchanged",ed30732,clean clone of ed30732,final,35.2,0,10.3,0,0,13001.0,"sign-off function, placement, power, IR and goals in a clean clone of ed30732: SIGNOFF PARTIAL with 10 checks passed, 978 beats per 1,000 cycles, 126.4 mW at TT; views as runs/views_d8f.csv (runs/sustained_random.rst)"
d8l-r2 (bench of ed30732),2026-12-23,"ed30732, the layout run's RTL unchanged",ed30732,clean clone of ed30732,final,30.7,0,10.6,0,0,12905.4,"sign-off function, placement, power, IR and goals in a clean clone of ed30732: SIGNOFF PARTIAL with 10 checks passed, 978 beats per 1,000 cycles, 78.6 mW at TT (goal at most 90); views as runs/views_d8l.csv (runs/sustained_random.rst)"
d8c-r5 (bench of ed30732),2026-12-23,"ed30732, the layout run's RTL unchanged",ed30732,clean clone of ed30732,final,15.7,0,9.7,0,0,13267.0,"make signoff-d8c in a clean clone of ed30732: the same views as d8c-r5 (runs/views_d8c.csv), every own check passes, SIGNOFF PASS with 28 checks, 978 beats per 1,000 cycles, 81.1 mW at TT (goal at most 90) (runs/sustained_random.rst)"
