Flow time and memory by stage
=============================

``make signoff`` from a clean checkout must end within a session on this machine (15 cores, 48 GB). The
table gives each stage's wall time and peak memory as measured. Since commit d60e93e every flow step
writes ``NAME.time`` beside its log (wall seconds and peak resident memory, from ``/usr/bin/time``); the
place_b1 figures before that are read from the databases' write times and the router's own memory lines.

=================================== ================== ================== ===================================
stage                               place_b1           flow_d60e93e       note
                                    (THREADS=4)        (THREADS=8)
=================================== ================== ================== ===================================
synthesis                           about 2 min        142 s, 0.4 GB
floorplan and scan swap             under 1 min        11 s, 0.3 GB
power grid                          2 min              126 s, 1.7 GB
global placement                    7 min              475 s, 2.1 GB
scan stitch                         1 min              26 s, 0.2 GB
placement repair                    8 min              1,194 s, 2.6 GB    beside a twin run and CI
clock tree                          15 min             12,255 s, 2.9 GB   tree and macro taps
clock-tree timing repair            102 min            (with the tree)    flow_d60e93e: from -111.0 to -73.5 ps
global route and repair             54 min             4,827 s, 4.7 GB    flow_d60e93e: -102.8 to -94.5 ps
detailed route                      4 h 18 min         not run            39.3 GB peak at 12 threads
ECO (threshold swaps)               20 min (b1_eco2)                      4.0 GB; applying the list, 1 to 2 min
final (extraction, reports)         6 to 7 min                            4.0 GB
GDS                                 about 4 min
own checks                          about 20 min                          scan shift, reset, reports
sign-off, both modes                                                      runs/signoff_b1.rst
=================================== ================== ================== ===================================

The clock-tree stage of flow_d60e93e took 3 h 24 min on a machine shared with a sign-off run and CI, and its
repair stopped at -73.5 ps (place_b1: +6.9 ps). Placement to routed database took more than seven hours for place_b1, and two stages take most of it: the
detailed route and the timing repair after the clock tree. The detailed route of place_b1 shared the
machine with a CI run and a clock-tree run, and 7 GB of it went to swap (runs/route_b1.rst), so its 4 hours
overstate the router's own time. Its first iteration alone took 56 minutes and left 38,775 violations, a
third of them M2 end-of-line keep-outs.

The cell density was mapped from place_b1's global-route database in 5 um bins: half the occupied bins hold
cells at up to 44% of their area, 90% at up to 59% and the densest 82%, with the slot fence at 49% on
average. No bin is packed tight enough to explain the router's time by itself. The global route had put a
third of the capacity of M2 and M3 to use, and only 14% of M5 and under 1% of M7. The global-route
adjustments are therefore raised to 0.65 on M2, 0.45 on M3 and 0.15 on M4 (from 0.50, 0.35 and 0.10), to
keep M2 and M3 for pin access and move wire up. The first global route with them (flow_d60e93e, after its
clock tree) has no overflow and puts less wire on M2 and more above M4 than place_b1's did, though on
another placement of another synthesis, so the two are not a controlled comparison:

======= ======================== ========================
layer   place_b1 demand (use)    flow_d60e93e demand (use)
======= ======================== ========================
M2      253,904 (34.7%)          180,907 (38.1%)
M3      412,068 (33.9%)          371,438 (37.5%)
M4      327,691 (25.8%)          374,565 (29.9%)
M5      217,115 (14.2%)          283,307 (18.6%)
M6      379,056 (27.7%)          403,207 (29.5%)
M7      8,893 (0.6%)             39,823 (2.7%)
======= ======================== ========================

Its effect on the detailed route has not been measured. flow_d60e93e's global-route repair stopped at
-94.5 ps (TNS -6.5 ns, hold +10.0 ps at FF), outside the detailed-route stage's limit of -30 ps, so it was not
routed. Its worst path runs from a walk slot's control register through the scheduler's select chain in the
slot fence to the hypervisor cache's ``dir_row_valid[18]``, and 204 ps of it is one cloned BUFx4 driving the
wire from the fence to the tile: the same path family as route_b1's last miss, with a longer wire.

Not yet done: a detailed route alone on the machine at its full thread count, the effect of the new
adjustments on the first iteration, and a timing repair after the clock tree that takes less than an hour.
The whole ``make signoff`` from a clean checkout has not been timed.

r3 (commit d2906f6, THREADS=8, on a machine to itself) took 54 s for synthesis, 197 s for global placement,
206 s for placement repair and 894 s for the clock tree with its repair (runs/cts_r3.rst): 26 minutes from
RTL to the repaired tree, where flow_d60e93e took more than four hours on a shared machine.

On the next machine, whose cores ran the single-threaded stages about 2.2 times slower, r3 was rebuilt from
an empty build folder with the same figures (runs/route_r3.rst). Times from build/r3/\*.time:

=================================== ================== ===================================================
stage                               r3, second machine note
=================================== ================== ===================================================
synthesis                           149 s, 0.4 GB      beside a bench run
floorplan and scan swap             9 s, 0.3 GB
power grid                          150 s, 1.7 GB
global placement                    559 s, 2.1 GB
scan stitch                         29 s, 0.2 GB
placement repair                    409 s, 2.6 GB
clock tree with repair              1,950 s, 2.9 GB
global route and repair             1,580 s, 4.5 GB    0.50 and 0.35 on M2 and M3, no overflow
draft detailed route                5,070 s, 44.5 GB   iterations 0 and 1 at 12 threads, alone
=================================== ================== ===================================================

The detailed route's first iteration took 36 minutes at 12 threads with the machine to itself, against 56
minutes for route_b1's beside other runs. Its memory, 44.5 GB at 12 threads, is the limit on this machine.

r4 (the 60 um sensor column, commit 9213c8d) on the same machine, times from build/r4/\*.time; its early
stages shared the machine with a CI run and three scratch probes at up to four threads:

=================================== ================== ===================================================
stage                               r4                 note
=================================== ================== ===================================================
synthesis                           184 s, 0.4 GB
floorplan and scan swap             15 s, 0.3 GB
power grid                          169 s, 1.7 GB
global placement                    589 s, 2.1 GB
scan stitch                         28 s, 0.2 GB
placement repair                    494 s, 2.5 GB
clock tree with repair              4,815 s, 2.9 GB    setup repair stopped at -10.3 ps (RSZ-0062)
global route and repair             878 s, 4.5 GB      no overflow
detailed route, iterations 0 to 7   3 h 18 min         12 threads; 43.1 GB peak; 84 violations, then killed
=================================== ================== ===================================================

Two hours from an empty folder to the repaired global route, then the detailed route, put ``make signoff``
from a clean checkout beyond one session on this machine.

r5 (r4's placed database, commit a4dcacb's clock tree) on the same machine, times from build/r5/\*.time:

=================================== ================== ===================================================
stage                               r5                 note
=================================== ================== ===================================================
clock tree with repair              2,273 s, 2.9 GB    buffer every 60 um
global route and repair             1,196 s, 4.5 GB    no overflow
detailed route                      17,035 s, 44.3 GB  30 iterations at 12 threads, alone; 0 violations
ECO, extraction and swaps           541 s, 4.7 GB      extraction, timing and swaps, then their application
=================================== ================== ===================================================

With r4's 1,300 s from synthesis to placement, r5's stages add up to about 6 h from an empty folder to the
ECO, 4 h 44 min of it in the detailed route (runs/route_r5.rst). ``make signoff`` from a clean checkout
therefore does not fit in one session on this machine.

After the ECO, on r5 (2026-12-23): the hold and clock ECO's placement part took 351 s (5.4 GB), each
detailed route of it on a routed database 28 minutes for iteration 0 and 10 to 28 minutes for each later
iteration at 12 threads (40.4 GB peak, runs/eco_hold_r5.rst); the hand-off views about 8 minutes; and the
whole sign-off run 5,548 s at ``-j 12`` (runs/signoff_whole_r5.rst), beside the views and a CI run.

r6 (the whole flow from an empty build folder, commit a9bd189, 2026-12-23 and 24) ran on a new machine of the
same kind, whose cores took the clock tree in 1,221 s against r5's 2,273 s. Times from build/r6/\*.time; the
stages up to the global route shared the machine with a CI run, and the detailed route ran alone:

=================================== ================== ===================================================
stage                               r6                 note
=================================== ================== ===================================================
synthesis                           65 s, 0.4 GB
floorplan, scan swap, power grid    74 s, 1.7 GB
global placement, scan stitch       269 s, 2.1 GB
placement repair                    257 s, 2.5 GB
clock tree with repair              1,221 s, 2.8 GB    -0.6 ps, as r5
global route and repair             686 s, 4.5 GB      no overflow
route-shift                         153 s, 2.8 GB      new stage: mode-shift hold, clock-pin buffers
detailed route                      8,446 s, 43.7 GB   13 iterations at 12 threads; 0 violations
ECO, extraction and swaps           227 s, 4.7 GB
final and GDS                       about 4 min
own checks                          about 20 min       beside the sign-off run
whole sign-off run                  2,687 s, 23.5 GB   -j 12
=================================== ================== ===================================================

From the empty folder to the GDS took 3 h 21 min, and with the sign-off run about 4 h 6 min. The detailed
route's iteration 0 left 38,150 violations, about as many as r5's, and took 21 minutes; the router's
memory grew from 4.9 GB after pin access to 36.5 GB during that iteration, which still keeps anything else
off the machine beside it. Its six guide-tile iterations (6 to 11) ran on one thread each, 33 minutes in
all. The hold ECO that now joins the chain took 24 minutes on r6 (placement 188 s, a route stopped by
DRT-1231 after 184 s and a second route of 1,075 s at 39.0 GB), and final and the GDS about 4 minutes more,
so the stages now take about 3 h 50 min from an empty folder to the GDS and about 4 h 35 min with the
sign-off run. A sign-off run beside a CI run, the own checks and the views was stopped by the kernel's
out-of-memory killer, so the sign-off run must have the machine to itself apart from light checks.
``make signoff`` has not yet run as one command from a clean checkout.

r7 is the first ``make signoff`` from a clean checkout (commit 33af4e0, the repaired RTL of
runs/rtl_freeze.rst), in an empty build folder. Up to the detailed route it shared the machine with CI
runs and bench simulations (runs/route_r7.rst):

=================================== ================== ===================================================
stage                               r7                 note
=================================== ================== ===================================================
synthesis                           134 s, 0.4 GB      65,030 cells
floorplan, scan swap, power grid    162 s, 1.7 GB
global placement, scan stitch       568 s, 2.1 GB
placement repair                    449 s, 2.5 GB
clock tree with repair              5,020 s, 2.8 GB    setup repair over 2,244 endpoints, -21.0 ps after
global route and repair             2,377 s, 4.4 GB    no overflow, +7.9 ps after repair
route-shift                         260 s, 2.8 GB
=================================== ================== ===================================================

The stages to the detailed route took 2 h 30 min against r6's 45 min, most of it in the two setup
repairs. With r6's times for the rest, the whole ``make signoff`` on the repaired RTL would take about
6 h 40 min, more than a session leaves. The clock-tree and global-route repairs are therefore the first
place to shorten the flow.

r8 is the second ``make signoff`` from a clean checkout (commit 748da84), on the machine that ran r7. Until
the detailed route it shared the machine with one CI run and a scratch clock-tree stage at four threads
(runs/route_r8.rst):

=================================== ================== ===================================================
stage                               r8                 note
=================================== ================== ===================================================
synthesis                           156 s, 0.4 GB      65,428 cells
floorplan, scan swap, power grid    133 s, 1.7 GB
global placement, scan stitch       574 s, 2.1 GB
placement repair                    557 s, 2.5 GB
clock tree with repair              4,357 s, 2.8 GB    +9.9 ps after repair
global route and repair             4,373 s, 4.2 GB    no overflow, +2.2 ps after repair
route-shift                         350 s, 2.9 GB
detailed route, iteration 0         42 min, 36.4 GB    36,427 violations, alone at 12 threads
detailed route, iterations 1 and 2  57 and 46 min      7,452 and 6,149 violations, 42.8 GB peak; stopped
                                                       15 minutes into iteration 3
=================================== ================== ===================================================

This machine runs the single-threaded stages more slowly than r6's did: synthesis took 156 s against 65 s,
and the detailed route's iterations 0 to 2 took 145 minutes alone against r6's 71. At r6's ratio of the whole
detailed route to its first iteration (141 to 21 minutes), r8's detailed route would take about 4 h 40 min,
and ``make signoff`` on this machine, with the ECOs and the sign-off run at twice r6's times, about 11
hours, more than a session. On r6's machine the same stages took about 4 h 35 min for the RTL before the
repairs.

r9 is the third ``make signoff`` from a clean checkout (commit 376531a, the RTL and flow of r8) and the first
to run to its end as one command, on a new machine of the same kind that ran the flow about twice as fast
as r8's. A CI run shared the machine up to placement; the rest ran alone (runs/route_r9.rst):

=================================== ================== ===================================================
stage                               r9                 note
=================================== ================== ===================================================
synthesis                           90 s, 0.4 GB       65,428 cells, as r8
floorplan, scan swap, power grid    86 s, 1.7 GB
global placement, scan stitch       291 s, 2.1 GB
placement repair                    254 s, 2.5 GB
clock tree with repair              1,585 s, 2.8 GB    +9.9 ps after repair, as r8
global route and repair             1,772 s, 4.2 GB    no overflow, +2.2 ps, as r8
route-shift                         170 s, 2.9 GB
detailed route                      6,387 s, 43.2 GB   0 violations after 8 iterations at 12 threads
threshold-swap ECO and its list     294 s, 4.5 GB
hold ECO, placement                 245 s, 5.7 GB
hold ECO, two routes                1,574 s, 39.2 GB   the first stopped by DRT-1231 after 237 s
final                               216 s, 3.7 GB
GDS and own checks                  about 21 min
whole sign-off run                  3,567 s            -j 14, with the views built beside it
=================================== ================== ===================================================

From the empty folder to the verdict took 4 h 58 min (12:48 to 17:46), within a session on this machine.

r11 is the fourth ``make signoff`` from a clean checkout (commit e4278eb, the flow of 09a7777) and the first
to end in SIGNOFF PASS. It ran alone on a machine of r9's kind, apart from the hand-off views built beside
the own checks (runs/route_r11.rst):

=================================== ================== ===================================================
stage                               r11                note
=================================== ================== ===================================================
synthesis                           103 s, 0.4 GB      65,428 cells, as r9
floorplan, scan swap, power grid    96 s, 1.7 GB
global placement, scan stitch       309 s, 2.1 GB
placement repair                    309 s, 2.5 GB
clock tree with repair              1,785 s, 2.8 GB    +9.9 ps after repair, as r9
global route and repair             2,095 s, 4.2 GB    no overflow, +2.2 ps, as r9
route-shift                         148 s, 2.9 GB
detailed route                      5,308 s, 42.6 GB   0 violations after 8 iterations at 12 threads
threshold-swap ECO and its list     543 s, 4.5 GB
hold ECO, placement                 199 s, 5.7 GB
hold ECO, two routes                1,281 s, 39.0 GB   the first stopped by DRT-1231 after 177 s
final and GDS                       188 s, 3.7 GB
own checks                          about 14 min
whole sign-off run                  2,727 s            -j 14, with the views built beside it
=================================== ================== ===================================================

From the empty folder to the verdict took 4 h 26 min (20:31:43 to 00:57:30), within a session on this
machine; the detailed route, 1 h 28 min, is a third of it.

r12 is the fifth ``make signoff`` from a clean checkout (commit e0d717c: the RTL and flow of e4278eb with the
refill test in the bench), on a machine of r11's kind that held no earlier build. CI shared the machine for
its first 14 minutes, and the hand-off views were built beside the own checks (runs/route_r12.rst):

=================================== ================== ===================================================
stage                               r12                note
=================================== ================== ===================================================
synthesis                           65 s, 0.4 GB       65,428 cells, as r11
floorplan, scan swap, power grid    75 s, 1.7 GB
global placement, scan stitch       242 s, 2.1 GB
placement repair                    231 s, 2.5 GB
clock tree with repair              1,409 s, 2.8 GB    +9.9 ps after repair, as r11
global route and repair             1,397 s, 4.2 GB    no overflow, +2.2 ps, as r11
route-shift                         132 s, 2.9 GB
detailed route                      4,791 s, 42.7 GB   0 violations after 8 iterations at 12 threads
threshold-swap ECO and its list     404 s, 4.5 GB
hold ECO, placement                 171 s, 5.7 GB
hold ECO, two routes                1,097 s, 38.2 GB   the first stopped by DRT-1231 after 160 s
final and GDS                       158 s, 3.7 GB
own checks                          about 11 min
whole sign-off run                  2,223 s            -j 14, with the views built beside the own checks
=================================== ================== ===================================================

From the empty folder to the verdict took 3 h 38 min (19:56:51 to 23:34:39), within a session on this
machine; the detailed route, 1 h 20 min, is a third of it.
