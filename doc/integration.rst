Integration notes
=================

Each of the chip's 24 modules has one ``pmh`` block between its four L2 TLBs on the west side and its
module cache on the east side. The block is hardened flat in ASAP7 with its 15 SRAM macros inside, and it
is handed to chip integration as the views listed below. Ports, words and registers are specified in the
interface specification, and the floorplan and budgets behind them in the specification.

The block is signed off: run r12, one ``make signoff`` from a clean checkout of commit e0d717c, ended in
SIGNOFF PASS with every own check passing (runs/route_r12.rst), as run r11 had at commit e4278eb, which
holds the same RTL, constraints and flow (runs/route_r11.rst). Points that stay open for integration are
given under Open items.

Outline and pins
----------------

The outline was fixed at RTL freeze (runs/rtl_freeze.rst). The core is 436.5 x 145.5 um, a 3:1 rectangle
long east-west, and the die is 438.6 x 147.7 um with a margin of 1.08 um around the core. Every pin is a
0.2 um stub on the die edge, and the pins of an edge alternate between its two layers.

======== ========================================== ===== ======= ==========================================
edge     ports                                      pins  layers  placement
======== ========================================== ===== ======= ==========================================
west     ``tlb{0..3}_req_*``, ``tlb{0..3}_fill_*``  784   M4, M6  one quarter of the edge for each L2 TLB,
                                                                  port 0 northmost
east     ``mem_*``                                  138   M4, M6  request side (``mem_req_*``,
                                                                  ``mem_port_ready``) in the north half,
                                                                  responses in the south half
south    ``pclk``, ``presetn``, ``apb_*``           83    M5, M7  from the west end, within the first 31 um
                                                                  of the core
south    ``scan_in``, ``scan_out``                  32    M5, M7  chains 0 to 14 as pairs spread evenly
                                                                  along the edge, chain 15 beside the APB
                                                                  pins
south    ``scan_en``, ``clk``, ``rst_n``            3     M5, M7  at the middle of the edge
======== ========================================== ===== ======= ==========================================

The west edge holds about one pin every 8 M4 tracks and one every 6 M6 tracks. The chip's routing to the
west edge must therefore land on both layers at that density.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers and applies as both the input and
the output delay, with 0 as the minimum. The budgets come from the statement of work, section Targets, and
one budget applies to each edge in both modes.

======== ========================= ==================================== ====================================
edge     ports                     mode ``func``                        mode ``shift``
======== ========================= ==================================== ====================================
west     ``tlb*``                  500 ps on ``core_clk`` (1.25 ns)     500 ps on ``core_clk`` (10 ns)
east     ``mem_*``                 680 ps on ``core_clk``               680 ps on ``core_clk``
south    ``apb_*``, ``presetn``    4 ns on ``apb_clk``                  4 ns on ``apb_clk``
south    ``scan_in``,              4 ns on ``apb_clk``                  4 ns on the clock of the chain's
         ``scan_out``                                                   domain, ``core_clk`` for chains 0
                                                                        to 14 and ``apb_clk`` for chain 15
south    ``rst_n``                 asynchronous, at most 1.25 ns to     as in ``func``
                                   the core reset synchronizer
======== ========================= ==================================== ====================================

In mode ``func``, ``scan_en`` is held at 0, so a core chain's scan input reaches no register and its scan
output only repeats a functional flop. Those paths have a written exception of 5.25 ns, which is the edge's
4 ns outside and one core period inside. ``rst_n`` has no hold check because its synchronizer samples it at
any time.

Each input is modelled as driven by ``BUFx2_ASAP7_75t_R``, and the clocks by ``BUFx4_ASAP7_75t_R``. Each
output is modelled with a load of 4 fF, or 8 fF on the east edge, whose wires cross a channel to the module
cache.

Clocks
------

========= =========== ============= ============== =============================================
port      SDC name    mode ``func`` mode ``shift`` source
========= =========== ============= ============== =============================================
``clk``   core_clk    800 MHz       100 MHz        the clock of the L2 TLBs and the module cache
``pclk``  apb_clk     100 MHz       100 MHz        asynchronous to ``clk``
========= =========== ============= ============== =============================================

The setup uncertainty is 35 ps and the hold uncertainty 10 ps on both clocks. The block builds its own clock
trees from ``clk`` at the middle of the south edge and from ``pclk`` at its west end. Its timing model
carries the trees' latency, and the source latency up to the pins is the chip's.

Mode ``func`` holds ``scan_en`` at 0. In mode ``shift`` the tester holds ``scan_en`` at 1 and clocks both
``clk`` and ``pclk`` at 100 MHz. The 15 core chains and the one APB chain each shift on the clock of their
own domain, and there is no capture mode. Both clocks must run while their domain is in reset.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain, both active low. ``rst_n`` may be asserted
and released at any time, asynchronous to both clocks. ``presetn`` is released synchronously to ``pclk``
within its 4 ns budget. The block synchronizes both internally.

- At power-on both resets are asserted together for at least 8 ``pclk`` cycles.
- Later, ``rst_n`` alone is held for at least 8 ``clk`` cycles, and ``presetn`` alone for at least 8
  ``pclk`` cycles.

Each domain can be reset alone. The handshake outputs fall in the first cycle of a reset, and no port
accepts a transfer while the logic behind it is in reset.

============== ============================================== ==========================================
port           core reset alone                               APB reset alone
============== ============================================== ==========================================
request ports  ``req_ready`` low, buffered words discarded    no effect
fill ports     ``fill_valid`` low, queued fills discarded     no effect
memory port    ``mem_req_valid`` and ``mem_port_ready`` low,  no effect
               credits zero
APB port       ``COMMAND`` writes refused, a pending command  ``apb_pready`` low, so an access waits
               abandoned with ``lost`` set in ``STATUS``
============== ============================================== ==========================================

After a core reset all contexts are invalid, so software reloads the contexts over APB before translations
can succeed. Until then translate requests fault ``NO_CONTEXT``. A request may be sent in the first cycle
after the reset ends. Requests that were outstanding at a core reset get no fill, so the L2 TLBs must
retire them at the same reset. ``mem_req_valid`` stays low until the module cache has advertised a buffer
again.

An APB reset leaves the walks, contexts, caches and counters as they are. After it, software waits two
``pclk`` cycles before it relies on ``STATUS`` and repeats any command that was pending.

Module cache
------------

The module cache is the memory port's only partner, and it must keep these rules.

- It advertises each free request buffer by a one-cycle pulse on ``mem_req_credit``, and does not have more
  than 31 credits advertised and unused.
- It accepts each request that ``mem_req_valid`` sends, since each one uses an advertised buffer.
- It answers each request once, in any order, with the request's tag on ``mem_rsp_tag`` and the 64-bit
  entry on ``mem_rsp_data``, or with ``mem_rsp_error`` set when the read fails. No response is held back by
  the block.
- While ``mem_port_ready`` is low it sends no response and no credit, and it drops the responses that it
  owes and the requests it holds from the block. When ``mem_port_ready`` rises it advertises all its
  buffers again.

A request reads one 8-byte entry at a host-physical address, and the block does not write memory.

L2 TLBs
-------

- A tag on a request port must be unique among that port's outstanding requests, because fills of one port
  leave in completion order and are matched by tag.
- A store that finds the ``dirty`` bit of its TLB entry clear must send a new translate request with write
  access before it writes.
- Each invalidation and each reserved command is answered by a fill word with ``ack`` set, after the
  port's earlier fills.
- The fill port may be held not ready for any time. A second invalidation or a reserved command on that
  port waits until the first acknowledgement has entered the queue, while the other ports are served. The
  requests behind it on that port wait with it.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M9 straps, 1.6 um wide in pairs every 21.6 um. M8 and
M9 over the block carry only its power straps, so chip signals do not cross it on those layers. The block
routes signals on M2 to M7.

The block's static IR drop is held to 3% per rail, measured from its M9 pins at the throughput workload's
activity, with 2.0 mW for each 256x128 macro and 1.2 mW for each 64x256 macro (estimates). The whole 3% of
the statement of work is taken by the block. The chip grid's drop down to the M9 pins adds to it, so the
chip's own budget must cover that drop separately. The whole sign-off run of r11, on the repaired RTL
(runs/route_r11.rst), passed the IR-drop check with 1.15% (8.07 mV) on VDD and 0.97% (6.81 mV) on VSS, and
reported a power of 82.3 mW at that activity, which rests on the estimated macro powers.

Sensor keep-out
---------------

The module's thermal and droop sensor goes in the block's 25 x 25 um keep-out. Its centre lies at 40% of
the core width from the core's west edge and at half the core height, about 174.6 um and 72.8 um from the
core's south-west corner on the frozen outline. The block has no cells, rows or taps and no M1 to M4
routing within 3 um of the keep-out, and the blocked region is rounded out to whole rows to the north and
south. The block's buses cross above the region on M5 to M7 only, since M1 to M4 are blocked there (specification,
section Bus plan). The abstract leaves exactly this blocked region open on M1 to M4 for the sensor and its
wiring, and blocks it on M5 to M9.

Hand-off views
--------------

``make views`` builds the views from the final database (``6_final.odb``) into ``build/flow/views``, or
the ``views`` folder of another ``FLOW_BUILD``. The views are built and never committed.

========================= ======================================================================================
view                      how it is built
========================= ======================================================================================
``pmh.gds``               the final DEF streamed by ``flow/stream_gds.py`` with the kit's layer map; the fakeram
                          macros have no layout and stay empty cells, to be merged at chip level
``pmh.lef``               the pins of ``write_abstract_lef`` on the final database, with every layer from M1 to
                          M9 blocked over the whole die except a window one track wide around each pin, so that
                          the chip's router can land on the edge pins; M1 to M4 are also open over the sensor
                          keep-out, exactly where the floorplan obstructs them for it
``pmh_slow.lib``,         ``write_timing_model`` in mode ``func``, one OpenROAD session a corner with only that
``pmh_typical.lib``,      corner's cells loaded, on that corner's SPEF; the ports' driving cells are left out of
``pmh_fast.lib``          the constraints, and the clock source latency is set to 0 so that the model holds only
                          the tree's own latency
``pmh.v``                 the final netlist with scan and the clock trees, without fill and tap cells
``pmh_slow.spef``,        the one extraction of the final stage, copied under each corner's name, because the
``pmh_typical.spef``,     kit's extraction rules have a single corner; the three files are the same
``pmh_fast.spef``
``pmh_func.sdc``,         the constraints of the two modes as the flow reads them
``pmh_shift.sdc``
========================= ======================================================================================

The Liberty views carry no OCV derate, because OpenSTA sets the derates aside while it writes a model, and
their inputs have no driving cell. A chip-level ``-cell_delay`` derate covers the views' clock-to-output
arcs but not their setup and hold constraints, which stay optimistic by the amounts in the comparison
below.

``make views-check`` reads each view back with the tool that takes it and writes ``views/compare.rpt``
(``scripts/views_check.py``). KLayout reads the GDS. OpenROAD reads the LEF over the kit's technology LEF
and the three Liberty views. Every signal pin must lie on the die edge and layer of the plan, with no
obstruction over it, and the supply pins must be on M9. Every layer from M1 to M9 must be blocked except
within one track of a pin and, on M1 to M4, over the sensor keep-out. There the opening must be one
rectangle that holds the keep-out with its clearance, centred where the settings put it, and reaches past it
by less than a row on each side. On M5 to M9 the keep-out must be blocked, apart from the windows of the M9
supply pins that cross it. Each Liberty view must have the ports of the LEF, clock ports ``clk`` and
``pclk``, and setup, hold and clock-to-output arcs, the same arcs at every corner. STA reads the netlist,
each corner's SPEF into that corner and the SDC of each mode, and the report gives the worst setup and hold
slack of each.

The report then compares the slow model with flat timing of the same netlist, SPEF and ``pmh_func.sdc``.
For each input, the setup constraint of the Liberty view is set against the capture edge less the
uncertainty less the required time at the port. For each output, the clock-to-output delay of the view at
the port's load in the SDC is set against the flat arrival at the port. ``rst_n`` and ``scan_in`` are
listed but not compared, because their paths end under ``set_max_delay``, which Liberty cannot carry. A view
that does not read back, and a figure that cannot be parsed, fail the check. ``make views-check-bad`` runs
it on a copy with a west pin moved to M5, the keep-out closed on M1 to M3 and a setup figure replaced by
text, and must fail. The check takes about 10 minutes on two threads, most of it in STA.

Both targets were run on r11's final database, after both ECOs (runs/route_r11.rst), and again on r12's
with the same figures (runs/route_r12.rst): every view reads
back, the abstract leaves the sensor keep-out open on M1 to M4 over 31.0 x 31.5 um, and mode func reads
+7.7 ps setup and +24.1 ps hold at the slow corner and +5.5 ps hold at the fast corner; mode shift reads
+21.1 ps hold at the slow corner. The read-back loads the three corners in one session, so the ports'
reference clock pin is the one nearest the mean of all three, as in the flow's sessions, not the one that
sign-off picks with one corner loaded; sign-off read +4.3 ps hold at FF on the same database. Against flat
timing the slow model is optimistic by up to 82.3 ps at the outputs (``tlb3_fill_valid``) and by up to
68.3 ps at the APB inputs, and up to 6.6 ps pessimistic at the memory port's inputs; most of each
difference is the derate and the port drivers that the model leaves out.

On r9's final database, with the ECO's hold margin of 5 ps, the same read-back had read -1.3 ps hold at the
fast corner on the input paths from ``mem_rsp_valid``, where sign-off also failed (runs/route_r9.rst).

Open items
----------

``signoff/pending`` lists no open item since r11's SIGNOFF PASS. The physical figures in these notes are
those of r11 (runs/route_r11.rst), which repeated r10's and which r12 repeated (runs/route_r12.rst).

Three points are open for integration.

- The SDC views source ``/opt/signoff/sdc.tcl``, a file of the installed sign-off tool, to place each port
  budget against the layout's mean clock arrival. A chip-level tool without that file needs the delays
  written out as numbers.
- The Liberty views model mode ``func`` only.
- The block reserves no tracks above M4 for the sensor's own connections.
