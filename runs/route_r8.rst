Run r8: make signoff from a clean checkout on the repaired RTL
=============================================================

Run r8 is ``make signoff SIGNOFF_CORES="14 --record"`` in a fresh clone of commit 748da84 into an empty
build folder, with the settings' thread counts (THREADS=8, DETAIL_ROUTE_THREADS=12). It started at 23:46 on
2026-12-24. Commit 748da84 holds the RTL of r7 with the decode repair moved into a generate block (commit
53ba03c, proved equivalent), so synthesis differs from r7's in its cell count. Up to the global route the
run shared the machine with a CI run (commit 748da84, passed in 2,146 s) and with the scratch clock-tree
stage of the section below, at four threads. The detailed route ran alone. Figures are from the stage logs
and ``build/flow/*.time``.

============================== ================== ============================================= ============
stage                          time, peak memory  r8                                            r7
============================== ================== ============================================= ============
synthesis                      156 s, 0.4 GB      65,428 cells (14,416 flops, 81 clock gates),  65,030 cells
                                                  SLVT 2.7%
floorplan, scan swap, grid     133 s, 1.7 GB
global placement, scan stitch  574 s, 2.1 GB
placement repair               557 s, 2.5 GB      1,052 endpoints at -243.4 ps before repair,
                                                  +10.0 ps after (665 moves), 33,394 um2
clock tree with repair         4,357 s, 2.8 GB    -62.6 ps (TNS -28.1 ns) on 1,321 endpoints     5,020 s
                                                  before repair, +9.9 ps after; hold +20.5 ps
                                                  SS and +9.0 ps FF with 1,251 hold buffers;
                                                  34,352 um2 (54%)
global route and repair        4,373 s, 4.2 GB    no overflow; -44.8 ps (TNS -10.7 ns) on       2,377 s
                                                  1,222 endpoints before repair, +2.2 ps after;
                                                  hold +10.0 ps FF with 297 hold buffers
route-shift                    350 s, 2.9 GB      mode-shift hold of the scan inputs from       260 s
                                                  -36.5 ps (9 endpoints) to +45.8 ps FF, 14
                                                  buffers; mode func +2.2 ps SS, +10.0 ps FF
============================== ================== ============================================= ============

From the empty folder the run reached the detailed route at 02:41, after 2 h 55 min. The two setup
repairs took most of it: the clock tree's ran from 00:21 to 01:22 for 537 moves, and the global route's
about 65 minutes for about 600 moves, each move some seven seconds. The placement repair, at the same
10% of its violating endpoints, made 665 moves within its 557 s stage.

Useful skew at the slots' pointer and address gates (scratch)
-------------------------------------------------------------

On r7's tree database (``5_1_tree.odb``, before its repair) a scratch timing session grouped the 2,314
setup misses by their registers. Two families held most of them:

========================================================== ========= ========
start and end registers                                    endpoints worst ps
========================================================== ========= ========
cache ``result_slot`` to a slot's ``pointer``                    636   -119.9
cache ``result_slot`` to a slot's ``gpa``                        506   -101.1
a slot's ``control`` to a cache's ``dir_valid`` and
``dir_lru``                                                      553    -42.6
a slot's ``control`` to a cache's ``dir_row_valid`` and
``dir_row_lru``                                                  272    -83.2
========================================================== ========= ========

The registers behind clock gates had a mean clock arrival of 429.0 ps at SS and the ungated ones 468.8 ps,
so the tree builder had balanced the gated branches about 40 ps ahead of the register tree. The first two
families start at ungated cache registers late in the tree and end at registers behind the slots' own
pointer and address gates, early in it. Buffers (BUFx12) inserted in front of the 32 pointer and address
gates in the same session gave, with the paths that start at those registers as the cost:

======= ================ ============== ============= ==================================
buffers setup misses     worst ps       TNS ns        worst path from pointer and gpa, ps
======= ================ ============== ============= ==================================
0       2,314            -119.9         -80.6         +229.5
1       2,145            -100.2         -59.6         +206.9
2       1,889            -83.5          -41.8         +183.5
3       1,559            -83.5          -30.3         +160.2
4       1,293            -83.5          -25.2         +136.8
======= ================ ============== ============= ==================================

The clock-tree stage with four such buffers at each gate (about 89 ps each, from 285 to 374 ps at the
address gates) then ran on r8's own placed database in a scratch folder at four threads, beside r8. Before
repair it read -60.7 ps and a TNS of -13.3 ns on 530 endpoints, against r8's -62.6 ps and -28.1 ns on
1,321, but its repair made 462 moves and the stage took 6,683 s (beside r8's global route), ending at
-1.4 ps with 1,361 hold buffers. Halving the violations therefore did not shorten the repair, whose time
goes with its moves, and the change was not put into the flow. The stage's time is not explained yet: the
logs carry no time stamps within a stage.

Detailed route
--------------

The detailed route started at 02:41 with the machine to itself, at 12 threads. Its iteration 0 took 42
minutes (r6: 21 minutes, r7: 50 beside a CI run), grew the router to 36.4 GB and left 36,427 violations
(r6: 38,150)::

    [INFO DRT-0199]   Number of violations = 36427.

Iteration 1 took 57 minutes, with the router at 42.8 GB at its peak, and left 7,452 violations, most of
them M2 end-of-line keep-outs (2,460) and metal spacing on M3 (728)::

    [INFO DRT-0199]   Number of violations = 7452.
    [INFO DRT-0267] cpu time = 10:51:56, elapsed time = 00:56:58, memory = 37755.70 (MB), peak = 42764.95 (MB)

Iteration 2 took 46 minutes and left 6,149 violations (r6: 22 minutes, 6,627)::

    [INFO DRT-0199]   Number of violations = 6149.
    [INFO DRT-0267] cpu time = 08:35:05, elapsed time = 00:46:24, memory = 36872.07 (MB), peak = 42764.95 (MB)

Iterations 0 to 2 took about twice r6's times (145 against 71 minutes). r6's iterations from 3 to the end
took 68 minutes, 33 of them single-threaded; at twice those times, and 2.4 times for the single-threaded
ones, the route would have ended near 07:35, at the end of the working time left, with the ECOs, the final database and the sign-off run still to come. The run was therefore stopped
at 05:26, 15 minutes into iteration 3 (3,335 violations at 60% of it), so that the machine could serve
CI and a timed run of the clock-tree stage. Its databases through the route-shift stage stay in the
build folder, whose content stamps let ``make signoff`` in the same clone go on from the detailed route.

Detailed route, resumed
-----------------------

On 2026-12-25 the same ``make signoff`` line ran again in a new clone of commit 748da84, into a build folder
that held the stage outputs and content stamps of r8 up to the route-shift stage, copied back from outside
the clone. The stamps matched, so make went on at the detailed route, which started at 08:00 with the
machine to itself at 12 threads. Its first three iterations left the same violation counts as the stopped route's, and it ended
with no violation after eight iterations:

========== ============ ================ =========================================
iteration  kind         violations after time
========== ============ ================ =========================================
0          optimization 36,427           47 min 19 s (37.7 GB peak)
1          optimization 7,452            57 min 54 s (42.2 GB peak)
2          optimization 6,149            42 min 49 s
3          optimization 468              27 min 1 s
4          optimization 34               9 min 0 s
5          guide tiles  1                6 min 12 s
6          guide tiles  1                2 min 46 s
7          stubborn     0                6 min 56 s
========== ============ ================ =========================================

The router's own time was 3 h 20 min 5 s (stage 12,300 s with loading, fill and the database write, 43.2 GB
peak resident), against the 4 h 40 min estimated at the stop from r6's proportions: iterations 3 and later
took 59 minutes here against r6's 68 minutes from its iteration 3, since this route needed eight iterations
where r6 needed 13. The routed block has 928,881 um of wire (M2 136,680, M3 257,843, M4 202,471, M5 121,789,
M6 202,864 and M7 7,233 um) and 1,052,641 vias. The stage's timing at its start, on global-route
parasitics, was +2.2 ps setup at SS and +10.0 ps hold at FF (build/flow/route_detail_start.corners.rpt).

Threshold and hold ECOs
-----------------------

The threshold-swap ECO (flow/eco.tcl) read the routed block extracted at -59.9 ps setup at SS (TNS -1.71
ns) and -1.8 ps hold at FF, swapped 1,062 cells on paths under its margin to SLVT and made 23 cells slower
for hold (1,077 lines in build/flow/eco_swaps.txt), and ended at +8.2 ps setup at SS and +5.0 ps hold at FF
in mode func (eco 368 s at 4.5 GB, applying the list 17 s). The hold ECO of mode shift (flow/eco_hold.tcl)
then read -17.1 ps at SS and -8.9 ps at FF on the scan inputs' paths, inserted 6 hold buffers and left
+100.1 ps at SS and +49.6 ps at FF in its session, with no clock pin over its slew (367 s, 5.7 GB; 10
cells new or changed, 20 nets to route again). Its first route stopped after 424 s with DRT-1231 on the SE
pin of ``u_walk_slots.g_slot[10].page[1]`` (as r6's first hold route stopped with DRT-1231), and the stage
put that pin's net on the list of nets to route again and routed a second time.

Time within the clock-tree stage
--------------------------------

After the stop, the clock-tree stage ran again on r8's placed database in a scratch folder at r8's eight
threads, beside a CI run, with a time stamp printed before each step of flow/cts.tcl. It repeated r8's
stage exactly (the same 537 moves in the repair's progress, +10.3 ps at its end and 1,251 hold buffers).
The stamps:

===================================================== ============
step                                                  time
===================================================== ============
tree, macro taps and legalization                     9 min
constraints, timing and the unrepaired reports        2 min
slew and capacitance repair                           1 min 25 s
setup repair (10% of 1,321 violating endpoints)       50 min 42 s
hold repair (1,251 buffers)                           4 min
legalization                                          1 min 22 s
===================================================== ============

The setup repair takes 70% of the stage, about 5.7 s a move, and a full timing update of the design
(estimate_parasitics, or reading the constraints again) takes about a minute on this machine. The
placement repair made 665 moves within its 557 s stage on ideal clocks, so a move after the tree costs
far more than one before it. The cause suggested by that is the timing of the propagated clock network
after each move, but it was not measured further; the useful skew of the section above, which halved the
failing endpoints, left the move count and the time about where they were. The final reports were still
running when this was written.
