Kilrush-PMH interface
=====================

The handler is seen through four request ports and four fill ports on its west edge, one memory port to the
module cache on its east edge, and an APB port with the clocks, resets and scan pins on its south edge. All
ports except the APB port are synchronous to ``clk``. The APB port is synchronous to ``pclk``, which is
asynchronous to ``clk``. All data words are little-endian, and bit 0 is the least significant bit.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== ====== ===== ==================================================================
port           dir    width function
============== ====== ===== ==================================================================
``clk``        in     1     core clock (``core_clk``), 800 MHz in mode ``func``
``pclk``       in     1     APB clock (``apb_clk``), 100 MHz
``rst_n``      in     1     core-domain reset, active low, asynchronous to both clocks
``presetn``    in     1     APB-domain reset, active low, timed on ``pclk``
``scan_en``    in     1     scan shift enable, 0 in mode ``func``
``scan_in``    in     16    scan chain inputs
``scan_out``   out    16    scan chain outputs, 0 in the RTL and connected when the chains are stitched
============== ====== ===== ==================================================================

Request and fill ports
~~~~~~~~~~~~~~~~~~~~~~

Each of the four L2 TLBs has one request port and one fill port, with ``i`` from 0 to 3.

======================== ====== ===== =====================================================
port                     dir    width function
======================== ====== ===== =====================================================
``tlb{i}_req_valid``     in     1     request word offered
``tlb{i}_req_ready``     out    1     the handler can take a request word
``tlb{i}_req_data``      in     96    request word
``tlb{i}_fill_valid``    out    1     fill word offered
``tlb{i}_fill_ready``    in     1     the L2 TLB can take a fill word
``tlb{i}_fill_data``     out    96    fill word
======================== ====== ===== =====================================================

Memory port
~~~~~~~~~~~

==================== ====== ===== ==============================================================
port                 dir    width function
==================== ====== ===== ==============================================================
``mem_req_valid``    out    1     a read request is sent in this cycle
``mem_req_data``     out    64    memory request word
``mem_req_credit``   in     1     one request buffer of the module cache is advertised
``mem_port_ready``   out    1     high while the core domain is out of reset
``mem_rsp_valid``    in     1     a response is sent in this cycle
``mem_rsp_data``     in     64    the 64-bit entry that was read
``mem_rsp_tag``      in     5     tag of the request answered
``mem_rsp_error``    in     1     the read failed, ``mem_rsp_data`` is not used
==================== ====== ===== ==============================================================

APB port
~~~~~~~~

================= ====== ===== ==================================================
port              dir    width function
================= ====== ===== ==================================================
``apb_psel``      in     1     select
``apb_penable``   in     1     access phase
``apb_pwrite``    in     1     write access
``apb_paddr``     in     12    byte address
``apb_pwdata``    in     32    write data
``apb_prdata``    out    32    read data
``apb_pready``    out    1     access complete
``apb_pslverr``   out    1     access refused, with no effect
================= ====== ===== ==================================================

Transfers
---------

A request word is transferred on each rising edge of ``clk`` at which ``tlb{i}_req_valid`` and
``tlb{i}_req_ready`` are both high. The handler makes no assumption about how long a requester holds a word
that was not taken. ``tlb{i}_req_ready`` comes from the port's two-entry buffer, so it falls only when both
entries are full.

A fill word is transferred on each rising edge at which ``tlb{i}_fill_valid`` and ``tlb{i}_fill_ready`` are
both high. Once offered, a fill word stays offered and unchanged until it is taken, unless a core reset
discards it. The L2 TLB may hold ``tlb{i}_fill_ready`` low for any time.

The memory port is credit based. The credit counter is 5 bits wide and is zero after a core reset. Each
rising edge with ``mem_req_credit`` high adds one credit, and each request sent uses one. ``mem_req_valid``
is high in a cycle only when the count before that cycle is above zero, so a credit taken at one edge can
carry a request sampled at the next. There is no ready signal on requests, and the module cache takes each
request that it has advertised a buffer for. A response is taken on each rising edge at which
``mem_rsp_valid`` and ``mem_port_ready`` are both high. Responses can come in any order and are matched by
tag, and the handler does not hold them back.

An APB access has no wait states. ``apb_pready`` is high in the access phase whenever the APB domain is out
of reset. ``apb_pslverr`` and ``apb_prdata`` are valid in the access phase. An access that completes with
``apb_pslverr`` has no effect, and a read that completes with it returns 0.

Request word
------------

========= =======================================================================================
bits      field
========= =======================================================================================
56:0      guest linear address (bits 11:0 are ignored for translate)
59:57     thread (thread ``t`` belongs to core ``t``/2)
60        access is a write
61        access is an instruction fetch
62        access is from user mode
70:63     tag, returned in the fill word
73:71     command
95:74     zero, ignored
========= =======================================================================================

========= ===================== =================================================================
command   name                  effect
========= ===================== =================================================================
0         translate             walk and return a translation or a fault
1         invalidate address    in the guest and hypervisor caches, clear every way of the
                                directory-cache set and of the upper-level-cache set that the
                                address selects, for all threads
2         invalidate thread     clear the guest and hypervisor caches whole
3         invalidate nested     clear all three caches whole
4 to 7    reserved              no cache effect, answered with fault code ``BAD_COMMAND``
========= ===================== =================================================================

Each invalidation and each reserved command is answered with one fill word whose ``ack`` bit is set.
Clearing more entries than a command names is allowed, so a test can only observe the results of later
walks, not the cache contents.

Fill word
---------

========= =========================================================================================
bits      field
========= =========================================================================================
7:0       tag of the request
10:8      thread of the request
11        ``ack``, set for the answer to an invalidation or a reserved command
15:12     fault code, 0 when there is no fault
18:16     fault level, the level (5 to 1) of the entry that faulted, 0 with no fault or no level
19        fault stage, 0 for the guest or hypervisor table, 1 for the nested table
20        page size, 0 for 4 KB and 1 for 2 MB (2 MB only when both the guest and the nested leaf are
          2 MB pages)
21        writable, the accumulated guest W and the accumulated nested W of the final translation
22        user, the accumulated guest U
23        execute disable, the accumulated guest XD or the accumulated nested XD of the final
          translation
24        dirty, the guest leaf's D and the nested leaf's D (the nested D counts as 1 when the thread's
          ``nested_ad`` bit is clear)
25        hypervisor-managed, the translation came from the hypervisor table without a restart
65:26     host-physical frame, address bits 51:12 (bits 20:12 are zero for a 2 MB page)
95:66     zero
========= =========================================================================================

When the fault code is not zero, bits 65:20 are zero. An acknowledgement carries only the tag, the thread,
``ack`` and the fault code, and its other bits are zero. A store that finds ``dirty`` clear in its TLB entry
must send a new translate request with write access, which then either returns ``dirty`` set or faults
``ASSIST``.

==== ================ ========================================================================
code name             cause
==== ================ ========================================================================
1    ``NOT_PRESENT``  P clear
2    ``RESERVED``     a reserved bit set, PS set at level 5 to 3, or a misaligned 2 MB leaf
3    ``PERMISSION``   the access is not allowed by the accumulated permissions
4    ``ASSIST``       A clear, or D clear on a write, so that microcode can set the bit
5    ``MEMORY_ERROR`` ``mem_rsp_error`` on a read of the walk
6    ``NO_CONTEXT``   the thread's context is not valid, and no memory read is made
7    ``BAD_COMMAND``  reserved command (``ack`` set)
==== ================ ========================================================================

Page-table entry
----------------

The guest, hypervisor and nested tables share one 64-bit entry format.

======== ============================================================================================
bits     meaning
======== ============================================================================================
0        P, present (readable in a nested entry)
1        W, writable
2        U, user (ignored in nested entries)
5        A, accessed
6        D, dirty (leaf only)
7        PS, a 2 MB leaf at level 2, ignored at level 1, reserved at levels 5 to 3
11       R, restart (hypervisor-table leaf only, ignored elsewhere)
51:12    address of the next table or of the frame (bits 20:12 must be zero in a 2 MB leaf)
62:52    reserved, must be zero
63       XD, execute disable
======== ============================================================================================

Bits 3, 4, 8, 9 and 10 are ignored. All walks have 5 levels. The index of level ``L`` (5 to 1) for an
address ``a`` is ``a[12+9*L-1 : 12+9*(L-1)]``, so level 5 uses ``a[56:48]`` and level 1 uses ``a[20:12]``.
An entry's address is the table base (bits 51:12) times 4096 plus the index times 8. The guest and
hypervisor tables and their roots are in guest-physical space. The nested tables and the nested root are in
host-physical space. A guest-physical address is zero-extended to 57 bits to index the nested walk.

An entry is a leaf at level 1, or at level 2 when PS is set. All other entries are pointers.

Walk rules
----------

The results below are those of the reference model. The paging-structure caches change only the timing,
as long as no table entry that a walk uses changes while the handler may hold it. Software that changes an
entry sends the matching invalidation before it relies on the change.

Root choice
~~~~~~~~~~~

A translate request of thread ``t`` for linear address ``va`` and access ``acc`` is walked as follows.

1. If the context of ``t`` is not valid, the answer is ``NO_CONTEXT`` with level 0 and stage 0, and no
   memory read is made.
2. If ``hyp_enable`` of ``t`` is set and ``base <= va[56:12] <= limit``, the hypervisor table is walked from
   the hypervisor table root. Otherwise the guest table is walked from the guest root. A base above the
   limit gives an empty range.

Invalidations and reserved commands need no valid context.

Table walk
~~~~~~~~~~

The chosen table is walked from level 5 to the leaf. Each table pointer (the root and the address field of
each pointer entry) is guest-physical and is first translated through the nested tables as a read. W, U and
XD are accumulated over the entries read, starting from W = 1, U = 1 and XD = 0. The entry checks, in order,
are:

=================== =================================================================== ==============
entry               check                                                               result
=================== =================================================================== ==============
pointer or leaf     P clear                                                             ``NOT_PRESENT``
pointer or leaf     bits 62:52 not zero, PS set at level 5 to 3, or a 2 MB leaf with    ``RESERVED``
                    bits 20:12 not zero
hypervisor leaf     R set                                                               restart
pointer             A clear                                                             ``ASSIST``
leaf                write without W, user without U, or fetch with XD set, taken on     ``PERMISSION``
                    the accumulated bits including the leaf
leaf                A clear                                                             ``ASSIST``
leaf                write access and D clear                                            ``ASSIST``
=================== =================================================================== ==============

The leaf's frame with the offset bits of ``va`` (12 bits for a 4 KB leaf, 21 bits for a 2 MB leaf) is a
guest-physical address, which is translated through the nested tables with the request's access to give
the host frame.

A restart starts the walk again from the guest root as a guest-table walk, with W, U and XD reset. A
guest-table walk never restarts, so a request restarts at most once. The restart check comes before the
accessed check, so a restart leaf with A clear restarts without a fault. The A, D, W, U and XD bits of a
restart leaf are neither checked nor accumulated.

Nested walk
~~~~~~~~~~~

A nested walk of a guest-physical address starts at the nested root and uses the same entry checks with
stage 1, except that U is neither checked nor accumulated, and that A and D are checked only when the
thread's ``nested_ad`` bit is set. A table-pointer translation is a read, so it is not checked against W, XD or D. The final
translation checks a write against the accumulated nested W, an instruction fetch against the accumulated
nested XD, and, with ``nested_ad`` set, a write against the nested leaf's D. Nested 2 MB leaves are
allowed.

Faults and results
~~~~~~~~~~~~~~~~~~

The walk stops at the first fault in walk order, so a fault of a nested translation comes before the checks
of the guest or hypervisor entry that it serves. A fault of the nested stage reports the nested level and
stage 1. A read answered with ``mem_rsp_error`` stops the walk with ``MEMORY_ERROR`` and the level and stage
of that read, ahead of any check of the entry. A walk makes at most one failing read, so each
``MEMORY_ERROR`` fill stands for one error response.

A successful walk returns the fill word fields above. The permission and dirty bits are reported for every
access type, so a read or fetch of a page whose D is clear succeeds with ``dirty`` = 0. For a 4 KB effective
page the frame is the host address of the 4 KB page that holds ``va``.

Memory request word
-------------------

========= ===================================================================
bits      field
========= ===================================================================
48:0      bits 51:3 of the host-physical address of the 8-byte entry
53:49     tag, the number of the walk slot that reads
55:54     table kind: 0 guest, 1 hypervisor, 2 nested
58:56     level of the entry (5 to 1)
63:59     zero
========= ===================================================================

A slot has at most one read outstanding, so a tag is unique among the outstanding reads. A response
carries the 64-bit entry in ``mem_rsp_data`` and the request's tag in ``mem_rsp_tag``. Each response with
``mem_rsp_error`` set adds one to the memory error counter.

APB registers
-------------

Registers are 32 bits wide at word addresses. An address that is not in the map, or not a multiple of 4, is
refused.

========= =================== ====== ======== ================================================================
address   name                access reset    content
========= =================== ====== ======== ================================================================
0x000     ``STAGE_GUEST_LO``  RW     none     guest root, bits 43:12
0x004     ``STAGE_GUEST_HI``  RW     none     [7:0] guest root, bits 51:44
0x008     ``STAGE_HYP_LO``    RW     none     hypervisor table root, bits 43:12
0x00C     ``STAGE_HYP_HI``    RW     none     [7:0] hypervisor table root, bits 51:44
0x010     ``STAGE_NESTED_LO`` RW     none     nested root, bits 43:12
0x014     ``STAGE_NESTED_HI`` RW     none     [7:0] nested root, bits 51:44
0x018     ``STAGE_BASE_LO``   RW     none     protected range base, linear address bits 43:12
0x01C     ``STAGE_BASE_HI``   RW     none     [12:0] protected range base, bits 56:44
0x020     ``STAGE_LIMIT_LO``  RW     none     protected range limit (inclusive), bits 43:12
0x024     ``STAGE_LIMIT_HI``  RW     none     [12:0] protected range limit, bits 56:44
0x028     ``STAGE_MODE``      RW     none     bit 0 ``valid``, bit 1 ``hyp_enable``, bit 2 ``nested_ad``
0x040     ``COMMAND``         W      none     [3:0] operation, [6:4] index
0x044     ``STATUS``          R      see text bit 0 ``busy``, bit 1 ``core_ready``, bit 2 ``lost``
0x048     ``RESULT``          R      0        [15:0] value of the last counter read
========= =================== ====== ======== ================================================================

Bits outside the fields are ignored on a write and read as 0. The staging registers have no reset, so they
read as unknown until they are written. A read of ``COMMAND``, and a write of ``STATUS`` or ``RESULT``, is
refused.

========== =================== ====================================================================
operation  name                index field
========== =================== ====================================================================
1          load context        thread, 0 to 7
2          read counter        0 guest parity errors, 1 hypervisor parity errors, 2 nested parity
                               errors, 3 memory error responses
3          arm parity flip     0 guest cache, 1 hypervisor cache, 2 nested cache
========== =================== ====================================================================

A load context copies the staging registers into the thread's context, clears all three caches whole and
then completes. It waits until no walk may still write a cache, and no request is accepted while it waits.
Walks that completed before it keep their results. A read counter copies the counter into ``RESULT`` when
it completes. The counters are 16 bits wide, saturate, and are cleared by a core reset. An arm parity flip
inverts the parity bit of the next fill write of that cache. The next lookup that matches the entry then
treats it as a miss, clears it and adds one to that cache's parity counter, and the walk's result is not
changed.

The following accesses are refused with ``apb_pslverr``:

- a write of a staging register or of ``COMMAND`` while ``busy`` is 1,
- a write of ``COMMAND`` while ``core_ready`` is 0,
- a write of ``COMMAND`` with operation 0 or 4 to 15, a counter index above 3 or a cache index above 2,
- an access to an unmapped or unaligned address, a read of ``COMMAND``, a write of ``STATUS`` or ``RESULT``.

``busy`` is 1 from the access after an accepted ``COMMAND`` write until the core has completed the command
and the transfer handshake has returned to idle. ``core_ready`` is 0 while the core domain is in reset and
after it until the core has seen the transfer request low, and it reaches ``STATUS`` through a two-flop
synchronizer. ``lost`` is set when a transfer is abandoned because the core domain was reset, and it is
cleared by the next accepted ``COMMAND`` write. After an APB reset, ``busy`` reads 1 for the first two
``pclk`` cycles, and then stays 1 while the core completes a transfer that it took before the reset.
``core_ready`` reads 0 until its synchronizer shows the core's state, and ``lost`` is 0.

Software loads a context by writing the staging registers, writing ``COMMAND`` and then polling ``STATUS``
until ``busy`` is 0. A ``COMMAND`` write is also refused while ``busy`` is 1, so a new command cannot start
before the previous one has finished.

Latencies at the ports
----------------------

Both latencies are counted in rising edges of ``clk`` with no competing walk.

The hit latency starts at the edge at which a translate request is transferred (edge 0) and ends at the
edge at which the module cache samples ``mem_req_valid`` with the leaf read. On a directory-cache hit in
the chosen root's cache it is 5. A restart redirect that takes the guest cache in the same cycle as
the new lookup makes it 6.

The restart latency starts at the edge at which the hypervisor leaf with R set is taken from
``mem_rsp_valid`` (edge 0). It is the edge at which the module cache samples the guest leaf read, less edge
0, less 2, where 2 is the fixed distance on a directory hit from the guest cache read to the port. With a
guest directory-cache hit it is 4.

Other latencies are not specified. Fills of one port leave in the order in which walks complete, not in
request order, so the L2 TLB matches fills by tag.

Ordering
--------

Where requests meet on one address or resource, the outcome is as follows.

+--------------------------------------+-------------------------------------------------------------------+
| case                                 | outcome                                                           |
+======================================+===================================================================+
| Requests on several ports in one     | One request is accepted a cycle, round-robin over the ports. The  |
| cycle                                | order of their fills is free.                                     |
+--------------------------------------+-------------------------------------------------------------------+
| Two walks to one cache entry         | Both walks read memory as needed and may both fill the entry. A   |
|                                      | fill first reads the set and overwrites a way that already holds  |
|                                      | its tag, so no two ways hold one tag. Both results are correct.   |
+--------------------------------------+-------------------------------------------------------------------+
| A fill against a lookup of the same  | A fill holds the cache for its read and its write, so a lookup    |
| set                                  | falls either before the fill's read (a miss, the walk reads       |
|                                      | memory) or after its write (a hit). The result is the same        |
|                                      | either way, and which one happens is free.                        |
+--------------------------------------+-------------------------------------------------------------------+
| A restart redirect against a new     | The redirect takes the guest cache. The new lookup waits one      |
| lookup                               | cycle for each redirect ahead of it.                              |
+--------------------------------------+-------------------------------------------------------------------+
| An invalidation against walks in     | Decode accepts no request on any port until every walk accepted   |
| flight                               | before the invalidation, of any thread and any address, has made  |
|                                      | its last cache write. The caches are then cleared in one cycle    |
|                                      | and decode goes on. The acknowledgement is held for its port      |
|                                      | until that port's earlier fills have entered its queue, and then  |
|                                      | follows them. Walks accepted later see the cleared caches. Their  |
|                                      | fills, and the fills of other ports, may leave before or after    |
|                                      | the acknowledgement.                                              |
+--------------------------------------+-------------------------------------------------------------------+
| Two invalidations on one port        | A port holds one pending acknowledgement, from the decode of an   |
|                                      | invalidation or a reserved command until its acknowledgement has  |
|                                      | entered the queue. A second invalidation or a reserved command on |
|                                      | that port waits until the first acknowledgement has entered the   |
|                                      | queue, while the other ports are served. It waits in the port's   |
|                                      | buffer with the requests behind it, and the port's ``req_ready``  |
|                                      | falls once the buffer is full.                                    |
+--------------------------------------+-------------------------------------------------------------------+
| A context load against walks in      | Decode accepts no request until no walk may still write a cache.  |
| flight                               | Walks accepted before the load use the old context to the end,    |
|                                      | and walks accepted after it use the new one with empty caches.    |
+--------------------------------------+-------------------------------------------------------------------+
| Requests while decode waits          | Each port's buffer still takes up to two words, which are decoded |
|                                      | after the invalidation or context load.                           |
+--------------------------------------+-------------------------------------------------------------------+
| Fills against a stalled fill port    | The port's queue holds two fill words, and further completed      |
|                                      | walks of that port wait in their slots. A port takes a slot only  |
|                                      | while more slots are free than there are other ports holding      |
|                                      | none. A port therefore holds at most ``NUM_SLOTS`` - 3 slots (13  |
|                                      | of 16), and a port that holds none always finds one free, however |
|                                      | many fill ports are stalled. At its limit a port's requests wait  |
|                                      | in its buffer while the other ports are served. An invalidation   |
|                                      | or a reserved command on the stalled port does not wait for the   |
|                                      | port's fills, and only its acknowledgement waits behind them, so  |
|                                      | the other ports go on.                                            |
+--------------------------------------+-------------------------------------------------------------------+
| A credit and a request in one cycle  | The counter adds the credit and subtracts the request together.   |
+--------------------------------------+-------------------------------------------------------------------+
| A response against a core reset      | Responses and credits are taken only at edges with                |
|                                      | ``mem_port_ready`` high, which falls in the first cycle of the    |
|                                      | reset. The module cache drops the responses it owes, and after    |
|                                      | ``mem_port_ready`` rises it advertises all its buffers again.     |
+--------------------------------------+-------------------------------------------------------------------+
| A short core reset against an APB    | ``core_ready`` stays 0 from the reset until the core sees the     |
| command                              | transfer request low, so the APB side always sees it, however     |
|                                      | short the reset. It then drops its request and sets ``lost``. A   |
|                                      | command that the core had completed before the reset is undone    |
|                                      | by it (contexts and counters are cleared), so software repeats    |
|                                      | every command that was pending.                                   |
+--------------------------------------+-------------------------------------------------------------------+
| An APB reset during a context        | A transfer that the core had taken completes whole with the       |
| transfer                             | staging data, which cannot change before ``busy`` falls. A        |
|                                      | transfer that the core had not seen is not taken. Software        |
|                                      | repeats the command after the reset.                              |
+--------------------------------------+-------------------------------------------------------------------+
| A reserved command                   | Its acknowledgement follows every earlier fill of its port.       |
|                                      |                                                                   |
+--------------------------------------+-------------------------------------------------------------------+
| A parity flip against a fill         | The flip applies to the first fill write of that cache after the  |
|                                      | command completes.                                                |
+--------------------------------------+-------------------------------------------------------------------+

Resets
------

``rst_n`` and ``presetn`` each pass a two-flop synchronizer in its domain, and a domain is in reset
while its synchronized reset is low. The handshake outputs are gated by the synchronized reset level, so
they fall in the first cycle of a reset. No port transfers a word while the logic behind it is in reset.

================== ============================================= ===============================================
port               core domain in reset                          APB domain in reset
================== ============================================= ===============================================
request ports      ``req_ready`` low, buffered words discarded   no effect
fill ports         ``fill_valid`` low, queued words discarded    no effect
memory port        ``mem_req_valid`` and ``mem_port_ready`` low, no effect
                   credits zero
APB port           ``COMMAND`` writes refused (``core_ready``    ``apb_pready`` low, so an access waits
                   is 0), pending command abandoned with
                   ``lost``
================== ============================================= ===============================================

A core reset alone drops all walks without a fill, and clears the caches, all contexts (``valid`` = 0), the
counters and a pending parity flip, and zeroes the credit counter. Requests accepted before it get no fill.
A request may be accepted in the first cycle after the reset ends, and a translate request then returns
``NO_CONTEXT`` without a memory read until its thread's context is loaded again. ``mem_req_valid`` stays low
until the module cache has advertised a buffer.

An APB reset alone leaves the walks, contexts, caches and counters as they are. It clears ``RESULT``,
``lost`` and the transfer request, and leaves the staging registers as they are.
