Kilrush-PMH specification
=========================

Kilrush-PMH is the page-miss handler of one four-core module of a virtualized x86 server CPU. It takes L2
TLB misses from the four cores, walks the guest, hypervisor-managed and nested page tables through a
credit-based port to the module cache, and returns translations or faults. The chip has 24 modules, each
with one handler. The block is one flat level in ASAP7, clocked at 800 MHz, with 15 SRAM macros placed flat
among about 65,000 cells. The sign-off level and its top module are both named ``pmh``.

What is seen at the ports and registers is specified in the interface specification. This document
describes the design behind it, its pipeline, floorplan, clocks and budgets. Figures that rest on the
fakeram abstracts or on the typical-only SRAM timing model are marked as estimates, and measured figures are
kept with the run records.

Function
--------

Each L2 TLB sends a 96-bit request word with a 57-bit guest linear address, the thread, the access type and
its tag, or an invalidation command. Each thread can have a protected range of linear addresses. Inside
the range, and when the thread's mode enables it, a hypervisor-owned table replaces the guest table for the
walk. A leaf of that table with its restart bit set sends the walk back to the ordinary guest walk. Each
guest-physical pointer of the guest and hypervisor tables, and the final guest-physical address, is
translated through the thread's nested tables. The answer is a 96-bit fill word on the port that sent the
request. The walk rules and word formats are in the interface specification, sections Walk rules, Request
word and Fill word.

The handler only reads memory. Accessed and dirty bits are not written by it. An entry whose accessed bit
is clear, or a leaf whose dirty bit is clear on a write, returns the ``ASSIST`` fault so that microcode can
set the bit, and is not cached. For nested entries this applies when the thread's ``nested_ad`` mode bit is
set.

Units
-----

================================ ======================== ===================================================
unit                             module                   contents
================================ ======================== ===================================================
request ports                    ``pmh_req_port`` x4      two-entry skid buffer, so that ``req_ready`` is a
                                                          flop
request arbiter and decoder      ``pmh_req_decode``       round-robin over the ports, one request a cycle,
                                                          command decode, protected ranges of the 8 threads
                                                          and their compare, slot allocation from a
                                                          registered free mask, slot limit and
                                                          pending acknowledgement of each port
root contexts                    ``pmh_context``          8 threads in flops next to the slots: guest root,
                                                          hypervisor table root, nested root, mode bits
                                                          (``valid``, ``hyp_enable``, ``nested_ad``), and
                                                          the core side of the command transfer
walk slots                       ``pmh_walk_slots``       ``NUM_SLOTS`` walks: address, thread, port, tag,
                                                          root kind, level, pointer, nested sub-walk state,
                                                          accumulated permissions, and the cache fills that
                                                          the slot assembles
scheduler                        ``pmh_scheduler``        each cycle one walk lookup or fill per cache, one
                                                          memory request and one completion
paging-structure caches          ``pmh_psc`` x3           guest, hypervisor and nested: a 4-way 256-set
                                                          directory cache in four 256x128 macros, a 2-way
                                                          64-set upper-level cache in one 64x256 macro,
                                                          valid bits and pLRU state in flops, the port
                                                          arbiter, tag compare and way select
entry checker                    ``pmh_entry_check``      present, reserved bits, restart, permissions
                                                          against the access, accessed and dirty bits, page
                                                          size, next pointer and level
memory port                      ``pmh_mem_port``         credit counter, request queue, response decode by
                                                          tag, memory error counter
fill ports                       ``pmh_fill_port`` x4     two-entry output queue per port
APB slave                        ``pmh_apb``              register map, context staging, transfer request,
                                                          counter read-back
wrappers                         ``pmh_sram_256x128``,    the only modules that name kit cells or macros
                                 ``pmh_sram_64x256``,
                                 ``pmh_clock_gate``,
                                 ``pmh_sync``,
                                 ``pmh_reset_sync``
================================ ======================== ===================================================

Paging-structure caches
~~~~~~~~~~~~~~~~~~~~~~~

Each of the three caches holds the non-leaf entries of one table kind. A directory entry is a level-2
entry, indexed by address bits 28:21 and tagged with the thread and bits 56:29. An upper-level entry is a
level-3 entry, indexed by bits 35:30 and tagged with the thread and bits 56:36. The two ways of an
upper-level set share one row of the 64x256 macro (way 0 in bits 127:0). An entry holds its tag, the
host-physical pointer (bits 51:12), the W, U and XD bits accumulated down to and including that entry, PS,
D and an even parity bit.

Each pointer in a guest or hypervisor entry is host-physical, because the entry is written only after its
pointer was translated through the nested tables. The nested cache also holds 2 MB nested leaves with their
D bit, so a guest-physical address whose nested directory entry hits needs at most one nested leaf read, and
none for a 2 MB nested page. A write lookup that hits a cached 2 MB nested leaf with D clear, while the
thread's ``nested_ad`` is set, is treated as a miss, so the leaf is read again and the dirty rule applies.
Guest and hypervisor leaves are not cached. Only entries with A set that raised no fault are cached, even
when ``nested_ad`` is clear, and entries cached on the way stay cached when the walk faults further down.

A fill reads the set in one cycle and writes it in the next, holding the cache port for both. The read finds
a way that already holds the fill's tag, which is then overwritten, and it gives the other way of the
upper-level row, which has no write mask and is written back unchanged. Way select is a priority select, so
two ways never hold one tag. A parity error on a matching way is a miss, and that way's valid bit is cleared
and the cache's parity counter is incremented.

Walk flow
---------

A translate request chooses its root at decode from the thread's protected range and mode bits. Both caches
of the chosen root (directory and upper level) are looked up together. A directory hit gives the
host-physical address of the leaf table, so the leaf address is the cached pointer joined with the index
bits, with no adder. An upper-level hit starts the walk at level 2, and a double miss starts it at the root.
Each table pointer that the walk reads is guest-physical and is first translated through the nested cache
and, on a miss, the nested tables. The final guest-physical address is translated the same way.

A hypervisor leaf with its restart bit set switches the slot's root to the thread's guest root, and the
slot's guest lookup (the restart redirect) takes the guest cache port in the next cycle. Memory responses,
lookup results and nested results all return to the slots, which are the hub of the walks. A slot has at
most one memory read outstanding and uses its number as the read's tag. A completed walk waits in its
slot until its port's fill queue has room.

The contexts are read by the walks where they are needed and are not copied into the slots. A context
load therefore waits until no walk is active, as described under Ordering.

Pipeline
--------

A cycle is named after the rising edge that ends it. On the directory-hit path, edge 0 is the request
handshake at the west port.

===== ================ ====================================================================================
cycle where            work
===== ================ ====================================================================================
1     west strip       port arbitration, command decode, protected-range compare and root choice
2     chosen tile      cache index and tag through the tile's port arbiter to the macro inputs, new walk
                       to its slot
3     tile             macro read, 4-way tag compare, way select, parity check
4     tile to east     leaf address into the memory request queue and the port flop
5     east edge        ``mem_req_valid`` is sampled by the module cache with the leaf read
===== ================ ====================================================================================

On the restart path, edge 0 is the edge at which the hypervisor leaf with R set is taken at the east port.

===== ================ ====================================================================================
cycle where            work
===== ================ ====================================================================================
1     east strip       entry check, restart found
2     slots            slot update and scheduling, redirect register
3     guest tile       guest cache index through the arbiter to the macro inputs
4     guest tile       guest cache read and compare
5     tile to east     leaf address into the memory request queue and the port flop
6     east edge        guest leaf read sampled by the module cache
===== ================ ====================================================================================

The hit path takes 5 cycles against the limit of 6. A restart redirect that takes the cache first adds a
cycle, and a fill ahead of the new lookup adds one or two. The restart path takes 4 cycles, counted to the
guest cache read, against the limit of 5. A redirect waits only for the write of a fill, and a fill is
granted only in a cycle without a redirect. The scheduler serves a redirect that has waited a cycle ahead
of newer ones, so no redirect waits more than one cycle and the restart path takes at most 5. Both limits
come from the statement of work, section Targets, and the measured definitions are in the interface
specification, section Latencies at the ports. An assertion in the RTL holds the internal restart bound.

Throughput
----------

The statement of work, section Function, asks for one completed translation every two cycles with 16 walks
in flight when the chosen root's directory cache hits. A translation on that path costs one memory read,
one lookup in the chosen root's cache and one nested lookup. With the memory answering 16 cycles after a
read leaves the port, a translation takes about 5 + 16 + 6 = 27 cycles from handshake to fill, so 16 in
flight give one completion every 1.7 cycles. Each cache is single-ported and sees at most one lookup per
translation, about 0.6 accesses a cycle. A fill queue of two entries returns its free space to the scheduler
in a loop of four cycles, so one port delivers at most one fill every two cycles. The throughput target is
therefore stated over all four ports, and no single port can reach it alone.

The throughput workload (bench run ``workload``) is defined as follows:

- exactly 16 translate requests in flight in all, spread over the four ports (64 requests a port in the
  timed phase), with a new request offered as soon as a fill is taken,
- fills taken as soon as they are offered (``fill_ready`` held high) and at least 16 buffers advertised by
  the bench's memory,
- each request a directory-cache hit in the guest cache, after a warm-up pass that has filled the
  directory entries,
- guest memory mapped by the nested tables with 2 MB pages whose directory entries are held in the nested
  cache, so that the guest leaf is the only table read,
- each read answered exactly 16 cycles after the edge at which it left the port, with no memory error.

The bench prints ``FIGURE cycles_per_translation`` as the cycles from the 17th to the 240th fill of the timed
phase, divided by 223. The limit is 2.0. The same
run gives the switching activity for power and IR drop. The run ``workload4k`` is the same workload with 4 KB
nested pages, which costs a nested leaf read per translation, and its figure is reported without a target.

Ordering
--------

The outcome of each case where requests meet on one address or resource is in the interface
specification, section Ordering. The mechanisms behind them are these.

- An invalidation or a context load waits at decode until no slot is walking, and no request is accepted on
  any port meanwhile. The wait covers every earlier walk of every thread, because a walk to another address
  in the same region can still write the set being cleared. The caches are then cleared in one cycle.
- An invalidation or a reserved command leaves decode without waiting for its port's fills, and its slot
  enters the completed state with the acknowledgement. When it leaves decode, a mask records every slot that its
  port holds, and each bit clears when that slot hands its fill to the queue. The completion arbiter
  passes over the acknowledgement until the mask is clear, so the acknowledgement follows every earlier
  fill of its port, and a stalled fill port does not hold up the other ports.
- Each port holds at most one pending acknowledgement, from the command's decode until the acknowledgement
  is granted to the queue, so one mask serves all ports. While it is pending, the port arbiter passes over
  a further invalidation or reserved command at the head of that port's buffer. Only that port waits, and
  the other ports are served.
- A context load clears all three caches whole. This covers a change of a root and a change of a mode bit
  alike.
- An invalidation of nested entries clears the guest and hypervisor caches as well, because their pointers
  were made through the nested tables.
- Each cache's port arbiter grants, in priority order, the restart redirect, a fill that has waited a
  cycle, a walk lookup that has waited a cycle, the new lookup, a fill and a walk lookup. The waited flags
  are registered. A fill or walk lookup therefore waits at most one cycle for new lookups, even when a new
  lookup arrives every cycle. A new lookup that loses waits in decode, and a nested lookup from the entry
  checker that loses becomes its slot's walk lookup. A fill holds the port for its read and its write.
- A port takes a slot only while more slots are free than there are other ports holding none. A port
  that holds none therefore always finds one free, however many fill ports are stalled, and no port holds
  more than ``NUM_SLOTS`` - 3 slots. The limit does not bind while every port holds a slot, as in the
  throughput workload. Decode registers the limit and the pending acknowledgements, so that the port
  arbiter reads both from flops.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes a two-flop ``pmh_reset_sync`` in
its domain and then acts as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. A
domain is in reset while its synchronized reset is low. The handshake outputs (``tlb{i}_req_ready``,
``tlb{i}_fill_valid``, ``mem_req_valid``, ``mem_port_ready``, ``apb_pready``) are flops ANDed with the
synchronized reset level, so they fall in the first cycle of a reset. No port accepts a transfer while the
logic behind it is in reset. The reset durations are given in the integration notes, section Resets.

A core reset alone drops all walks, clears all valid bits, all contexts and the counters, zeroes the
credit counter and empties the port queues. ``mem_port_ready`` is the synchronized reset level itself, so the
module cache knows to drop the responses it owes and to advertise its buffers again when it rises. A context
holds a ``valid`` bit that only a load sets, so a request accepted in the first cycle after a core reset
faults ``NO_CONTEXT`` instead of walking tables at address zero. The SRAM macros are not reset.

An APB reset alone leaves the walks, contexts and caches untouched. Commands cross between the domains by a
four-phase handshake, an APB request level against a core acknowledge level, each through a two-flop
``pmh_sync``. The staging registers have no reset and can be written only while the transfer is idle, so a
transfer cut by either reset takes effect whole or not at all. The core takes a request only on a rising
edge of the synchronized request seen after it saw the request low since its reset (the armed state),
so a request flop that is still unknown when the core leaves reset is not taken. The armed state,
synchronized into the APB domain, is ``core_ready`` in ``STATUS``. It stays low after a core reset until the
core sees the request low, so even the shortest core reset is seen by the APB side, which then abandons its
request. The core copies the staging registers and the command into its own registers in the cycle in
which it takes the request, and raises its acknowledge once the command is done. Staging written after an
APB reset therefore never mixes with a command that the core has already taken. The synchronizers that
feed ``busy`` reset to 1, so that the staging registers stay locked after an APB reset until the core
side's true state has crossed.

Clocks and modes
----------------

=================== ======== ========================================= ====================================
clock (SDC name)    port     period                                    domain
=================== ======== ========================================= ====================================
``core_clk``        ``clk``  1.25 ns in mode ``func``, 10 ns in        walks, caches, request, fill and
                             mode ``shift``                            memory ports
``apb_clk``         ``pclk`` 10 ns in both modes                       APB slave and context staging
=================== ======== ========================================= ====================================

The two clocks are asynchronous. Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds ``scan_en`` at 1
and clocks both ports at 100 MHz from the tester. Each chain stays inside one domain and shifts on that
domain's clock. There is no capture mode. The targets (800 MHz at SS, 0.63 V, 100 C with 5% OCV,
hold also at FF, 35 ps setup and 10 ps hold uncertainty) come from the statement of work, section Targets.

``rst_n`` is asynchronous to both clocks. It is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` and listed as a reset crossing. ``presetn`` is timed at 4 ns on ``apb_clk``. The
request, acknowledge and armed levels cross through ``pmh_sync``, and the staging data and the counter value,
which the handshake holds stable, are bounded the same way as ``rst_n``. ``scan_out`` has a written
exception in mode ``func``, where it carries no data.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell and macro areas at the starting utilization of 50% and the 3:1 aspect
ratio of the statement of work, sections Physical scope and Targets. Utilization counts the macros with the
cells.

============================================================== ==================
item                                                           area (um2)
============================================================== ==================
50,000 synthesized cells, about 0.18 um2 each (estimate)       9,000
10,000 hold and repair buffers (``BUFx2``)                      700
12 ``fakeram_256x128``, 16.72 x 84 um (estimate)               16,854
3 ``fakeram7_64x256``, 33.25 x 46.8 um (estimate)              4,668
total                                                          31,220
core at 50% utilization                                        62,440
============================================================== ==================

A 3:1 rectangle of that area is about 433 x 144 um (estimate). The outline is fixed at RTL freeze from the
measured cell area.

Tiles
~~~~~

The macros' pins are on M4, on their west edge (R0) or east edge (MY), and the macros block M1 to M4 only.
A 256x128 macro is 84 um tall, so at any x only one long edge of the block can hold one. Each cache is
built as a tile about 110 um wide. Its four directory macros stand against one long edge in two facing
pairs, each pair around a 20 um channel that holds that pair's compare and parity logic, and its 64x256
macro stands on the opposite edge. Two pairs with their channels take 106.9 um. The tile's cache logic (about
1,200 um2 of cells, estimate) is placed in its two channels (3,360 um2) and the edge of its logic band.

================ ========================================================================================
x (um)           contents
================ ========================================================================================
0 to 35          request ports, decode and protected ranges, fill queues, and the APB domain in
                 the south-west corner
35 to 145        guest cache tile, directory macros on the north edge
145 to 205       sensor column, 60 um wide, with the sensor keep-out, cells above it, and the
                 hypervisor 64x256 macro south of it
205 to 315       hypervisor cache tile, directory macros on the south edge, with the walk slots,
                 contexts and scheduler fenced over its logic band and the sensor column above
                 the keep-out
315 to 425       nested cache tile, directory macros on the north edge
425 to 436.5     memory port and entry checker, which also use the nested tile's logic band
================ ========================================================================================

The guest tile is nearest the west port because most requests use it, and the restart redirect reaches it
from the slots across one registered stage. The directory macros alternate between the north and south
edges from tile to tile, so the logic bands of neighbouring tiles lie on opposite sides.

Sensor column
~~~~~~~~~~~~~

The module's thermal and droop sensor sits in a 25 x 25 um keep-out about 40% along from the west edge and
centred north-south (statement of work, section Physical scope). On the frozen outline it is centred at
x = 174.6 um, y = 72.8 um, and the region with no cells and no M1 to M4 routing reaches 3 um beyond it (x 159
to 190 um, y 57 to 88.5 um, rounded out to whole rows). The middle band of the block is therefore closed to the lower layers at this column,
and the east-west buses cross it on M5 to M7.

Slot fence
~~~~~~~~~~

The walk slots, contexts and scheduler take about 3,500 um2 of cells (estimate), and scan flops and timing
repair add about 25% (estimate), giving about 4,400 um2. Their fence must stay under 60% local density.

================================================================ ============
fence region                                                     um2 (est.)
================================================================ ============
hypervisor tile logic band, 110 x 60 um                          6,600
sensor column above the blocked region, 60 x 56 um               3,360
fence with the hypervisor 64x256 macro left in the band          8,404
fence with that macro moved to the sensor column                 9,960
================================================================ ============

With the macro left in the band the density would be about 52%, and with it in the sensor column about 45%
(estimate). The hypervisor 64x256 macro is placed in the sensor column south of the blocked region (it fits
in the 60 x 57 um space), so that the fence keeps the whole band.

The first plan gave the sensor column 40 um (x 150 to 190 on the estimated outline). With it, r3's slot
fence held 48.8% cell area after placement (14.2 pins/um2) and 53% after the clock tree (10 um bins up to
67%, 14.5 pins/um2 against 5.8 outside), and about 7,000 of the detailed route's 9,820 violations after two iterations lay in the fence. A
placement of the same netlist with a 60 um column gave 43.4% and 12.6 pins/um2, and setup after placement
of -11.5 ps instead of -42.2 ps (runs/route_r3.rst). The column is therefore 60 um wide, and the tiles move
10 um outward. The west strip keeps 34.6 um. The east strip keeps 11.9 um (13.4 um east of the nested
directory macros), and its memory port logic also uses the nested tile's logic band. The keep-out itself, its place and its clearance are unchanged.

Pins
~~~~

Port flops sit within 20 um of their pins.

============ ===================================================== ======= ============ =====================
edge         ports                                                 pins    layers       pitch per layer
============ ===================================================== ======= ============ =====================
west         ``tlb{0..3}_req_*``, ``tlb{0..3}_fill_*``             784     M4, M6       about 0.37 um
east         ``mem_*``                                             138     M4, M6       about 2 um
south        ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, 118     M5, M7       about 7 um
             ``scan_*``
============ ===================================================== ======= ============ =====================

The west edge carries 392 pins on each layer over 144 um, about one pin every 8 M4 tracks (48 nm pitch)
and one every 6 M6 tracks (64 nm pitch). ``clk`` enters at the middle of the south edge and ``pclk`` at
its west end.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps where signal routing allows, and M8 and M9
straps, with the block's supply pins on M9. M8 and M9 carry no signal. The rails and lower straps stop at
the sensor's blocked region. The macros are fed by M5 straps over their M4 supply pins. The static IR-drop
limit is 3% per rail at the throughput workload's activity, taking 2.0 mW for each 256x128 macro and 1.2 mW
for each 64x256 macro, 27.6 mW in all (estimates from the statement of work, section Targets).

Timing budgets
--------------

The stages below are budgeted at 1.25 ns at SS with the kit's LVT cells (estimate). A register takes about
70 ps from clock to output and 25 ps of setup, and the setup uncertainty is 35 ps. The macros' clock to
output is 218 ps in their typical-only model, taken as 240 ps with the 10% derate for typical-only
instances, and their setup and hold are 50 ps (estimates). A repeated M6 wire, with its 11.9 ohm/um and 0.18
fF/um and a repeater every 100 to 150 um, costs about 50 ps per 100 um (estimate), so a wire across all the
tiles (433 um) costs about 215 ps, 17% of the cycle.

The macro clock pins hang on the register tree and are tapped about 60 ps ahead of the registers. The read
stage gains those 60 ps and the macro input stage loses them. The launching registers' later clock then
covers the macros' 50 ps input hold without delay cells.

================================ ================================================================= ======= =======
stage                            path                                                              used    slack
================================ ================================================================= ======= =======
decode (hit cycle 1)             skid flop, port arbiter, command decode, two 45-bit range          580     670
                                 compares, decode register
new lookup (hit cycle 2)         decode register, 210 um of wire to the hypervisor tile (105),      460     790
                                 port arbiter (100), fan-out to five macros (40), macro setup,
                                 early macro clock (60)
read and compare (hit cycle 3)   macro clock to output (240), tag compare and parity in parallel    660     650
                                 (200), 4-way select of 128 bits (100), hit merge (60), result
                                 register, against 1,310 ps with the early tap
leaf to port (hit cycle 4)       result register, 390 um of wire from the guest tile (195),         425     825
                                 request queue bypass and credit check (100), port flop
slot update (restart cycle 2)    check register, 250 um of wire to the slots (125), slot update     605     645
                                 and 16-slot scheduler pick (350), redirect register
redirect (restart cycle 3)       as the new lookup, with 140 um from the slots to the guest tile    425     825
                                 (70)
west input                       pin to skid flop within 20 um, against 750 ps after the 500 ps     140     610
                                 input delay
east output                      port flop to pin within 20 um, against 570 ps after the 680 ps     145     425
                                 output delay
================================ ================================================================= ======= =======

Figures are in ps. The tightest stage is the read and compare cycle, which holds the 512 bits of each
directory read inside its tile. The valid bits and pLRU state are not selected from the whole flop array in
that cycle. In the new lookup cycle, the row of 16 directory sets (8 upper-level sets) that the access index
selects is copied into flops beside the compare logic, together with the update and the clears that land on
the same edge, and the read and compare cycle picks the set from that copy.

Bus plan
--------

The statement of work, section Bus plan, asks for every bus longer than half the block, with its width,
pipeline stations, layer band and repeaters, all inside the two latencies. Half the frozen core is about
218 um. The plan lists the nine buses between the port strips, the tiles and the slots, and marks the four
that are longer than half the block. Lengths are those of the longest bit on the floorplan's tile positions
with the 60 um sensor column (estimate); the 210 um buses lie just under half the core.

Every bus is laid out by direction. Its east-west trunk runs on M6, the one horizontal signal layer above
the sensor's blocked M1 to M4 and above the macros' obstructions. Its north-south drops to the macros, the
slots and the port flops run on M5 and M7. The layer band of seven buses is therefore M5 to M7, which is
the band that ``flow/buses.tsv`` gives and the bus report measures.

The new lookup and the memory response have the band M3 to M7: trunk on M4 or M6, drops on M3, M5 or M7.
This is a correction of the plan to the routed database, made after r5 (runs/signoff_r5.rst), and its
reasons are these. The global router gives every signal net one layer range, M2 to M7, and assigns layers by
congestion; it has no range per net, so no flow setting holds one bus to M5-M7 while the rest of the design
keeps M2-M4. Both buses end in dense flop rows (the decoder's output flops and the hypervisor tile's compare
copies; the memory port and the checker), where the router took about a quarter of each bus's wire onto M3
drops and another quarter onto M4 runs, and left 43% and 38% in M5-M7. Both routed shorter than planned,
145 and 155 um a bit, under half the block, and both kept +291 and +167 ps of setup slack at SS, so their
M3 and M4 wire costs no timing. The other seven buses kept more than half their wire in M5-M7 and keep that
band.

Repeaters are counted per bit at about one for each 150 um of wire and are spaced evenly between the bus's
registers, so the segment column gives the wire between two repeaters, or between a repeater and a register
(estimate).

================================= =================================== ===== ====== ======== ===== ====== ========= =======
bus                               from, to                            bits  length stations trunk drops  repeaters segment
                                                                            (um)                         per bit   (um)
================================= =================================== ===== ====== ======== ===== ====== ========= =======
new lookup                        decode to hypervisor tile           43    210    0        M4/M6 M3-M7  1         105
new walk                          decode to slots                     71    210    0        M6    M5, M7 1         105
leaf and table reads (over half)  guest tile and slots to memory port 115   390    0        M6    M5, M7 3         98
memory response (over half)       memory port through checker to      66    250    0        M4/M6 M3-M7  2         83
                                  slots
lookup results                    each tile to slots                  279   210    0        M6    M5, M7 1         105
walk lookup and restart redirect  slots to guest tile                 82    140    0        M6    M5, M7 1         70
cache fill                        slots to each tile                  162   210    0        M6    M5, M7 1         105
invalidation (over half)          decode to all three tiles           14    390    0        M6    M5, M7 3         98
fill result (over half)           slots to west fill queues           66    230    1        M6    M5, M7 1         77
================================= =================================== ===== ====== ======== ===== ====== ========= =======

Only the fill result has a pipeline station, and it lies after the leaf read, so neither latency includes
it. The new lookup, the leaf read, the memory response and the redirect each cross their distance within
one cycle of the budgets above. The 512 bits of each directory read stay inside their tile.

The bits of a bus are its payload, and a wire that reaches several tiles counts once. Valid and ready lines
and the invalidation's three clear strobes are one wire each and are not counted. Nor are bits that
synthesis removes as constant, such as bit 4 of a slot number picked among the 16 slots and bits 95:66 of
the fill word. The tiles index and tag with page bits 44:9 only, so the new lookup, the redirect and the
guest and hypervisor fill carry 36 page bits, and the walk lookup and the nested fill carry guest-physical
bits 39:9.

================================= ===== ===================================================================
bus                               bits  contents
================================= ===== ===================================================================
new lookup                        43    slot 4, thread 3 and page bits 44:9 of the decode register
new walk                          71    slot 4, port 2, thread 3, tag 8, access 3, nested A/D, page 45 and
                                        root of the decode register, with the phase, the acknowledge and
                                        two fault bits that decode forms in gates
leaf and table reads              115   direct word 57 and scheduled word 58, each with pointer 40, index 9,
                                        tag, kind 2 and level
memory response                   66    slot 5, fault 3, address 40, guest-physical bits 8:0 and nine flags
                                        of the check register
lookup results                    279   93 from each tile, with slot 5, two hit bits, two pointers of 40
                                        and six permission or size bits
walk lookup and restart redirect  82    redirect 43 (slot 4, thread 3, page bits 44:9) and walk lookup 39
                                        (slot 4, thread 3, guest-physical bits 39:9, write)
cache fill                        162   83 to the guest and hypervisor tiles on shared wires and 79 to the
                                        nested tile
invalidation                      14    set index, page bits 23:18 and 16:9
fill result                       66    fill word bits 65:0 from the completion station
================================= ===== ===================================================================

The direct word's tag is the lookup result's 5-bit slot register, and its two level bits are one signal
and its inverse, which count as one bit. The check register's thread and write bits go to the nested tile's
lookup only, and its guest-physical bits 39:9 share the address's registers. The walk lookup is taken only
by the nested tile, but it is also the default input of the other two tiles' access multiplexers, so its
wires reach the guest tile as well. The invalidation comes from decode, and from the contexts on a context
load. Its set index uses 14 of the decode register's wires that also carry the new lookup, and only its
nested clear strobe reaches the nested tile, which sets its length of 390 um.

These counts replace those of the first plan (50, 70, 58, 75, 60, 50, 140, 15 and 96 bits in the order of
the table), which did not follow the RTL. The largest changes are in the lookup results, where each tile
returns its own 93 bits, in the leaf and table reads, where the direct and the scheduled read each have a
word, and in the fill result, whose 96-bit word carries values in bits 65:0 only.

The nine buses carry 898 bits. The 57 bits of the new lookup and the invalidation are also wires of the new
walk, so there are 841 separate wires. The core's height of 145.5 um holds about 2,270 M6 tracks at the
64 nm pitch, and the M6 power straps take about an eighth of them, so even where every bus passes one point
the trunks take about two fifths of the free M6 tracks (estimate).

The bus report (``make bus-report``) reads the routed database and its parasitics and gives, for each bus,
the planned bits, length, stations and band beside the bits found, the routed wire per bit, the share of
that wire in the band, the worst setup slack through the bus's drivers, the repeaters per bit found and the
share of the wire on each layer from M2 to M7. It finds a bus by the signal patterns in ``flow/buses.tsv``,
which name the registers that drive the bus, or its nets where it leaves its unit through gates. A pattern
has ``*`` as its only wildcard and may give a bit range such as ``[44:9]``. A bit found is a register's or
a net's wire together with the wires behind its repeaters and inverters. A bus fails when the bits found
differ from its planned bits, when its worst slack is negative or when less than half its wire lies in the
band.

On r5's final database (the threshold ECO's, runs/signoff_r5.rst) the report passed for all nine buses, and
runs/eco_hold_r5.rst gives the table. The lowest in-band share was 51% (invalidation) and the lowest worst
slack +7.3 ps (lookup results). Against the plan before the band correction above, the new lookup (43.1%)
and the memory response (37.7%) failed. These r5 figures, like those earlier in this section, were taken
with the earlier signal patterns, which found more bits than planned on five buses and fewer on two, and
before the report compared bit counts. The patterns and bits above were derived from the RTL, and the
patterns of each bus find its planned bits in r6's synthesized netlist. The report has not yet run with
them on a routed database.

Size
----

The planned size is about 65,000 synthesized cells. The statement of work (section Size) estimated about
50,000, and the table below gives the measured count of the synthesized netlist of the current RTL (runs/route_12.rst)
beside the first estimate. Synthesis flattens the design and keeps instance paths only for flops and for the
fenced units, so the caches, ports, decode, checker, memory port and APB share one row.

================================================ ================== ==================
unit                                             estimate           synthesized
================================================ ================== ==================
walk slots and scheduler, 16 slots               15,000             23,363
contexts                                         3,000              3,886
caches without macros, ports, decode, entry      29,000             37,732
checker, memory port, APB, crossings, counters
total synthesized                                47,000             64,981
================================================ ================== ==================

The count is higher than the estimate mainly in the scheduler and the caches. The 16 slots take 16,229
cells (about 1,010 a slot, 177 of them flops), close to the estimate, but the scheduler takes 7,134, because
it picks among 16 slots in one cycle and lets a restart redirect win in the same cycle, and its selects are
mapped for delay at 1.25 ns. The caches copy the accessed row of their valid and pLRU state at the macro read
edge (runs/rtl_freeze.rst, section Change after the freeze). Hold and repair buffers come on top of the count. ``NUM_SLOTS`` stays at 16, because the throughput target
is stated for 16 walks in flight, and the statement of work accepts 12 to 24. The macros are 12 x 256x128
and 3 x 64x256 (statement of work, section Size).

Scan and clock gating
---------------------

Scan flops (``SDFH``) replace the plain flops after floorplan and are stitched by location after global
placement into 15 core chains and one APB chain, on ``scan_in[15:0]`` and ``scan_out[15:0]``. No chain
ends on the first stage of a synchronizer. ``scan_en`` reaches the scan flops and the test enable of each
clock gate, so gated registers shift in mode ``shift``.

Clock gates come from ``pmh_clock_gate`` (``ICGx1_ASAP7_75t_R``) on the walk slots and the contexts. A
slot's control register is gated by its own phase: the gate is open while the slot is busy and in the cycle
that a new walk arrives, because every other event reaches a busy slot only. The late scheduler grants then
reach the register's data input and not the gate's enable, which is timed against a clock that arrives
ahead of the registers below the gate. The request, pointer and guest-physical address registers have
gates that open only on the events that write them. The scheduler hands each grant to the slots as a
one-hot vector, so that no slot compares a slot number. The
port registers use enable multiplexers instead of clock gates, so that their clock arrives with the tree's
mean arrival, from which the port budgets count. The core tree is built with its wire model on M5, and the
macro clock pins are tapped from the register tree as described under Timing budgets.

Verification
------------

The reference model gives the expected fill word of each request in a test case. The self-checking bench
drives the ports, matches fills by port and tag, and runs the following tests.

================= ===========================================================================================
run               content
================= ===========================================================================================
basic             guest walks from cold and warm caches, 4 KB and 2 MB guest and nested pages, all ports
faults            each fault code at each level and stage, fault precedence, accessed and dirty rules
hypervisor        protected ranges, hypervisor-table walks, restarts, redirects against new lookups
workload          the throughput workload, ``FIGURE cycles_per_translation``
latency           ``FIGURE hit_latency_cycles`` and ``FIGURE restart_latency_cycles`` with no competing walk
invalidate        the three invalidations and context loads against walks in flight
backpressure      fill ports held not ready, the slot limit per port, few memory credits, then
                  ``stalled_ack``, ``second_ack`` and ``two_stalled_ports``
stalled_ack       an invalidation or reserved command on a held fill port with 3 to 6 walks completed behind
                  it, translates on the other three ports
second_ack        a second invalidation or reserved command on a held fill port while the first
                  acknowledgement waits, once on each port
two_stalled_ports fill ports 0 and 1 held with 30 translates each, 20 translates on each of ports 2 and 3
errors            memory error responses, parity flips and counters, reserved commands, refused APB
                  accesses, and in every way of both levels of the three caches a tag refilled by two
                  walks, which the second must write into the way that holds it
core_reset        a core reset alone in mid-traffic and against a pending command, a request in the first
                  cycle after it
apb_reset         an APB reset alone during a context transfer, an access in the first cycle after it
workload4k        the throughput workload with 4 KB nested pages, reported without a target
cold_walk         a walk of a thread with nothing cached, against directory hits offered on every port in
                  every cycle from the warm-up on, at memory latencies of 4, 6, 1 and 10 cycles, with the
                  warm-up and the walk answered within 1,000 cycles and the walk's first read within 200
reset_request     a context load whose request stays high through a short core reset started 10 ns before
                  to 10 ns after the write, and the core armed after both resets together
restart_order     two restarts 1 or 2 edges apart behind a guest directory fill, each within the restart
                  limit of 5
ack_stream        160 requests on each port, about one in five an invalidation or reserved command, with fill
                  ports held in random bursts and memory latencies of 1 to 49 cycles, then a reserved command
                  of each port placed in each of the 16 slots in turn behind walks parked at held fill ports,
                  every request answered within 3,000 cycles and every port ending on a reserved command
================= ===========================================================================================

Sign-off takes at most twelve bench runs, so seven tests run after another test in its run. ``stalled_ack``,
``second_ack`` and ``two_stalled_ports`` run at the end of ``backpressure``, which is then followed by
``cold_walk`` (``+then=NAME``). ``core_reset`` is followed by ``reset_request``, ``latency`` by
``restart_order`` and ``errors`` by ``ack_stream``. Each of the seven can also run alone as ``+test=NAME``.

The flow adds the floorplan check on the placed database (utilization, keep-out, pin sides, macro
orientation, chains, routing layers), placed timing, and the synthesis size against the table above.
