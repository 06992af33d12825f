Whole sign-off run on r5
========================

``signoff run signoff/pmh.toml -D build=build/r5 --out build/so_whole_r5 -j 12 --record``, signoff 1.6d,
2026-12-23 from 17:45 to 19:18 (5,548 s), started at commit 3aee317 (commit 6ec730f, made during the run,
changed records, documents and the views target only), with r5's final database, GDS and netlist:
the RTL of commit d2906f6 routed on the frozen outline, after the threshold-swap ECO (runs/route_r5.rst).
The run shared the machine with ``make views`` (runs/views_r5.rst) and a CI run for part of its time. It
wrote runs/signoff.csv. Its verdict line::

   SIGNOFF OPEN pmh (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Both open classes are rows of ``signoff/pending``; nothing failed outside them. The checks in the run's
order, with the time at which each ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  bench        16 of 16 items passed, 156 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  lvs          7 of 7 items passed, 998 s
   PASS  crossings    7 of 7 items passed, 1130 s
   PASS  grid         7 of 7 items passed, 1625 s
   PASS  mutants      2 of 2 items passed, 1646 s
   PASS  drc          3 of 3 items passed, 1726 s
   PASS  power        4 of 4 items passed, 1842 s
   PASS  macros       11 of 11 items passed, 1847 s
   PASS  parasitics   3 of 3 items passed, 1857 s
   PASS  electrical   13 of 13 items passed, 1857 s
   OPEN  slack        33 of 36 items passed, 1861 s
   PASS  corners      11 of 11 items passed, 1862 s
   PASS  rtl          7 of 7 items passed, 2225 s
   PASS  exceptions   3 of 3 items passed, 4497 s
   PASS  constrained  19 of 19 items passed, 4498 s
   OPEN  clocks       14 of 16 items passed, 4498 s
   PASS  sdc          21 of 21 items passed, 4499 s
   PASS  ir           2 of 2 items passed, 4607 s
   PASS  routing      6 of 6 items passed, 5465 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The open items (tool lines shortened)::

   fail hold/shift/SS: -0.063002 ns (at least 0), scan_in[0] to
        g_fill_port[3].u_fill_port.fill_data[91]$_DFFE_PP_/SI; 8 of 30121 endpoints miss, by 0.3286 ns in all
   fail hold/shift/TT: -0.061973 ns, same path; 8 endpoints, 0.3142 ns in all
   fail hold/shift/FF: -0.055371 ns, same path; 8 endpoints, 0.2756 ns in all
   fail slew/func/TT: 72.774 ps (at most 60), u_apb_reset_sync.rst_n_out$_DFF_P_/CLK; 1 of 14363 pins over
   fail slew/shift/TT: the same pin

These are the figures of the sign-off groups on the same database (runs/signoff_r5.rst). The fix of both,
the hold and clock ECO, has not yet routed clean (runs/eco_hold_r5.rst).

Figures written to runs/signoff.csv: setup slack +7.3 ps, hold slack -63.0 ps (mode shift), die
64,783 um2, core 63,521 um2, cell area 12,732 um2, 65,202 synthesized cells, wire 960,982 um, power
82.2 mW at the throughput workload's activity (macro powers estimated), bench 1.706 cycles per
translation, hit latency 5 cycles, restart latency 4 cycles. IR drop: 0.83% on VDD (5.81 mV) and 0.78% on
VSS (5.46 mV), limit 3%. DRC ran on 132 of the die's 660 windows, as the tool draws them, and did not
judge 69,680 markers in 18 rules that stock blocks break too.

The notes that the run gives and that bear on the figures: the fakeram macros are black boxes with
typical-only timing and estimated power, so paths through them, the power and the IR drop are estimates;
the RTL comparison holds with scan_en = 0, and 293 of 46,379 compare points rest on 20,000 random cycles
rather than a proof; routing held nets with a non-default rule to the LEF's spacing.
