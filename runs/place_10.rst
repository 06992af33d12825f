Placement of the RTL with the core busy flag
============================================

The only change from run place_9 is in the RTL: the core reports its own busy state to the APB side
through a third synchronizer (two flops and one status flop more), after the directed test of an APB reset
during a context transfer showed ``busy`` falling while a load was still draining. ``make place
FLOW_BUILD=build/place_10 THREADS=8`` rebuilt every stage in 29 minutes. Figures at the slow corner in mode
``func``, with ideal clocks and placement parasitics:

============================== ===================== =====================
figure                         place_9               place_10
============================== ===================== =====================
cells after synthesis          65,351                65,420
flops                          13,952                13,955
SLVT share after synthesis     2.0%                  7.7%
setup WNS before repair        -149.3 ps             -141.1 ps
setup WNS after repair         +10.2 ps              +11.1 ps
setup WNS after legalization   -57.2 ps              -11.1 ps
setup TNS                      -177.6 ps             -12.1 ps
hold WNS (ideal clocks)        5.4 ps                7.0 ps
area with macros               33,199 um2 (52%)      33,193 um2 (52%)
============================== ===================== =====================

Two endpoints fail: the memory response tag into the entry checker's result register (-11.1 ps), and one
nested directory macro's address from a slot's control register (-1.0 ps). The SLVT share after synthesis
moved from 2.0% to 7.7% with the small RTL change, since ABC's delay mapping picks the threshold voltage
per path.

Not run here: the clock tree, routing, the shift mode and the fast corner.
