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
