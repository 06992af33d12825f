Hold and clock ECO on r5: third attempt
=======================================

``make final gds FLOW_BUILD=build/r5`` with the eco-hold stage in the chain to the final database, from
the threshold ECO's database 6_eco.odb of r5 (runs/route_r5.rst), THREADS=8 and DETAIL_ROUTE_THREADS=12,
alone on the machine, 2026-12-23 from 16:02. The stage now has two scripts:

- flow/eco_hold.tcl changes and places cells and writes 6_hold_placed.odb: the hold repair of mode shift,
  limited to the paths from the scan inputs, and, new in this attempt, a leaf buffer for each register
  clock pin whose slew at SS is over ECO_CLOCK_PIN_SLEW_PS (60 ps). It takes the wires off every net that
  touches a new or changed cell, global-routes them and stops if one of them has no guides.
- flow/eco_hold_route.tcl runs the detailed route. When the router stops with DRT-1231 (a pin without
  access point in its worker), the script adds that pin's net to eco_hold_reroute.txt and exits with
  code 3; the stage then runs it again, with those nets' wires also taken off, up to
  ECO_HOLD_ROUTE_ATTEMPTS (6) times. This follows the closing notes of the sign-off tool (``signoff help
  closing``: destroy the named nets' wires too and run the route again).

Placement part (351 s, 5.4 GB peak)
-----------------------------------

On the threshold ECO's extraction, mode shift read hold -44.7 ps at SS and -42.2 ps at FF. The resizer
inserted 11 hold buffers (flow +35.1 ps at FF). One register clock pin was over the limit::

   eco clock: u_apb_reset_sync.rst_n_out$_DFF_P_/CLK slew 78.3 ps at SS, net eco_clknet_026729 from a
   buffer at (70.2, 65.5) um on clknet_1_0__leaf_pclk

The next worst clock pin read 54.5 ps at SS. The APB reset synchronizer's output flop hung at x = 33 um on
an inner net of the APB tree whose driver, at x = 106 um, also drives twelve leaf buffers at x = 147 to
158 um; a BUFx4 midway now drives the flop alone. The insertion came after the hold repair, into a flop
whose hold slack in mode shift at FF was 76.9 ps (D) and 78.0 ps (SI). With every other cell locked,
legalisation moved 14 cells by at most 5.5 um, and 28 nets lost their wires. The flow then read, with the
hold of all paths but the scan inputs' set aside in its session::

   eco_hold_placed slow  setup wns 794.8 tns 0.0  hold wns 77.3 tns 0.0
   eco_hold_placed fast  setup wns 967.8 tns 0.0  hold wns 30.8 tns 0.0

Detailed route
--------------

- Attempt 1 (991 s, 38.0 GB peak) stopped, as the two attempts before it had, with
  ``[ERROR DRT-1231] Pin g_req_port\[0\].u_req_port.head_data\[47\]$_DFFE_PP_/SE does not have access
  point``. The script named its net, net23151 (a scan-enable leaf net with 53 pins; the flop sits at
  (14.7, 134.2) um, far from every changed cell), and exited with code 3. In the router's source (FlexDR_init, read in a public copy of OpenROAD, not
  necessarily the installed version) the message comes from a worker that found the pin through the existing wires of its net while none of the
  pin's access points lay inside the worker's box, which fits a pin at a worker's edge on a routed
  database.
- Attempt 2, with net23151's wires taken off, passed that point: iteration 0 ended with 736 violations
  (28 min 35 s), iteration 1 with 670 (27 min 50 s) and iteration 2 with 669 (10 min 0 s), 40.4 GB peak.
  221 M1 and 443 M2 metal-spacing violations stayed through all three iterations, with 4 or 5 V5 cut
  spacings. M1 carries no routed wire, so the M1 ones lie at cell pins or at the lower enclosures of the
  access vias. The run was stopped at the start of iteration 3, since it was not converging and each
  iteration took 10 to 28 minutes; the router writes its marker file only at its end, so the places of
  these violations are not known.
- A stand-alone ``drt::check_drc`` of the whole 6_eco.odb (the database that sign-off passed, with 0
  violations at the end of its detailed route and DRC clean in the sign-off deck) reported 1,368
  violations of other kinds (906 end-of-line keep-outs on M2 to M6, 209 metal spacings, mostly M2 and
  M3) and took 36 GB, so a check of a database read back is not comparable with the router's own count
  and was not used to find the 664.

- The router's patches were not lost before the route: 6_hold_placed.odb holds 171,491 RECT patches on
  53,722 nets and 6_eco.odb 171,529 on 53,732 (counted by decoding every net's wire; the difference is
  the nets whose wires the ECO took off). So the spacing violations are not the lost-patch failure of the
  first ECO (runs/eco_b1.rst).

The router's markers
--------------------

The route was run again in a scratch folder from the same 6_hold_placed.odb, with net23151 taken off and
``-droute_end_iter 1``, to get the router's marker file (2026-12-23, 19:20 to 20:30, 12 threads). It ended
with the same 221 M1 and 443 M2 metal-spacing markers and 5 V5 cut-spacing markers. Every M1 and M2
marker names a clock net: 565 lie between a clock net and VDD or VSS, and the other 99 between a clock net
and a neighbouring net. The nets most named are gated-clock roots such as
``clknet_0_u_context.context_clock[5]`` (16 markers) and the slots' pointer and request clock roots, and
the first markers sit at clock buffers' pins beside the supply rails (for example VDD against
``clknet_0_pclk`` at (81.97, 49.96) um on M1). 176 nets of the tree carry the clock tree's non-default
rules (CTS_NDR_0 to CTS_NDR_83). So the markers are the tree nets' wider non-default spacing, judged on
connections that the first route had made beside fixed pins and rails, which no rerouting can move; the
sign-off routing check holds these nets to the LEF's spacing and passes on the same wires.

Result and what is next
-----------------------

The final database is still built from 6_eco.odb, and the eco-hold stage stays outside that chain. The
shift hold miss and the clock-pin slew miss stay in ``signoff/pending``. flow/eco_hold_route.tcl now
sets the non-default rules aside while the ECO routes and puts them back before it writes the database;
this change has not yet been run. Next: run ``make eco-hold``; if its route ends clean, point the final
stage at 6_hold.odb and run the sign-off again.

Bus report against the corrected plan
-------------------------------------

The specification (section Bus plan) now gives the new lookup and the memory response the band M3 to M7,
with its reasons. ``make bus-report FLOW_BUILD=build/r5`` on r5's final database (the threshold ECO's,
unchanged by this attempt) then passes, and ``make bus-report-bad`` still fails on its bad input::

   bus                              bits bits found planned um routed um band  in band % slack ps repeaters
   new lookup                         50        100        210       145 M3-M7        90    291.4       2.0
   new walk                           70         76        210       163 M5-M7        55     38.8       2.5
   leaf and table reads               58        113        390        59 M5-M7        73     20.7       1.0
   memory response                    75         71        250       155 M3-M7        85    166.7       3.2
   lookup results                     60        282        210        93 M5-M7        53      7.3       2.0
   walk lookup and restart redirect   50         81        140        44 M5-M7        52     11.7       0.5
   cache fill                        140        165        210        51 M5-M7        64     18.4       0.4
   invalidation                       15         45        390       169 M5-M7        51    323.7       2.5
   fill result                        96         66        230       309 M5-M7        77    535.0       4.3
   PASS bus report

The report's signal patterns find more nets than the planned bits on five buses (the lookup results: 282
for 60), and the routed length per bit is well under the planned length on four (the leaf and table
reads: 59 um for 390), so the pattern list and the planned lengths still need a pass against the
netlist; this was not done here.

After the landing
-----------------

``make eco-hold FLOW_BUILD=build/r5`` with the non-default rules set aside then ran to its end in the build
cache (3,371 s): the DRT-1231 stop came once more and its net was routed again, and the second route left 5
violations after iteration 0, 1 after iterations 1 and 2 and none after iteration 3 (40.7 GB peak). Its
database was lost with the machine before final, sign-off or any record was run on it. The next build, r6,
makes the same repairs before the detailed route instead (runs/route_r6.rst).
