Run r12: make signoff from a clean checkout with the refill test in the bench, SIGNOFF PASS
===========================================================================================

Run r12 is ``make signoff SIGNOFF_CORES="14 --record"`` in a fresh clone of commit e0d717c into an empty
build folder, with the settings' thread counts (THREADS=8, DETAIL_ROUTE_THREADS=12), started at 19:56:51 on
2026-12-26 on a machine of the same kind as r11's (15 cores, 48 GB) that held no earlier build. Commit
e0d717c holds the RTL, constraints and flow of commit e4278eb (r11, runs/route_r11.rst) and a bench whose
``caches`` case checks that a second refill of a cached tag writes the way that holds it. The CI run of the
same commit shared the machine for the first 14 minutes (synthesis to placement), and the hand-off views
(``make -k views views-check views-check-bad layout-picture``) were built in the same clone beside the own
checks, from 22:46 to 22:55. Figures are from the stage logs, ``build/flow/*.time``, the sign-off run's report
and ``build/flow/views/compare.rpt``.

Every stage repeated r11's figures: the same cell count, the same worst slack before and after each repair,
the same violation count after each of the detailed route's eight iterations (36,427, 7,452, 6,149, 468, 34,
1, 1, 0), the same ECO results and the same final slack. Only the times differ.

============================== ================== =============================================================
stage                          time, peak memory  r12
============================== ================== =============================================================
synthesis                      65 s, 0.4 GB       65,428 cells, SLVT 2.7%
floorplan, scan swap, grid     75 s, 1.7 GB
global placement, scan stitch  242 s, 2.1 GB
placement repair               231 s, 2.5 GB
clock tree with repair         1,409 s, 2.8 GB    -62.6 ps before repair, +9.9 ps after; hold +20.5 ps SS,
                                                  +9.0 ps FF, as r11
global route and repair        1,397 s, 4.2 GB    no overflow; -44.8 ps before repair, +2.2 ps after; hold
                                                  +10.0 ps FF, as r11
route-shift                    132 s, 2.9 GB
detailed route                 4,791 s, 42.7 GB   0 violations after 8 iterations at 12 threads (20:56 to
                                                  22:16)
threshold-swap ECO             395 s, 4.5 GB      1,062 cells to SLVT for setup; 1,436, 36 and 1 cells made
                                                  slower for hold, as r11
applying the swaps             9 s, 1.0 GB
hold ECO, placement            171 s, 5.7 GB      mode shift; 6 hold buffers, as r11
hold ECO, two routes           160 s and 937 s    the first stopped by DRT-1231 as in r11, the second ended
                                                  with no violation (38.2 GB peak)
final                          143 s, 3.7 GB      +7.7 ps setup at SS, +11.4 ps hold at FF in the flow's
                                                  session, as r11
GDS                            15 s               22:46:29
own checks                     about 11 min       all pass (table below), 22:46 to 22:57
whole sign-off run             2,223 s at -j 14   SIGNOFF PASS, 28 classes passed (22:57:36 to 23:34:39)
============================== ================== =============================================================

From the start of ``make signoff`` at 19:56:51 to the verdict at 23:34:39 took 3 h 38 min in one command,
and ``make signoff`` exited 0.

Own checks
----------

================================ ===================================================================
own check                        r12
================================ ===================================================================
scan shift, every chain          pass: 16 chains, 96 bits each; the run with chain 7 broken fails on
                                 chain 7 alone
clock report                     pass; the report with a figure that is not a number fails
bus report                       pass, every bus with its planned bits; its two runs on bad inputs
                                 fail as they should
SLVT share                       pass, 5.4% (4,377 of 81,353 cells; limit 35%); the run with a limit
                                 of 0% fails
four-state reset, final netlist  pass: 86 samples in reset, 216 after, no violation; the copy with
                                 the fill port's valid flop fed back fails (760 violations)
hand-off views and their check   pass (``make views views-check views-check-bad``): mode func reads
                                 +7.7 ps setup and +24.1 ps hold at the slow corner and +5.5 ps hold
                                 at the fast corner, as r11; the bad copy fails on all three of its
                                 faults
================================ ===================================================================

Sign-off
--------

The whole sign-off run (``signoff run signoff/pmh.toml -D build=build/flow -j 14 --record``, signoff 1.6d)
ended in ``SIGNOFF PASS pmh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Its figures are those of r11's sign-off run:

- setup +7.7 ps at SS in mode func;
- hold +4.3 ps at FF in both modes, on ``mem_rsp_valid`` to ``u_mem_port.response_data[53]``, and +24.6 ps
  at SS;
- IR drop 1.15% (8.07 mV) on VDD and 0.97% (6.81 mV) on VSS;
- register clock-pin slew 39.1 ps at worst at TT, no pin of 14,416 over the limit;
- power 82.3 mW;
- bench 16 of 16 items, gate-level simulation 24 of 24 items (the bench's runs on the synthesized and the
  final netlist, the new ``caches`` case among them), mutants 30 of 30 and 19 of 20 caught;
- bench 1.706 cycles per translation, hit latency 5 cycles, restart latency 4 cycles; die 64,783 um2.

The recorded figures that ``--record`` wrote to the clone's ``runs/signoff.csv`` are identical to the
committed file of r11, and ``make layout-picture`` drew a ``doc/layout.png`` identical to r11's byte for byte.

Notes of the run that stay open
-------------------------------

- Class mutants passed with a note of one survivor, mutant 106, as in r11 (runs/route_r11.rst): it keeps walk
  slot 9's clock gate open, no proof of its effect was run, and no test checks that an idle slot's clock is
  gated.
- Class rtl compared 293 of 46,540 points by 20,000 random cycles rather than by proof, and only with
  ``scan_en`` at 0.
- Power and IR drop rest on the fakeram macros' Liberty figures, and paths through the macros on their
  typical-only timing; they are estimates.
- No release run (``--release``) was made on r12's build; release 1.0 remains commit 94a01da on r11's build.
