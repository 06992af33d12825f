RTL freeze
==========

The RTL is frozen as it stands after the change that adds the core busy flag (commit 99e200f). Later RTL
changes need a reason from a report, a review or a failing test, and each is recorded here.

At the freeze the bench passes every run (cycles per translation 1.706, hit latency 5 cycles, restart
latency 4 cycles), and the function group passes with coverage and mutants. The figures below are those of
run place_10 (runs/place_10.rst), which synthesized and placed the frozen RTL.

=============================================== ===========================
figure                                          value
=============================================== ===========================
synthesized cells                               65,420 (13,955 flops)
synthesized standard-cell area (LEF)            9,500 um2
macro area (12 x 256x128, 3 x 64x256)           21,522 um2
buffer allowance of the floorplan               729 um2
core at 50% starting utilization and 3:1        436.5 x 145.5 um (63,521 um2)
die                                             438.6 x 147.7 um
placed area with macros                         33,193 um2 (52% of the core)
placed standard-cell area with taps and repair  11,671 um2
=============================================== ===========================

The core is sized by the floorplan stage from the synthesized cell area, the buffer allowance and the macro
area at 50% utilization, at an aspect ratio of 3.00.

Change after the freeze: row copy of the valid and pLRU state
--------------------------------------------------------------

Reason, from reports: every routed run of the frozen RTL misses setup in the guest cache's compare cycle,
where one of 256 directory sets (64 upper-level sets) of the valid and pLRU flops is selected before the
way compare. Run route_11 (runs/route_11.rst) reads -245.7 ps extracted at SS there. Run route_12 (runs/route_12.rst),
the frozen RTL rebuilt by the committed flow, reads -282.0 ps on global-route parasitics and still -272.7 ps
after repair, worst from ``g_cache[0].u_psc.op_dir_high[11]`` to ``result_dir_pointer``.

The change (rtl/pmh_psc.sv) copies the row that the access index selects, 16 directory sets and 8
upper-level sets, into row registers at the macro read edge. The copy takes that edge's update and clears
exactly as the set flops do. The compare cycle then selects among the 16 (8) sets of the copy. The
specification's timing budgets describe the copy. What was run on the change:

- the bench, 16 of 16 runs, with cycles per translation 1.706, hit latency 5 and restart latency 4 cycles,
  unchanged (``signoff run --only lock,design,bench,coverage,mutants``: 5 of 5 checks pass);
- new directed bench cases: a row test in the invalidate case and a replacement sweep over one set of every
  row and column of the three caches in the latency case. Each fails with the copy's update forward
  removed;
- a Yosys equivalence run of the changed pmh_psc against the frozen one, which proved all 6,173 of its
  equivalence points (the run's script is not committed);
- run place_b1 (runs/route_12.rst), the same flow at THREADS=4: 64,981 synthesized cells (14,363 flops),
  a core of 437.3 x 145.8 um at 50% and 3:1, setup -47.3 ps and TNS -5.6 ns on global-route parasitics
  before repair, against -282.0 ps and -74.3 ns for the frozen RTL.

Change after the freeze: slot selects as balanced trees
-------------------------------------------------------

Reason, from a report: the global route of run flow_d60e93e (the frozen outline) ended repair at -94.5 ps
and -6.5 ns TNS at SS, worst from ``u_walk_slots.g_slot[15].control[176]`` to the hypervisor cache's
``dir_row_valid[18]``. On that path the scheduler's fill select, the OR of every slot's ``root_hyp`` under
its grant bit, was mapped as a chain of one AO222, six AO221 and one AO21 (262 ps)::

   50.1  771.0 v u_scheduler.cell_35705/Y (AO222x2_ASAP7_75t_SL)
   28.9  799.9 v u_scheduler.cell_35706/Y (AO221x1_ASAP7_75t_SL)
   ...
   25.2  983.0 v u_scheduler.cell_35712/Y (AO21x1_ASAP7_75t_SL)

The RTL ORed the selected slot into the result one slot after another, and Yosys kept that order. ABC maps
the fenced scheduler as a module of its own, where the chain ends at a module output within the period, so
it was not rebalanced.

The change (rtl/pmh_scheduler.sv, rtl/pmh_entry_check.sv) writes each one-hot slot select as the AND of every
slot with its grant bit followed by a balanced OR tree, four levels for 16 slots. This covers the six
scheduler grants, the lookup results' slot, the nested completion and the entry check's response slot. The
function is unchanged. What was run on the change:

- ``make rtl-equiv`` (scripts/rtl_equiv): Yosys proves pmh_scheduler (3,133 points) and pmh_entry_check
  (402 points) equal to commit 2d0b9a9. ``make rtl-equiv-bad``, which XORs the two halves of one OR level,
  leaves 182 of 402 points unproven, so the proof fails as it should;
- the bench, ``signoff run --only lock,design,bench``: 16 of 16 runs pass, with cycles per translation
  1.706, hit latency 5 and restart latency 4 cycles, unchanged;
- run r2, the committed flow at THREADS=8: 65,217 synthesized cells (65,017 before). Before repair at
  placement the worst slack is -204.6 ps on 1,578 endpoints, against -354.6 ps on 4,820 for
  flow_d60e93e, and after repair and legalization +4.9 ps against -46.7 ps. Placement took 466 s against
  1,194 s.

Change after the freeze: upper-level pLRU bits as a packed vector
-----------------------------------------------------------------

Reason, from a report: the rtl check of the whole sign-off run on route_b1 (runs/signoff_b1.rst) reported
216 registers different, every bit of ``upper_lru`` and ``upper_row_lru`` in the three caches. The cause is
the register names, not the logic. ``upper_lru`` was the only array of single bits declared unpacked
(``logic upper_lru [UPPER_SETS]``). Synthesis reads the RTL with ``--no-implicit-memories``, so the array
becomes one 64-bit wire with element 0 in bit 63, and after ``splitnets`` the flop of set s is named
``upper_lru[63-s]``. In place_b1's netlist, ``upper_lru[5]`` is loaded from the update of set 58. The check
reads the same array as a memory, names the flop of set s ``upper_lru[s]`` and pairs registers by name, so
it compared set s with set 63-s. The row copy ``upper_row_lru`` loads from those flops, so its 8 bits per
cache differed too (3 x (64 + 8) = 216).

The change (rtl/pmh_psc.sv) declares ``upper_lru`` as ``logic [UPPER_SETS-1:0]``. Every use indexes one
element, so the function is unchanged and both readers name set s ``upper_lru[s]``. What was run on the
change:

- the bench, ``signoff run --only lock,design,bench``: 16 of 16 runs pass, with the same figures;
- pmh_psc alone through synthesis up to cell mapping, from both versions: the two netlists hold the same
  36,427 cells and nets once the old one's ``upper_lru[k]`` is renamed ``upper_lru[63-k]`` (a scratch
  comparison, not committed);
- a Yosys equivalence run of pmh_psc against commit 79f6c65 with the memory mapped in both designs did not
  finish within 25 minutes (7,660 points open), so it decided nothing.

The rtl check itself needs a netlist synthesized from this RTL, which no routed run has yet.

Repairs after the freeze: stalled fill ports, port arbiters, request synchronizer
--------------------------------------------------------------------------------

Reason, from failing tests: six inputs that the interface specification allows gave results that it does
not. Each repair below comes with a bench test that fails on the RTL before it (commit 897d25e) and passes
after it. The tests run inside existing bench runs, because sign-off takes at most twelve (specification,
section Verification).

================================ ================= ============================================================
repair                           test              result before the repair
================================ ================= ============================================================
a pending acknowledgement per    ``stalled_ack``   command 1 on port 0 with 3 completed walks behind the held
port, with a mask of the port's                    fill port: 0 of 12 translates on the other ports answered
earlier slots, in place of the                     within 1,000 cycles
wait at decode
a second acknowledged command    ``second_ack``    commands 1 and 2 on port 2: 0 of 6 translates on the other
waits in its own port's buffer                     ports answered within 1,000 cycles
a port takes a slot only while   ``two_stalled_    fill ports 0 and 1 held: 0 of the 40 translates on ports 2
more are free than other ports   ports``           and 3 answered within 3,000 cycles, ports 0 and 1 holding
hold none (was ``NUM_SLOTS`` - 3                   12 slots each
per port)
a fill or walk lookup that has   ``cold_walk``     memory latency 4: the cold walk sends no read within 200
waited a cycle goes ahead of the                   cycles (none within 20,000 with the bound raised)
new lookup, in all three caches
the waited restart redirect is   ``restart_order`` the RTL restart assertion in the walk slots fails
picked first
the core's request synchronizer  ``reset_request`` the translate after the reset walks with the staged context
resets to 1                                        instead of faulting ``NO_CONTEXT``
================================ ================= ============================================================

After the repairs (commit 33af4e0, with ``second_ack`` run once on each port) the bench, ``signoff run
--only lock,design,bench``, passes every run with the same figures as before: cycles per translation 1.706, hit latency 5 cycles, restart latency 4
cycles and 2.882 for ``workload4k``. The scheduler's redirect pick and completion request now change
function, so ``make rtl-equiv`` proves only the entry check against commit 2d0b9a9. The scheduler's proof
was rerun at commit ad81d02, before these repairs, and holds there (3,133 points). The repairs need a new
layout, run r7.

The function group on commit 414536e (the same RTL) passed coverage and mutants with two survivors. One
held the pending acknowledgement of port 1 forever once an acknowledgement had completed from one
particular slot. Running ``second_ack`` once on each port did not catch it, because decode takes the
lowest free slot and those acknowledgements sat in slot 0. The test ``ack_stream`` (behind ``errors``)
sends mixed streams of translates and acknowledged commands on every port and then places an
acknowledgement of each port in each of the 16 slots, each followed by another. On copies of the RTL in
which port 1's acknowledgement from slot s never clears its pending flag it fails for every s from 0 to 15,
and the mutation run then catches that survivor. The other keeps the clock gate of one
walk slot always enabled. The slot's next state is its current state whenever the gate is closed, so that
mutant changes no function, as read from the RTL and not proved.

Icarus Verilog 13 stops on one line of the pending-acknowledgement repair as committed at 33af4e0 (``error:
A reference to a net or variable (`p') is not allowed in a constant expression``, rtl/pmh_req_decode.sv line
131), so the four-state reset check on the RTL failed in CI there. The head command's decode for each port
moved from the loop into a generate block. A Yosys equivalence run of pmh_req_decode against commit
33af4e0 (read_slang, flatten, equiv_simple and equiv_induct with two steps, the clock-gate cell as a black
box) proves 2,012 of 2,012 points. The same run on a copy that decodes two command bits instead of three
leaves 4 points unproven and fails. This scratch proof is not committed. The reset check on the RTL then
passes (86 samples in reset, 216 after, no violation).
