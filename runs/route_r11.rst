Run r11: make signoff from a clean checkout of the current flow, SIGNOFF PASS
============================================================================

Run r11 is ``make signoff SIGNOFF_CORES="14 --record"`` in a fresh clone of commit e4278eb into an empty
build folder, with the settings' thread counts (THREADS=8, DETAIL_ROUTE_THREADS=12), started at 20:31:43 on
2026-12-25 on a machine of the same kind as r9's and r10's (15 cores, 48 GB). Commit e4278eb holds the
repaired RTL and the flow of commit 09a7777 (the ECO's hold margin of 12 ps and the bus plan's narrowed walk
lookup pattern); the commits after 09a7777 change run records and documents only. The command ran alone on
the machine, except for the hand-off views, which ``make -k views views-check views-check-bad
layout-picture`` built in the same clone from 23:58 to 00:09 once the GDS was written. Figures are from the
stage logs, ``build/flow/*.time``, the sign-off run's report and ``build/flow/views/compare.rpt``.

Every stage repeated r9's figures (runs/route_r9.rst) up to the detailed route, and r10's from the ECO on:
the same cell count, the same worst slack before and after each repair, the same violation count after each
of the detailed route's eight iterations (36,427, 7,452, 6,149, 468, 34, 1, 1, 0), the same ECO results and
the same final slack. Only the times differ.

============================== ================== =============================================================
stage                          time, peak memory  r11
============================== ================== =============================================================
synthesis                      103 s, 0.4 GB      65,428 cells, SLVT 2.7%
floorplan, scan swap, grid     96 s, 1.7 GB
global placement, scan stitch  309 s, 2.1 GB
placement repair               309 s, 2.5 GB      -7.7 ps setup, +9.6 ps hold after, as r9
clock tree with repair         1,785 s, 2.8 GB    -62.6 ps before repair, +9.9 ps after; hold +20.5 ps SS,
                                                  +9.0 ps FF, as r9
global route and repair        2,095 s, 4.2 GB    no overflow; -44.8 ps before repair, +2.2 ps after; hold
                                                  +10.0 ps FF, as r9
route-shift                    148 s, 2.9 GB
detailed route                 5,308 s, 42.6 GB   0 violations after 8 iterations at 12 threads (21:52 to
                                                  23:21)
threshold-swap ECO             531 s, 4.5 GB      1,062 cells to SLVT for setup; cells made slower for hold
                                                  as r10
applying the swaps             12 s, 1.0 GB
hold ECO, placement            199 s, 5.7 GB      mode shift; 6 hold buffers, as r10
hold ECO, two routes           177 s and 1,104 s  the first stopped by DRT-1231 as in r9 and r10, the second
                                                  ended with no violation (39.0 GB peak)
final                          173 s, 3.7 GB      +7.7 ps setup at SS, +11.4 ps hold at FF in the flow's
                                                  session, as r10
GDS                            15 s               23:57:52
own checks                     about 14 min       all pass (table below), 23:58 to 00:12
whole sign-off run             2,727 s at -j 14   SIGNOFF PASS, 28 classes passed (00:12:03 to 00:57:30)
============================== ================== =============================================================

From the start of ``make signoff`` at 20:31:43 to the verdict at 00:57:30 took 4 h 26 min in one command,
and ``make signoff`` exited 0.

Own checks
----------

============================== ===================================================================
own check                      r11
============================== ===================================================================
scan shift, every chain        pass: 16 chains, 96 bits each; the run with chain 7 broken fails on
                               chain 7 alone (57 mismatches)
clock report                   pass; the report with a figure that is not a number fails
bus report                     pass, every bus with its planned bits; its two runs on bad inputs
                               fail as they should
SLVT share                     pass, 5.4% (4,377 of 81,353 cells; limit 35%); the run with a limit
                               of 0% fails
four-state reset, final netlist pass: 86 samples in reset, 216 after, no violation; the copy with
                               the fill port's valid flop fed back fails (760 violations)
hand-off views and their check pass (``make views views-check views-check-bad``): the abstract leaves
                               the sensor keep-out open on M1 to M4 over 31.0 x 31.5 um; mode func
                               reads +7.7 ps setup and +24.1 ps hold at the slow corner and +5.5 ps
                               hold at the fast corner; the bad copy fails on all three of its faults
============================== ===================================================================

Sign-off
--------

The whole sign-off run (``signoff run signoff/pmh.toml -D build=build/flow -j 14 --record``, signoff 1.6d)
ended in ``SIGNOFF PASS pmh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Its figures are those of r10's sign-off run:

- setup +7.7 ps at SS in mode func (``u_walk_slots.g_slot[1].control[175]`` to
  ``g_cache[0].u_psc.upper_row_valid[5]``);
- hold +4.3 ps at FF in both modes, on ``mem_rsp_valid`` to ``u_mem_port.response_data[53]``, +14.2 ps at TT
  and +24.6 ps at SS;
- IR drop 1.15% (8.07 mV) on VDD and 0.97% (6.81 mV) on VSS, fed over the M9 pins;
- register clock-pin slew 39.1 ps at worst at TT;
- power 82.3 mW at TT on the workload run, 61.8 mW of it the macros' figures from their Liberty;
- routing with no open, short or rule violation and no net above M7; DRC on 132 of the die's 660 windows, as
  the tool draws them; LVS clean (the kit has no LVS deck, so the tool traces the GDS's metal to the cells'
  pins);
- bench 1.706 cycles per translation, hit latency 5 cycles, restart latency 4 cycles; die 64,783 um2.

The recorded figures that ``--record`` wrote to the clone's ``runs/signoff.csv`` are identical to the
committed file of r10, and ``make layout-picture`` drew a ``doc/layout.png`` identical to r10's byte for byte.

Notes of the run that stay open
-------------------------------

- Class mutants passed with a note of one survivor: mutant 106 holds ``gate_reset || hit_new`` at 1 in the
  clock-gate enable of walk slot 9, which keeps that slot's clock gate open. The slot's next state is its
  current state whenever the gate is closed, so the mutant changes no function as read from the RTL
  (runs/rtl_freeze.rst); no proof of that was run, and no test checks that an idle slot's clock is gated.
- Class rtl compared 46,247 of 46,540 points by proof and 293 by 20,000 random cycles, and only with
  ``scan_en`` at 0.
- Power and IR drop rest on the fakeram macros' Liberty figures, and paths through the macros on their
  typical-only timing; they are estimates.

Release run
-----------

``signoff run signoff/pmh.toml --release -D build=build/flow -j 14 --out build/so_release`` on r11's build
folder, in the clone brought to commit 94a01da (this record, with ``signoff/pending`` listing nothing), ran
alone from 01:25:56 to 02:12:37 on 2026-12-26 and ended in ``SIGNOFF PASS pmh: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``; the record class, which a release compares with
``runs/signoff.csv``, passed 19 of 19 items. A first try of the same run beside a CI run was stopped by the kernel's
out-of-memory killer after five minutes, so the release run needs the machine to itself.
