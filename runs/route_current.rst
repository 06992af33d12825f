Global route on the current netlist
===================================

The routing stage ran through ``make FLOW_BUILD=build/backend_real route`` on the clock tree database of
the fourth synthesis run (``cts_run4`` in the table), with 8 threads and the layer adjustments of 0.50 on
M2, 0.35 on M3 and 0.10 above.

Global route
------------

Pin access took 8.8 minutes and the global route 13.7 minutes, after 12 extra iterations, with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              727952        238897           32.82%             0 /  0 /  0
   M4             1260948        372119           29.51%             0 /  0 /  0
   M6             1365595        452344           33.12%             0 /  0 /  0
   M7             1476024         74213            5.03%             0 /  0 /  0
   Total          7561726       1852051           24.49%             0 /  0 /  0

The routed length is 1.26 m. M7 carries 5% of its capacity, so the long buses have room above M6.

Timing on route parasitics
--------------------------

========================== ==================== ====================
figure                     after the tree       on route parasitics
========================== ==================== ====================
setup WNS / TNS, slow      -544.7 / -79,142 ps  -1,376.2 / -306,096 ps
setup WNS, fast            +41.4 ps             -595.2 ps
hold WNS, slow / fast      +10.8 / +9.8 ps      -35.4 / -69.5 ps
========================== ==================== ====================

The worst path runs from the decode register ``decoded_port[0]`` into a walk slot's control register. One
stage in it reads 15.5 ns of slew at the output of ``u_walk_slots.cell_31695`` (a NOR2x1 with two loads and
1.4 fF), which costs 1,475 ps in the next buffer and 305 ps of setup time at the register. A second session
on the saved database ran ``repair_design`` on the route parasitics: it buffered 112 nets and left that net,
and the slack, as they were. The net's estimate deserves a look on the detailed route before any netlist
change is made for it. The stage then stopped at its limit of -400 ps, before timing repair and detailed
routing, and wrote ``6_1_global.odb``.

Since this run the stage runs ``repair_design`` before that limit is checked, so that the limit judges
timing after the slew repair.

Not checked: detailed route, extraction and sign-off timing on this netlist.
