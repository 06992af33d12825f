Global route on the earlier placed netlist
==========================================

The routing stage (``flow/route.tcl``) was first run on the clock tree database of the earlier netlist
(75,468 instances after the tree and hold repair), with 8 threads, signals on M2 to M7 and clocks on M4 to
M7. Pin access took 4 minutes.

Overflow
--------

With layer adjustments of 0.50 on M2, 0.35 on M3, 0.20 on M4 and 0.15 above, the global router was still
in its rip-up iterations after 16 minutes, and the run was stopped. The same route with five iterations in
a session of its own gave 863 overflowing edges, 697 of them on M4 and 130 on M6, at only 21% average
usage::

   M4             1012787        249499           24.63%             3 /  0 / 697
   M6             1121200        362114           32.30%             3 /  0 / 130
   Total          6470187       1386865           21.43%             7 /  2 / 863

Of the 783 congested places, 705 lie between x = 120 and 160 um and y = 80 and 140 um, where the slot
fence meets the guest tile's eastern directory macro. The nets there are the contexts' read multiplexers
(``u_context``), whose horizontal wires must climb over the macro, which blocks M1 to M4. With 0.10 on M4 to
M7 (the lower two layers unchanged) the overflow was gone after 11 of 20 extra iterations, and the same
setting with 0.05 gave the same result with less M2 and M3 derating. The stage now uses 0.10.

Timing on route parasitics
--------------------------

The second run routed without overflow in 11.8 minutes. On global-route parasitics the slow-corner setup
slack fell from +10.4 ps after the tree to -302 ps, on a path from the decode pointer to the range result
that crosses the block twice through placement repeaters; hold at the fast corner read -65.8 ps. Setup
repair brought it back to +10.6 ps with 365 resized cells (270 of them swapped to a faster Vt) and 32
buffers, in about 10 minutes. Hold repair then stopped at -50.1 ps after 7 buffers (RSZ-0064), since the
remaining endpoints sit on paths with no setup slack to give.

Legalization after the repair then failed on 6 of the repeaters that ``repair_design`` put on long wires
(DPL-0036). They lie where the wires cross the macros, and the nearest free sites, in the full channels,
were beyond the default search window of 500 sites and 100 rows. The stage now legalizes with a window of
2000 sites and 400 rows and writes the failures to ``route_placement.rpt``, and it refuses to start the
detailed route when hold at the fast corner is below -10 ps as well as when setup is below -30 ps.

Detailed route
--------------

To reach the detailed router and the later stages, the clock tree database was routed again in a session
without the repair (global route in 10.4 minutes, no overflow). With 8 threads the first detailed-route
iteration grew to 26.9 GB and was killed by the kernel's out-of-memory killer at 60% (7,860 open
violations, 57 minutes), while other jobs on the machine held about 15 GB. With 4 threads it grew just as
fast (21 GB at 20%, 27.6 GB at 80% after 49 minutes): the router's memory follows the routed design, not
the thread count. That run was stopped so that the final stage could be tried on a database routed with
only the first iterations, restarted from the saved global route with 6 threads. Its first iteration took
59 minutes and peaked at 29.3 GB, leaving 12,303 violations on 803,063 um of wire::

   M2 110370 um   M3 201610 um   M4 149064 um   M5 114436 um   M6 203292 um   M7 24288 um   vias 738384

M7 carries 3% of the length: the router keeps the long horizontal runs on M6 and the vertical ones on M3
and M5.

============================ ============================ ============================
figure                       first run                    second run
============================ ============================ ============================
layer adjustments            0.50 0.35 0.20 0.15 0.15     0.50 0.35 0.10 0.10 0.10
                             0.15                         0.10
overflow                     863 (separate session)       0
setup WNS on route RC        not reached                  -302 ps, +10.6 ps repaired
hold WNS on route RC         not reached                  -65.8 ps, -50.1 ps repaired
run time                     stopped after 20 min         3578 s, stopped at DPL-0036
============================ ============================ ============================
