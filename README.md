# Kilrush-PMH

Kilrush-PMH is the page-miss handler of one four-core module of a virtualized x86 server CPU. It takes L2
TLB misses from four request ports, walks the guest, hypervisor-managed and nested page tables through a
credit-based port to the module cache, and answers on four fill ports with translations or faults. Three
paging-structure caches (guest, hypervisor and nested), each in four 256x128 and one 64x256 SRAM macro,
hold directory and upper-level entries. The block is one flat level, `pmh`, in ASAP7 at 800 MHz.

The block is signed off. Run r12, one `make signoff` from a clean checkout of commit e0d717c into an empty
build folder, ended in SIGNOFF PASS (signoff 1.6d, 28 classes passed) with every own check passing, as the
statement of work, section Verification and sign-off, asks (runs/route_r12.rst); run r11 had done the same
at commit e4278eb, which holds the same RTL, constraints and flow with the bench before its refill test
(runs/route_r11.rst). `signoff/pending` lists no open item. Release 1.0 is commit 94a01da: the release run
(`signoff run signoff/pmh.toml --release`) on r11's build ended in SIGNOFF PASS with 29 classes passed.

![floorplan](doc/floorplan.png)

The floorplan of run r5 (RTL of commit d2906f6, floorplan of commit 9213c8d with the 60 um sensor column,
which r6 keeps), drawn from its placed database by `scripts/layout_picture.py` (`make floorplan-picture`). The guest (green),
hypervisor (blue) and nested (purple) caches each have four directory macros and one upper-level macro.
Placement and M1-M4 are blocked in the red sensor keep-out, and the orange outline is the fence of the walk
slots, contexts and scheduler. Grey shading gives the density of the placed standard cells and orange that
of the fenced cells. The ticks on the west, east and south edges are the signal pins. The routed layers of
r11's final database (the repaired RTL, after both ECOs) are drawn lightly over the same floorplan in [doc/layout.png](doc/layout.png)
(`make layout-picture`).

## Targets and results

The physical figures are those of run r11, `make signoff` from a clean checkout of commit e4278eb into an
empty build folder, and of its whole sign-off run on that database, which ended in SIGNOFF PASS
(runs/route_r11.rst). Runs r9 (the same flow with an ECO hold margin of 5 ps, SIGNOFF FAIL on one hold path)
and r10 (r9 resumed from its detailed route with the margin of 12 ps, SIGNOFF PASS) gave the same figures
where a row names them (runs/route_r9.rst). The three bench figures are measured on the repaired RTL by the
bench class of r11's sign-off run. Run r12, the same `make signoff` at commit e0d717c, repeated every figure
of the table (runs/route_r12.rst).

| target (statement of work, section Targets) | measured | run | state |
|---|---|---|---|
| core clock 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | +7.7 ps at SS in mode func after the threshold-swap ECO, extracted (r9: +8.1 ps with the smaller hold margin) | r11 sign-off | met |
| hold at FF with 10 ps uncertainty | +4.3 ps at FF in both modes, on the input mem_rsp_valid to u_mem_port.response_data[53]; +14.2 ps at TT, +24.6 ps at SS (r9, with the ECO's hold margin of 5 ps: -0.5 ps on that path; cause in runs/route_r9.rst) | r11 sign-off | met |
| request port to leaf read at the memory port on a directory hit, at most 6 cycles | 5 cycles | bench run `latency`, r11 sign-off | met |
| restart leaf to first guest-root cache read, at most 5 cycles | 4 cycles with no competing walk, and at most 5 in test `restart_order` with two restarts behind a fill | bench runs `latency` and `restart_order`, r11 sign-off | met |
| one translation every 2 cycles with 16 walks in flight | 1.706 cycles per translation | bench run `workload`, r11 sign-off | met |
| starting utilization 50% | 50.0% of a 436.5 x 145.5 um core (3.00:1) | scripts/check_floorplan.py on the place_9 database; runs/rtl_freeze.rst | met |
| SLVT at most 35% of cells | 5.4% (4,377) of the 81,353 cells of r11's final netlist | own check on r11 | met |
| sensor keep-out 25 x 25 um at 40%, no cells or M1-M4 within 3 um | blockages in place, no cell, row or M1-M4 wire inside; the abstract open there on M1 to M4 over 31.0 x 31.5 um | scripts/check_floorplan.py; views check on r11 | met |
| M1-M7 signal, M8-M9 power only | no net above M7, supplies on M9 | r11 sign-off (routing) | met |
| static IR drop at most 3% per rail | 1.15% (8.07 mV) on VDD and 0.97% (6.81 mV) on VSS, fed over the M9 pins | r11 sign-off | met |
| clock-pin slew at TT at most 60 ps (locked limits) | 39.1 ps at worst over the 14,416 register clock pins, in both modes | r11 sign-off (clocks) | met |
| DRC, LVS and routing on the final GDS and database | all pass (DRC on 132 of 660 windows, as the tool draws them) | r11 sign-off | met |
| about 50,000 cells (statement of work, section Size; an estimate) | 65,428 synthesized cells with 16 walk slots; the specification now plans about 65,000 and gives the reason (section Size) | r11 (synthesis) | planned size corrected |
| port budgets (west 500 ps, east 680 ps, south 4 ns) | in the SDCs for every port in both modes, as the locked limits give them; the sdc, constrained and exceptions checks pass | r11 sign-off | met |
| outline fixed at RTL freeze (core 436.5 x 145.5 um) | die 438.6 x 147.7 um, 64,783 um2, inside the goal of 64,700 to 64,850 um2 | r11 sign-off (goals) | met |
| routed buses match the bus plan (statement of work, section Bus plan) | all nine buses with their planned bits found, at least half their wire in the band and positive slack (r9's `make signoff` ran the walk lookup's old pattern and failed on 83 bits for 82) | bus report on r11's final database | met |

The RTL is frozen (runs/rtl_freeze.rst). Six repairs followed from tests with legal input that the RTL
failed, each recorded there with the bench test that fails before it: a pending acknowledgement per port
in place of a wait at decode, a second acknowledged command that waits in its own port's buffer, a slot
limit that leaves a slot to every port, fills and walk lookups that have waited a cycle served ahead of new
lookups at the three cache ports, the restart redirect that has waited served first, and a core request
synchronizer that resets to 1. Three earlier changes were made for reasons from the routed runs: the guest, hypervisor and nested caches copy the accessed row of their
valid and pLRU state at the macro read edge, which takes the 256-set select out of the compare cycle
(runs/route_12.rst); the scheduler and the entry check select slots through balanced and-or trees, since
the fill select was mapped as a chain of eight AO cells on flow_d60e93e's worst path (proved equal by
`make rtl-equiv`, for the scheduler at commit ad81d02, before its repairs); and the upper-level pLRU bits are one packed vector, since synthesis had named set s
`upper_lru[63-s]` and the RTL check, which pairs registers by name, reported all 216 of them different.

## State

Run r11 is `make signoff SIGNOFF_CORES="14 --record"` from a clean checkout of commit e4278eb, which holds
the flow of commit 09a7777, into an empty build folder (runs/route_r11.rst). It ran as one command on this
machine (15 cores, 48 GB) from 20:31 on 2026-12-25 to 00:57 on 2026-12-26, 4 h 26 min, and every stage
repeated r9's figures up to the detailed route and r10's from the ECO on. It ended in `SIGNOFF PASS pmh: 28
passed` with setup +7.7 ps at SS and hold +4.3 ps at FF, and `make signoff` exited 0. Every own check passed
with its run on a bad input failing: scan shift of all 16 chains, the clock report, the bus report, the SLVT
share (5.4%) and the four-state reset check of `6_final.v`. The hand-off views, built from r11's final
database beside the own checks, pass `make views-check` and `make views-check-bad`.

Commit e0d717c adds a test to the bench's `caches` case and changes no RTL, constraint or flow file: it
checks the refill of a tag that is already cached. In every way of both levels of the guest, hypervisor and
nested caches, two walks refill one tag, the second finds it in the way that the first took, and a last
barrier looks up every tag of the full set, whose reads show a refill written to another way as an evicted
tag. The case has 1,097 requests, so a tag comes back on its port in a later barrier, which the generator,
the model's tests and the bench allow and check. A fault that writes such a refill to the pLRU victim, in
any of the four directory ways or the two upper-level ways, fails the `errors` run: each of the six was run
once on a copy of the RTL, outside the repository, and each failed on the read count of the last barrier in
the guest, hypervisor and nested caches (the statement blanked at rtl/pmh_psc.sv line 553 among them).

Run r12 is the same `make signoff` line from a clean checkout of commit e0d717c into an empty build folder,
on a machine that held no earlier build (runs/route_r12.rst). It ran as one command from 19:56 to 23:34 on
2026-12-26, 3 h 38 min, CI sharing the machine for its first 14 minutes, and every stage repeated r11's
figures. It ended in `SIGNOFF PASS pmh: 28 passed`, with the bench (16 of 16) and the gate-level simulation
of the bench on both netlists (24 of 24) running the new case, mutants 30 of 30 and 19 of 20 caught, and
`make signoff` exited 0. Every own check passed with its run on a bad input failing, and the hand-off views
built from r12's final database pass `make views-check` and `make views-check-bad`. The recorded figures
and the layout picture came out identical to r11's. The block is therefore signed off at commit e0d717c;
the commits after it change run records and documents only.

Notes that the sign-off run printed and that stay as weaknesses: one mutant survives (it keeps walk slot
9's clock gate open, which changes no function as read from the RTL; no proof was run and no test checks
the gating), the RTL match rests on 20,000 random cycles for 293 of its 46,540 points, and power, IR drop
and the macro paths rest on the fakeram macros' typical-only Liberty figures.

The runs before it:

Run r9 is `make signoff SIGNOFF_CORES="14 --record"` from a clean checkout of commit 376531a, which holds
the repaired RTL, into an empty build folder (runs/route_r9.rst). It ran as one command on this machine (15
cores, 48 GB) from 12:48 to 17:46 on 2026-12-25, 4 h 58 min: 1 h 11 min to the detailed route, 1 h 46 min
in a detailed route that ended with no violation after eight iterations at 12 threads (43.2 GB peak), both
ECOs, the final database and GDS, the own checks and a sign-off run of 3,567 s at 14 cores. Every stage
repeated the figures of run r8 (runs/route_r8.rst), which had been stopped and resumed across machines.
Setup closed at +8.1 ps at SS after the threshold-swap ECO (`make eco`), which moves no cell or wire, and
the hold ECO of mode shift (`make eco-hold`) placed 6 hold buffers on the scan inputs' paths.

The sign-off run passed 27 classes, among them routing, DRC, LVS, gate-level simulation, equivalence, the
RTL match, crossings, electrical, IR drop, the SDC and constraint checks, the bench and the goals, and
failed the slack class on one path: hold -0.5 ps at FF in both modes from the input `mem_rsp_valid` to
`u_mem_port.response_data[53]`, 1 of 30,212 endpoints. The ports' delays are given against a reference
clock pin at the mean clock arrival; sign-off picks it with one corner loaded, and the flow, with the slow
and the fast corner loaded together, had picked a pin 6.5 ps later at FF, so the ECO, which repairs hold
to a margin of 5 ps, read +5.95 ps on that path. Its margin is now 12 ps (commit 09a7777). Of the own
checks, scan shift, the clock report, the SLVT share and the four-state reset check of the final netlist
passed, and the bus report failed: the plan's pattern for the walk lookup also matched the nested tile's
`walk_waited` flag of the arbiter repair. The pattern now names the bus's own registers (commit f29cef2),
and the report with it on r9's final database passes. The hand-off views were built from r9's final
database and pass `make views-check`, with the abstract open over the sensor keep-out on M1 to M4.

Run r10 is the same `make signoff` line in a clone of commit 09a7777, which holds both changes, with a copy
of r9's build folder: the stage stamps matched up to the detailed route, so it went on from the ECO. Its
ECO with the 12 ps margin made 1,473 cells slower for hold, and the run ended at 19:29 in `SIGNOFF PASS pmh:
28 passed` with setup +7.7 ps at SS and hold +4.3 ps at FF, and every own check passed, the bus report among
them. The hand-off views were built from r10's final database and pass `make views-check`, with the abstract
open over the sensor keep-out on M1 to M4. r10 did not start from a clean checkout.

The testbench's figures are in doc/results.rst and the integration notes in doc/integration.rst. Both ECO
stages, the threshold swaps and the hold and clock-pin ECO, run in every build of the flow, and no ECO
script or metal patch was written for one database alone.

Earlier builds are recorded in runs/: route_b1 (runs/route_b1.rst, runs/signoff_b1.rst) was the first
routed database of the row-copy RTL, r3 and r4 (runs/route_r3.rst, runs/route_r4.rst) tried the wider
sensor column and the one-stage detailed route, and r5 (runs/route_r5.rst, runs/signoff_whole_r5.rst,
runs/eco_hold_r5.rst) was the first whole sign-off run of the current RTL. Placement repeats exactly at 2,
4 and 8 threads (runs/route_r5.rst, runs/repeat_1.rst), and r6's clock tree repaired to the same -0.6 ps as
r5's. Stage times are in runs/flow_time.rst. Figures that rest on the fakeram abstracts and their
typical-only timing are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pmh.sv` is the top |
| `tb/` | the self-checking top-level bench and the SRAM behavioural models |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/cases/` | generated bench cases (expected fills from the model) |
| `flow/` | constraints by mode and the OpenROAD and Yosys stages |
| `scripts/` | the project's own checks (floorplan, reset X, scan shift, clock and bus reports) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the installed tools of the machine: Yosys (with `read_slang`), OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout, Python 3.11, GNU make, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a run of `signoff run signoff/pmh.toml` that
ends in SIGNOFF PASS signs the block off.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off function group on the RTL (lock, design, bench, coverage, mutants), the model's
tests and a regeneration check of the cases, the four-state reset check on the RTL and its check on a bad
copy, and the flow through placement with `scripts/check_floorplan.py` and `signoff run --early` on the
placed database. `make signoff` builds every stage to GDS, runs the own checks on the final database and
netlist (scan shift simulation of every chain, clock skew and insertion report, bus report, four-state
reset check of `6_final.v` with the kit's cell models and the testbench's macro models, each with its run
on a bad input) and then the whole sign-off.
