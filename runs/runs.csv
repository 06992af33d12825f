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
route_scratch_3,detailed route,,,,0,,,"earlier netlist, no repair after global route, 8 threads: killed by the kernel's out-of-memory killer at 26.9 GB, 60% through the first detailed-route iteration (7860 open violations), 57 min"
place_7,place_6 RTL and flow from a clean clone (make ci),detailed placement,-150.0,-21517,5.8,,,33467,65597,runs/place_7.rst
place_8,place_6 netlist; timing-driven repairs in global placement virtual,detailed placement,-1211.1,-1243190,7.9,0.10,,33405,65597,runs/place_8.rst
cts_run4,cts,-544.7,-79142.0,9.8,,,34375,"placement of the fourth synthesis run; 854 tree buffers; macros lead 33-93 ps slow; setup repair of the worst 10% made WNS worse (-624 to -714 ps before legalization); 4,528 hold buffers; register skew 122 ps slow; 94 min"
route_scratch_4,detailed route,,,,0,10432,,"earlier netlist, no repair, 4 threads: 27.6 GB and 10,432 open violations at 80% of the first iteration after 49 min; stopped"
route_run4,global route,-1376.2,-306095.8,-69.5,0,,,"placement of the fourth synthesis run: pin access 8.8 min and global route 13.7 min without overflow; on route parasitics one walk slot net reads 15.5 ns of slew at 1.4 fF and repair_design leaves it; stopped before timing repair (limit -400 ps)"
route_scratch_5,detailed route,,,,0,12303,,"earlier netlist, from the saved global route, 6 threads: first iteration 59 min, peak 29.3 GB, 12,303 violations, 803,063 um of wire"
place_9,one-hot grants; phase-gated slot control; setup repair after placement,detailed placement,-57.2,-177.6,5.4,,,33199,65351,runs/place_9.rst
