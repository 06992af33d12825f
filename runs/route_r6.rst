Run r6: the whole flow from an empty build folder
================================================

Run r6 is the first build of the current RTL through every stage, from synthesis to the GDS, in one empty
build folder (``FLOW_BUILD=build/r6``) on a new machine of the same kind (15 cores, 48 GB), 2026-12-23 from
23:04. The build cache of r5 did not survive the change of machine, and neither did the routed hold ECO of
r5 that ended clean after the last landing (runs/eco_hold_r5.rst), so r6 was built from the committed files
alone. Commands, all with the settings' defaults (THREADS=8, DETAIL_ROUTE_THREADS=12)::

   make place FLOW_BUILD=build/r6
   make route-global FLOW_BUILD=build/r6
   make route-shift FLOW_BUILD=build/r6
   make route FLOW_BUILD=build/r6
   make eco final gds FLOW_BUILD=build/r6

These are the stages that ``make signoff`` runs before its checks. The stages up to the global route ran
from commit 006b583 plus the new route-shift stage (commit c6a620c), route-shift ran again after its fix
(commit a9bd189), and every later stage from a9bd189; no stage's inputs changed after it ran, so make
would rebuild nothing from a9bd189. The placement and global-route stages shared the machine with a CI run;
the detailed route ran alone.

Mode shift before the detailed route
------------------------------------

r5 missed sign-off on two items that the flow's repairs never saw, since they time mode func only: hold in
mode shift on the 8 paths from the scan inputs to their chains' first flops, and the clock-pin slew of the
APB reset synchronizer's output flop (runs/signoff_whole_r5.rst). The ECO that fixed them on the routed
database took an hour and two route attempts. Both repairs now run in a stage of their own on the repaired
global route (flow/route_shift.tcl, with procedures shared with the ECO in flow/shift_repair.tcl), so the
detailed route sees their cells.

The first run of the stage stopped in ``insert_buffer`` on signal 8 inside the legaliser
(``dpl::Opendp::pointOffMacro``), because nothing in the session had yet set up the legaliser's grid; in
the ECO a hold repair had always come first. A ``check_placement`` ahead of the first buffer cured it::

   clock pin slew: u_apb_reset_sync.rst_n_out$_DFF_P_/CLK 89.3 ps at SS, net route_clknet_026715 from a
   buffer at (70.2, 65.5) um on clknet_1_0__leaf_pclk
   clock pin slew: u_apb_reset_sync.stage$_DFF_P_/CLK 68.7 ps at SS, net route_clknet_126716 from a
   buffer at (28.8, 14.4) um on net23086
   [INFO RSZ-0032] Inserted 15 hold buffers.
   route shift: 17 cells new or changed, 33 nets routed again

With the hold of every path but the scan inputs' set aside in the stage's session, mode shift read -43.2 ps
at FF before and +46.9 ps after. In mode func the detailed route's gate then read -5.8 ps setup at SS and
+1.2 ps hold at FF, against -2.9 and +9.6 ps after the global route's repair: the two leaf buffers make the
two APB synchronizer flops' clocks later.

Figures by stage
----------------

====================================== ================= ================ ==========================
point                                  setup at SS       hold at FF       time, peak memory
====================================== ================= ================ ==========================
synthesis                                                                 65 s, 0.4 GB
floorplan, scan swap, power grid                                          74 s, 1.7 GB
global placement, scan stitch                                             269 s, 2.1 GB
placement repair                                                          257 s, 2.5 GB
clock tree, repaired                   -0.6 ps           +9.9 ps          1,221 s, 2.8 GB
global route, repaired                 -2.9 ps           +9.6 ps          686 s, 4.5 GB
route-shift (mode func after it)       -5.8 ps           +1.2 ps          153 s, 2.8 GB
detailed route, extracted              -44.1 ps          +0.4 ps          8,446 s, 43.7 GB
threshold ECO                          +12.7 ps          +5.2 ps          227 s, 4.7 GB
final (extraction, reports)            +12.7 ps          +5.2 ps          159 s, 3.9 GB
====================================== ================= ================ ==========================

From the empty folder to the GDS took 3 h 21 min (23:04 to 02:25), 2 h 21 min of it in the detailed route.
The clock tree repaired to the same -0.6 ps as r5's.

Detailed route
--------------

The router ended after 13 iterations with no violation, at 12 threads::

   iteration   violations   elapsed   note
   0           38,150       21 min    M2 end-of-line keep-outs 11,370, M2 shorts 2,315
   1           8,134        28 min
   2           6,627        22 min
   3           443          15 min
   4, 5        134, 84      7, 5 min
   6 to 11     42 to 22     33 min    guide-tile iterations, one thread (cpu time equals elapsed)
   12          0            8 min     stubborn tiles

The router's own memory peaked at 42.7 GB (43.7 GB resident for the process), and grew during iteration 0
from 4.9 GB after pin access to 36.5 GB. Wire length 961,087 um (M2 139,749, M3 260,334, M4 212,691, M5
127,777, M6 213,112, M7 7,422 um), within 0.1% of r5's. Iteration 0 left about the same count as r5's
(38,354), 30% of it M2 end-of-line keep-outs, so the rate at which the router starts is unchanged; the
time fell from r5's 4 h 44 min because the machine is faster (its clock tree stage took 1,221 s against
2,273 s) and the tail after iteration 5 took 41 minutes instead of about two hours.

ECO
---

The threshold-swap ECO read -44.1 ps setup at SS (TNS -597.0 ps) and +0.4 ps hold at FF on the extracted
route, took 359 of 419 cells on paths under the margin to SLVT and made 6 cells slower for hold, and ended
at +12.7 and +5.2 ps. Its figures on r5 were -43.5 ps before and +6.8 ps after.

Hold ECO in the chain
---------------------

The whole sign-off run on this database (runs/signoff_whole_r6.rst) left one hold miss in mode shift,
scan_in[5] into ``u_context.load_limit[20]`` at -14.5 ps at FF, a register behind the contexts' clock gate.
The flow's mode-shift sessions hold scan_en at 1, and an ICG with SE held at 1 passes no clock edge in
OpenSTA, so that path had no slack in route-shift's session and was never repaired. The hold ECO's session
now drops the case analysis on scan_en (its repair is held to the scan inputs' paths anyway), and the ECO
joins the chain between the threshold ECO and final (commit eca9885). ``make eco-hold final gds
FLOW_BUILD=build/r6``, alone on the machine, 2026-12-24 from 03:13:

=================================== ================== ===================================================
step                                time, peak memory  result
=================================== ================== ===================================================
eco_hold.tcl (repair and placement) 188 s, 5.9 GB      shift hold -2.4 to +37.4 ps at FF in the flow, 5
                                                       hold buffers, no clock pin over 60 ps at SS, cells
                                                       moved at most 6.2 um, 16 nets to route again
route, attempt 1                    184 s, 36.1 GB     DRT-1231 on u_walk_slots.g_slot[5].page[35]/SE;
                                                       its net (net23319) goes to the reroute list
route, attempt 2                    1,075 s, 39.0 GB   18 violations after iteration 0, 0 after iteration 1
final                               182 s, 3.9 GB      +12.8 ps setup at SS, +5.2 ps hold at FF (mode func)
=================================== ================== ===================================================

The route left the 176 clock-tree nets without their non-default rule while it ran and restored them
afterwards, as on r5's last attempt. The ECO took 24 minutes in all, against an hour on r5's slower
machine.

Not done in this record
-----------------------

The sign-off runs and the project's own checks on r6's final databases, before and after the hold ECO,
are recorded in runs/signoff_whole_r6.rst.
