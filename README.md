# Kilrush-PMH

Kilrush-PMH is the page-miss handler of one four-core module of a virtualized x86 server CPU. It takes L2
TLB misses from four request ports, walks the guest, hypervisor-managed and nested page tables through a
credit-based port to the module cache, and answers on four fill ports with translations or faults. Three
paging-structure caches (guest, hypervisor and nested), each in four 256x128 and one 64x256 SRAM macro,
hold directory and upper-level entries. The block is one flat level, `pmh`, in ASAP7 at 800 MHz.

The block is **not signed off**. The state of each target is in the table below, and every open item is
listed in `signoff/pending`.

![floorplan](doc/floorplan.png)

The floorplan of run r5 (RTL of commit d2906f6, floorplan of commit 9213c8d with the 60 um sensor column),
drawn from its placed database by `scripts/layout_picture.py` (`make floorplan-picture`). The guest (green),
hypervisor (blue) and nested (purple) caches each have four directory macros and one upper-level macro.
Placement and M1-M4 are blocked in the red sensor keep-out, and the orange outline is the fence of the walk
slots, contexts and scheduler. Grey shading gives the density of the placed standard cells and orange that
of the fenced cells. The ticks on the west, east and south edges are the signal pins. The routed layers of
r5's final database are drawn lightly over the same floorplan in [doc/layout.png](doc/layout.png)
(`make layout-picture`).

## Targets and results

| target (statement of work, section Targets) | measured | run | state |
|---|---|---|---|
| core clock 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | r5 after the threshold-swap ECO, extracted: +7.3 ps at SS in mode func, +815.7 ps in mode shift | runs/signoff_whole_r5.rst (whole sign-off run on r5, commit 3aee317) | met on r5 |
| hold at FF with 10 ps uncertainty | r5 after the threshold-swap ECO: +4.8 ps at FF in mode func; mode shift -63.0 ps at SS and -55.4 ps at FF on 8 scan-input paths, which the hold ECO (`make eco-hold`) buffers to +30.8 ps in the flow; its detailed route has not yet ended clean (221 M1 and 443 M2 spacing violations that three iterations left) | runs/signoff_whole_r5.rst, runs/eco_hold_r5.rst | open in mode shift |
| request port to leaf read at the memory port on a directory hit, at most 6 cycles | 5 cycles | bench run `latency` under `signoff run --only bench` | met |
| restart leaf to first guest-root cache read, at most 5 cycles | 4 cycles | bench run `latency` | met |
| one translation every 2 cycles with 16 walks in flight | 1.706 cycles per translation | bench run `workload` | met |
| starting utilization 50% | 50.0% of a 436.5 x 145.5 um core (3.00:1) | scripts/check_floorplan.py on the place_9 database; runs/rtl_freeze.rst | met |
| SLVT at most 35% of cells | 5.6% of the 81,781 cells of r5's final netlist | own check on r5, runs/signoff_r5.rst | met |
| sensor keep-out 25 x 25 um at 40%, no cells or M1-M4 within 3 um | blockages in place, no cell, row or M1-M4 wire inside | scripts/check_floorplan.py | met at placement |
| M1-M7 signal, M8-M9 power only | flow settings and placed database | scripts/check_floorplan.py | met at placement |
| static IR drop at most 3% per rail | 0.83% (5.81 mV) on VDD and 0.78% on VSS of r5, fed over the M9 pins | runs/signoff_whole_r5.rst | met on r5 |
| clock-pin slew at TT at most 60 ps (locked limits) | 72.8 ps on 1 of 14,363 register clock pins of r5, the APB reset synchronizer's output flop; the hold ECO's stage gives it a leaf buffer, not yet routed | runs/signoff_whole_r5.rst, runs/eco_hold_r5.rst | open |
| DRC, LVS and routing on the final GDS and database | all pass on r5 after the threshold-swap ECO (DRC on 132 of 660 windows, as the tool draws them) | runs/signoff_whole_r5.rst | met on r5 |
| about 50,000 cells (statement of work, section Size; an estimate) | 64,981 synthesized cells with 16 walk slots (65,420 at the freeze); the specification now plans about 65,000 and gives the reason (section Size) | runs/route_12.rst | planned size corrected |
| port budgets (west 500 ps, east 680 ps, south 4 ns) | in the SDCs for every port in both modes, as the locked limits give them; the sdc, constrained and exceptions checks pass on r5 | runs/signoff_r5.rst | met on r5 |
| outline fixed at RTL freeze (core 436.5 x 145.5 um) | r5's die 438.6 x 147.7 um, 64,783 um2, inside the goal of 64,700 to 64,850 um2 | runs/signoff_whole_r5.rst | met on r5 |
| routed buses match the bus plan (statement of work, section Bus plan) | all nine buses at least half in their band and with positive slack on r5's final database, after the plan gave two of them the band M3-M7 with its reasons | runs/eco_hold_r5.rst (bus report on r5) | met on r5 against the corrected plan |

The RTL is frozen (runs/rtl_freeze.rst). Three changes have been made since, each for a reason from the
routed runs and each recorded there: the guest, hypervisor and nested caches copy the accessed row of their
valid and pLRU state at the macro read edge, which takes the 256-set select out of the compare cycle
(runs/route_12.rst); the scheduler and the entry check select slots through balanced and-or trees, since
the fill select was mapped as a chain of eight AO cells on flow_d60e93e's worst path (proved equal by
`make rtl-equiv`); and the upper-level pLRU bits are one packed vector, since synthesis had named set s
`upper_lru[63-s]` and the RTL check, which pairs registers by name, reported all 216 of them different.

The current build, r5 (RTL of commit d2906f6, floorplan of commit 9213c8d with the 60 um sensor column,
clock tree with a buffer every 60 um), routes with no violation: its detailed route ended after 30
iterations in 4 h 44 min at 12 threads, with a 44.3 GB peak, alone on the machine (runs/route_r5.rst).
On extracted parasitics it read -43.5 ps setup at SS and -0.2 ps hold at FF, and the threshold-swap ECO
(`make eco`, flow/eco.tcl), which moves no cell or wire, took it to +6.8 and +5.3 ps.

The whole sign-off run on that database (`signoff run signoff/pmh.toml --record`, 93 minutes at 12
cores, runs/signoff_whole_r5.rst) ends in SIGNOFF OPEN: 26 classes pass, among them routing, DRC, LVS,
gate-level simulation, equivalence, the RTL match, crossings, electrical, IR drop, the SDC and constraint
checks, the bench and the goals, and only two classes stay open, each a row of `signoff/pending`:

- hold in mode shift, -63.0 ps at SS and -55.4 ps at FF on the 8 paths from the scan inputs to the first
  flops of their chains, which the flow's hold repair (mode func only) never saw;
- clock-pin slew at TT, 72.8 ps on the APB reset synchronizer's output flop, which hangs on an inner net
  of the APB tree 73 um from its driver.

The hold and clock ECO (`make eco-hold`: flow/eco_hold.tcl and flow/eco_hold_route.tcl) is the fix for
both. It inserts 11 hold buffers (+30.8 ps at FF in the flow) and a leaf buffer for the one clock pin,
and its route now gets past the router's DRT-1231 stop by routing the named net again, but it kept 221 M1
and 443 M2 spacing violations through three iterations and was stopped. The router's markers put every
one of them on a clock-tree net that carries the tree's non-default spacing, beside supply rails and pins
that no reroute can move, so the ECO's route now sets those rules aside and restores them afterwards; that
change has not been run yet (runs/eco_hold_r5.rst). The ECO is therefore not in the chain to the final
database yet, and the block is not signed off.

The testbench's figures are in doc/results.rst and the integration notes in doc/integration.rst. `make
views` with `make views-check` built every hand-off view from r5's final database and read each back
(runs/views_r5.rst); `make bus-report` passes on it against the bus plan, after the plan gave the new lookup
and the memory response the band M3-M7 with its reasons (specification, section Bus plan). Release 1.0
has not been marked, since the block is not signed off and `make signoff` from a clean checkout has not
been run.

Earlier builds are recorded in runs/: route_b1 (runs/route_b1.rst, runs/signoff_b1.rst) was the first
routed database of the row-copy RTL, r3 and r4 (runs/route_r3.rst, runs/route_r4.rst) tried the wider
sensor column and the one-stage detailed route. Placement repeats exactly at 2, 4 and 8 threads
(runs/route_r5.rst, runs/repeat_1.rst). About 2 h from an empty folder to the repaired global route and
the detailed route's 4 h 44 min mean that `make signoff` from a clean checkout does not fit one session
on this machine (runs/flow_time.rst). Figures that rest on the fakeram abstracts and their typical-only
timing are estimates.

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
tests and a regeneration check of the cases, the four-state reset check and its check on a bad copy,
and the flow through placement with `scripts/check_floorplan.py` and `signoff run --early` on the placed
database. `make signoff` builds every stage to GDS, runs the own checks on the final database and netlist
(scan shift simulation of every chain, clock skew and insertion report, bus report, four-state reset
check, each with its run on a bad input) and then the whole sign-off.
