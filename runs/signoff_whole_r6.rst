Whole sign-off run on r6
========================

``signoff run signoff/pmh.toml -D build=build/r6 --out build/so_r6 -j 12 --record``, 2026-12-24 from
02:25 to 03:10 (2,687 s, 23.5 GB peak), at commit ab455fc, on r6's final database, GDS and netlist: the
whole flow from an empty build folder with the route-shift stage, after the threshold-swap ECO
(runs/route_r6.rst). The project's own checks ran beside it. The run wrote runs/signoff.csv. Its
verdict::

   SIGNOFF FAIL pmh (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The checks in the run's order, with the time at which each ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  gatesim      24 of 24 items passed, 368 s
   PASS  grid         7 of 7 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 827 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  crossings    7 of 7 items passed, 877 s
   PASS  macros       11 of 11 items passed, 877 s
   PASS  electrical   13 of 13 items passed, 935 s
   PASS  parasitics   3 of 3 items passed, 935 s
   OPEN  slack        33 of 36 items passed, 938 s
   PASS  corners      11 of 11 items passed, 938 s
   PASS  rtl          7 of 7 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 2055 s
   PASS  constrained  19 of 19 items passed, 2159 s
   FAIL  clocks       16 of 17 items passed, 2160 s
   PASS  exceptions   3 of 3 items passed, 2160 s
   PASS  sdc          21 of 21 items passed, 2160 s
   PASS  routing      6 of 6 items passed, 2648 s
   PASS  goals        5 of 5 items passed, 0 s

Clock-pin slew
--------------

The clocks class failed only on its pending row::

   fail pending/slew/*: nothing fails under the pending row pmh:clocks:slew/*: remove the row

Every register clock pin now meets 60 ps at TT in both modes. The route-shift stage gave the APB reset
synchronizer's two flops a leaf buffer each (89.3 and 68.7 ps at SS on the global route's estimate), and
the row has been removed from ``signoff/pending``.

Hold in mode shift
------------------

One endpoint misses, down from r5's eight::

   fail hold/shift/SS: -0.011737 ns (at least 0), scan_in[5] to u_context.load_limit[20]$_DFF_P_/SI;
        1 of 30121 endpoints miss
   fail hold/shift/TT: -0.012408 ns, the same path
   fail hold/shift/FF: -0.014549 ns, the same path

The path is the port's input buffer and its wire to the scan input of a register clocked through the
contexts' clock gate (``u_context.u_held_gate``), whose branch arrives 30 ps after the mean register at FF.
A session with the flow's own setup, on the final database with the shift SDC, gave the path no slack at
all (INF), at one corner and at two, and the same for the scan inputs 3, 6, 7, 9, 11 and 12. The cause is
the trap that the tool's closing notes give for ASAP7: an ICG whose SE is held at 1 passes no rising edge
in OpenSTA, so with scan_en = 1 the registers behind the clock gates are untimed in the flow's mode shift,
while sign-off times them. The route-shift stage therefore never saw this path. The hold ECO now drops
the case analysis on scan_en in its session, whose repair is held to the scan inputs' paths, and joins the
chain to the final database (commit eca9885); its run on r6 is recorded in runs/route_r6.rst.

Figures
-------

Written to runs/signoff.csv: setup slack +12.9 ps (mode func, SS), hold slack -14.5 ps (mode shift, FF),
die 64,783 um2, cell area 12,733.5 um2, wire 961,087 um, power 82.2 mW at the throughput workload's
activity (macro powers estimated), bench 1.706 cycles per translation, hit latency 5 cycles and restart
latency 4 cycles. IR drop 0.83% on VDD (5.81 mV) and 0.78% on VSS (5.46 mV), limit 3%. DRC ran on 132 of
the die's 660 windows, as the tool draws them, and did not judge 69,355 markers in 18 rules that stock
blocks break too. As on r5, the fakeram macros are black boxes with typical-only timing and estimated
power, and routing held nets with a non-default rule to the LEF's spacing.

Own checks
----------

``make -k scan-shift scan-shift-bad clock-report clock-report-bad bus-report bus-report-bad slvt-share
slvt-share-bad reset-xcheck reset-xcheck-bad FLOW_BUILD=build/r6`` passed, each bad-input run failing as
it should. Scan shift: 16 chains, 14,363 scan flops, 246 to 942 long. SLVT 4,589 of 81,798 cells (5.6%,
limit 35%). The bus report with the patterns reconciled to the RTL (specification, section Bus plan)::

   bus                              bits found planned um routed um band  in band % slack ps repeaters
   new lookup                         43    43        210       180 M3-M7        93    323.0       2.6
   new walk                           71    71        210       172 M5-M7        56    159.4       2.6
   leaf and table reads              115   115        390        64 M5-M7        69     29.0       1.1
   memory response                    66    66        250       165 M3-M7        85    165.9       3.3
   lookup results                    279   279        210        92 M5-M7        54     16.6       2.0
   walk lookup and restart redirect   82    82        140        45 M5-M7        53     12.9       0.5
   cache fill                        162   162        210        51 M5-M7        63     21.3       0.5
   invalidation                       14    14        390       422 M5-M7        60    323.0       4.3
   fill result                        66    66        230       309 M5-M7        77    534.0       4.3
   PASS bus report

The routed column is the wire of a bus divided by its bits, so a bus that fans out to several tiles
(the invalidation) reads longer than its planned span, and one whose bits end at nearby registers reads
shorter.

After the hold ECO
------------------

The hold ECO then joined the chain and ran on r6 (runs/route_r6.rst), and final and the GDS were written
again. Three sign-off runs followed on the new final database:

- The first (``--out build/so_r6h``, from 03:41) shared the machine with a CI run, the own checks and the
  views, and the kernel's out-of-memory killer stopped it (``Out of memory: Killed process 1617 (python3)
  ... anon-rss:9586344kB``) after its first seven classes had passed. A whole sign-off run needs about
  24 GB of its own, so it does not share this machine with a CI run and the own checks.
- The second, alone but for the views check, passed every class it reached up to the timing classes, and
  its slack class failed only on its pending row::

     FAIL  slack        36 of 37 items passed, 1132 s
        fail pending/hold/shift/*: nothing fails under the pending row pmh:slack:hold/shift/*: remove the row

  It was stopped there, since its verdict could no longer be a pass, and the row was removed.
- The third, with ``signoff/pending`` holding only the flow-time row (commit 96fd71b), is the whole run
  of record for the final database, given below.

Worst slacks of the second run, by mode and corner (``build/so_r6h/timing/MODE/CORNER/sta.tsv``):

====== ====== ============ ============
mode   corner setup (ps)   hold (ps)
====== ====== ============ ============
func   SS     +12.9        +19.3
func   TT     +170.3       +8.0
func   FF     +220.3       +1.8
shift  SS     +815.7       +19.3
shift  TT     +926.0       +8.0
shift  FF     +984.5       +1.8
====== ====== ============ ============

The worst hold at FF in both modes is mem_rsp_valid into ``u_mem_port.response_data[25]`` (+1.8 ps). The
scan inputs' paths now read +20.3 ps at worst in mode shift at FF (scan_in[6] into
``u_context.load_base[17]``), and scan_in[5] into ``u_context.load_limit[20]`` +27.9 ps, from -14.5 ps.

The own checks passed on the new final database (``make -k scan-shift ... reset-xcheck-bad``, each
bad-input run failing as it should), and so did ``make views views-check views-check-bad``: every view
reads back, mode func at the slow corner reads +12.9 ps setup and +20.1 ps hold in STA on the views, and
against flat timing the slow Liberty is optimistic by 6.2 to 86.0 ps at the inputs and by up to 57.7 ps at
the outputs, most of it the derate and port drivers that the views leave out.

Whole run of record
-------------------

``signoff run signoff/pmh.toml -D build=build/r6 --out build/so_r6f -j 14 --record``, 2026-12-24 from
04:27 to 05:22 (3,293 s, 23.2 GB peak), started at commit 96fd71b (later commits during the run changed
records and the wording of the flow-time row only), alone on the machine, on r6's final database after
the hold ECO. Its verdict::

   SIGNOFF PASS pmh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks in the run's order::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  crossings    7 of 7 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  gatesim      24 of 24 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  power        4 of 4 items passed, 760 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  macros       11 of 11 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1119 s
   PASS  parasitics   3 of 3 items passed, 1183 s
   PASS  electrical   13 of 13 items passed, 1183 s
   PASS  slack        36 of 36 items passed, 1186 s
   PASS  corners      11 of 11 items passed, 1186 s
   PASS  rtl          7 of 7 items passed, 1201 s
   PASS  exceptions   3 of 3 items passed, 2732 s
   PASS  clocks       16 of 16 items passed, 2732 s
   PASS  constrained  19 of 19 items passed, 2732 s
   PASS  sdc          21 of 21 items passed, 2733 s
   PASS  routing      6 of 6 items passed, 3250 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures written to runs/signoff.csv: setup slack +12.9 ps (mode func, SS), hold slack +1.8 ps (FF), die
64,783 um2, cell area 12,734.3 um2, wire 961,096 um, power 82.2 mW at the throughput workload's activity
(macro powers estimated), bench 1.706 cycles per translation, hit latency 5 cycles and restart latency 4
cycles. IR drop 0.83% on VDD (5.81 mV) and 0.78% on VSS (5.46 mV), limit 3%. DRC ran on 132 of the die's
660 windows, as the tool draws them, and did not judge 69,351 markers in 18 rules that stock blocks break
too. The fakeram macros are black boxes with typical-only timing and estimated power, so paths through
them, the power and the IR drop are estimates.

The database was built from the committed files alone, one make target at a time, in an empty build
folder (runs/route_r6.rst). ``make signoff`` has not run as one command from a clean checkout, which is the
one row left in ``signoff/pending`` (flow_time).
