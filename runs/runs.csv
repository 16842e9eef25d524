run,level,change,stage reached,setup WNS SS (ps),setup TNS (ps),hold WNS FF (ps),hold WNS SS (ps),global route overflow,router markers,sign-off DRC markers,cell area incl. macros (um2),utilization (%),sign-off,record,"register clock skew at SS, clock tree stage / global route (ps)"
stream-1,dpoa_stream,first route; register file pairs abutted,detailed route,+29.6 (no report kept),0,+8.2 (no report kept),+31.3 (no report kept),0,6,not run,3382,52,not run,stream_route_sram_pins.rst,not reported at the partition
stream-2,dpoa_stream,second register file pair on the 0.144 um track grid,GDS and views,+21.8 (no report kept; sign-off +27.4),0,+10.4 (no report kept; sign-off +10.2),+35.9 (no report kept; sign-off +34.8),0,0,0 (13312 stock),3387,52.1,FAIL: ir 3.05 % VDD and 3.32 % VSS; record,stream_signoff.rst,not reported at the partition
stream-3,dpoa_stream,M5 macro grid over the register files,GDS and views,+23.3 (sign-off +30.9),0,+7.3 (sign-off +6.6),+36.1,0,0,0 (stock markers not judged),3392,52.2,FAIL: ir 2.19 % VDD and 2.25 % VSS (record written),stream_signoff.rst,not reported at the partition
top-1,dpoa_top,first route on the views of stream-2,GDS,+11.1,0,+13.8,+46.8,0,0,not run,60011,74,not run,,not recorded
top-2,dpoa_top,rebuilt on the views of stream-3,GDS,+11.9 (sign-off +12.7),0,+14.0 (sign-off +13.5),+44.6,0,0,3944 (M7.W.2 246; V6.S.1-2-3 3698),60018,74,FAIL: gatesim 18 items; ir 11.37 % VDD and 11.70 % VSS; drc; levels; record,top_signoff.rst,not recorded
stream-4,dpoa_stream,register file clock buffers north of the row; fed from the top's M7 straps every 12.5 um,GDS and views,+22.5 (sign-off +28.6),0,+10.2 (sign-off +10.4),+35.3 (sign-off +33.1),0,0,0 (14230 stock),3388,52.1,PASS (ir 0.86 % VDD and 0.91 % VSS; record written),stream_signoff.rst,not reported at the partition
top-3,dpoa_top,M7 straps every 12.5 um and a 2 um M8 and M9 mesh at 12.5 um; on the views of stream-4,GDS,+28.1 (sign-off +42.0),0,+11.2 (sign-off +4.4),+31.7 (sign-off +15.9),0,0,0 (94875 stock),60043,73.8,FAIL: ir 3.71 % VDD and 4.37 % VSS (record written),top_signoff.rst,not recorded
stream-5,dpoa_stream,port budgets from flat timing (earliest at either corner less 20 ps); cell growth 1.118,global route (stopped),-34.5,-121.2,+1.8,+34.3,0,not run,not run,3382,54,not run,rebudget.rst,not reported at the partition
stream-6,dpoa_stream,earliest budgets at FF less 10 ps,detailed route (extraction refused),-1.1,-1.1,+8.3,+34.0,0,1385,not run,3416,54,not run,rebudget.rst,not reported at the partition
stream-7,dpoa_stream,register file row kept on the 0.144 um track phase,GDS and views,+10.8,0,+5.1,+35.3,0,0,not run,3429,54.6,not run,rebudget.rst,not reported at the partition
top-4,dpoa_top,rebuilt on the views of stream-7,GDS,+38.1,0,+11.2,+46.7,0,0,not run,58282,73,not run,rebudget.rst,not recorded
stream-8,dpoa_stream,no earliest budget above 0; cell growth 1.138,GDS and views,-5.5,-9.7,+1.9,+34.1,0,0,not run,3371,53.1,not run,rebudget.rst,not reported at the partition
top-5,dpoa_top,rebuilt on the views of stream-8,GDS,+23.0,0,+13.4,+40.4,0,0,not run,58774,74,not run,rebudget.rst,not recorded
stream-9,dpoa_stream,cell growth 1.122,global route (stopped),-30.0,-30.0,+5.7,+35.9,0,not run,not run,3374,53,not run,rebudget.rst,not reported at the partition
stream-10,dpoa_stream,scan inputs' earliest budget kept at 0,GDS and views,+12.2 (sign-off +11.5),0,+13.3 (sign-off +12.8),+37.1 (sign-off +36.9),0,0,0 (13503 stock),3383,53.6,FAIL: ir 1.026 % VDD (record written),rebudget.rst,not reported at the partition
top-6,dpoa_top,rebuilt on the views of stream-10,GDS,+5.2,0,+13.3,+42.5,0,0,not run,58484,73,not run,rebudget.rst,not recorded
stream-11,dpoa_stream,register file grid halo 0.5 um,GDS and views,+11.1 (sign-off +11.3),0,+13.3 (sign-off +13.1),+37.4,0,0,0 (13421 stock),3387,53.7,FAIL: ir 1.029 % VDD (record written),rebudget.rst,not reported at the partition
top-7,dpoa_top,rebuilt on the views of stream-11 (M8 and M9 mesh at 6.25 um from the work tree),GDS,+9.9,0,+14.8,+45.7,0,0,not run,58495,73,not run,rebudget.rst,not recorded
stream-12,dpoa_stream,core M5 straps every 2.7 um (halo back to 1 um),GDS and views,+10.6 (sign-off +15.0),0,+13.2 (sign-off +12.3),+37.9 (sign-off +37.5),0,0,0 (19396 stock),3386,53.7,PASS (ir 0.86 % VDD and 0.79 % VSS; record written),rebudget.rst,not reported at the partition
top-8,dpoa_top,rebuilt on the views of stream-12 with the M8 and M9 mesh at 6.25 um,GDS,+55.3 (sign-off +67.2),0,+10.3 (sign-off +4.5),+42.1,0,0,0 (stock markers not judged),58462,73.4,FAIL: ir 3.19 % VDD and 3.88 % VSS (own check-ir 1.86 % and 1.56 %; record written),top_signoff.rst,not recorded
stream-13,dpoa_stream,core fixed at 112.32 x 56.16 um; no functional setup check from scan_in; scan inputs' earliest budget -15 ps,GDS and views,+11.9 (sign-off +22.5),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0 (19451 stock),3383,53.6,PASS (ir 0.70 % VDD and 0.65 % VSS under the new limits; record written),closure.rst,not reported at the partition
top-9,dpoa_top,rebuilt on the views of stream-13 with the scan setup exception at the top too,GDS,not recorded,not recorded,not recorded,not recorded,0,0,not run,not recorded,not recorded,"not run; flat timing met but out_req 365.2 ps over its 320 ps budget, scan_out 571.7 over 550, alarm hold -8.4 under -5",closure.rst,not recorded
top-10,dpoa_top,timed by the partition's budget views up to the ECO,GDS,+30.0 (sign-off +34.6),0,+14.0 (sign-off +13.6),+44.4 (sign-off +43.8),0,0,0 (143828 stock),not recorded,73.4,FAIL: crossings (32 scan inputs taken as asynchronous); ir 2.72 % VDD and 3.30 % VSS open,closure.rst,not recorded
top-11,dpoa_top,scan setup exception kept inside the partition; GDS without time stamps,GDS and views,+24.7 (sign-off +31.6),0,+13.8 (sign-off +13.4),+46.0 (sign-off +45.3),0,0,0 (145090 stock),58472,73.4,"OPEN: ir 2.72 % VDD and 3.30 % VSS (own check-ir 1.55 % and 1.36 %, 2.26 % and 2.01 % with the partition; record written)",closure.rst,not recorded
release-1.0 stream,dpoa_stream,make signoff from a clean checkout of dce1b83; same layout as stream-13,GDS and views,+11.9 (sign-off +22.5),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0 (19451 stock),3383,53.6,PASS (29 passed; record compared),release_1_0.rst,not reported at the partition
release-1.0 top,dpoa_top,make signoff from a clean checkout of dce1b83; same layout as top-11,GDS and views,+24.7 (sign-off +31.6),0,+13.8 (sign-off +13.4),+46.0 (sign-off +45.3),0,0,0 (145090 stock),58472,73.4,"OPEN: ir 2.72 % VDD and 3.30 % VSS (tool:); own checks pass, check-ir 2.26 % and 2.01 % for both levels",release_1_0.rst,not recorded
top-12,dpoa_top,units held to their strips by regions; hold padded only under the margin (8 ps); scan enable tree repaired on extracted wires,GDS and views,+27.3 at 5 ps margin; +18.4 (sign-off +22.8),0,+7.9 (sign-off +8.3),+25.0 (sign-off +24.2),0,0,0,58400,73.1,OPEN: ir 2.72 % VDD and 3.30 % VSS (tool:); check-ir 2.26 % and 1.95 % for both levels,unit_strips.rst,not recorded
release-1.1 stream,dpoa_stream,make signoff from a clean checkout of 2fd3c72; same layout as stream-13,GDS and views,+11.9 (sign-off +22.5),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0,3383,53.6,PASS,release_1_1.rst,not reported at the partition
release-1.1 top,dpoa_top,make signoff from a clean checkout of 2fd3c72; same layout as top-12,GDS and views,+18.4 (sign-off +22.8),0,+7.9 (sign-off +8.3),+25.0 (sign-off +24.2),0,0,0,58400,73.1,OPEN: ir 2.72 % VDD and 3.30 % VSS (tool:); own checks pass,release_1_1.rst,not recorded
stream-eco1,dpoa_stream,"ECO 1 (alarm mask) on the routed database of release 1.1: 27 cells added (one isolating buffer), 2 removed, none moved; 55 nets rerouted",GDS and views,+3.4 (sign-off +22.6),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0 (19461 stock),3386,53.7,PASS (frozen and goals met; record written),eco1.rst,not reported at the partition
release-1.2 stream,dpoa_stream,make signoff from a clean checkout of 300ca23; same layout as stream-13 (the frozen partition),GDS and views,+11.9 (sign-off +22.5),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0,3383,53.6,PASS,release_1_2.rst,not reported at the partition
release-1.2 stream-eco1,dpoa_stream,make signoff from a clean checkout of 300ca23; same layout as stream-eco1,GDS and views,+3.4 (sign-off +22.6),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0,3386,53.7,PASS (frozen and goals met; record compared),release_1_2.rst,not reported at the partition
release-1.2 top,dpoa_top,make signoff from a clean checkout of 300ca23; same layout as top-12 on the ECO partition,GDS and views,+18.4 (sign-off +22.8),0,+7.9 (sign-off +8.3),+25.0 (sign-off +24.2),0,0,0,58400,73.1,OPEN: ir 2.72 % VDD and 3.30 % VSS (tool:); own checks and checks-fail pass,release_1_2.rst,not recorded
release-1.3 stream,dpoa_stream,make signoff from a clean checkout of 4af7dd1; same layout as stream-13 (the frozen partition),GDS and views,+11.9 (sign-off +22.5),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0,3383,53.6,PASS,release_1_3.rst,not reported at the partition
release-1.3 stream-eco1,dpoa_stream,make signoff from a clean checkout of 4af7dd1; same layout as stream-eco1,GDS and views,+3.4 (sign-off +22.6),0,+10.4 (sign-off +10.4),+36.9 (sign-off +35.8),0,0,0,3386,53.7,PASS (frozen and goals met; record compared),release_1_3.rst,not reported at the partition
release-1.3 top,dpoa_top,"make signoff from a clean checkout of 4af7dd1; same layout as top-12; each partition at 12.94 mW (1.5 mW per SRAM), the top 112.3 mW (284.1 mW at the Liberty's 6.87 mW)",GDS and views,+18.4 (sign-off +22.8),0,+7.9 (sign-off +8.3),+25.0 (sign-off +24.2),0,0,0,58400,73.1,PASS: ir 1.02 % VDD and 1.24 % VSS at 112.3 mW; own checks and checks-fail pass,release_1_3.rst,not recorded
release-1.4a stream,dpoa_stream,"make signoff from a clean checkout of a206daa (first revision B run); revision B: ECO 1 in the RTL, 160 spare cells in five clusters, pins from release 1.3's LEF",GDS and views,+23.3 (sign-off +24.8),0,+10.4 (sign-off +9.9),+28.7 (sign-off +23.7),0,0,0,3400,53.9,PASS,release_1_4.rst,not reported at the partition
release-1.4a top,dpoa_top,"make signoff from a clean checkout of a206daa (first revision B run, top pins placed freely); revision B: 216 spare cells in 13 clusters, router inputs padded for hold on extracted wires only; each partition at 13.05 mW, the top 113.2 mW",GDS and views,+81.2 (sign-off +75.3),0,+9.0 (sign-off +8.7),+28.2 (sign-off +21.6),0,0,0,58428,73.3,PASS: ir 1.03 % VDD and 1.25 % VSS at 113.2 mW; own checks and checks-fail pass,release_1_4.rst,not recorded
release-1.4 stream,dpoa_stream,"make signoff from a clean checkout of 5586f1f; revision B, same layout as release-1.4a stream",GDS and views,+23.3 (sign-off +24.8),0,+10.4 (sign-off +9.9),+28.7 (sign-off +23.7),0,0,0,3400,53.9,PASS,release_1_4.rst,not reported at the partition
release-1.4 top,dpoa_top,"make signoff from a clean checkout of 5586f1f; revision B with release 1.3's top pins (LEF byte-equal); 216 spare cells; router inputs padded for hold on extracted wires only; each partition at 13.05 mW, the top 113.1 mW",GDS and views,+92.8 (sign-off +109.6),0,+8.3 (sign-off +5.0),+25.1 (sign-off +20.3),0,0,0,58413,73.3,PASS: ir 1.09 % VDD and 1.25 % VSS at 113.1 mW; own checks and checks-fail pass,release_1_4.rst,not recorded
eco2-1,dpoa_stream_eco2,"metal-only ECO 2 on revision B's routed partition, first mapping (srst and the alarm net taken as the RTL names them); 27 nets routed on M2-M4 between held wiring",ECO route and views,+23.1,0,+10.4,+28.7,0,0,not run,3400,53.9,"FAIL: frozen, V4, M5, V5 and M6 changed on two nets wired there in revision B",eco2.rst,not recorded
eco2-2,dpoa_stream_eco2,"!srst formed again from enable and rst_q, bit 4 joined at the third input of the alarm gate; 29 nets rerouted, 14 spares",ECO route and views,+23.3 (sign-off +24.5),0,+10.4 (sign-off +9.9),+28.7,0,0,0,3400,53.9,PASS (whole run; 30 passed),eco2.rst,not recorded
eco2-3,dpoa_stream_eco2,"revision B's own !srst net taken, after the independent review; 27 nets rerouted, 13 spares",ECO route and views,+23.3,0,+10.4,+28.7,0,0,not run,3400,53.9,"frozen, equiv, structure and slack pass (partial run)",eco2.rst,not recorded
release-1.5 stream,dpoa_stream,"make signoff from a clean checkout of faabeef; revision B rebuilt from rtl/, the ECO's start; DEF byte-equal to release 1.4's",GDS and views,+23.3 (sign-off +24.8),0,+10.4 (sign-off +9.9),+28.7 (sign-off +23.7),0,0,0,3400,53.9,PASS,release_1_5.rst,not reported at the partition
release-1.5 stream-eco2,dpoa_stream_eco2,"make signoff from a clean checkout of faabeef; ECO 2 in metal alone: 13 spares in use, 27 nets rerouted on M2-M4, no cell changed, LEF byte-equal to revision B's",GDS and views,+23.3 (sign-off +27.2),0,+10.4 (sign-off +9.9),+28.7 (sign-off +26.2),0,0,0,3400,53.9,PASS (frozen 10 of 10; 27 nets),release_1_5.rst,not recorded
release-1.5 top,dpoa_top,"make signoff from a clean checkout of faabeef; top not laid out again (DEF byte-equal to release 1.4's), the ECO partition in its GDS, reports and checks; each partition at 13.06 mW, the top 113.2 mW",GDS and views,+92.8 (sign-off +109.6),0,+8.3 (sign-off +5.0),+25.1 (sign-off +20.3),0,0,0,58413,73.3,PASS: ir 1.09 % VDD and 1.25 % VSS at 113.2 mW; own checks and checks-fail pass,release_1_5.rst,not recorded
revc-stream-1,dpoa_stream,"revision C trial: register file port clocks gated (gates on the early branch, ICGx4 LVT), scan enable's setup set false during hold repair; advance 86.3 ps SS, 51.4 ps FF after the gate",GDS,+22.2,0,+7.2,+22.4,0,0,not run,3390,54,"power and ir only: 13.34 mW (logic 7.14), IR 0.39 %",power.rst,not reported at the partition
revc-stream-2,dpoa_stream,"24 logic clock gates added; advance 114.4 ps SS, 61.1 ps FF",GDS and views,+26.7 (sign-off +33.6),0,+6.0 (sign-off +4.8),+21.2,0,0,0,3369,53.4,"FAIL: record only (12.33 mW, logic 6.13)",power.rst,not reported at the partition
revc-top-1,dpoa_top,11 top clock gates; tree 12 levels against 9; top on revc-stream-2's views,GDS and views,+52.3,0,+8.5,+25.9,0,0,not run,not kept,not kept,"FAIL: hold at FF, 14 router and scan inputs, worst -9.8 ps; record",release_1_6.rst,not recorded
revc-top-2,dpoa_top,"20 ps more hold margin at the registers that capture the router and scan inputs, in the round on extracted wires",GDS and views,+42.1 (sign-off +62.5),0,+8.5 (sign-off +9.3),+28.1,0,0,0 (sign-off drc),not kept,not kept,FAIL: record only (own 6.89 mW),release_1_6.rst,not recorded
release-1.6 stream,dpoa_stream,scan chains begin and end on the plain clock; make signoff from a clean checkout of ff9370b,GDS and views,+20.6 (sign-off +24.5),0,+10.4 (sign-off +10.3),+31.9 (sign-off +31.7),0,0,0,3428,54.3,"PASS: 12.22 mW (logic 6.02), IR 0.34 % VDD and 0.43 % VSS",release_1_6.rst,not reported at the partition
release-1.6 top,dpoa_top,"make signoff from a clean checkout of ff9370b; each partition at its own run's 12.22 mW, the top 104.73 mW (own 6.95)",GDS and views,+46.9 (sign-off +60.9),0,+8.4 (sign-off +8.1),+21.6 (sign-off +22.0),0,0,0,58446,73,PASS: ir 0.97 % VDD and 1.17 % VSS; own checks and checks-fail pass,release_1_6.rst,not recorded
revd-stream-1,dpoa_stream,"revision D tree: entry buffer beside the clk pin, 74 logic gates as leaf drivers sized by register count, one BUFx12f and two ICGx8DC a register file (commit debab11)",GDS and views,+22.3,0,+5.2,+17.0,0,0,0,not kept,not kept,"FAIL: clocks, slew 62.9 ps at TT against 60 on 11 registers of u_sdp_store.g_word[7]; record",clock_tree.rst,not reported at the partition
revd-stream-2,dpoa_stream,"logic gates sized by their registers' clock slew (50 ps at SS), three widest groups split, register file buffers sized to the advance band (commit 8c44326)",GDS and views,+18.0,0,+11.4,+35.1,0,0,0,not kept,not kept,"FAIL: electrical, an INVx1 of the scan enable's tree at 348 ps at SS; record",clock_tree.rst,not reported at the partition
revd-stream-3,dpoa_stream,scan enable's tree repaired for slew on extracted wires (commit 2487487),GDS and views,+18.0 (sign-off +21.6),0,+11.4 (sign-off +11.4),+35.1,0,0,0,3397,54,"PASS with --record: 12.11 mW (logic 5.91), IR 0.32 % VDD and 0.26 % VSS",release_1_7.rst,not reported at the partition
revd-top-1,dpoa_top,"top on revd-stream-3's views; constraints read on wires, no extra hold margin on the router and scan inputs",GDS and views,+42.0 (sign-off +48.7),0,+8.3 (sign-off +8.0),+26.4,0,0,0,58437,73,"PASS with --record: 103.61 mW (own 6.74), IR 0.78 % VDD and 0.77 % VSS",release_1_7.rst,not recorded
release-1.7 stream,dpoa_stream,make signoff from a clean checkout of 771426d; revision D tree,GDS and views,+18.0 (sign-off +21.6),0,+11.4 (sign-off +11.4),+35.1,0,0,0,3397,53.9,"PASS: 12.11 mW (logic 5.91), IR 0.32 % VDD and 0.26 % VSS",release_1_7.rst,not reported at the partition
release-1.7 top,dpoa_top,"make signoff from a clean checkout of 771426d; each partition at its own run's 12.11 mW, the top 103.61 mW (own 6.74)",GDS and views,+42.0 (sign-off +48.7),0,+8.3 (sign-off +8.0),+26.4,0,0,0,58437,73,PASS: ir 0.96 % VDD and 1.16 % VSS; own checks and checks-fail pass,release_1_7.rst,not recorded
reve-1 stream,dpoa_stream,synthesis and layout at the fast grade's constraints (750 ps) with the fast budgets,clock tree (stopped),not reached,,,,,,,not kept,,"not run: the register file advance 43.0 ps at FF with the fastest buffer, below 45 ps",fast_grade.rst,not reported at the partition
reve-2 stream,dpoa_stream,write pair groups always split (CLOCK_GATE_SPLIT_GROUPS),GDS and views,+16.5,0,+10.3,+32.1,0,0,not run,3395,54,"timing passes at both grades; mean insertion 221.4 ps, above 217; skew 12.1 / 15.8 ps (read on a rerun)",fast_grade.rst,not reported at the partition
reve-2 top,dpoa_top,top on reve-2's views at 750 ps,GDS and views,+20.3,0,+8.1,+28.1,0,0,not run,58436,73,"FAIL: clocks, port skew 40.6 ps on u_demux.irq[0] (limit 40 and 37.5 ps)",fast_grade.rst,not recorded
reve-3 top,dpoa_top,tree nets kept from timing repair,GDS and views,+14.9,0,+8.3,+27.8,0,0,not run,not kept,,register furthest from the mean 19.6 ps at SS (flow),fast_grade.rst,not recorded
reve-4 stream,dpoa_stream,tree leaves of 28 registers (CTS_CLUSTER_SIZE),GDS and views,+10.7,0,+11.8,+28.4,0,0,not run,not kept,,"mean insertion 206.3 ps, skew 19.5 / 20.1 ps",fast_grade.rst,not reported at the partition
reve-4 top,dpoa_top,top on reve-4's views,GDS and views,+19.7,0,+7.9,+7.4,0,0,not run,not kept,,"BUFx8 root: pins at 227 to 239 ps, top mean 446.4 ps",fast_grade.rst,not recorded
reve-5 top,dpoa_top,root a BUFx16f (CTS_ROOT_BUFFER),GDS and views,+21.4 (sign-off +80.6 at 800 ps and +30.6 at 750 ps),0,+9.5 (sign-off +9.4),+30.3,0,0,0,58436,73,PASS with --record at both grades: 103.36 and 109.97 mW (own 6.85 and 7.31),release_1_8.rst,not recorded
reve-5 stream,dpoa_stream,"the reve-4 partition, as built with reve-5",GDS and views,+10.7 (sign-off +6.9 at both grades),0,+11.8 (sign-off +10.5),+28.4,0,0,0,3394,53.8,PASS with --record at both grades: 12.06 and 12.83 mW (logic 5.86 and 6.25),release_1_8.rst,not reported at the partition
reve-noslvt stream,dpoa_stream,attempt: SLVT barred in synthesis and repair,GDS,+13.7,0,+11.0,+33.6,0,0,not run,3503,56,"not run: 15,060 cells, 56% utilization, outside the planned band",fast_grade.rst,not reported at the partition
release-1.8 stream,dpoa_stream,make signoff from a clean checkout of 8bb39fc; revision E at both grades,GDS and views,+10.7 (sign-off +6.9 at 800 and at 750 ps),0,+11.8 (sign-off +10.5),+28.4,0,0,0,3394,53.8,"PASS at both grades: 12.06 and 12.83 mW (logic 5.86 and 6.25), IR 0.30 / 0.28 % and 0.31 / 0.29 %",release_1_8.rst,not reported at the partition
release-1.8 top,dpoa_top,make signoff from a clean checkout of 8bb39fc; each partition at its own run's power at each grade,GDS and views,+21.4 (sign-off +80.6 at 800 ps and +30.6 at 750 ps),0,+9.5 (sign-off +9.4),+30.3,0,0,0,58436,73,"PASS at both grades: 103.36 and 109.97 mW (own 6.85 and 7.31), IR 0.95 / 1.16 % and 1.01 / 1.23 %; own checks and checks-fail pass",release_1_8.rst,not recorded
release-1.8.1 stream,dpoa_stream,"make signoff from a clean checkout of e4a6b81; release 1.8's layout, views on sign-off's extraction",GDS and views,+10.7 (sign-off +6.9 at 800 and at 750 ps),0,+11.8 (sign-off +10.5),+28.4,0,0,0,3394,53.8,"PASS at both grades, as release 1.8; models' minimum_period 732.6, 530.9, 422.7 ps at SS, TT, FF",release_1_8_1.rst,not reported at the partition
release-1.8.1 top,dpoa_top,"make signoff from a clean checkout of e4a6b81; release 1.8's layout, views on sign-off's extraction with the partition's model at each corner",GDS and views,+21.4 (sign-off +80.6 at 800 ps and +30.6 at 750 ps),0,+9.5 (sign-off +9.4),+30.3,0,0,0,58436,73,"PASS at both grades: 103.36 and 109.97 mW (own 6.85 and 7.30); models' minimum_period 720.5, 513.8, 400.6 ps (745.5, 757.9, 772.1); own checks and checks-fail pass",release_1_8_1.rst,not recorded
release-1.9 stream,dpoa_stream,"make signoff from a clean checkout of 1908841; revision F: port registers held within 9 um of their edges, spare clusters placed where their units' registers stand",GDS and views,+18.5 (sign-off +46.2 at 800 ps and +23.9 at 750 ps),0,+7.8 (sign-off +7.6),+26.4,0,0,0,3392,53.8,"PASS at both grades: 11.85 and 12.61 mW (logic 5.65 and 6.03), IR 0.34 / 0.35 % and 0.36 / 0.38 %",release_1_9.rst,not reported at the partition
release-1.9 top,dpoa_top,make signoff from a clean checkout of 1908841; revision F: demux R3 and R4 copies and the pair registers held within 8 um of their channels,GDS and views,+30.1 (sign-off +81.8 at 800 ps and +31.8 at 750 ps),0,+8.0 (sign-off +5.0),+25.7,0,0,0,58487,73,"PASS at both grades: 101.75 and 108.25 mW (own 6.94 and 7.40), IR 0.94 / 1.14 % and 1.00 / 1.21 %; models' minimum_period 718.5, 487.9, 384.4 ps; own checks and checks-fail pass",release_1_9.rst,not recorded
trace-1.9.1 top-1,dpoa_top,"trial on release 1.9's synthesis: R3 and pair boxes 1.62 um towards their data flow, with each held stage's own output inverters and input logic inside its box",global route (stopped by the stage),-117.2 (750 ps in the flow),-19978.8,-85.2,+33.7,917 tracks on 682 edges in the first routes,not run,not run,58673,74,not run,release_1_9_1.rst,not recorded
trace-1.9.1 top-2,dpoa_top,trial on release 1.9's synthesis: R3 and pair boxes 1.62 um towards their data flow,final,+61.5 (750 ps in the flow),0,+8.4,+10.3,0 (299 tracks in the first routes),0,not run,58583,74,"not run; wire 168,125 um, 1,105 hold cells",release_1_9_1.rst,not recorded
trace-1.9.1 top-3,dpoa_top,trial on release 1.9's synthesis: R3 boxes alone 1.62 um towards R2,global route (stopped by the stage),-196.5 (750 ps in the flow),-11993.9,-38.7,-48.2,"1,203 tracks on 625 edges in the first routes",not run,not run,58584,74,not run,release_1_9_1.rst,14.5 / 269.1 (rebuilt in release 1.10 as r3-before)
trace-1.9.1 top-4,dpoa_top,trial on release 1.9's synthesis: pair boxes alone 1.62 um towards their slot multiplexer,global route (stopped by the stage),-134.1 (750 ps in the flow),-4027.4,-23.4,-38.0,455 tracks on 370 edges in the first routes,not run,not run,58627,74,not run,release_1_9_1.rst,8.4 / 372.1 (rebuilt in release 1.10 as pairs-before)
trace-1.9.1 stream-1,dpoa_stream,"copy of release 1.9's placed partition with the tree's skew limit at 52 ps: every register at level five, register skew 33.0 / 36.3 ps at SS / FF on global routes (25.8 / 26.6)",global route,+23.8 (750 ps in the flow),not kept,+7.1,not kept,not kept,not run,not run,not kept,not kept,not run,release_1_9_1.rst,not reported at the partition
release-1.9.1 stream,dpoa_stream,"make signoff from a clean checkout of e9a0549; release 1.9's layout byte for byte, with the register latency on the views' SPEF (mean 216.2 ps at SS)",GDS and views,+18.5 (sign-off +46.2 at 800 ps and +23.9 at 750 ps),0,+7.8 (sign-off +7.6),+26.4,0,0,0,3392,53.8,"PASS at both grades, as release 1.9: 11.85 and 12.61 mW (logic 5.65 and 6.03)",release_1_9_1.rst,not reported at the partition
release-1.9.1 top,dpoa_top,"make signoff from a clean checkout of e9a0549; release 1.9's layout byte for byte, with the register latency on the views' SPEF (mean 393.4 ps at SS, 387.8 ps in the flow's report)",GDS and views,+30.1 (sign-off +81.8 at 800 ps and +31.8 at 750 ps),0,+8.0 (sign-off +5.0),+25.7,0,0,0 (2 V1.S.4 among the stock rules' markers),58487,73,"PASS at both grades, as release 1.9: 101.75 and 108.25 mW (own 6.94 and 7.40); own checks and checks-fail pass",release_1_9_1.rst,12.9 / 39.9
trial r3-before,dpoa_top,"make trial TRIAL=r3-before: release 1.9.1's places with the R3 boxes 1.62 um towards R2 and release 1.9.1's clock settings; repair placed 24 tree cells again, up to 119.9 um",global route (stopped by the stage),-196.5 (750 ps in the flow),-11993.9,-38.7,-48.2,"1,203 tracks on 625 edges in the first routes",not run,not run,58584,74,not run,release_1_10.rst,14.5 / 269.1
trial r3-after,dpoa_top,make trial TRIAL=r3-after: as r3-before with the trunk on M5 to M7 and the tree's cells held in the repairs; no tree cell moved,global route (stopped by the stage),-44.1 (750 ps in the flow),-214.0,-55.6,-66.6,"1,536 tracks on 995 edges in the first routes",not run,not run,58516,73,not run,release_1_10.rst,14.5 / 41.6
trial pairs-before,dpoa_top,"make trial TRIAL=pairs-before: release 1.9.1's places with the pair boxes 1.62 um towards their slot multiplexer and release 1.9.1's clock settings; repair placed 20 tree cells again, up to 137.6 um",global route (stopped by the stage),-134.1 (750 ps in the flow),-4027.4,-23.4,-38.0,455 tracks on 370 edges in the first routes,not run,not run,58627,74,not run,release_1_10.rst,8.4 / 372.1
trial pairs-after,dpoa_top,make trial TRIAL=pairs-after: as pairs-before with the trunk on M5 to M7 and the tree's cells held in the repairs; no tree cell moved,global route,+11.1 (750 ps in the flow),0,-49.6,-76.1,456 tracks on 373 edges in the first routes,not run,not run,58510,73,not run,release_1_10.rst,8.2 / 46.5
revg top-1,dpoa_top,revision G places with 8 um R4 boxes: the floorplan check failed on all four R4 copies (data registers' mean 5.1 to 5.5 um from the channel middle),final,+10.6 (750 ps in the flow),0,+8.5,+30.8,"1,380 tracks in the first routes, 0 after",0,not run,58473,73,"not run; 141,197 um of wire by the router's count",release_1_10.rst,9.7 / 35.4
release-1.10 stream,dpoa_stream,make signoff from a clean checkout of 7d2f1c0; release 1.9.1's layout byte for byte (partition flow rerun with its settings at their defaults),GDS and views,+18.5 (sign-off +46.2 at 800 ps and +23.9 at 750 ps),0,+7.8 (sign-off +7.6),+26.4,0,0,0,3392,53.8,"PASS at both grades, as release 1.9.1: 11.85 and 12.61 mW (logic 5.65 and 6.03)",release_1_10.rst,not reported at the partition
release-1.10 top,dpoa_top,"make signoff from a clean checkout of 7d2f1c0; revision G places (R3 abutting the inner R4's box away from R2, pair registers at the nearer partition's out_ pins, R4 held within 3.5 um), trunk on M5 to M7 and tree cells held in the repairs; register latency on the views' SPEF mean 385.0 ps at SS (381.7 in the flow's report)",GDS and views,+32.0 (sign-off +82.7 at 800 ps and +32.7 at 750 ps),0,+9.0 (sign-off +8.7),+31.1,"1,833 tracks on 1,297 edges in the first routes, 0 after",0,0 (2 V1.S.4 among the stock rules' markers),58462,73,"PASS at both grades: 101.75 and 108.25 mW (own 6.936 and 7.397), wire 137,195 um; own checks and checks-fail pass",release_1_10.rst,16.6 / 28.8
