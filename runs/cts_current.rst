Clock tree on the current netlist
=================================

The clock tree stage ran on two placements of the current RTL: first the hand-placed database of the
first run (``4_place_manual``), then the placement stage's own ``4_place.odb`` of the fourth synthesis
run, through ``make FLOW_BUILD=build/backend_real cts`` on a copy. Both hold 15 macros and about 13,700 scan
flops behind 81 clock gates; the fourth run's placement reported -423.5 ps of setup slack with ideal
clocks.

Tree and macro taps
-------------------

The core tree has 836 and 854 buffers. Every macro clock pin was hung on the register tree through its own
BUFx6f beside the pin, and all 15 came within 21 ps of their targets (the local register mean less 60 ps)
in three to five passes. The fitted tap delay was 55 to 66 ps plus 0.16 to 0.26 ps/um at the slow corner.

Unrepaired timing
-----------------

With the tree in place and the port budgets counted from the mean arrival, the fourth run's database had
539 setup endpoints below zero at the slow corner. Grouped by kind and unit:

========================== ========= =================
endpoints                  count     worst slack (ps)
========================== ========= =================
walk slot clock gates      28        -624.4
walk slot registers        218       -536.7
macro inputs (3 caches)    122       -204.9
handshake output ports     9         -158.6
cache registers            140       -101.0
checker, decode, others    22        -97.8
========================== ========= =================

The worst path ends at a walk slot's clock gate enable. The gate drives its slot's 165 registers through
three levels of buffers, so the tree reaches the gate's clock pin at 262 ps, against 490 ps at the
registers that launch the enable: the clock gating check loses about 230 ps to the tree below the gate.
The slot registers miss by more than 500 ps on their own, so the enable logic of the walk slots is the
first cause, and the gate's early clock adds to it. The handshake outputs fail through the synchronized
reset, which is ANDed in after the port flop and comes from the reset synchronizer's flop across the block.

Repair
------

On the hand-placed database the setup repair of all 4,858 endpoints had not finished its first report
line after 55 minutes, and the run was stopped. The stage now repairs only the worst 10% of the endpoints
for total slack (``-repair_tns``, REPAIR_TNS_END_PCT). On the fourth run's placement that took 75 minutes
for 56 endpoints, resized 1,132 cells (1,081 of them to a faster Vt) and inserted 24 buffers, and ended
worse than it began (RSZ-0062)::

   0* |  0 |    0 |  0 | 0 |  0 | +0.0% | -624.361 | -203092.3 | -108204.7 | 562 | ...g_slot\[9\].u_slot_gate.u_icg/ENA
final |  0 | 1132 | 24 | 0 | 13 | +0.0% | -714.452 | -214410.0 | -108068.9 | 430 | ...g_slot\[14\].u_slot_gate.u_icg/ENA

The walk slot paths need a netlist change before any repair can close them. Hold repair, with the HB delay
cells freed, inserted 4,528 cells for 5,904 endpoints.

Results
-------

============================ ==================================
figure                       fourth run's placement
============================ ==================================
setup WNS / TNS, slow        -544.7 ps / -79,142 ps
setup WNS, fast              +41.4 ps
hold WNS, slow / fast        +10.8 ps / +9.8 ps
register insertion, slow     296 to 455 ps, mean 389 ps
register skew, slow / fast   122.4 ps / 89.4 ps
macro lead on the mean       32.5 to 93.2 ps slow, 22.0 to 57.3 ps fast
design area with macros      34,375 um2 (54%)
run time                     94 minutes, 8 threads
============================ ==================================

Not checked: these figures rest on placement estimates; the route stage reads them again on global-route
parasitics.
