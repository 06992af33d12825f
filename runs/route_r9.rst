Run r9: make signoff as one command from a clean checkout on the repaired RTL
============================================================================

Run r9 is ``make signoff SIGNOFF_CORES="14 --record"`` in a fresh clone of commit 376531a into an empty
build folder, with the settings' thread counts (THREADS=8, DETAIL_ROUTE_THREADS=12), started at 12:48 on
2026-12-25 on a new machine of the same kind (15 cores, 48 GB). Commit 376531a differs from r8's commit
748da84 in run records and the pending list only, so the flow, constraints and RTL are r8's. The machine that
held r8's stage outputs had been replaced, and r8's build folder with it, so r9 started from nothing. One CI
run (commit 376531a, passed in 987 s) shared the machine with the stages up to placement; from the clock
tree on the run had the machine to itself. Figures are from the stage logs, the stage reports and
``build/flow/*.time``.

Every stage that r8 finished repeated r8's figures exactly at the same thread counts: the same cell count,
the same worst slack before and after each repair, the same violation count after each detailed-route
iteration, the same via count and the same ECO lists. Only the times differ, since this machine runs the
flow about twice as fast as r8's did.

============================== ================== ============================================= ==============
stage                          time, peak memory  r9                                            r8
============================== ================== ============================================= ==============
synthesis                      90 s, 0.4 GB       65,428 cells (14,416 flops, 81 clock gates),  156 s, same
                                                  SLVT 2.7%                                     cells
floorplan, scan swap, grid     86 s, 1.7 GB                                                     133 s
global placement, scan stitch  291 s, 2.1 GB                                                    574 s
placement repair               254 s, 2.5 GB                                                    557 s
clock tree with repair         1,585 s, 2.8 GB    -62.6 ps before repair, +9.9 ps after; hold    4,357 s
                                                  +20.5 ps SS, +9.0 ps FF
global route and repair        1,772 s, 4.2 GB    no overflow; -44.8 ps before repair, +2.2 ps   4,373 s
                                                  after; hold +10.0 ps FF
route-shift                    170 s, 2.9 GB      mode func +2.2 ps SS, +10.0 ps FF              350 s
detailed route                 6,387 s, 43.2 GB   0 violations after 8 iterations; router       12,300 s
                                                  1 h 43 min 46 s; 1,052,641 vias
threshold-swap ECO             280 s, 4.5 GB      -59.9 ps (TNS -1.71 ns) SS to +8.2 ps; hold   368 s
                                                  -1.8 to +5.0 ps FF; 1,077 lines of swaps
applying the swaps             14 s, 1.0 GB                                                     17 s
hold ECO, placement            245 s, 5.7 GB      mode shift -17.1 ps SS, -8.9 ps FF before;    367 s
                                                  6 hold buffers; +100.1 ps SS, +49.6 ps FF
hold ECO, first route          237 s, 35.7 GB     stopped by DRT-1231 on the SE pin of          424 s
                                                  ``u_walk_slots.g_slot[10].page[1]``
============================== ================== ============================================= ==============

The run reached the detailed route at 13:59, 1 h 11 min after its start (r8: 2 h 55 min beside a CI run
and a scratch run). The detailed route's iterations:

========== ============ ================ ============ ============
iteration  kind         violations after time         r8
========== ============ ================ ============ ============
0          optimization 36,427           23 min 24 s  47 min 19 s
1          optimization 7,452            31 min 56 s  57 min 54 s
2          optimization 6,149            22 min 7 s   42 min 49 s
3          optimization 468              13 min 21 s  27 min 1 s
4          optimization 34               4 min 17 s   9 min 0 s
5          guide tiles  1                3 min 36 s   6 min 12 s
6          guide tiles  1                1 min 23 s   2 min 46 s
7          stubborn     0                3 min 35 s   6 min 56 s
========== ============ ================ ============ ============

The hold ECO's first route stopped on the same pin as r8's, and the stage put its net (net22562) on the
list of nets to route again and routed a second time, as it does by design.

Final database, own checks and sign-off
---------------------------------------

The final stage (216 s, 3.7 GB) read +8.1 ps setup at SS and +5.1 ps hold at FF on the extracted final
database in mode func. The final netlist has 81,353 cells (14,416 flops, 81 clock gates, 15 macros), 5.5% of
them SLVT against the limit of 35%. The GDS followed, and the project's own checks ran on the final database
and netlist:

============================== ===================================================================
own check                      r9
============================== ===================================================================
scan shift, every chain        pass: 16 chains, 96 bits each; the run with chain 7 broken fails it
clock report                   pass; the report with a figure that is not a number fails
bus report                     **fail**: walk lookup and restart redirect, 83 bits found, 82 planned;
                               its two runs on bad inputs fail as they should
SLVT share                     pass, 5.5%
four-state reset, final netlist pass; the copy with the fill port's valid flop fed back fails
hand-off views and their check pass (``make views views-check views-check-bad``): the abstract leaves
                               the sensor keep-out open on M1 to M4, 31.0 x 31.5 um
============================== ===================================================================

The bus report's extra bit was the nested tile's ``walk_waited`` flag, which the arbiter repair of the
cache ports added and which the plan's pattern ``g_cache[*].u_psc.walk_*`` also matched. The flag is the
tile's own state, not a wire of the bus, so the pattern now names the walk lookup's slot, thread and page
registers (commit f29cef2); the bus report with the new pattern on r9's final database finds 82 bits on
every bus's plan and passes.

The whole sign-off run (``signoff run signoff/pmh.toml -D build=build/flow -j 14 --record``) started at
16:45. Its timing class ``slack`` failed 2 of its 36 items: hold at FF in mode func and in mode shift,
-0.5 ps on the same path, from the input ``mem_rsp_valid`` to ``u_mem_port.response_data[53]``. The run
ended at 17:46 after 3,567 s in ``SIGNOFF FAIL pmh (not signed off): 27 passed; failed: slack``, with
frozen, antenna, rebuilt, levels, faults and record not applicable. The 27 classes that passed include
routing, DRC (on 132 of the die's 660 windows, as the tool draws them), LVS, gate-level simulation,
equivalence, the RTL match, crossings, electrical (no pin over its slew or capacitance limit), IR drop
(1.15% or 8.08 mV on VDD, 0.97% on VSS), the SDC, exception and constraint checks, the bench and the goals
(1.706 cycles per translation, hit latency 5 cycles, restart latency 4 cycles, die 64,783 um2). Setup at
SS was +8.1 ps in mode func, and the recorded figures were written to the clone's ``runs/signoff.csv``
(hold -0.533 ps, wire 928,897 um, power 82.3 mW), which is not committed since the run failed.

From the start of ``make signoff`` at 12:48 to the end of the sign-off run at 17:46 took 4 h 58 min in one
command from a clean checkout, so the whole run fits in a session on this machine.

Cause of the hold miss
----------------------

The ports' delays in the SDC are given against a reference clock pin that ``at_mean_arrival`` picks: the
register clock pin nearest the mean clock arrival over the corners that the session has loaded. Sign-off
loads one corner a session, so at FF it takes a pin at the fast corner's own mean, whose arrival was
208.2 ps. The flow's sessions load the slow and the fast corner together, and the pin nearest the mean of
both, ``g_fill_port[0].u_fill_port.second_data[23]``, arrived at 214.7 ps at FF. An input's data therefore
left 6.5 ps later in the flow than in sign-off. A scratch session on r9's final database with the flow's
loading read +5.95 ps hold at FF on the failing path, where sign-off read -0.5 ps; the threshold-swap ECO,
which repairs hold to a margin of 5 ps, had stopped there. Outputs go the other way: a later reference pin
makes their hold harder in the flow than in sign-off.

The ECO's hold margin is therefore raised from 5 to 12 ps (commit 09a7777), which covers the 6.5 ps offset
and keeps 5 ps of margin. The ECO makes a cell slower for hold only where its setup slack is at least 30 ps,
and the failing path from ``mem_rsp_valid`` has several hundred picoseconds of setup slack inside the block.
Run r10 applies it from the ECO on r9's detailed route.

Run r10: the ECO with the 12 ps hold margin, from r9's detailed route
---------------------------------------------------------------------

Run r10 is ``make signoff SIGNOFF_CORES="14 --record"`` in a clone of commit 09a7777 (the hold margin and the
bus pattern) whose build folder was a copy of r9's, started at 17:46 on 2026-12-25. The content stamps
matched up to the detailed route, so the run went on from the threshold-swap ECO. It is therefore not a
``make signoff`` from a clean checkout; its stages before the ECO are r9's.

============================== ================== =============================================================
stage                          time, peak memory  r10
============================== ================== =============================================================
threshold-swap ECO             671 s, 4.5 GB      setup as r9 (1,062 cells to SLVT); hold passes made 1,436, 36
                                                  and 1 cells slower, 11 cells under the margin left with no
                                                  swap; end +7.4 ps setup at SS, +11.2 ps hold at FF
applying the swaps             16 s, 1.0 GB
hold ECO, placement            300 s, 5.7 GB      mode shift -23.4 ps SS, -15.3 ps FF before; 6 hold buffers;
                                                  +93.8 ps SS, +43.2 ps FF after
hold ECO, two routes           255 s and 1,365 s  the first stopped by DRT-1231 on the same pin as r9's; the
                                                  second ended with no violation (39.1 GB peak)
final                          169 s, 3.7 GB      +7.7 ps setup at SS, +11.4 ps hold at FF in the flow's session
own checks                     about 16 min       all pass: scan shift (and its broken chain), clock report,
                                                  bus report (82 bits on the walk lookup), SLVT 5.4%, four-state
                                                  reset of the final netlist (and its bad copy)
whole sign-off run             2,470 s at -j 14   SIGNOFF PASS, 28 classes passed (18:48 to 19:29)
============================== ================== =============================================================

The sign-off verdict was ``SIGNOFF PASS pmh: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``, and ``make signoff`` exited 0 at 19:29. Worst slacks: setup +7.7 ps at SS (mode func),
hold +4.3 ps at FF in both modes on ``mem_rsp_valid`` to ``u_mem_port.response_data[53]`` (r9: -0.5 ps),
+14.2 ps at TT and +24.6 ps at SS. IR drop 1.15% (8.07 mV) on VDD and 0.97% on VSS, power 82.3 mW, the
worst register clock-pin slew 39.1 ps at TT, and routing, DRC (132 of 660 windows) and LVS clean. The
recorded figures are in runs/signoff.csv. The hand-off views, built from r10's final database beside the
sign-off run, pass ``make views-check`` and its bad-input run; their read-back reads +5.5 ps hold at the fast
corner (r9: -1.3 ps). The layout picture doc/layout.png is drawn from r10's final database.

Since r9 repeated r8's stages exactly and r10's changes reach no stage before the ECO, a ``make signoff``
from a clean checkout of commit 09a7777 is expected to give r10's result, but that run has not been made.
