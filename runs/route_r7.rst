Run r7: make signoff from a clean checkout on the repaired RTL
=============================================================

Run r7 is ``make signoff SIGNOFF_CORES="14 --record"`` in a fresh clone of commit 33af4e0, which holds the
six repairs of runs/rtl_freeze.rst (section Repairs after the freeze), into an empty build folder, with
the settings' thread counts (THREADS=8, DETAIL_ROUTE_THREADS=12). It started at 19:05 on 2026-12-24. Until
the detailed route it shared the machine with two CI runs, the function group's mutation runs and bench
simulations. Figures are from the stage logs and ``build/flow/*.time``.

============================== ================== ============================================= ============
stage                          time, peak memory  r7                                            r6
============================== ================== ============================================= ============
synthesis                      134 s, 0.4 GB      65,030 cells (14,416 flops, 81 clock gates)   65,202 cells
floorplan, scan swap, grid     162 s, 1.7 GB
global placement, scan stitch  568 s, 2.1 GB
placement repair               449 s, 2.5 GB      -5.9 ps setup, +9.6 ps hold (1,537 endpoints
                                                  before repair)
clock tree with repair         5,020 s, 2.8 GB    -83.4 ps on 2,244 endpoints before repair,     -0.6 ps,
                                                  -21.0 ps after (one endpoint), hold +14.6 ps  1,221 s
                                                  SS and +8.6 ps FF, 34,418 um2 (54%)
global route and repair        2,377 s, 4.4 GB    no overflow; -67.9 ps on 526 endpoints        686 s
                                                  before repair, +7.9 ps after, hold +9.5 ps FF
route-shift                    260 s, 2.8 GB      mode-shift hold from -63.4 to +45.5 ps FF     153 s
detailed route, iteration 0    3,021 s, 38.1 GB   37,779 violations, then stopped               8,446 s
============================== ================== ============================================= ============

The clock-tree stage took four times r6's. Its setup repair worked through 2,244 violating endpoints in
about 700 moves, and the worst endpoints during the repair were a slot's pointer
(``u_walk_slots.g_slot[8].pointer[9]``) and the valid bits of a cache (``g_cache[1].u_psc.dir_valid``),
whose paths pass the cache port arbiters that the repairs changed. r6's unrepaired figures were not kept,
so the two runs' starting points cannot be compared. The global route's repair likewise started from -67.9 ps at
``g_cache[1].u_psc.dir_row_valid[38]``. Both repairs ended with setup met within the stage margins, so the
repaired RTL times at 800 MHz through the global route, but the stages up to the detailed route took 2 h 30
min against r6's 45 min. With r6's later stages (detailed route 2 h 21 min, ECOs, final, GDS, own checks
and a 55-minute sign-off run), ``make signoff`` on the repaired RTL is estimated at about 6 h 40 min,
which is longer than a session leaves for it. How much of the clock tree's time came from the shared
machine was not measured.

The repair at the clock tree also left a chain of about 45 ``rebuffer`` BUFx2 cells on the net from
``g_req_port[0].u_req_port.head_data[71]`` to decode. A scratch timing run on ``5_cts.odb`` with
placement parasitics (not the flow's own report) read -45.2 ps on that path to
``u_req_decode.decoded_command[0]``, with about 1 ns of the chain in it and 792 ps of hold slack, so the
chain does not serve hold. The flow's own reports after the global route's repair did not name the path.

The detailed route started at 21:34 at 12 threads. Its iteration 0 took 50 minutes (r6: 21 minutes
alone), of which the first 25 shared the machine with a CI run, and left 37,779 violations (r6: 38,150),
11,676 of them M2 end-of-line keep-outs::

    [INFO DRT-0199]   Number of violations = 37779.
    [INFO DRT-0267] cpu time = 09:16:46, elapsed time = 00:50:21, memory = 35973.45 (MB), peak = 38121.79 (MB)

The run was stopped at 22:28, after iteration 0, so that the session's work could land within its time.
The ECOs, the final database, the GDS, the own checks and the whole sign-off run were not reached, so
r7 decides nothing about sign-off. Its databases through the global route are kept outside the
repository for the next run to compare against.
