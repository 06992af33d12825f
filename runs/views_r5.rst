Hand-off views of r5
====================

``make views views-check views-check-bad FLOW_BUILD=build/r5`` on r5's final database (the threshold ECO's,
runs/route_r5.rst), 2026-12-23 from 17:55, beside the whole sign-off run of runs/signoff_whole_r5.rst.
The views are the ones that the integration notes (section Hand-off views) describe; r5 is not signed
off, so these are views of the current final database, not a release. Times and peaks of the view
sessions: abstract 34 s (1.5 GB), slow 141 s, typical 143 s, fast 181 s (2.4 GB each).

``views_check: PASS``. The read-back, from build/r5/views/compare.rpt::

   pmh.gds       klayout: top cell pmh, 438.642 x 147.690 um, 2081261 instances, 48 layers
   pmh.lef       openroad: 1040 signal pins on the plan's edges and layers (west 784 on M4 M6, east 138 on
                 M4 M6, south 118 on M5 M7), VDD and VSS on M9, M1-M7 blocked over at least 99.97% of the die
   pmh_slow.lib    openroad: cell pmh, 1042 ports, 1949 arcs (Reg Clk to Q 508, combinational 662, hold 387,
                   max clock tree path 2, min clock tree path 2, setup 388); typical and fast the same
   pmh.v         sta: linked as pmh, 81796 instances, 1040 ports
   pmh_*.spef    sta: each read into its corner, 2158 drivers without parasitics, none of them with loads
   pmh_func.sdc  sta at slow: setup 7.3 ps (tns 0.0), hold 18.0 ps (tns 0.0)
   pmh_func.sdc  sta at typical: setup 172.6 ps (tns 0.0), hold 8.4 ps (tns 0.0)
   pmh_func.sdc  sta at fast: setup 223.5 ps (tns 0.0), hold 3.8 ps (tns 0.0)
   pmh_shift.sdc sta at slow: setup 808.5 ps (tns 0.0), hold -56.4 ps (tns -274.6)

The shift hold figure is the open scan-input hold miss of ``signoff/pending`` (runs/signoff_r5.rst).

Liberty against flat timing, slow corner, mode func (42 port groups): the views are optimistic at every
group but one. At the inputs the setup constraint differs by -6.7 ps (mem_req_credit) to -87.7 ps
(apb_paddr[4]); the tlb request inputs by -30.8 to -57.1 ps; presetn is 8.9 to 9.2 ps pessimistic. At the
outputs the clock-to-output differs by -24.4 ps (mem_req_data) to -58.5 ps (apb_prdata[10]). The views
carry no OCV derate and no port driving cells, which flat timing has (5% derates and the constraints'
drivers), and this accounts for most of each difference; a chip that reads the views applies its own
derate. rst_n and the 16 scan inputs are listed but not compared, since their flat paths end under
set_max_delay, which Liberty does not carry.

``make views-check-bad`` first failed for the wrong reason: its copies of the unchanged views were
relative links that did not resolve under a relative FLOW_BUILD, so the check reported missing views and
the target's grep for the planted LEF fault failed. The links are now absolute (flow/Makefile.backend),
and the target was run again (see below).

Run again with absolute links (23 s), the bad-input target passes: the check fails on the copy, with::

   FAIL pmh_slow.lib: apb_penable setup rise from pclk: 'late' is not a number
   FAIL pmh.lef: pin tlb0_req_valid on the west edge is on M5, not M4 or M6
   FAIL pmh.lef: pin tlb0_req_valid is covered by an obstruction on M5
   FAIL flat timing not run, since the views above do not read back
