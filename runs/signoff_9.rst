Whole sign-off run on route_9
=============================

``signoff run signoff/pmh.toml -j 12 --record`` ran on the route_9 database and GDS (runs/route_9.rst), with
``build/flow`` pointing at that build, and the working tree at the frozen RTL, one change after the RTL of
that database. It started at 04:47. When this pass ended, 29 of its checks had reported and routing, levels, goals,
faults and record had not; the run had not completed, so runs/signoff.csv was not written. The
lines below are the run's own output, as far as it had come (failure texts shortened)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 68 s
   OPEN  structure    4 of 6 items passed, 80 s
   FAIL  antenna      0 of 1 items passed, 135 s
   PASS  bench        16 of 16 items passed, 138 s
   FAIL  placement    4 of 5 items passed, 212 s
   FAIL  equiv        6 of 7 items passed, 246 s
   OPEN  crossings    5 of 6 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 255 s
   FAIL  grid         7 of 8 items passed, 491 s
   OPEN  gatesim      22 of 24 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 963 s
   OPEN  lvs          6 of 7 items passed, 1260 s
   OPEN  drc          3 of 14 items passed, 1832 s
   OPEN  rtl          3 of 6 items passed, 2012 s
   FAIL  parasitics   3 of 4 items passed, 2077 s
   OPEN  electrical   7 of 13 items passed, 2078 s
   OPEN  slack        32 of 36 items passed, 2081 s
   FAIL  corners      11 of 12 items passed, 2081 s
   FAIL  power        4 of 5 items passed, 2207 s
   FAIL  macros       11 of 12 items passed, 4513 s
   FAIL  constrained  19 of 20 items passed, 4521 s
   FAIL  exceptions   3 of 4 items passed, 4521 s
   OPEN  clocks       14 of 16 items passed, 4522 s
   OPEN  sdc          17 of 21 items passed, 4524 s
   FAIL  ir           2 of 3 items passed, 4695 s

Failures that the pending list names, with their figures:

- gatesim: 22 of 24 items pass, the bench on the synthesized and the final netlist from three random starts
  and from all ones; ``apb_reset`` fails on both, as the RTL did before the core busy flag.
- rtl: 33 outputs, 415 registers and 462 macro inputs differ from the frozen RTL (the netlist predates the
  busy flag); equiv, which compares the final netlist with its own synthesis, passes.
- structure: 141 unread inputs, and 16 scan outputs with a second driver (runs/route_9.rst).
- crossings: u_context.command_busy is not in this netlist.
- lvs: 545 shorts; drc: 11 of 14 rule items fail, most on M4 and its vias.
- electrical: 1,408 pins over the slew limit at SS, up to 40.8 ns, on nets left open.
- clocks: clock-pin slew at TT up to 303 ps on 173 register clock pins (limit 60 ps).
- sdc: the port-delay items of both modes, as in the early run (the locked limits budget each edge in
  one mode only).
- slack: setup -203.4 ps at SS (614 of 29,513 endpoints, 27.1 ns in all), output setup -56.3 ps on 3
  outputs, hold -9.9 ps on 4 scan inputs at FF in both modes.

Static IR drop was 0.91% on each rail, fed over the M9 pins (limit 3%). Placement, equiv, grid, antenna,
power, corners, parasitics, macros, constrained, exceptions and ir show FAIL only for their pending rows, under
which nothing failed: every other item of those checks passed. The rows were removed from the pending
list.
