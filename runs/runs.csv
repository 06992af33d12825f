run,netlist,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area with macros (um2),cells,record
synth_1,RTL first elaborated; ABC speed script,synth,,,,,,32602,92075,runs/synth_1.rst
synth_1b,RTL of synth_1 record; -nofsm; ABC speed script,synth,,,,,,31786,82619,runs/synth_1.rst
place_1,synth_1b,global placement (stopped),,,,,,,82619,runs/place_1.rst
place_2,own ABC script without buffering,detailed placement,-176.3,-119135,6.6,0.10,,33113,63890,runs/place_2.rst
place_3,ABC speed script; buffers removed before placement,global placement (stopped),,,,,,,82619,runs/place_3.rst
route_scratch_2,earlier netlist; M4-M7 adjustment 0.10: no overflow in 11.8 min; setup -302 ps on route parasitics repaired by 365 resizes; hold repair stalled (RSZ-0064); legalization failed on 6 long-wire repeaters (DPL-0036); 3578 s,global route,10.6,0.0,-50.1,0,,,,runs/route_scratch.rst
place_4,clean make run on changed RTL; own ABC script,detailed placement,-423.5,-60781,6.4,0.10,,33152,64991,runs/place_4.rst
cts_manual,"first current netlist (placed by hand, 4_place_manual); macro taps within 15 ps after 3 passes; worst path a slot clock gate's enable (gate clocked 230 ps ahead of its registers); setup repair of 4858 endpoints unfinished after 55 min; stopped",cts,-373.4,-404879.6,-93.3,,,,,
place_5,registered tile fills; own ABC script; make place at 6 threads,detailed placement,-220.3,-23826,5.6,,,33318,65141,runs/place_5.rst
place_6,clean make run on changed RTL; fanout bound 24,detailed placement,-467.3,-82168,7.4,0.10,,33402,65597,runs/place_6.rst
route_scratch_3,"earlier netlist, no repair after global route, 8 threads","detailed route (killed by the out-of-memory killer at 26.9 GB, 60% of the first iteration)",,,,0,7860,,,runs/route_scratch.rst
place_7,place_6 RTL and flow from a clean clone (make ci),detailed placement,-150.0,-21517,5.8,,,33467,65597,runs/place_7.rst
place_8,place_6 netlist; timing-driven repairs in global placement virtual,detailed placement,-1211.1,-1243190,7.9,0.10,,33405,65597,runs/place_8.rst
cts_run4,place_6 RTL (fourth synthesis run),cts,-544.7,-79142.0,9.8,,,34375,,runs/cts_current.rst
route_scratch_4,"earlier netlist, no repair, 4 threads","detailed route (stopped at 80% of the first iteration, 27.6 GB)",,,,0,10432,,,runs/route_scratch.rst
route_run4,place_6 RTL (fourth synthesis run),global route (stopped at the repair limit),-1376.2,-306095.8,-69.5,0,,,,runs/route_current.rst
route_scratch_5,"earlier netlist, from the saved global route, 6 threads","detailed route (first iteration, 59 min, 29.3 GB)",,,,0,12303,,,runs/route_scratch.rst
place_9,one-hot grants; phase-gated slot control; setup repair after placement,detailed placement,-57.2,-177.6,5.4,,,33199,65351,runs/place_9.rst
place_10,place_9 RTL with the core busy flag,detailed placement,-11.1,-12.1,7.0,,,33193,65420,runs/place_10.rst
cts_9,place_9,cts,10.1,0.0,9.3,,,34424,,runs/cts_9.rst
cts_10,place_10 (frozen RTL),cts,0.1,0.0,8.3,,,34443,,runs/cts_10.rst
route_9,place_9 (one RTL change before the freeze),detailed route (2 iterations) to GDS,-203.4,-27253.5,-10.8,0,12344,34535,,runs/route_9.rst
signoff_9,route_9,"whole sign-off run, both modes, completed with --record (17 checks pass, 11 open)",-203.4,-27100,-9.9,,1195,,83417,runs/signoff_9.rst
place_11,frozen RTL; cell padding of one site; scan chains grouped by clock gate; one tie cell a load,detailed placement,-22.8,-64.1,9.6,,,33291,,runs/place_11.rst
cts_11,place_11,cts,8.6,0.0,9.8,,,34180,,runs/cts_11.rst
route_11,place_11 (frozen RTL),detailed route (2 iterations) to GDS,-245.7,-87849.8,-11.3,0,12674,,,runs/route_11.rst
route_12,frozen RTL (placement of a clean-clone CI run of 0f88fba),global route and repair (detailed route not started: hold -64.3 ps),-272.7,-14017.2,-42.3,0,,,65420,runs/route_12.rst
place_b1,row copy of the cache state (merged in c23e291); THREADS=4,global route and repair,-26.6,-185.5,9.5,0,,,64981,runs/route_12.rst
flow_c23e291,row copy of the cache state; default THREADS=8 from a CI placement,global route and repair,1.2,0.0,9.8,0,,,64981,runs/route_12.rst
route_b1,place_b1 (row copy of the cache state),detailed route (8 iterations) and final (extracted),-58.6,-1387.0,-7.1,0,0,34288,64981,runs/route_b1.rst
flow_d60e93e,sorted synthesis (repeats exactly); frozen outline; THREADS=8 (twin det_c identical),detailed placement,-46.7,-1249.2,9.6,,,33530,65002,runs/repeat_1.rst
eco_b1,route_b1 with the first threshold-swap ECO (patches lost),ECO and final (extracted); whole sign-off,-8.9,-16.0,4.5,0,,34288,80535,runs/signoff_b1.rst
b1_eco3,route_b1 with the split threshold-swap ECO,ECO and final (extracted); lvs and drc pass,-0.3,-0.3,4.5,0,0,34288,80535,runs/eco_b1.rst
flow_d60e93e,sorted synthesis; frozen outline; raised M2-M4 adjustments; THREADS=8,global route and repair,-94.5,-6473.2,10.0,0,,,65002,runs/flow_time.rst
r2,balanced slot selects (79f6c65); 20% slew margin after the tree; THREADS=8,clock tree and repair,2.7,,-20.5,,,,65217,runs/cts_r3.rst
r3,packed upper_lru (d2906f6); THREADS=8,clock tree and repair,0.3,0.0,6.5,,,34376,65217,runs/cts_r3.rst
r3_gr65,r3 (d2906f6); adjustments 0.65/0.45/0.15 on M2/M3/M4,global route (stopped in extra iterations),,,,overflowing,,,65217,runs/route_r3.rst
r3_gr50,r3 (d2906f6); adjustments 0.50/0.35/0.10 on M2/M3/M4,global route and repair,-15.1,-146.9,0.0,0,,,65217,runs/route_r3.rst
r3_route,r3 (d2906f6); draft and finishing detailed route at 12 threads,detailed route (killed out of memory in iteration 7),,,,0,308,,65217,runs/route_r3.rst
r4,packed upper_lru (d2906f6); 60 um sensor column (9213c8d); THREADS=8,placement,-11.5,-115.0,9.6,,,,65202,runs/route_r4.rst
r4_cts,r4,clock tree and repair,-10.3,-225.5,7.6,,,34512,,runs/route_r4.rst
r4_gr,r4; adjustments 0.50/0.35/0.10,global route and repair,5.7,0.0,10.0,0,,,,runs/route_r4.rst
r4_route,r4; one detailed-route stage at 12 threads,detailed route (killed out of memory in iteration 8),,,,0,84,,,runs/route_r4.rst
r5_cts,r4's placement (d2906f6 RTL); CTS_BUFFER_DISTANCE_UM 60 (a4dcacb),clock tree and repair,-0.6,-0.6,9.9,,,,,runs/route_r4.rst
r5,r5_cts,global route and repair,-2.9,-2.9,9.6,0,,,,runs/route_r4.rst
r5_route,r5; one detailed-route stage at 12 threads,detailed route (30 iterations),-5.8,-31.2,9.6,0,0,,,runs/route_r5.rst
r5_eco,r5_route; extracted parasitics,threshold-swap ECO,6.8,0.0,5.3,0,0,,,runs/route_r5.rst
r5_signoff,r5_eco final database,sign-off groups (--only; no whole run),7.3,0.0,-63.0,0,0,34253.8,81781,runs/signoff_r5.rst
r5_hold,r5_eco; hold ECO of mode shift,hold ECO (stopped in detailed route with DRT-1231),,,,,,,,runs/signoff_r5.rst
r5_hold3,r5_eco; hold ECO of mode shift and clock-pin slew ECO; DRT-1231 net routed again,hold ECO detailed route (stopped at iteration 3: 664 M1/M2 spacing),,,30.8,,669,,,runs/eco_hold_r5.rst
r5_whole,r5_eco final database,whole sign-off run (SIGNOFF OPEN: slack and clocks only),7.3,0.0,-63.0,0,0,34253.8,81781,runs/signoff_whole_r5.rst
r5_views,r5_eco final database,hand-off views built and read back (views-check PASS),7.3,,,,,,,runs/views_r5.rst
r6,RTL of d2906f6; flow of a9bd189 (route-shift before the detailed route); empty build folder; THREADS=8,detailed route (13 iterations) and threshold ECO,12.7,0.0,5.2,0,0,34527,,runs/route_r6.rst
r6_hold,r6 with the hold ECO in the chain (eca9885; scan_en case dropped in its session),hold ECO detailed route (0 violations) and final,12.8,0.0,5.2,0,0,,,runs/route_r6.rst
r6_signoff,r6_hold final database (96fd71b),whole sign-off run: SIGNOFF PASS,12.9,0.0,1.8,0,0,,81798,runs/signoff_whole_r6.rst
r7,RTL of 33af4e0 (repairs after the freeze); make signoff from a clean checkout; empty build folder; THREADS=8,detailed route iteration 0 (37779 violations); stopped,7.9,0.0,9.5,0,37779,34418,65030,runs/route_r7.rst
r8,RTL of 748da84 (repairs after the freeze); make signoff from a clean checkout; empty build folder; THREADS=8,detailed route iteration 2 (6149 violations); stopped in iteration 3,2.2,0.0,10.0,0,6149,34352,65428,runs/route_r8.rst
r9,RTL of 376531a (repairs after the freeze); make signoff from a clean checkout; empty build folder; THREADS=8,final database and GDS (detailed route 8 iterations; both ECOs),8.1,0.0,5.1,0,0,34422,81353,runs/route_r9.rst
r9_signoff,r9 final database; sign-off run of the same make signoff,whole sign-off run: SIGNOFF FAIL (slack: hold -0.5 ps at FF),8.1,0.0,-0.5,0,0,,81353,runs/route_r9.rst
r10,r9 from its detailed route on; commit 09a7777 (ECO hold margin 12 ps; bus pattern); not a clean checkout,final database and GDS (both ECOs),7.7,0.0,11.4,0,0,,81353,runs/route_r9.rst
r10_signoff,r10 final database; sign-off run of the same make signoff,whole sign-off run: SIGNOFF PASS,7.7,0.0,4.3,0,0,,81353,runs/route_r9.rst
r11,RTL and flow of e4278eb (flow of 09a7777); make signoff from a clean checkout; empty build folder; THREADS=8,final database and GDS (detailed route 8 iterations; both ECOs),7.7,0.0,11.4,0,0,34423,81353,runs/route_r11.rst
r11_signoff,r11 final database; sign-off run of the same make signoff,whole sign-off run: SIGNOFF PASS,7.7,0.0,4.3,0,0,,81353,runs/route_r11.rst
r12,RTL and flow of e4278eb with the bench of e0d717c; make signoff from a clean checkout; empty build folder; THREADS=8,final database and GDS (detailed route 8 iterations; both ECOs),7.7,0.0,11.4,0,0,34423,81353,runs/route_r12.rst
r12_signoff,r12 final database; sign-off run of the same make signoff,whole sign-off run: SIGNOFF PASS,7.7,0.0,4.3,0,0,,81353,runs/route_r12.rst
