Design review
=============

The plan was reviewed before design work, on the statement of work and the plan only, in three independent
passes that each looked for one kind of fault: ordinary operation, limits with errors and mode changes, and
budgets with the floorplan. Each finding below was accepted and the plan changed. Rows 1 to 16 are the first review. Rows 17 to 22 are a second review of the plan, whose
cases the design already answered, and row 23 reviews a floorplan change made after the r3 runs. The last column names the bench run or flow run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 36 14

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A new walk was to copy three 40-bit roots from the contexts at the west edge into its slot, about
       170 bits, but the only path was an 80-bit new-walk bus.
     - serious
     - The contexts sit next to the slots and are read where needed, not copied. The protected ranges
       stay at decode, and a context load is ordered like an invalidation. The new-walk bus is about 70
       bits.
     - hypervisor, invalidate, placed timing
   * - 2
     - A restart redirect and a new lookup reach the guest macro inputs in one cycle. One of them is lost
       and its slot waits for ever, and fills collide the same way.
     - serious
     - Each cache has one arbiter at its macro inputs, granting the redirect, a fill or walk lookup that
       has waited a cycle, a new lookup, a fill and a walk lookup in that order, and the redirect that has
       waited goes first. A losing new lookup waits at decode, which makes the hit path 6 cycles.
     - hypervisor, latency, cold_walk, restart_order
   * - 3
     - The entry checker was to write the cache fills, but the tag, set and permissions are in the slot
       and the translated pointer comes from the nested tile.
     - serious
     - All lookup results, nested results and memory responses return to the slots, and each slot
       assembles its fills, which the scheduler writes over a bus from the slots.
     - basic, workload
   * - 4
     - The 64x256 macro has no write mask, so a fill of one way rewrites the other. Two walks that read a
       set before either fills it lose one fill and can make an invalidated entry valid again.
     - serious
     - A fill reads the set and writes the merged row in the next cycle, holding the cache port for both.
       The read also finds a way that already holds the tag.
     - basic, invalidate
   * - 5
     - During a core reset the module cache can still send responses and credits. After the reset a late
       response with tag 0 is taken by a new walk in slot 0, and lost credits stall the first miss.
     - serious
     - The new output ``mem_port_ready`` is high only while the core domain is out of reset. The module
       cache sends nothing while it is low, drops the responses it owes, and advertises all its buffers
       when it rises.
     - core_reset
   * - 6
     - With one fill port held not ready, its walks keep all 16 slots. An invalidation that waits for every
       earlier fill then stalls all four ports behind the held one.
     - serious
     - A port takes a slot only while more are free than there are other ports holding none, so every
       port keeps a slot. An invalidation waits only for the last cache writes of earlier walks, and its acknowledgement
       is held for its port until that port's earlier fills have entered the queue, without holding
       decode. A second acknowledged command waits in its own port's buffer.
     - backpressure, stalled_ack, second_ack, two_stalled_ports, ack_stream
   * - 7
     - A guest root rewritten over APB leaves the old tables' entries, tagged only by thread and address,
       to serve the next walk. A nested root change or a nested invalidation leaves guest and hypervisor
       entries made through the old nested tables.
     - serious
     - A context load waits until no walk may still write a cache and then clears all three caches. A
       nested invalidation clears all three caches.
     - invalidate
   * - 8
     - An upper-level entry with its accessed bit clear is used and cached, so the bit is not set and
       later walks skip the check.
     - serious
     - An entry at any level with A clear returns ``ASSIST`` and is not cached. For nested entries this
       applies when the thread's ``nested_ad`` bit is set.
     - faults
   * - 9
     - The walk slots, about 2,700 um2 of cells, fill 61% of the hypervisor tile's logic band before the
       tile's logic, and over 70% after scan and repair.
     - serious
     - Slots, contexts and scheduler are fenced over that band and the sensor column above the keep-out,
       under 60% local density, and the hypervisor 64x256 macro moves into the sensor column.
     - floorplan check, synthesis size
   * - 10
     - The restart redirect bus of 30 bits cannot carry the slot, thread, index and tag (about 45 bits).
     - minor
     - The lookup buses from the slots to each tile carry about 50 bits.
     - placed timing
   * - 11
     - A two-entry fill queue whose free space returns in four cycles delivers at most one fill every two
       cycles, so one port cannot reach the throughput target alone.
     - minor
     - The throughput workload spreads its 16 walks over all four ports, and the specification states the
       rate per port.
     - workload
   * - 12
     - ``req_ready`` comes from a flop and falls one cycle after the synchronized reset, so a request can
       be taken in the first cycle of a reset.
     - minor
     - The handshake outputs are gated by the synchronized reset level.
     - core_reset, apb_reset
   * - 13
     - ``rst_n`` was budgeted at 4 ns on ``apb_clk`` but feeds only a ``core_clk`` synchronizer, where it
       fails by about 2.8 ns. ``scan_out`` has no meaningful budget in mode ``func``.
     - minor
     - ``rst_n`` is asynchronous, bounded by ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold`` and listed as a reset crossing. ``scan_out`` has a written exception in mode
       ``func``.
     - placed timing
   * - 14
     - When both resets start together and ``rst_n`` is held only its minimum, the core can leave reset
       while the APB request flop is still unknown and load unreset staging data into a context.
     - minor
     - Both resets are held together for at least 8 ``pclk`` cycles at power-on, and the core takes a
       transfer only on a request edge seen after its reset.
     - core_reset, apb_reset
   * - 15
     - The size table carried 3,000 buffers, but the macros' 50 ps input hold and the scan hold repair need
       about 10,000.
     - minor
     - The outline carries about 10,000 hold and repair buffers outside the synthesized count, and the
       macro clock pins are tapped about 60 ps early to cut the hold buffering.
     - synthesis size, placed timing
   * - 16
     - The bus table understated the new-walk and redirect widths and left out the invalidation bus.
     - minor
     - The bus table was redrawn from the slot-hub structure.
     - placed timing
   * - 17
     - With nested accessed and dirty tracking on, a read of a clean, writable 2 MB nested page is
       cached. A write to another page of that region then hits the entry and gets a writable translation
       with no assist, and the fill word gives a store no way to see that the page is clean.
     - serious
     - The nested cache keeps D of 2 MB leaves, and a write lookup that hits a clean one is a miss. The fill
       word carries the combined dirty bit, and a store that finds it clear sends a new write request.
     - faults
   * - 18
     - An APB reset alone while the core waits to apply a context load lets software write new staging
       values, and the core then copies a mixture of two contexts.
     - serious
     - The core copies the staging registers in the cycle in which it takes the command, staging and
       ``COMMAND`` writes are refused while ``busy`` is set, and the synchronizers behind ``busy`` reset to 1.
       The directed test then showed ``busy`` falling two cycles after the reset while a load taken before it
       was still draining, because the APB reset had dropped the request that the acknowledge answers. The
       core now reports its own busy state from the edge it takes until it is idle again, through a third
       synchronizer that resets to 1, and ``busy`` includes it.
     - apb_reset (loads cut by an APB reset 1, 3 and 6 ``pclk`` edges after the ``COMMAND`` write, with
       the core idle and with a walk held in the drain)
   * - 19
     - A core reset of minimum length can fall between two ``pclk`` edges. The APB side misses it and holds
       its request, and the core, which takes only an edge seen after its reset, never acknowledges.
     - serious
     - ``core_ready`` stays low after a core reset until the core sees the request low, so the APB side
       always sees it, drops the request and sets ``lost``.
     - core_reset
   * - 20
     - After a core reset alone, a translate request in the first cycle walks from roots of zero and can
       return a false translation.
     - serious
     - Each context has a ``valid`` bit, cleared by a core reset and set by a load. A translate request of a
       thread without a valid context faults ``NO_CONTEXT`` without a memory read.
     - core_reset
   * - 21
     - A context write that only enables nested accessed and dirty tracking leaves nested leaves with those
       bits clear in the cache, because no root changed.
     - serious
     - Every context load clears all three caches whole.
     - invalidate
   * - 22
     - An address invalidation that waits only for walks to the invalidated address lets a walk to a neighbouring
       page refill the cleared set with the old directory entry after the acknowledgement.
     - serious
     - An invalidation waits until every earlier walk of every thread has made its last cache write.
     - invalidate
   * - 23
     - With the 40 um sensor column the slot fence above the keep-out is 150 x 57 um. On r3 it held 48.8%
       cell area after placement and 53.2% after the clock tree, with 10 um bins up to 67% against the
       plan's 60% and 14.5 signal pins per um2 against 5.8 outside. About 7,000 of the 9,820 violations left
       after the detailed route's first two iterations lay in the fence, and the finishing route had not
       ended after 2 h 50 min. Widening the column takes 10 um from each port strip and lengthens the buses
       that cross the tiles.
     - serious
     - The sensor column is 60 um wide (x 145 to 205 on the frozen outline) and the tiles move 10 um
       outward, so the fence is 170 x 57 um (9,693 um2). A placement of r3's netlist with it gave 43.4% in
       the fence, no 10 um bin over 55%, 12.6 pins per um2, and -11.5 ps of setup after placement against
       -42.2 ps. The keep-out, its place and its clearance are unchanged. The west strip keeps 34.6 um
       (5,030 um2) for the ports, decode, fill queues and APB, about 2,360 flops in r3's netlist or about
       1,700 um2 with their logic (estimate), and the 20 um beside the west pins, where the port flops sit,
       still lies inside it. The east strip keeps 11.9 um, and the memory request flops sit in the 13.4 um
       between the nested directory macros and their pins. The invalidation bus and the leaf and table read bus
       grow to about 390 um and the others by 10 to 20 um. That adds at most 10 ps to a stage whose slack is at
       least 645 ps, so no latency changes.
     - floorplan check (``scripts/check_floorplan.py``, ``make check-floorplan``) for the tile and macro
       positions and the fence density, and run r4, the first build with the 60 um column, for the fence's
       bins, the detailed route and the bus report
