Clock tree on the place_9 database
==================================

``make cts FLOW_BUILD=build/place_9 THREADS=8`` built the trees on the placement of run place_9 in 65
minutes: the core tree from the middle of the south edge with its wire model on M5 and levels balanced
across the 81 clock-gate branches (``-balance_levels``), the APB tree from the south-west corner, and the
15 macro clock pins hung on the register tree by a tap buffer each, aimed 60 ps ahead of the registers
within 60 um. The first run of the stage stopped with ``no register within 60 um of (397, 146)`` for a
nested-tile macro in the north-east corner; the search for the local mean arrival now widens to 120 and
240 um before it gives up.

Repair
------

Setup repair of the worst 10% of the 2,046 failing endpoints took the slow corner from -148.2 ps to
+10.3 ps with 433 resized cells (358 by threshold voltage) and 31 buffers. The failing endpoints were the
directory macros' address pins, which the early macro clock costs 60 ps. Hold repair at the fast corner,
with the HB delay cells freed, found 6,266 endpoints, almost all scan inputs (``SI``) where a chain joins
a flop behind a clock gate to an ungated one, and inserted 4,707 buffers (+1.7% area) to reach +10.0 ps.

Results
-------

============================ ==================================
figure                       place_9 after the tree
============================ ==================================
setup WNS / TNS, slow        +10.1 ps / 0
setup WNS, fast              +220.2 ps
hold WNS, slow / fast        +15.5 ps / +9.3 ps
core register insertion      308 to 450 ps slow, mean 398 ps
core register skew           113.3 ps slow, 98.4 ps fast
macro lead on the mean       41.0 to 89.3 ps slow, 25.1 to 57.6 ps fast
APB register skew            87.4 ps slow, 75.3 ps fast
design area with macros      34,424 um2 (54%)
============================ ==================================

The clock figures come from ``scripts/clock_report.py`` on the stage's ``cts.clock.rpt``. They rest on
placement parasitics; the routing stages read timing again on global-route and extracted parasitics.
