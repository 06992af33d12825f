Run r4: the 60 um sensor column, routed in one stage
====================================================

Run r4 is the RTL of commit d2906f6 (as r3) with the floorplan of commit 9213c8d: the sensor column is 60 um
wide instead of 40, so the guest tile moves 10 um west and the hypervisor and nested tiles 10 um east, and
the slot fence grows from 150 to 170 um wide (specification, section Floorplan; design review row 23). The
detailed route is one stage again, from the repaired global route to the end, since a second call of the
router starts again at its iteration 0 (runs/route_r3.rst). Command: ``make route-global FLOW_BUILD=build/r4
THREADS=8``, then ``make route``, ``make eco``, ``make final gds`` with DETAIL_ROUTE_THREADS=12 and nothing
else running beside the detailed route.

Floorplan and placement
-----------------------

``scripts/check_floorplan.py`` passes on the placed database (0 failed), with the tiles, macros and fence at
the new positions. Placement repeats the probe of runs/route_r3.rst exactly, although the probe ran at
THREADS=4 and r4 at THREADS=8:

================================ ===================== =====================
figure                           r3 (40 um column)     r4 (60 um column)
================================ ===================== =====================
fence area                       8,553 um2             9,693 um2
fence cells after synthesis      3,575.8 um2 (41.8%)   3,575.8 um2 (36.9%)
setup at SS after placement      -42.2 ps              -11.5 ps, TNS -115 ps
hold at FF after placement       +11.9 ps              +9.6 ps
================================ ===================== =====================

Clock tree and global route
---------------------------

The clock tree and its repair took 4,815 s, against 1,950 s for r3 on the same machine, nearly all of it in
setup repair, which stopped at -10.3 ps (RSZ-0062) after resizing 736 cells, 646 of them to a faster
threshold. Hold repair inserted 574 buffers. The global route has no overflow, with the same layer
adjustments as r3 (0.50 on M2, 0.35 on M3, 0.10 above), and repairs to positive slack at both corners::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              725753        263693           36.33%             0 /  0 /  0
   M3             1208512        425689           35.22%             0 /  0 /  0
   M4             1262181        351582           27.86%             0 /  0 /  0
   M5             1524702        228694           15.00%             0 /  0 /  0
   M6             1365595        374986           27.46%             0 /  0 /  0
   M7             1476798         13636            0.92%             0 /  0 /  0

================================ =================== =================== =================== ===================
point                            r3 setup at SS      r3 hold at FF       r4 setup at SS      r4 hold at FF
================================ =================== =================== =================== ===================
after placement                  -42.2 ps            +11.9 ps            -11.5 ps            +9.6 ps
after the clock tree and repair  +0.3 ps             +6.5 ps             -10.3 ps            +7.6 ps
global route                     -40.4 ps            -8.1 ps             -64.7 ps            -3.0 ps
after repair                     -15.1 ps            0.0 ps              +5.7 ps             +10.0 ps
================================ =================== =================== =================== ===================

The global route and its repair took 878 s (4.5 GB), against 1,580 s for r3. Slew repair inserted 32
buffers on 16 nets, setup repair resized 106 cells and inserted 13 buffers, and hold repair inserted 267
buffers, with 103 new cells joining the slot fence.

Detailed route
--------------

``make route FLOW_BUILD=build/r4 THREADS=8 DETAIL_ROUTE_THREADS=12``, started at 02:00 with nothing else
running on the machine. The gate at its start read +5.7 ps setup and +10.0 ps hold.

========== ============ ============ ==================
iteration  r4           r3           r4 elapsed
========== ============ ============ ==================
0          37,577       39,380       30 min
1          8,938        9,820        42 min
2          7,171        (draft end)  40 min
3          646          1,335        30 min
4          197          757          17 min
5          105          420          10 min
6          105          308          10 min
========== ============ ============ ==================

The r3 column after iteration 1 is its finishing stage, which had started again from iteration 0 on the
draft. The first five iterations took 2 h 49 min, and the violations fell about twice as fast as r3's from
iteration 3 on. Iterations 5 and 6 both left 105.

Iteration 7 left 84 violations. The router's memory rose to 36 GB during iteration 0, as on r3, and peaked
at 43.1 GB in iteration 1. At 05:18, in iteration 8, the kernel's out-of-memory handler killed it (``Out of
memory: Killed process ... openroad.bin ... anon-rss:37282916kB``), while the project's duplicate-code check
and two dry runs of make were started beside it. With 37 GB held by the router, the machine had about 10 GB
left, and the route lost its 3 h 18 min of work, since the stage writes no database before it ends. r4
therefore has no routed database. Its repaired global route (``build/r4/6_1_global.odb``) is kept as the
restart point. Nothing at all may run beside the detailed route on this machine, not even a short check.

========== ============ ============ ==================
iteration  r4           r3           r4 elapsed
========== ============ ============ ==================
7          84           (killed)     10 min
8          (killed)
========== ============ ============ ==================

r5 is r4's placed database taken through the clock tree again with ``CTS_BUFFER_DISTANCE_UM = 60`` (commit
a4dcacb), up to its global route, so that the next session can start its detailed route. Its global
route has no overflow (M2 36.5%, M3 35.9%, M7 0.8% of capacity in use) and repairs to -2.9 ps setup at SS
and +9.6 ps hold at FF (global route before repair: -58.5 ps and -13.8 ps), inside the detailed route's
limits of -30 and -10 ps. Its detailed route was not started: it takes more than three hours, and
``build/r5/6_1_global.odb`` is its restart point.

Probes that failed
------------------

Two probes were run beside r4's early stages and stopped. Neither changed the flow.

- Router memory. The router's memory grows from 5 GB after track assignment to 36 GB during iteration 0 and
  stays there. r3's global route was routed again in a scratch folder with ``MALLOC_ARENA_MAX=2``, to see
  whether freed memory held by the allocator's per-thread arenas made up the growth. Pin access then took
  1 min 28 s instead of 9 s, and memory reached 10 GB while the guides were still being read (3.7 GB
  before), so the probe was stopped after 7 minutes. The growth is the router's own data.
- APB domain in the south-west corner. r3's clock-tree database shows why the APB tree breaks the slew
  limits: the APB flops are spread from x = 24 to 224 um, since the staging registers are placed toward the
  contexts in the slot fence, and three level-2 nets of the APB tree span 91 to 144 um with a single distant
  sink each (the APB reset synchronizer at x = 24 um on a net driven from x = 120 um, a staging flop at
  x = 224 um on one driven from x = 160 um). Keeping the 240 cells of u_apb and u_apb_reset_sync in the
  south-west corner was tried on r4's power-grid database at THREADS=4. With an inclusive region of
  34 x 73 um the detailed placer crashed (signal 11 in ``dpl::PlacementDRC::checkPadding``). With an
  exclusive region of 20 x 40 um global placement diverged (GPL-0305). The APB tree is therefore unchanged.
- Clock tree buffer distance. After its tree, r4 had 29 clock-tree pins over the 320 ps slew limit at SS
  on placement parasitics, all of them inputs of the core tree's leaf buffers (up to 393 ps on
  ``clkbuf_leaf_14_clk_regs/A``), and 24 of the tree's nets span 80 to 182 um. The tree was built once more
  from r4's placed database in a scratch folder with ``-distance_between_buffers 60`` added to
  ``clock_tree_synthesis``, up to the tree's timing repair, and that probe reported no clock pin over the
  limit. The two figures were not read alike: the 29 pins come from a session that estimated clock wires
  with the platform's resistance, the probe's 0 from the tree stage's own session, which estimates them on
  M5 (``set_wire_rc -clock -layer M5``). Read alike afterwards, r4's tree, r4's repaired tree and r5's
  repaired tree (below) all have 0 clock pins over the limit with the M5 estimate and the same 29 pins at
  the same slews with the platform's, so the probe showed no change of clock slew. Which estimate the
  extracted route follows is not known until r4 or r5 is routed.

  The setting went into the flow (commit a4dcacb, ``CTS_BUFFER_DISTANCE_UM = 60``) on the probe's reading,
  before the mistake was found, and r5 was built with it from r4's placed database:

  ================================== ========== =======================
  figure                             r4         r5 (buffer every 60 um)
  ================================== ========== =======================
  clock buffers in the register tree 879        861
  setup at SS before repair          -82.5 ps   -101.4 ps
  hold at FF before repair           -79.2 ps   -86.8 ps
  setup at SS after repair           -10.3 ps   -0.6 ps
  hold at FF after repair            +7.6 ps    +9.9 ps
  clock tree stage                   4,815 s    2,273 s
  ================================== ========== =======================

  The setting stays, for r5's repaired timing, but its reason is that single comparison and not clock slew.
